source [file join [file dirname [info script]] common.tcl]
load_stage 4_slices

# GLOBAL PLACEMENT
# The sliced registers and the macros are fixed, the pin bands are held at their partial density, and timing drives
# the placer through the functional constraints with scan_en free.
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/5_global_place.slack.rpt
report_tns -digits 3 >> $report_dir/5_global_place.slack.rpt

check_macros 5_global_place
check_constrained 5_global_place
save_stage 5_global_place
