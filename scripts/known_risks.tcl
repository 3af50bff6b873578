source [file join [file dirname [info script]] .. flow common.tcl]

# INPUTS
set database $::env(RISKS_DATABASE)
set corner $::env(RISKS_CORNER)
set report_file $::env(RISKS_REPORT)
set parasitics $::env(RISKS_PARASITICS)
if {![string match *.spef $parasitics] || ![file exists $parasitics]} {
  error "RISKS_PARASITICS must be an existing SPEF file, not $parasitics"
}

# GROUPS
# The register patterns are the level's, from the settings. In these groups a cell that two registers with the same
# bit both drive is a select, which the fanout walk crosses.
set table_groups $risk_table_groups
set select_groups {sine_value}
set loop_registers [expr {[info exists ::env(RISKS_LOOP)] ? $::env(RISKS_LOOP) : $risk_loop_registers}]
set loop_unit $risk_loop_unit
set loop_paths 20
set sram_pins {^[AB]_(DOUT|ADDR|DIN|MEN|WEN|REN)(\[[0-9]+\])?$}
# The read budget leaves room for a capture register within this distance of its pin, and no logic between.
set capture_reach 50.0

# DESIGN
read_libraries $corner
read_db $database
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints
set_wire_values
read_spef $parasitics

set failures {}
set measured 0
proc fail {message} {
  lappend ::failures $message
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Slack of a pin, or an empty string where no constrained path passes it.
proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "INF" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc sta_pin {iterm} {
  get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    fail "net [plain_name $net] has no routed wire"
    return 0.0
  }
  microns [$wire getLength]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc repeater {inst} {
  set cell [get_lib_cells -of_objects [get_cells [plain_name $inst]]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# The cells on a path between its start and end instances.
proc path_depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  expr {max([llength $cells] - 2, 0)}
}

proc cell_of {pin} {
  get_full_name [get_cells -of_objects $pin]
}

proc worst {values} {
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}$values
}

proc number {value format} {
  if {$value eq ""} {
    return -
  }
  format $format $value
}

set report [open $report_file w]
puts $report "corner $corner, parasitics $parasitics, database $database"

# SRAM PORTS
# Per macro and pin class: the worst setup and hold slack at the pins. For the read data also the routed length
# of its nets, the largest distance from a pin to a load, the pins with a load beyond the capture reach, and the
# worst path's capture register and the cells before it.
puts $report ""
puts $report "SRAM PORTS"
puts $report [format "%-30s %-8s %4s %9s %9s %11s %12s %7s %9s %5s %s" instance class pins setup_ns hold_ns \
  wire_max_um wire_mean_um span_um over_[format %.0f $capture_reach]um depth capture]

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no SRAM macro in the database"
}

foreach inst [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $macros] {
  set name [plain_name $inst]
  set classes [dict create read {} address {} data {} enable {}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp $sram_pins $pin_name -> kind] || [$iterm getNet] eq "NULL"} continue
    if {$kind eq "DOUT" && ![llength [loads [$iterm getNet]]]} continue
    set class [dict get {DOUT read ADDR address DIN data MEN enable WEN enable REN enable} $kind]
    dict lappend classes $class $iterm
  }

  dict for {class iterms} $classes {
    set timed {}
    set setups {}
    set holds {}
    foreach iterm $iterms {
      set pin [sta_pin $iterm]
      set setup [pin_slack $pin max]
      set hold [pin_slack $pin min]
      if {$setup eq "" && $hold eq ""} continue
      lappend timed $pin
      lappend setups $setup
      lappend holds $hold
    }
    if {![llength $timed]} {
      fail "$name: no $class pin is timed"
      continue
    }

    set wire_max -
    set wire_mean -
    set span -
    set far -
    set depth -
    set capture -
    if {$class eq "read"} {
      set lengths {}
      set spans {}
      foreach iterm $iterms {
        set net [$iterm getNet]
        lappend lengths [wire_length $net]
        lassign [$iterm getAvgXY] found x y
        set reach 0.0
        foreach load [loads $net] {
          lassign [$load getAvgXY] found load_x load_y
          set reach [expr {max($reach, [microns [expr {abs($load_x - $x) + abs($load_y - $y)}]])}]
        }
        lappend spans $reach
      }
      set wire_max [format %.1f [tcl::mathfunc::max {*}$lengths]]
      set wire_mean [format %.1f [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]]
      set span [format %.1f [tcl::mathfunc::max {*}$spans]]
      set far [llength [lmap reach $spans {expr {$reach > $capture_reach ? 1 : [continue]}}]]
      set ends [find_timing_paths -through $timed -path_delay max -group_path_count 1]
      if {![llength $ends]} {
        fail "$name: no setup path from the read data"
      } else {
        set depth [path_depth [lindex $ends 0]]
        set capture [cell_of [get_property [lindex $ends 0] endpoint]]
      }
    }

    set setup [worst $setups]
    set hold [worst $holds]
    if {$setup eq "" || $hold eq ""} {
      fail "$name: the $class pins have no setup or no hold check"
    }
    puts $report [format "%-30s %-8s %4d %9s %9s %11s %12s %7s %9s %5s %s" $name $class [llength $timed] \
      [number $setup %+.3f] [number $hold %+.3f] $wire_max $wire_mean $span $far $depth $capture]
    incr measured
  }
}

# TABLE REGISTERS
# Per group: the fanout of each register's output net, the loads that its net reaches through buffers, inverters
# and selects, the worst slew and routed length over those nets, the register bits in its fan-out cone, and the
# worst slack from the register and into it.
puts $report ""
puts $report "TABLE REGISTERS"
puts $report [format "%-16s %4s %6s %5s %5s %7s %7s %10s %10s %9s %9s %s" group bits fanout loads bits_fed slew_ps \
  wire_um setup_from setup_into hold_from hold_into worst_register]

foreach {group patterns} $table_groups {
  set registers {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      fail "$group: $pattern matches no register"
    }
    lappend registers {*}$found
  }
  if {![llength $registers]} continue

  set drivers {}
  set members {}
  foreach cell $registers {
    set inst [find_instance [get_full_name $cell]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $output] != 1 || [llength $input] != 1 || $inst eq "NULL"} {
      fail "$group: [get_full_name $cell] is not a register with one output and a D pin"
      continue
    }
    set bit [expr {[regexp {\[([0-9]+)\][^\[]*$} [get_full_name $cell] -> index] ? $index : ""}]
    if {$group in $select_groups && $bit ne ""} {
      foreach load [loads [[$inst findITerm [get_property $output lib_pin_name]] getNet]] {
        dict lappend drivers $bit,[plain_name [$load getInst]] $cell
      }
    }
    lappend members $cell $inst $output $input $bit
  }

  set fanouts {}
  set reaches {}
  set fed {}
  set slews {}
  set wires {}
  set setup_from {}
  set setup_into {}
  set hold_from {}
  set hold_into {}
  set worst_register -
  set worst_slack ""
  foreach {cell inst output input bit} $members {
    lappend setup_from [pin_slack $output max]
    lappend hold_from [pin_slack $output min]
    lappend setup_into [pin_slack $input max]
    lappend hold_into [pin_slack $input min]
    if {[lindex $setup_from end] ne "" && ($worst_slack eq "" || [lindex $setup_from end] < $worst_slack)} {
      set worst_slack [lindex $setup_from end]
      set worst_register [get_full_name $cell]
    }
    set endpoints [get_fanout -from $output -endpoints_only -flat]
    lappend fed [llength [lsearch -all [lmap pin $endpoints {get_property $pin lib_pin_name}] D]]

    # Walk the output net and every buffer, inverter or select below it.
    set net [[$inst findITerm [get_property $output lib_pin_name]] getNet]
    lappend fanouts [llength [loads $net]]
    set slew [get_property $output slew_max]
    set wire 0.0
    set reach 0
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set wire [expr {$wire + [wire_length $net]}]
      foreach load [loads $net] {
        set slew [expr {max($slew, [get_property [sta_pin $load] slew_max])}]
        set load_inst [$load getInst]
        set shared [expr {[dict exists $drivers $bit,[plain_name $load_inst]] &&
          [llength [lsort -unique [dict get $drivers $bit,[plain_name $load_inst]]]] > 1}]
        if {![[$load_inst getMaster] isSequential] && ($shared || [repeater $load_inst])} {
          foreach next [$load_inst getITerms] {
            if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
              lappend queue [$next getNet]
            }
          }
        } else {
          incr reach
        }
      }
    }
    lappend reaches $reach
    lappend slews $slew
    lappend wires $wire
  }
  if {![llength $fanouts]} continue

  foreach {label values} [list "setup from" $setup_from "setup into" $setup_into "hold from" $hold_from \
                               "hold into" $hold_into] {
    if {[worst $values] eq ""} {
      fail "$group: nothing is timed $label the registers"
    }
  }
  puts $report [format "%-16s %4d %6d %5d %5d %7.1f %7.1f %10s %10s %9s %9s %s" $group [llength $fanouts] \
    [tcl::mathfunc::max {*}$fanouts] [tcl::mathfunc::max {*}$reaches] [tcl::mathfunc::max {*}$fed] \
    [expr {1000 * [tcl::mathfunc::max {*}$slews]}] [tcl::mathfunc::max {*}$wires] [number [worst $setup_from] %+.3f] \
    [number [worst $setup_into] %+.3f] [number [worst $hold_from] %+.3f] [number [worst $hold_into] %+.3f] \
    $worst_register]
  incr measured
}

# HIT MAP LOOP
# The update register back to itself, and every path from the unit's registers into it, with the cells on the
# worst path and the most cells on any of the worst paths to each bit.
puts $report ""
puts $report "HIT MAP LOOP"
puts $report [format "%-6s %5s %9s %9s %5s %9s %-40s %s" path paths setup_ns hold_ns depth max_depth startpoint \
  endpoint]

set loop [get_cells -quiet $loop_registers]
set unit [get_cells -quiet $loop_unit]
foreach {pattern found} [list $loop_registers $loop $loop_unit $unit] {
  if {![llength $found]} {
    fail "hit map loop: $pattern matches no register"
  }
}
if {[llength $loop] && [llength $unit]} {
  foreach {label sources} [list loop $loop unit $unit] {
    set ends [find_timing_paths -from $sources -to $loop -path_delay max \
      -group_path_count [expr {$loop_paths * [llength $loop]}] -endpoint_path_count $loop_paths]
    set hold_ends [find_timing_paths -from $sources -to $loop -path_delay min -group_path_count 1]
    if {![llength $ends] || ![llength $hold_ends]} {
      fail "hit map $label: no timed path to $loop_registers"
      continue
    }
    set first [lindex $ends 0]
    set depths [lmap path_end $ends {path_depth $path_end}]
    puts $report [format "%-6s %5d %+9.3f %+9.3f %5d %9d %-40s %s" $label [llength $ends] \
      [get_property $first slack] [get_property [lindex $hold_ends 0] slack] [path_depth $first] \
      [tcl::mathfunc::max {*}$depths] [cell_of [get_property $first startpoint]] \
      [cell_of [get_property $first endpoint]]]
    incr measured
  }
}

# PATHS
# The worst read path of each macro and the worst loop path in full, for the record.
set paths_file [file rootname $report_file].paths.rpt
set paths [open $paths_file w]
close $paths
foreach inst $macros {
  set pins [get_pins -quiet [plain_name $inst]/A_DOUT*]
  if {[llength $pins]} {
    report_checks -through $pins -path_delay max -format full -digits 3 >> $paths_file
  }
}
if {[llength $loop]} {
  report_checks -from $loop -to $loop -path_delay max -format full -digits 3 >> $paths_file
}

puts $report ""
foreach message $failures {
  puts $report "FAIL $message"
}
puts $report "$measured measured, [llength $failures] failed"
close $report
foreach message $failures {
  puts "FAIL $message"
}
puts "known risks ($corner): $measured measured, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
