source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_libraries {slow fast}
read_def $result_dir/eco_route.def
read_constraints
set_wire_values
set_sram_hold_margin

# ROUTING AND ANTENNA CHECKS
drt::check_drc -output_file $report_dir/13_finish.drc.rpt
check_empty $report_dir/13_finish.drc.rpt "eco: the router's check finds violations"
if {[check_antennas -report_file $report_dir/13_finish.antenna.rpt] > 0} {
  error "eco: antenna faults, see $report_dir/13_finish.antenna.rpt"
}

write_final_stage
