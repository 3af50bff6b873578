source [file join [file dirname [info script]] .. flow common.tcl]

# Placed timing as the plan judges a trial netlist: the slow corner, scan flops and clock gates in, the constraints'
# derates and uncertainties, wires estimated from the placement, and the functional mode, in which scan_en is 0.
set ::env(SIGNOFF_MODE) func
load_stage 7_repair
estimate_parasitics -placement

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-12s %9s  %-60s %s" group slack_ns startpoint endpoint]
set count $::env(PATHS_COUNT)
foreach group {core_clk link_clk asynchronous {path delay}} {
  foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
    puts $report [format "%-12s %9.3f  %-60s %s" [string map {{ } _} $group] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
set full [file rootname $::env(PATHS_REPORT)].full.rpt
report_worst_slack -max -digits 3 > $full
report_tns -digits 3 >> $full
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $full
