include = ["signoff/geneva16_top.limits.toml", "signoff/geneva_top.common.toml", "signoff/geneva_top.constraints.toml"]
design = "build/geneva16/design.json"

[vars]
layout = "build/geneva16_top/final"

[files]
synth = "build/geneva16_top/1_synth.v"
def = "$layout.def"
gds = "build/geneva16_top/final.gds"

# the tile's own sign-off, as make signoff-geneva16 writes it, vouches for its GDS
[[macro]]
name = "geneva16_tile"
lef = "build/geneva16_tile/views/geneva16_tile.lef"
gds = "build/geneva16_tile/final.gds"
report = "build/signoff-run/geneva16_tile/report.json"
lib = { slow = "build/geneva16_tile/views/geneva16_tile_slow.lib", typical = "build/geneva16_tile/views/geneva16_tile_typical.lib", fast = "build/geneva16_tile/views/geneva16_tile_fast.lib" }

