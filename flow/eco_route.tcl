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
set kept_pins {}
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
      dict set kept_pins $net [lrange [split $line " "] 3 end]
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

# A kept net is routed here only between the pins it gains and an anchor on its base wiring, which stands in as a pin
# of its own, so its other pins leave it for this session. The splice takes the net's pins from the patched layout.
set anchors {}
dict for {name pins} $kept_pins {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  foreach pin $pins {
    if {![regexp {^anchor:([^:]+):(-?\d+),(-?\d+),(-?\d+),(-?\d+)$} $pin -> layer x0 y0 x1 y1]} continue
    set bterm [odb::dbBTerm_create $net eco_anchor_[llength $anchors]]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    lappend anchors $bterm
  }
}
puts "eco route: [llength $held] wired nets held with $shapes shapes, [llength $rerouted] nets to route again,\
  [llength $kept] to join on their kept wiring"

# ROUTE
lassign $eco_route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route -congestion_report_file $report_dir/eco_route.congestion.rpt
detailed_route -output_drc $report_dir/eco_route.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1 {*}[tool_options detailed_route]
# A kept net's held paths are special wires here, and the router's checker does not merge them with the net's own
# wiring, so a via landing where the two meet reads as a minimum-area or spacing fault. Those are reported, and the
# final stage's check on the spliced layout, where every wire is the net's own again, must find nothing.
set stream [open $report_dir/eco_route.drc.rpt]
set scratch_violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "eco route: $scratch_violations violations in the scratch session, judged again on the spliced layout"

# CHANGED NETS
# The held wires come out again before the DEF is written, since they hold odd rectangles that a special net cannot
# carry in DEF. Only the changed nets' wiring is taken from this file.
foreach special $held {
  odb::dbSWire_destroy $special
}
write_def $::env(ECO_ROUTE_SCRATCH)
