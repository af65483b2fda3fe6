include = ["signoff/drd_top.limits.toml", "signoff/drd_top_common.toml"]
design = "designs/drd_top_eco.json"

[files]
synth = "build/drd_top_eco/synth/drd_top.v"
def = "build/drd_top_eco/final.def"
gds = "build/drd_top_eco/final.gds"
