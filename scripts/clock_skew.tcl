source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] check_verdict.tcl]

# INPUTS
set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set parasitics $::env(CLOCK_PARASITICS)

# LIMITS
# These are the specification's clock rules. Every register must lie within 2% of the clock's period or 300 ps of its
# mean arrival, whichever is wider, every macro within 3% or 500 ps, and no clock pin may be slower than 150 ps at the
# typical corner. Sign-off holds the arrival rule on the registers of port paths only, and this check holds it on
# every register. The insertion delay is reported and has no limit.
set register_share 0.02
set register_floor 0.300
set macro_share 0.03
set macro_floor 0.500
set slew_limit 0.150
set slew_corner typ

# DESIGN
read_libraries $corner
read_db $database
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints
set_wire_values
switch -glob $parasitics {
  placement { estimate_parasitics -placement }
  *.spef { read_spef $parasitics }
  default { error "CLOCK_PARASITICS is placement or a SPEF file, not $parasitics" }
}

proc largest {values} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {[lindex $values $index] > [lindex $values $best]} {
      set best $index
    }
  }
  return $best
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A sink's latency is the middle of its early and late arrival, as the port budgets count it.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set report [open $report_file w]
puts $report "corner $corner, parasitics $parasitics"
puts $report [format "%-9s %-8s %6s %9s %9s %9s %9s %9s %8s" clock sinks count "min ns" "mean ns" "max ns" \
  "skew ns" "off ns" "slew ps"]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} continue
    if {[$master isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  expect {[llength $registers] > 0} "$name reaches no register"
  if {![llength $registers]} continue

  # A built tree: no clock pin hangs on the port's own net, and each arrival comes through the tree.
  set untreed 0
  foreach pin [concat $registers $macros] {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] || [get_property $pin arrival_max_rise] <= 0.0} {
      incr untreed
    }
  }
  expect {$untreed == 0} "$name: $untreed clock pins have no tree above them"

  set register_times [lmap pin $registers {latency $pin}]
  set centre [mean $register_times]
  foreach {label pins share floor} [list registers $registers $register_share $register_floor \
                                         macros $macros $macro_share $macro_floor] {
    if {![llength $pins]} continue
    set times [lmap pin $pins {latency $pin}]
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    set offsets [lmap time $times {expr {abs($time - $centre)}}]
    set slews [lmap pin $pins {get_property $pin slew_max}]
    set far [lindex $pins [largest $offsets]]
    set worst_offset [lindex $offsets [largest $offsets]]
    set slow [lindex $pins [largest $slews]]
    set worst_slew [lindex $slews [largest $slews]]
    set allowed [expr {max($share * $period, $floor)}]
    puts $report [format "%-9s %-8s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %8.1f" $name $label [llength $pins] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $worst_offset [expr {1000 * $worst_slew}]]
    expect {$worst_offset <= $allowed} [format "%s: %s %s is %.3f ns from the registers' mean, over %.3f ns" \
      $name $label [get_full_name $far] $worst_offset $allowed]
    if {$corner eq $slew_corner} {
      expect {$worst_slew <= $slew_limit} [format "%s: %s %s has a clock slew of %.0f ps, over %.0f ps" \
        $name $label [get_full_name $slow] [expr {1000 * $worst_slew}] [expr {1000 * $slew_limit}]]
    }
  }
}

puts $report ""
puts $report "insertion delay: min, mean and max arrival at the clock pins. skew: spread of the arrivals. off: the"
puts $report "largest distance from the mean arrival of the clock's registers."
finish_check $report "clock skew ($corner)"
