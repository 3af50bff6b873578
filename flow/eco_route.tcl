source [file join [file dirname [info script]] common.tcl]
read_libraries
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

# PLAN
# A kept net stays a routed net with its wiring on the change's layers. Its wiring on held layers comes in on a net of
# its own without pins, and becomes special wiring of the kept net below.
set rerouted {}
set kept {}
set owners {}
set stream [open $::env(ECO_ROUTE_PLAN)]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line " "] action net hold
  switch $action {
    route {
      lappend rerouted $net
    }
    keep {
      lappend kept $net
      dict set owners $hold [$block findNet $net]
    }
    default {
      error "eco route: cannot read the plan line '$line'"
    }
  }
}
close $stream

# HELD WIRES
# The router moves wires of other nets to make way, even fixed ones, so in this session every other net becomes a
# special net whose wires are special wires, which it never touches. Only the changed nets are routed, and only their
# wiring is taken from here.
set held {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {$name in $kept} continue
  if {$name in $rerouted} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set owner $net
    if {[dict exists $owners $name]} {
      set owner [dict get $owners $name]
    }
    set special [odb::dbSWire_create $owner FIXED]
    lappend held $special
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
foreach hold [dict keys $owners] {
  odb::dbNet_destroy [$block findNet $hold]
}
puts "eco route: [llength $held] wired nets held with $shapes shapes, [llength $rerouted] nets to route again,\
  [llength $kept] to join on their kept wiring"

# ROUTE
lassign $eco_route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route -congestion_report_file $report_dir/eco_route.congestion.rpt
detailed_route -output_drc $report_dir/eco_route.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1 {*}[tool_options detailed_route]
check_empty $report_dir/eco_route.drc.rpt "eco route: the router left violations"

# CHANGED NETS
# The held wires come out again before the DEF is written, since they hold odd rectangles that a special net cannot
# carry in DEF. Only the changed nets' wiring is taken from this file.
foreach special $held {
  odb::dbSWire_destroy $special
}
write_def $::env(ECO_ROUTE_SCRATCH)
