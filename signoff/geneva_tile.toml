include = ["signoff/geneva_tile.limits.toml", "signoff/geneva_tile.common.toml", "signoff/geneva_tile.constraints.toml"]
design = "designs/geneva_tile.json"

[files]
synth = "build/geneva_tile/1_synth.v"
def = "build/geneva_tile/final.def"
gds = "build/geneva_tile/final.gds"
