source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] check_verdict.tcl]

# INPUTS
set abstract_file $::env(VIEW_LEF)
set netlist_file $::env(VIEW_NETLIST)
set def_file $::env(VIEW_DEF)
set report_file $::env(VIEW_REPORT)

# LIMITS
set supply_layer TopMetal1
set forbidden_layer TopMetal2
# A pin's centre may lie this share of its edge outside the planned span, for the snap to the edge layer's tracks.
set span_slack 0.002

# NETLIST PORTS
read_libraries slow
read_verilog $netlist_file
link_design $design_top
set netlist_ports {}
foreach port [get_ports *] {
  dict set netlist_ports [get_full_name $port] [string toupper [get_property $port direction]]
}

# DIE OF THE FINAL LAYOUT
set die {}
set stream [open $def_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> def_units]} continue
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line]} break
}
close $stream
if {![llength $die] || ![info exists def_units]} {
  error "$def_file: no units or rectangular DIEAREA ahead of the components"
}
set die_width [expr {double([lindex $die 2] - [lindex $die 0]) / $def_units}]
set die_height [expr {double([lindex $die 3] - [lindex $die 1]) / $def_units}]

# ABSTRACT
read_lef -library $abstract_file
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "$abstract_file has no macro $design_top"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set grid [expr {1.0 / $units}]
expect {abs($width - $die_width) < $grid && abs($height - $die_height) < $grid} [format \
  "the abstract is %.3f x %.3f um, the die of the final layout %.3f x %.3f um" $width $height $die_width $die_height]

proc shapes {boxes} {
  global units
  set found {}
  foreach box $boxes {
    if {[$box isVia]} {
      set layers [list [[[$box getTechVia] getBottomLayer] getName] [[[$box getTechVia] getTopLayer] getName]]
    } else {
      set layers [list [[$box getTechLayer] getName]]
    }
    foreach layer $layers {
      lappend found [list $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $units}
      }]]
    }
  }
  return $found
}

# PIN PLAN
set planned {}
foreach entry $pin_plan {
  lassign $entry edge start end patterns
  set layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
  foreach pattern $patterns {
    set names [lsearch -all -inline -regexp [dict keys $netlist_ports] [glob_regex $pattern]]
    expect {[llength $names]} "pin plan entry $pattern matches no port of the netlist"
    foreach name $names {
      dict set planned $name [list $edge $layer $start $end]
    }
  }
}

# PINS
set pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict lappend pins $name [list [$mterm getSigType] [$mterm getIoType] [shapes $boxes]]
}

set by_edge {}
dict for {name direction} $netlist_ports {
  if {![expect {[dict exists $pins $name]} "port $name has no pin"]} continue
  if {![expect {[llength [dict get $pins $name]] == 1} "port $name has [llength [dict get $pins $name]] pins"]} continue
  lassign [lindex [dict get $pins $name] 0] type io shapes
  expect {$type eq "SIGNAL"} "pin $name is of use $type"
  expect {$io eq $direction} "pin $name is $io, the netlist has $direction"
  if {![expect {[llength $shapes] == 1} "pin $name has [llength $shapes] shapes"]} continue
  if {![expect {[dict exists $planned $name]} "port $name is not in the pin plan"]} continue
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  lassign [dict get $planned $name] plan_edge plan_layer start end
  set edges {}
  if {$x0 <= 0.0} { lappend edges west }
  if {$x1 >= $width} { lappend edges east }
  if {$y0 <= 0.0} { lappend edges south }
  if {$y1 >= $height} { lappend edges north }
  if {![expect {[llength $edges] == 1} "pin $name touches the edges {$edges}"]} continue
  set edge [lindex $edges 0]
  expect {$edge eq $plan_edge} "pin $name is on the $edge edge, the plan has $plan_edge"
  expect {$layer eq $plan_layer} "pin $name is on $layer, the plan has $plan_layer on the $plan_edge edge"
  if {$edge in {north south}} {
    set share [expr {($x0 + $x1) / 2.0 / $width}]
  } else {
    set share [expr {($y0 + $y1) / 2.0 / $height}]
  }
  expect {$share >= $start - $span_slack && $share <= $end + $span_slack} [format \
    "pin %s lies at %.3f of the %s edge, the plan has %.2f to %.2f" $name $share $edge $start $end]
  dict lappend by_edge [list $edge $layer] $share
}

# SUPPLY PINS
set supply_shapes {}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![expect {[dict exists $pins $name]} "supply pin $name is missing"]} continue
  set count [llength [dict get $pins $name]]
  if {![expect {$count == 1} "supply pin $name appears $count times"]} continue
  lassign [lindex [dict get $pins $name] 0] use io shapes
  expect {$use eq $type} "supply pin $name is of use $use, not $type"
  expect {[llength $shapes]} "supply pin $name has no shapes"
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  expect {$layers eq $supply_layer} "supply pin $name is on [join $layers {, }], not $supply_layer alone"
  dict set supply_shapes $name [llength $shapes]
}
dict for {name entries} $pins {
  expect {[dict exists $netlist_ports $name] || $name in {VDD VSS}} "pin $name is not a port of the netlist"
}

# OBSTRUCTIONS AND THE TOP LAYER
set obstruction_layers [lsort -unique [lmap shape [shapes [$master getObstructions]] {lindex $shape 0}]]
expect {$forbidden_layer ni $obstruction_layers} "the abstract has obstructions on $forbidden_layer"
dict for {name entries} $pins {
  foreach entry $entries {
    foreach shape [lindex $entry 2] {
      expect {[lindex $shape 0] ne $forbidden_layer} "pin $name has a shape on $forbidden_layer"
    }
  }
}

# REPORT
set report [open $report_file w]
puts $report "abstract [file tail $abstract_file] against the netlist [file tail $netlist_file] and the die of\
  [file tail $def_file]"
puts $report [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
puts $report [format "ports: %d in the netlist, %d pins in the abstract" [dict size $netlist_ports] [dict size $pins]]
puts $report ""
puts $report [format "%-6s %-10s %5s %9s %9s" edge layer pins "from" "to"]
foreach key [lsort [dict keys $by_edge]] {
  set shares [dict get $by_edge $key]
  puts $report [format "%-6s %-10s %5d %9.3f %9.3f" {*}$key [llength $shares] [tcl::mathfunc::min {*}$shares] \
    [tcl::mathfunc::max {*}$shares]]
}
puts $report ""
dict for {name count} $supply_shapes {
  puts $report "supply pin $name: $count shapes on $supply_layer"
}
puts $report "obstructions on: [join $obstruction_layers {, }]"
puts $report ""
puts $report "from and to: the pins' centres as shares of their edge, from its west or south end."
finish_check $report abstract
