source [file join [file dirname [info script]] common.tcl]

# One mode a session. Both are written from the final database at the slow corner, with the clocks propagated.
set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
load_stage 13_finish 0 slow
read_constraints
write_sdc -digits 4 $result_dir/${design_top}_$mode.sdc
