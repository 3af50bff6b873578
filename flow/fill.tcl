source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 10_detailed_route 1 {slow fast}

# FILLER CELLS
filler_placement $fill_cells
connect_supplies
check_placement -verbose

check_macros 11_fill
check_spares 11_fill
check_supplies 11_fill
save_stage 11_fill
