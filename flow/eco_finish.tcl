source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_libraries {slow fast}
read_def $result_dir/eco_route.def
read_constraints
set_wire_values
set_sram_hold_margin

# ROUTING AND ANTENNA CHECKS
drt::check_drc -output_file $report_dir/13_finish.drc.rpt
set stream [open $report_dir/13_finish.drc.rpt]
set violations [string trim [read $stream]]
close $stream
if {$violations ne ""} {
  error "eco: the router's check finds violations, see $report_dir/13_finish.drc.rpt"
}
if {[check_antennas -report_file $report_dir/13_finish.antenna.rpt] > 0} {
  error "eco: antenna faults, see $report_dir/13_finish.antenna.rpt"
}

# FINAL LAYOUT AND NETLIST
write_def $result_dir/final.def
write_verilog -remove_cells $fill_cells $result_dir/final.v
write_abstract_lef -bloat_occupied_layers $result_dir/$design_top.lef
check_macros 13_finish
check_supplies 13_finish
save_stage 13_finish

# PARASITICS
extract_corners final
exec python3 $flow_dir/../scripts/scale_spef.py $result_dir/final.spef $result_dir/final.typ.spef [dict get $rc_scale typ]
report_stage 13_finish
check_constrained 13_finish
