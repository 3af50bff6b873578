source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 12_eco 1 {slow fast}

# FINAL LAYOUT AND NETLIST
write_def $result_dir/final.def
write_verilog -remove_cells $fill_cells $result_dir/final.v
write_abstract_lef -bloat_occupied_layers $result_dir/$design_top.lef
check_macros 13_finish
check_spares 13_finish
check_supplies 13_finish
save_stage 13_finish

# PARASITICS
extract_corners final
exec python3 $flow_dir/../scripts/scale_spef.py $result_dir/final.spef $result_dir/final.typ.spef [dict get $rc_scale typ]
report_stage 13_finish
check_constrained 13_finish
