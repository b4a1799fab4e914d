include = ["signoff/geneva8_top.limits.toml", "signoff/geneva_top.common.toml", "signoff/geneva_top.constraints.toml"]
design = "build/geneva8/design.json"

[vars]
layout = "build/geneva8_top/final"

[files]
synth = "build/geneva8_top/1_synth.v"
def = "$layout.def"
gds = "build/geneva8_top/final.gds"

# The clip flag's runs and the runs of the sizes at S = 2, a further bench of
# the same top, since the released runs fill the twelve that the design's
# bench may hold.
[[extra_bench]]
top = "geneva_tb"
files = ["build/geneva8/src/tb/geneva_model.sv", "build/geneva8/src/tb/geneva_tb.sv"]
plusargs = [
  "+test=clip_channels +seed=14",
  "+test=clip_codes +seed=15",
  "+test=clip_take +seed=16",
  "+test=clip_clear +seed=17 +ring_period_ns=40.7",
  "+test=clip_resets +seed=18",
  "+test=full_bank +seed=19",
  "+test=mute_bits +seed=20",
]

# the tile's own sign-off, as make signoff-geneva8 writes it, vouches for its GDS
[[macro]]
name = "geneva8_tile"
lef = "build/geneva8_tile/views/geneva8_tile.lef"
gds = "build/geneva8_tile/final.gds"
report = "build/signoff-run/geneva8_tile/report.json"
lib = { slow = "build/geneva8_tile/views/geneva8_tile_slow.lib", typical = "build/geneva8_tile/views/geneva8_tile_typical.lib", fast = "build/geneva8_tile/views/geneva8_tile_fast.lib" }
