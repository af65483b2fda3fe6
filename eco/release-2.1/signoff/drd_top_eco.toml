include = ["signoff/drd_top.limits.toml", "signoff/drd_top_common.toml"]
design = "designs/drd_top_eco.json"

[files]
synth = "build/drd_top_eco/synth/drd_top.v"
def = "build/drd_top_eco/final.def"
gds = "build/drd_top_eco/final.gds"

# release 2.0's routed top, checked against its hand-off before the ECO
# starts; the patch changes connections and wires on the masks below Via4
# and nothing else
[frozen]
start = "build/drd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# bounds of the specification's section "ECO for release 2.1"
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 37
