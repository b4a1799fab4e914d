include = ["signoff/geneva_top.limits.toml", "signoff/geneva_top.common.toml", "signoff/geneva_top.constraints.toml"]
design = "build/geneva_top_eco/design.json"

[vars]
layout = "build/geneva_top_eco/final"

[files]
synth = "build/geneva_top_eco/1_synth.v"
def = "$layout.def"
gds = "build/geneva_top_eco/final.gds"

# the tile's own sign-off, as make signoff-tile writes it, vouches for its GDS
[[macro]]
name = "geneva_tile"
lef = "build/geneva_tile/views/geneva_tile.lef"
gds = "build/geneva_tile/final.gds"
report = "build/signoff-run/geneva_tile/report.json"
lib = { slow = "build/geneva_tile/views/geneva_tile_slow.lib", typical = "build/geneva_tile/views/geneva_tile_typical.lib", fast = "build/geneva_tile/views/geneva_tile_fast.lib" }
