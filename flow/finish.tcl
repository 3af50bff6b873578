source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 12_eco 1 {slow fast}
check_spares 13_finish
write_final_stage
