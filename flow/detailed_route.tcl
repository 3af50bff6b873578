source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 9_global_route 1 {slow fast}
set_sram_hold_margin

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $result_dir/9_global_route.guide
detailed_route -output_drc $report_dir/10_detailed_route.drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1 {*}[tool_options detailed_route]
check_antennas -report_file $report_dir/10_detailed_route.antenna.rpt
connect_supplies

# The database is written before extraction, which drops the router's patches.
check_macros 10_detailed_route
check_spares 10_detailed_route
check_supplies 10_detailed_route
save_stage 10_detailed_route

# REPORTS
extract_corners 10_detailed_route
report_stage 10_detailed_route
check_constrained 10_detailed_route
