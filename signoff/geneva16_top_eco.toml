include = ["signoff/geneva16_top.limits.toml", "signoff/geneva_top.common.toml", "signoff/geneva_top.constraints.toml"]
design = "build/geneva16_eco/design.json"

[vars]
layout = "build/geneva16_top_eco/final"

[files]
synth = "build/geneva16_top_eco/1_synth.v"
def = "$layout.def"
gds = "build/geneva16_top_eco/final.gds"

# the held bit of the clip flag crosses like the other held bits
[[crossing]]
scheme = "qualified"
from = ["u_core_port.clip_held"]
reason = "the snapshot's clip bit, held with the other held bits and taken only on a change of the synchronized status toggle"

# The flag's directed runs, a further bench of the same top. The released
# runs fill the twelve that the design's bench may hold.
[[extra_bench]]
top = "geneva_tb"
files = ["build/geneva16_eco/src/tb/geneva_model.sv", "build/geneva16_eco/src/tb/geneva_tb.sv"]
plusargs = [
  "+test=clip_channels +seed=14",
  "+test=clip_codes +seed=15",
  "+test=clip_take +seed=16",
  "+test=clip_clear +seed=17 +ring_period_ns=40.7",
  "+test=clip_resets +seed=18",
]

# the tile's own sign-off, as make signoff-geneva16 writes it, vouches for its GDS
[[macro]]
name = "geneva16_tile"
lef = "build/geneva16_tile/views/geneva16_tile.lef"
gds = "build/geneva16_tile/final.gds"
report = "build/signoff-run/geneva16_tile/report.json"
lib = { slow = "build/geneva16_tile/views/geneva16_tile_slow.lib", typical = "build/geneva16_tile/views/geneva16_tile_typical.lib", fast = "build/geneva16_tile/views/geneva16_tile_fast.lib" }
