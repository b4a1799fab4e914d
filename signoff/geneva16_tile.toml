include = ["signoff/geneva16_tile.limits.toml", "signoff/geneva_tile.common.toml", "signoff/geneva_tile.constraints.toml"]
design = "build/geneva16/tile.json"

[files]
synth = "build/geneva16_tile/1_synth.v"
def = "build/geneva16_tile/final.def"
gds = "build/geneva16_tile/final.gds"
