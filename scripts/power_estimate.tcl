source [file join [file dirname [info script]] .. flow common.tcl]

# INPUTS
set database $::env(POWER_DATABASE)
set parasitics $::env(POWER_PARASITICS)
set activity_file $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set report_file $::env(POWER_REPORT)
set table_file $::env(POWER_TABLE)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc add {variable amount} {
  upvar 1 $variable sum
  if {![info exists sum]} {
    set sum 0.0
  }
  set sum [expr {$sum + $amount}]
}

# WORKLOAD ACTIVITY
# A net is keyed by its path below the scope, with dots between levels and without escapes, which is how the flat
# netlist names the register that holds the bit.
set stream [open $activity_file]
set saif [read $stream]
close $stream
if {![regexp {\(DIVIDER\s+(\S)\s*\)} $saif -> divider]} {
  set divider /
}
if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(s|ms|us|ns|ps|fs)\s*\)} $saif -> scale unit]} {
  error "$activity_file: no TIMESCALE"
}
if {![regexp {\(DURATION\s+([0-9.eE+]+)\s*\)} $saif -> ticks] || $ticks <= 0} {
  error "$activity_file: no DURATION, or a DURATION of zero"
}
set duration_ns [expr {$ticks * $scale * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]

set scope_path [split $scope $divider]
set depth [llength $scope_path]
set path {}
set in_nets 0
set activity [dict create]
foreach line [split $saif \n] {
  set line [string trim $line]
  if {[regexp {^\(INSTANCE\s+(?:"[^"]*"\s+)?(\S+)$} $line -> name]} {
    lappend path [string map {\\ {}} $name]
  } elseif {[regexp {^\((NET|PORT)$} $line]} {
    set in_nets 1
  } elseif {$line eq ")"} {
    if {$in_nets} {
      set in_nets 0
    } else {
      set path [lrange $path 0 end-1]
    }
  } elseif {$in_nets && [lrange $path 0 [expr {$depth - 1}]] eq $scope_path
            && [regexp {^\((\S+)\s.*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name high toggles]} {
    set key [join [concat [lrange $path $depth end] [list [string map {\\ {}} $name]]] .]
    # Transitions per ns, which set_power_activity takes with the library's time unit.
    dict set activity $key [list [expr {$toggles / $duration_ns}] [expr {double($high) / $ticks}]]
  }
}
unset saif
if {![dict size $activity]} {
  error "$activity_file: no net below the scope $scope"
}

# DESIGN
# The router reads the stage's database, and OpenROAD, which cannot, its DEF.
read_libraries typ
switch -glob $database {
  *.odb { read_db $database }
  *.def { read_def $database }
  default { error "POWER_DATABASE is a database or a DEF file, not $database" }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints
set_wire_values
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {[string match *.spef $parasitics]} {
  read_spef $parasitics
} else {
  error "POWER_PARASITICS is placement or a SPEF file, not $parasitics"
}

# CLOCK PERIODS
# The clocks keep the constraints' own activity. The workload's clock ports are only held against it, because at
# another period every density in the file would be scaled wrongly.
set period_tolerance 0.01
set clock_ports {}
set clock_rows {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [plain $source]
    lappend clock_ports $port
    if {![dict exists $activity $port]} {
      fail "clock port $port is not in the workload activity"
      continue
    }
    set period [get_property $clock period]
    set density [lindex [dict get $activity $port] 0]
    set measured [expr {$density > 0 ? 2.0 / $density : 0.0}]
    lappend clock_rows [list $port $period $measured]
    if {abs($measured - $period) > $period_tolerance * $period} {
      fail [format "clock port %s ran at %.3f ns in the workload, and the constraints give %.3f ns" \
        $port $measured $period]
    }
  }
}

# ANNOTATION
# Nothing reads an activity back until every annotation is made, because each read after a change propagates the
# whole design again.
proc annotate {pin key {inverted 0}} {
  global activity
  if {![dict exists $activity $key]} {
    return 0
  }
  lassign [dict get $activity $key] density duty
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -density $density -duty $duty
  return 1
}

set kinds {port register gate sram}
set kind_titles {port "input port" register register gate "clock gate" sram "SRAM pin"}
foreach kind $kinds {
  set count($kind) 0
  set unmapped($kind) {}
}
set inverted_count 0

# Input ports
foreach port [all_inputs] {
  set name [plain $port]
  if {$name in $clock_ports} continue
  incr count(port)
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  } else {
    lappend unmapped(port) $name
  }
}

# Registers. Synthesis keeps the RTL name up to the '$', and its cell type after it. A register that the reset sets
# (a 1 after the clock and reset polarity) lies in a flop that can only clear, which holds the complement, unless the
# cell has a set pin.
foreach inst [all_registers -cells -edge_triggered] {
  if {[get_property $inst is_memory]} continue
  set name [plain $inst]
  # A spare flop holds 0 with its clock tied low. It is no register of the design and has no RTL bit.
  if {[regexp {^spare_g\d+_} $name]} {
    foreach pin [get_pins -of_objects $inst -filter {direction == output}] {
      set_power_activity -pins $pin -density 0 -duty 0
    }
    continue
  }
  set is_register($name) 1
  incr count(register)
  lassign [split $name $] bit type
  set inverted [expr {[regexp {^_DFFE?_[NP][NP]1} $type]
    && ![llength [get_pins -of_objects $inst -filter "lib_pin_name =~ SET*"]]}]
  if {$inverted} {
    incr inverted_count
  }
  set mapped 0
  foreach pin [get_pins -of_objects $inst -filter {direction == output}] {
    set complement [expr {$inverted ^ [string match *_N [get_property $pin lib_pin_name]]}]
    set mapped [annotate $pin $bit $complement]
  }
  if {!$mapped} {
    lappend unmapped(register) $name
  }
}

# Clock gates and SRAMs keep their RTL instance names, and their pins the cells' own names.
foreach inst [get_cells *] {
  set name [plain $inst]
  if {[get_property $inst is_clock_gate]} {
    incr count(gate)
    set mapped 1
    foreach pin_name {GATE GCLK} {
      set pin [get_pins -of_objects $inst -filter "lib_pin_name == $pin_name"]
      if {![llength $pin] || ![annotate $pin $name.$pin_name]} {
        set mapped 0
      }
    }
    if {!$mapped} {
      lappend unmapped(gate) $name
    }
  } elseif {[get_property $inst is_memory]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr count(sram)
      set pin_name [get_property $pin lib_pin_name]
      if {![annotate $pin $name.$pin_name]} {
        lappend unmapped(sram) $name/$pin_name
      }
    }
  }
}

# More than this share of registers without an RTL bit fails the estimate, because their outputs would fall back to
# the timing engine's default activity.
set unmapped_limit 0.01
if {$count(register) == 0} {
  fail "the database holds no register"
} else {
  set share [expr {double([llength $unmapped(register)]) / $count(register)}]
  if {$share > $unmapped_limit} {
    fail [format "%d of %d registers (%.1f%%) have no bit in the workload activity, over the limit of %.0f%%" \
      [llength $unmapped(register)] $count(register) [expr {100.0 * $share}] [expr {100.0 * $unmapped_limit}]]
  }
}

# ZERO-DELAY CEILING
# The workload ran without delays, so a net changes at most once a cycle, and the sign-off's gate-level activity is
# counted the same way. The engine adds up the densities of a gate's inputs, which in adders and multipliers climbs
# far past that. Each propagated output is therefore held to 2 min(duty, 1 - duty) changes per cycle of the fastest
# clock, and the engine propagates on from there. Clock nets keep their own activity.
set ceilings {}
set quiet_outputs 0
if {![llength $failures]} {
  set fastest [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
  foreach inst [get_cells *] {
    set memory [get_property $inst is_memory]
    foreach pin [get_pins -of_objects $inst -filter {direction == output}] {
      lassign [get_property $pin activity] density duty origin
      if {$memory && $origin ne "user"} {
        incr quiet_outputs
      }
      if {$origin ne "propagated" || [llength [get_property $pin clocks]]} continue
      set ceiling [expr {2.0 * min($duty, 1.0 - $duty) / $fastest}]
      if {1e-9 * $density > $ceiling} {
        lappend ceilings [list $pin $ceiling $duty]
      }
    }
  }
  foreach entry $ceilings {
    lassign $entry pin density duty
    set_power_activity -pins $pin -density $density -duty $duty
    set held([get_full_name $pin]) 1
  }
}

# POWER BY INSTANCE
# An instance is in the clock tree when one of its outputs carries a clock, which takes in the clock gates and the
# tree's buffers. Of the rest, the SRAMs and the registers are parts of their own, and every other cell is logic. A
# cell outside the units is put to the clock tree or to the top level. After a failed annotation every figure would
# be wrong, so none is made.
set parts {clock registers logic srams}
set part_titles {clock "Clock tree" registers Registers logic Logic srams SRAMs}
set units {}
set pins_counted 0
set pins_annotated 0
file delete $table_file
if {![llength $failures]} {
  set rows {}
  set scene [sta::cmd_scene]
  foreach inst [get_cells *] {
    set name [plain $inst]
    set power [sta::instance_power $inst $scene]
    lappend rows [join [list $name [get_property $inst ref_name] {*}$power] \t]

    set carries_clock 0
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins_counted
      if {[lindex [get_property $pin activity] 2] eq "user" && ![info exists held([get_full_name $pin])]} {
        incr pins_annotated
      }
      if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
        set carries_clock 1
      }
    }
    if {[get_property $inst is_memory]} {
      set part srams
    } elseif {$carries_clock} {
      set part clock
    } elseif {[info exists is_register($name)]} {
      set part registers
    } else {
      set part logic
    }

    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
      set unit [expr {$part eq "clock" ? "(clock tree)" : "(top level)"}]
    }
    if {$unit ni $units} {
      lappend units $unit
    }
    lassign $power internal switching leakage watts
    add total($part) $watts
    add total(all) $watts
    add unit_power($unit,$part) $watts
    add unit_power($unit,all) $watts
    add kind_power(internal) $internal
    add kind_power(switching) $switching
    add kind_power(leakage) $leakage
  }
  set table [open $table_file w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  puts $table [join [lsort $rows] \n]
  close $table
}

# REPORT
proc milliwatts {variable} {
  upvar 1 $variable watts
  format %.3f [expr {[info exists watts] ? 1000.0 * $watts : 0.0}]
}

set report [open $report_file w]
puts $report "database $database"
puts $report "parasitics $parasitics"
puts $report [format "activity %s, scope %s, %.3f us of workload" $activity_file $scope [expr {$duration_ns / 1000.0}]]
puts $report "corner typ, mode func"

if {[info exists total(all)]} {
  puts $report "\nPARTS"
  puts $report [format "%-12s %10s %7s" part mW share]
  foreach part $parts {
    puts $report [format "%-12s %10s %6.1f%%" [dict get $part_titles $part] [milliwatts total($part)] \
      [expr {[info exists total($part)] ? 100.0 * $total($part) / $total(all) : 0.0}]]
  }
  puts $report [format "%-12s %10s" Total [milliwatts total(all)]]
  puts $report [format "internal %s mW, switching %s mW, leakage %s mW" [milliwatts kind_power(internal)] \
    [milliwatts kind_power(switching)] [milliwatts kind_power(leakage)]]

  puts $report "\nUNITS"
  puts $report [format "%-16s %10s %10s %10s %10s %10s" unit "clock tree" registers logic SRAMs total]
  set ranked [lsort -real -decreasing -index 1 [lmap unit $units {list $unit $unit_power($unit,all)}]]
  foreach entry $ranked {
    set unit [lindex $entry 0]
    set row [list $unit]
    foreach part [concat $parts all] {
      lappend row [milliwatts unit_power($unit,$part)]
    }
    puts $report [format "%-16s %10s %10s %10s %10s %10s" {*}$row]
  }
}

puts $report "\nCLOCKS"
puts $report [format "%-10s %14s %14s" port "constrained ns" "workload ns"]
foreach row $clock_rows {
  puts $report [format "%-10s %14.3f %14.3f" {*}$row]
}

puts $report "\nANNOTATION"
puts $report [format "%-10s %8s %8s %8s" kind items mapped unmapped]
foreach kind $kinds {
  puts $report [format "%-10s %8d %8d %8d" [dict get $kind_titles $kind] $count($kind) \
    [expr {$count($kind) - [llength $unmapped($kind)]}] [llength $unmapped($kind)]]
}
puts $report "$inverted_count registers set at reset hold their bit inverted"
if {[llength $ceilings]} {
  puts $report "[llength $ceilings] propagated outputs held to the zero-delay ceiling"
}
if {$quiet_outputs} {
  puts $report "$quiet_outputs SRAM outputs keep no activity, because this timing engine gives a memory's outputs none"
}
if {$pins_counted} {
  puts $report [format "annotated %d of %d cell pins (%.1f%%), and the timing engine propagated the rest" \
    $pins_annotated $pins_counted [expr {100.0 * $pins_annotated / $pins_counted}]]
}

foreach kind $kinds {
  if {![llength $unmapped($kind)]} continue
  puts $report "\nUNMAPPED [string toupper [dict get $kind_titles $kind]]S"
  foreach name [lsort -dictionary $unmapped($kind)] {
    puts $report $name
  }
}

puts $report ""
foreach message $failures {
  puts $report "FAIL $message"
}
if {[llength $failures]} {
  puts $report "FAIL power estimate: no figures after the failures above"
} else {
  puts $report [format "PASS power estimate: %s mW = %s clock tree + %s registers + %s logic + %s SRAMs" \
    [milliwatts total(all)] [milliwatts total(clock)] [milliwatts total(registers)] [milliwatts total(logic)] \
    [milliwatts total(srams)]]
}
close $report
if {[llength $failures]} {
  exit 1
}
