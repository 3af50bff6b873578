# METAL-ONLY CHANGE
# A change by metal alone is judged against the base layout that the masks were made from, release 1.2's for release
# 1.2.1. The change may draw on Metal1 to Metal3 and Via1 and Via2. A full layout from the RTL (ECO_PATCH=) is judged
# without this file.
[frozen]
start = "$build/eco/base.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "Via3", "Via4", "TopVia1"]
reason = "a metal-only change keeps every cell of the base and its masks from Via3 up"
# A spare flop that takes the clock adds a sink to the tree, and would be named here with its reason:
# except = ["spare_g07_dfrbp_0"]
