source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 8_cts 1 {slow fast}
set_sram_hold_margin

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/9_global_route.congestion.rpt -congestion_iterations $route_iterations \
  -verbose

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/9_global_route.antenna.rpt

# TIMING ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_iterations $route_iterations \
  -congestion_report_file $report_dir/9_global_route.congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage 9_global_route

check_macros 9_global_route
check_spares 9_global_route
check_supplies 9_global_route
check_constrained 9_global_route
save_stage 9_global_route
write_guides $result_dir/9_global_route.guide
write_global_route_segments $result_dir/9_global_route.segments
write_def $result_dir/9_global_route.def
