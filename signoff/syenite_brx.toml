# The feed points of the IR check are generated from the routed DEF, where the chip's TopMetal2 straps are assumed to
# cross the block's TopMetal1 straps (make chip-feeds). The SRAMs' access power that the power engine leaves out is
# generated from the workload's reads and writes (make sram-power). The block's modes, macros, scan and crossings
# are shared with the configuration of each change by metal alone.
include = ["signoff/syenite_brx.limits.toml", "signoff/syenite_brx.power.toml", "$sram_access",
  "signoff/syenite_brx.block.toml"]
design = "design.json"

# Every tool time-out of the sign-off command is doubled for a block of this size, whose DRC run alone takes about 40
# minutes. The mutant prover's own limit of 20 s of CPU a survivor is not changed by it.
patience = 2

# The build folder can be changed with -D build=FOLDER, for a layout built beside the main one. The power group can
# be given another case of the bench with -D workload=+test=NAME and that case's SRAM access power with
# -D sram_access=FILE (make power-all-slots). An empty workload is the bench's run named after the workload.
[vars]
build = "build/syenite_brx"
workload = ""
sram_access = "signoff/syenite_brx.sram.toml"

[power]
workload = "$workload"

[files]
synth = "$build/synth/synth.v"
def = "$build/results/final.def"
gds = "$build/results/final.gds"

# GOALS
# Release 1.1 draws at most 18.0 mW in the sign-off workload, 20% below release 1.0's 22.58 mW (run release_1_0).
[[goal]]
figure = "power_mw"
max = 18.0
