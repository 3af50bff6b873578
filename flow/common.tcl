# SETTINGS
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's own settings, which make names in LEVEL_SETTINGS, go on top of the shared ones.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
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
# The SRAMs have no fast view at -40 C, so their -55 C view stands in at the fast corner.
set liberty_corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_libraries {{corners slow}} {
  global kit liberty_corners
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  set options {}
  set ::loaded_corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    lassign [dict get $liberty_corners $corner] cell_view macro_view
    read_liberty {*}$options $kit/sg13g2_stdcell/lib/$cell_view.lib
    foreach macro $::env(MACROS) {
      read_liberty {*}$options $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
    }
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

# TOOL OPTIONS
# Options that only the place-and-route tool in use has come from the hook file that the make include names.
set extra_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc tool_options {step} {
  global extra_options
  if {[dict exists $extra_options $step]} {
    return [dict get $extra_options $step]
  }
  return {}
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

proc load_stage {name {constraints 1} {corners slow}} {
  global result_dir
  read_libraries $corners
  read_db $result_dir/$name.odb
  if {$constraints} {
    read_constraints
  }
  set_wire_values
}

# From the clock tree on, the SRAMs' clock pins carry the layout's own hold margin on top of the constraints.
proc set_sram_hold_margin {} {
  global sram_hold_uncertainty
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
        lappend pins [plain_name $inst]/[[$iterm getMTerm] getName]
      }
    }
  }
  set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins $pins]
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

# PARASITICS
# Routed stages are timed on extracted parasitics, from the kit's nominal rules scaled to each corner as sign-off
# scales them.
proc extract_corners {stage} {
  global result_dir extraction_rules rc_scale flow_dir
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $result_dir/$stage.spef
  foreach corner $::loaded_corners {
    set spef $result_dir/$stage.$corner.spef
    exec python3 $flow_dir/../scripts/scale_spef.py $result_dir/$stage.spef $spef [dict get $rc_scale $corner]
    if {[llength $::loaded_corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

# FINAL STAGE
# The final DEF, netlist, abstract and database, and the parasitics of each corner, under the names that the views
# and sign-off read.
proc write_final_stage {} {
  global result_dir fill_cells design_top flow_dir rc_scale
  write_def $result_dir/final.def
  write_verilog -remove_cells $fill_cells $result_dir/final.v
  write_abstract_lef -bloat_occupied_layers $result_dir/$design_top.lef
  check_macros 13_finish
  check_supplies 13_finish
  save_stage 13_finish
  extract_corners final
  exec python3 $flow_dir/../scripts/scale_spef.py $result_dir/final.spef $result_dir/final.typ.spef \
    [dict get $rc_scale typ]
  report_stage 13_finish
  check_constrained 13_finish
}

# REPORTS
proc report_stage {stage} {
  global report_dir
  report_worst_slack -max -digits 3 > $report_dir/$stage.slack.rpt
  report_tns -digits 3 >> $report_dir/$stage.slack.rpt
  report_worst_slack -min -digits 3 >> $report_dir/$stage.slack.rpt
  foreach corner $::loaded_corners {
    report_checks -path_delay min_max -corner $corner -format end -digits 3 >> $report_dir/$stage.slack.rpt
  }
  report_clock_skew -digits 3 > $report_dir/$stage.skew.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $report_dir/$stage.paths.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report_dir/$stage.paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.limits.rpt
  report_design_area > $report_dir/$stage.area.rpt
}

# CHECKS
proc check_empty {report message} {
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    error "$message, see $report"
  }
}

proc check_constrained {stage} {
  global report_dir
  set report $report_dir/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream

  # Spare flops have their clock tied low, so check_setup lists them as unclocked. Their clock pins are taken off,
  # together with the count line when they are all it counts.
  set spare_clocks [regexp -all -line {^\s+spare_g\d+_\w+/CLK$} $text]
  regsub -all -line {^\s+spare_g\d+_\w+/CLK\n?} $text {} text
  regsub -line "^Warning: There are $spare_clocks unclocked register/latch pins\\.\n?" $text {} text
  set text [string trim $text]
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

# The number of spare groups that the spare stage placed, from its report.
proc spare_group_count {} {
  global report_dir
  set path $report_dir/6b_spares.rpt
  if {![file exists $path]} {
    error "spares: no report $path from the spare stage"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line {^spares: (\d+) groups,} $text -> count]} {
    error "spares: $path gives no group count"
  }
  return $count
}

# Every spare group holds the settings' mix and its ties, every spare input sits on a tie of its own group, no tie
# has more than spare_tie_fanout loads, and no output is connected. Gates and ties are dont_touch and flops are not,
# and once legalized every spare is fixed.
proc check_spares {stage {fixed 1}} {
  global spare_mix spare_tie spare_tie_fanout
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(g\d+)_(\w+)_(\d+)$} [$inst getName] -> group kind]} {
      dict lappend groups $group $inst
    }
  }
  set expected [spare_group_count]
  if {[dict size $groups] != $expected} {
    error "$stage: [dict size $groups] spare groups, the spare stage placed $expected"
  }
  dict for {group cells} $groups {
    set counts {}
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {![string match spare_${group}_[string range $master 7 end]_* $name]} {
        error "$stage: spare $name is a $master"
      }
      dict incr counts $master
      if {$fixed && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "$stage: spare $name is [$inst getPlacementStatus], not fixed"
      }
      if {[$inst isDoNotTouch] == [[$inst getMaster] isSequential]} {
        error "$stage: spare $name has dont_touch [$inst isDoNotTouch]"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$master eq $spare_tie} {
            if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $spare_tie_fanout} {
              error "$stage: spare tie $name drives [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}] inputs"
            }
            foreach load [$net getITerms] {
              if {![string match spare_${group}_* [[$load getInst] getName]]} {
                error "$stage: spare tie $name drives [[$load getInst] getName]"
              }
            }
          } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            error "$stage: spare $name/[$mterm getName] is connected to [$net getName]"
          }
          continue
        }
        set tie {}
        if {$net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              set tie [[$driver getInst] getName]
            }
          }
        }
        if {![string match spare_${group}_[string range $spare_tie 7 end]_* $tie]} {
          error "$stage: spare input $name/[$mterm getName] is not tied in its own group"
        }
      }
    }
    if {![dict exists $counts $spare_tie]} {
      error "$stage: spare group $group has no tie"
    }
    set ties [dict get $counts $spare_tie]
    dict unset counts $spare_tie
    if {[lsort -stride 2 $counts] ne [lsort -stride 2 $spare_mix]} {
      error "$stage: spare group $group holds $counts and $ties ties, the settings have $spare_mix"
    }
  }
}
