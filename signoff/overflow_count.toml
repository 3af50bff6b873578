# The dropped-detections counter also counts candidates that find the list full, made by metal alone on the frozen
# design's layout (release 1.2.1 on release 1.2). The function groups judge the patched copy of the sources that make
# writes into the change's build, and the layout is judged against the rebuilt base.
include = ["signoff/syenite_brx.limits.toml", "signoff/syenite_brx.power.toml", "signoff/syenite_brx.sram.toml",
  "signoff/syenite_brx.block.toml"]
design = "$build/source/design.json"
patience = 2

# The change's build and the frozen design's build can be changed with -D build=FOLDER and -D base=FOLDER.
[vars]
build = "build/overflow_count"
base = "build/syenite_brx"

[files]
synth = "$build/synth/synth.v"
def = "$build/results/final.def"
gds = "$build/results/final.gds"

# GOALS
# No cell of the base is added, removed, resized or moved, and the workload power stays within the block's budget.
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
figure = "power_mw"
max = 18.0

# BASE
# The change may draw on Metal1 to Metal3 and Via1 and Via2, and keeps every cell of the base and its masks from Via3
# up.
[frozen]
start = "$base/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "Via3", "Via4", "TopVia1"]
reason = "a metal-only change keeps every cell of the base and its masks from Via3 up"
# A spare flop that takes the clock adds a sink to the tree, and would be named here with its reason:
# except = ["spare_g07_dfrbp_0"]
