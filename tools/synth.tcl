# SETTINGS FROM MAKE
set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set threads $::env(THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# LIBRARIES
# The first Liberty file sets the time unit, so the cells come before the SRAM views.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops come only from the scan swap after the floorplan, and the clock gates only from brx_icg.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}
set_thread_count $threads

# REGISTERS
# Registers pair by name with the RTL's, so that the RTL and equivalence checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n link_rst_n}

# DESIGN
# Optimisation crosses the module borders, and every cell keeps the instance path of its unit in the flat netlist.
set_keep_hierarchy -all -across
# A top that sets LANES itself, as the derivative's does, takes no parameter from make.
set parameters {}
if {$::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1" *]
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_checks > $out_dir/worst_path.rpt
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist -flat -paths $out_dir/synth.v

# CELL COUNT BY UNIT
# A unit is the instance path down to its first u_ level, so g_lane[1].u_lane and g_set[0].u_state_mem count apart.
# The derivative's wrapper instance (INSTANCE_PREFIX) is not a unit, so its units are counted below it.
set wrapper [string trimright [expr {[info exists ::env(INSTANCE_PREFIX)] ? $::env(INSTANCE_PREFIX) : ""}] .]
set counts {}
set areas {}
foreach cell [get_cells *] {
  set unit top
  set path {}
  foreach level [split [get_full_name $cell] ./] {
    lappend path $level
    if {[string match u_* $level] && $path ne [list $wrapper]} {
      set unit [join $path .]
      break
    }
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + [get_property [get_lib_cells -of_objects $cell] area]}]
}
set report [open $out_dir/cell_counts.rpt w]
puts $report [format "%-32s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-32s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total_cells [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-32s %8d %12.1f" total $total_cells $total_area]
close $report
