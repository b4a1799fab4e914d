include = ["signoff/geneva8_tile.limits.toml", "signoff/geneva_tile.common.toml", "signoff/geneva_tile.constraints.toml"]
design = "build/geneva8/tile.json"

[files]
synth = "build/geneva8_tile/1_synth.v"
def = "build/geneva8_tile/final.def"
gds = "build/geneva8_tile/final.gds"
