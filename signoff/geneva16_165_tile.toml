include = ["signoff/geneva16_165_tile.limits.toml", "signoff/geneva_tile.common.toml"]
design = "build/geneva16_165/tile.json"

# the derivative's constraints at the grade's functional period
[[mode]]
name = "func"
sdc = ["constraints/geneva_tile.func.sdc"]
vars = { CORE_PERIOD = "6.06" }

[[mode]]
name = "shift"
sdc = ["constraints/geneva_tile.shift.sdc"]
vars = { CORE_PERIOD = "6.06" }

# the strobe and the reset leave the tile the time that it has at 150 MHz,
# 0.607 ns less outside it than the derivative's budgets
[[timing.port]]
name = ["strobe"]
input_ns = [0.0, 0.893]

[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.0, 1.893]

# the workload's activity at the grade's clock
[power]
workload = "+test=workload +seed=1 +period_ns=6.06"

[files]
synth = "build/geneva16_165_tile/1_synth.v"
def = "build/geneva16_165_tile/final.def"
gds = "build/geneva16_165_tile/final.gds"
