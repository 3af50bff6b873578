source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints
set_wire_values

# OUTLINE
# The core holds the synthesized cells and the macros at the planned utilization, in a 4:1 strip.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]

foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set rows [expr {round(sqrt($core_target / $core_aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_target / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# From RTL freeze on the outline no longer follows the netlist.
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
}

# The margins are whole sites and rows, so that the die's origin is the tracks' origin.
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die_box [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $flow_dir/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set report [open $report_dir/1_floorplan.outline.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# MACROS
# Each macro is found by its wrapper's instance path and must be the kit macro that the plan names.
set placed {}
foreach entry $macro_plan {
  lassign $entry wrapper master_name edge share orient
  set inst [find_instance $wrapper.u_macro]
  if {$inst eq "NULL"} {
    error "floorplan: no macro instance $wrapper.u_macro"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    error "floorplan: $wrapper.u_macro is a [[$inst getMaster] getName], the plan has $master_name"
  }
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {$core_x + round($share * $core_width / $site_width) * $site_width}]
  if {$edge eq "south"} {
    set y $core_y
  } else {
    set y [expr {$core_top - $height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed [$inst getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "floorplan: macro [$inst getName] has no place in the plan"
  }
}
check_macros floorplan

# Rows stop short of every macro, and a partial blockage keeps a band in front of each pin edge light, for the
# memory's capture registers and the hold buffers on its inputs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach entry $macro_plan {
  lassign $entry wrapper master_name edge
  set box [[find_instance $wrapper.u_macro] getBBox]
  if {$edge eq "south"} {
    set band_y0 [$box yMax]
    set band_y1 [expr {[$box yMax] + [ord::microns_to_dbu $pin_band]}]
  } else {
    set band_y0 [expr {[$box yMin] - [ord::microns_to_dbu $pin_band]}]
    set band_y1 [$box yMin]
  }
  set band [odb::dbBlockage_create $block [$box xMin] $band_y0 [$box xMax] $band_y1]
  $band setMaxDensity $pin_band_density
}

# PINS
# Ports are spread evenly over their span of the edge, in the order of the plan, on tracks of the edge's layer.
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMin]]
set die_y [ord::dbu_to_microns [$die yMin]]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
foreach entry $pin_plan {
  lassign $entry edge start end patterns
  set ports {}
  foreach pattern $patterns {
    set matches [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matches]} {
      error "floorplan: pin plan entry $pattern matches no port"
    }
    lappend ports {*}$matches
  }
  set count [llength $ports]
  if {$edge in {south north}} {
    set span $die_width
    set layer $pin_layer_vertical
  } else {
    set span $die_height
    set layer $pin_layer_horizontal
  }
  set step [expr {($end - $start) * $span / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$start * $span + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list [expr {$die_x + $along}] $die_y] }
      north { set location [list [expr {$die_x + $along}] [expr {$die_y + $die_height}]] }
      west  { set location [list $die_x [expr {$die_y + $along}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
foreach port [get_ports *] {
  set pins [[$block findBTerm [get_full_name $port]] getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    error "floorplan: port [get_full_name $port] has no place in the pin plan"
  }
}

check_constrained 1_floorplan
save_stage 1_floorplan
write_def $result_dir/1_floorplan.def
