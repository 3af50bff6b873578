source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 12_eco 1 {slow fast}
write_final_stage
