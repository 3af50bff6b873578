# Syenite-BRX-16 is the receiver at two lanes: the top syenite_brx16 holds syenite_brx at LANES = 2 and nothing else,
# so every register name carries the instance u_brx. The IR check's feed points are generated from its own routed DEF
# (make DESIGN=syenite_brx16 chip-feeds), and the SRAMs' access power that the power engine leaves out from its own
# workload (make DESIGN=syenite_brx16 sram-power).
include = ["signoff/syenite_brx16.limits.toml", "signoff/syenite_brx16.power.toml", "signoff/syenite_brx16.sram.toml",
  "signoff/syenite_brx16.block.toml"]
design = "syenite_brx16.json"

# Every tool time-out of the sign-off command is doubled for a block of this size.
patience = 2

# The build folder can be changed with -D build=FOLDER, for a layout built beside the main one.
[vars]
build = "build/syenite_brx16"

[files]
synth = "$build/synth/synth.v"
def = "$build/results/final.def"
gds = "$build/results/final.gds"

# GOALS
# The derivative keeps the 8-slot block's budget of 18.0 mW in its own workload, with all 16 slots tracking and the
# memories' access energy included.
[[goal]]
figure = "power_mw"
max = 18.0

