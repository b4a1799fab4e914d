include = ["signoff/geneva16_165_top.limits.toml", "signoff/geneva_top.common.toml"]
design = "build/geneva16_165/design.json"

# the derivative's constraints at the grade's functional period, which also
# bounds the clock crossings and the reset ports in both modes
[[mode]]
name = "func"
sdc = ["constraints/geneva_top.func.sdc"]
vars = { CORE_PERIOD = "6.06" }

[[mode]]
name = "shift"
sdc = ["constraints/geneva_top.shift.sdc"]
vars = { CORE_PERIOD = "6.06" }

# the workload's activity at the grade's clock
[power]
workload = "+test=workload +seed=1 +period_ns=6.06"

[vars]
layout = "build/geneva16_165_top/final"

[files]
synth = "build/geneva16_165_top/1_synth.v"
def = "$layout.def"
gds = "build/geneva16_165_top/final.gds"

# the tile's own sign-off, as make signoff-geneva16_165 writes it, vouches for its GDS
[[macro]]
name = "geneva16_165_tile"
lef = "build/geneva16_165_tile/views/geneva16_165_tile.lef"
gds = "build/geneva16_165_tile/final.gds"
report = "build/signoff-run/geneva16_165_tile/report.json"
lib = { slow = "build/geneva16_165_tile/views/geneva16_165_tile_slow.lib", typical = "build/geneva16_165_tile/views/geneva16_165_tile_typical.lib", fast = "build/geneva16_165_tile/views/geneva16_165_tile_fast.lib" }
