source [file join [file dirname [info script]] common.tcl]

# One timing view a session, so that no other corner's delays leak into it. The constraints come from a copy
# without set_driving_cell, which would count the port's driver into every arc.
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
load_stage 13_finish 0 $corner
read_constraints
set_wire_values
read_spef $result_dir/final.$corner.spef
write_timing_model -library_name ${design_top}_$corner $result_dir/${design_top}_$corner.lib
