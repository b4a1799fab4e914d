include = ["signoff/geneva16_165_top.limits.toml", "signoff/geneva_top.common.toml"]
design = "build/geneva16_165_eco/design.json"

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
layout = "build/geneva16_165_top_eco/final"

[files]
synth = "build/geneva16_165_top_eco/1_synth.v"
def = "$layout.def"
gds = "build/geneva16_165_top_eco/final.gds"

# the held bit of the clip flag crosses like the other held bits
[[crossing]]
scheme = "qualified"
from = ["u_core_port.clip_held"]
reason = "the snapshot's clip bit, held with the other held bits and taken only on a change of the synchronized status toggle"

# The flag's directed runs, a further bench of the same top. The released
# runs fill the twelve that the design's bench may hold.
[[extra_bench]]
top = "geneva_tb"
files = ["build/geneva16_165_eco/src/tb/geneva_model.sv", "build/geneva16_165_eco/src/tb/geneva_tb.sv"]
plusargs = [
  "+test=clip_channels +seed=14",
  "+test=clip_codes +seed=15",
  "+test=clip_take +seed=16",
  "+test=clip_clear +seed=17 +ring_period_ns=40.7",
  "+test=clip_resets +seed=18",
]

# the tile's own sign-off, as make signoff-geneva16_165 writes it, vouches for its GDS
[[macro]]
name = "geneva16_165_tile"
lef = "build/geneva16_165_tile/views/geneva16_165_tile.lef"
gds = "build/geneva16_165_tile/final.gds"
report = "build/signoff-run/geneva16_165_tile/report.json"
lib = { slow = "build/geneva16_165_tile/views/geneva16_165_tile_slow.lib", typical = "build/geneva16_165_tile/views/geneva16_165_tile_typical.lib", fast = "build/geneva16_165_tile/views/geneva16_165_tile_fast.lib" }
