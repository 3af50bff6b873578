# SETTINGS
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $result_dir $report_dir
set_thread_count $::env(THREADS)

proc glob_regex {pattern} {
  set escaped [string map {\\ \\\\ . \\. + \\+ ? \\? ^ \\^ $ \\$ ( \\( ) \\) \{ \\\{ \} \\\} | \\| [ \\[ ] \\]} $pattern]
  return "^[string map {* .*} $escaped]\$"
}

# The database keeps the netlist's brackets escaped in flat instance names.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# LIBRARIES
proc read_libraries {} {
  global kit
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
}

# The wire values are the kit's fitted ones, from its LibreLane configuration.
proc set_wire_values {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# CONSTRAINTS
# A query in the constraints that matches nothing stops the stage.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
        error "constraint query QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error "reading $::env(SDC_FILE): $message"
  }
}

proc load_stage {name {constraints 1}} {
  global result_dir
  read_libraries
  read_db $result_dir/$name.odb
  if {$constraints} {
    read_constraints
  }
  set_wire_values
}

proc save_stage {name} {
  global result_dir
  write_db $result_dir/$name.odb
}

# SUPPLY NETS
# The SRAMs' array supply joins the core supply. Cells added after the grid are connected again by each stage.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# CHECKS
proc check_constrained {stage} {
  global report_dir
  set report $report_dir/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    error "$stage: constraints leave gaps, see $report:\n[string range $text 0 2000]"
  }
}

proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      error "$stage: macro $name is not fixed in place ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$stage: macro $name lies outside the core"
    }
    foreach value $corners {
      if {$value % $grid} {
        error "$stage: macro $name is off the manufacturing grid"
      }
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "$stage: macro $name has orientation [$inst getOrient], which turns its pins away from the cells"
    }
    foreach {other other_corners} $macros {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "$stage: macros $name and $other overlap"
      }
    }
    lappend macros $name $corners
  }
  if {![llength $macros]} {
    error "$stage: no macro found"
  }
}

proc check_supplies {stage} {
  global report_dir
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "$stage: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      if {[$net getSigType] ne $type} {
        error "$stage: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[check_power_grid -net $net -error_file $report_dir/$stage.$net.rpt] != 1} {
      error "$stage: the $net grid leaves shapes or cells unconnected, see $report_dir/$stage.$net.rpt"
    }
  }
}
