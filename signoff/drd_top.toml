include = ["signoff/drd_top.limits.toml", "signoff/drd_top_common.toml"]
design = "designs/drd_top.json"

[files]
synth = "build/drd_top/synth/drd_top.v"
def = "build/drd_top/final.def"
gds = "build/drd_top/final.gds"
