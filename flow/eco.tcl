source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 11_fill 1 {slow fast}
set_sram_hold_margin
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# STARTING POINT
extract_corners 12_eco.start
report_stage 12_eco.start
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set cells_before [cell_count]

# REPAIR ON EXTRACTED WIRES
# Fill comes out first, so that new and resized cells find room, and goes back once they are placed. Nets whose cells
# change are routed again, the rest keep their wires.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/12_eco.congestion.rpt
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_route -output_drc $report_dir/12_eco.drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1 {*}[tool_options detailed_route]
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# This is the last stage that routes, so it stops on any router violation or antenna fault that is left.
check_empty $report_dir/12_eco.drc.rpt "eco: the router left violations"
if {[check_antennas -report_file $report_dir/12_eco.antenna.rpt] > 0} {
  error "eco: antenna faults are left, see $report_dir/12_eco.antenna.rpt"
}

set report [open $report_dir/12_eco.changes.rpt w]
puts $report "cells without fill: $cells_before before the repair, [cell_count] after it"
close $report

check_macros 12_eco
check_spares 12_eco
check_supplies 12_eco
save_stage 12_eco

# REPORTS
extract_corners 12_eco
report_stage 12_eco
check_constrained 12_eco
