include = "signoff/syenite_brx.limits.toml"
design = "design.json"

# Every tool time-out of the sign-off command is doubled for a block of this size, which also gives the mutant prover
# about two minutes for each survivor.
patience = 2

[files]
synth = "build/syenite_brx/synth/synth.v"
def = "build/syenite_brx/results/final.def"
gds = "build/syenite_brx/results/final.gds"

# The layout is made with the kit's own technology and cell views, so sign-off reads those.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES
# One constraints file serves both modes and reads the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/syenite_brx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/syenite_brx.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every register for its scan twin and stitches the chains between scan_in and scan_out"
