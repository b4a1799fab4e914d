include = ["signoff/geneva_top.limits.toml", "signoff/geneva_top.common.toml"]
design = "design.json"

[vars]
layout = "build/geneva_top/final"

[files]
synth = "build/geneva_top/1_synth.v"
def = "$layout.def"
gds = "build/geneva_top/final.gds"
