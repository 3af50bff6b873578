source [file join [file dirname [info script]] common.tcl]
load_stage 6b_spares

# DESIGN RULES
# Slew, capacitance and fanout first, with long wires cut, then setup at the placement's wire estimate.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

# PORT BUFFERS
# Every port that switches gets a buffer of its own once setup repair is done, since that repair may take out a
# buffer that sits at a port. The new buffers' nets are repaired again.
buffer_ports -inputs -outputs

# Inputs under case analysis get no buffer from buffer_ports, so each gets one at its pin here.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -location $location \
    -buffer_name input_[$bterm getName] -net_name [$bterm getName]_buffered
}
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# LEGALIZATION
# The spares are fixed where legalization puts them, so that no later stage moves them.
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/7_repair.slack.rpt
report_tns -digits 3 >> $report_dir/7_repair.slack.rpt
report_worst_slack -min -digits 3 >> $report_dir/7_repair.slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/7_repair.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_repair.limits.rpt
report_design_area > $report_dir/7_repair.area.rpt

check_macros 7_repair
check_spares 7_repair
check_supplies 7_repair
check_constrained 7_repair
save_stage 7_repair
write_def $result_dir/placed.def
write_verilog $result_dir/placed.v
