source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan_stitch 0

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clearance [ord::microns_to_dbu $spare_clearance]
set band [ord::microns_to_dbu $pin_band]

# KEEP-OUT AREAS
# Macros, the pin band in front of each macro's pin edge and the rows of each slice, every one widened by the
# clearance, so that legalization does not push a spare into them.
set keep_out {}
proc keep_out_box {x0 y0 x1 y1} {
  global keep_out clearance
  lappend keep_out [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
    [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}

foreach entry $macro_plan {
  lassign $entry wrapper master_name edge
  set box [[find_instance $wrapper.u_macro] getBBox]
  keep_out_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {$edge eq "south"} {
    keep_out_box [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]
  } else {
    keep_out_box [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]
  }
}

set slice_boxes {}
set butterfly_regex [glob_regex $butterfly_slices]
set mixer_regex [glob_regex $mixer_slices]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [plain_name $inst]
  if {[regexp $butterfly_regex $name]} {
    set label butterfly
  } elseif {[regexp $mixer_regex $name]} {
    regexp {g_lane\[(\d+)\]} $name -> lane
    set label lane$lane
  } else {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $slice_boxes $label]} {
    lassign [dict get $slice_boxes $label] x0 y0 x1 y1
    dict set slice_boxes $label [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set slice_boxes $label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict exists $slice_boxes butterfly] || [dict size $slice_boxes] < 2} {
  error "spares: the slice patterns find slices [dict keys $slice_boxes] only"
}
dict for {label box} $slice_boxes {
  keep_out_box {*}$box
}

proc is_free {x y} {
  global keep_out core
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# PLACED LOGIC
# Cells that global placement put, by centre, with their names for the unit groups.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  lappend logic [list [plain_name $inst] [$box xCenter] [$box yCenter]]
}

# The free cell of a list nearest a point, as {x y}, or nothing.
proc nearest_free {cells x y} {
  set best {}
  set best_distance inf
  foreach cell $cells {
    lassign $cell name cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance < $best_distance && [is_free $cell_x $cell_y]} {
      set best [list $cell_x $cell_y]
      set best_distance $distance
    }
  }
  return $best
}

# GRID TILES
# A tile takes a group where at least spare_tile_cells of this placement's logic cells lie in it clear of the
# keep-out areas. Tiles are taken row by row from the south, west to east in each row.
lassign [lmap pitch $spare_pitch {ord::microns_to_dbu $pitch}] pitch_x pitch_y
set tile_counts {}
foreach cell $logic {
  lassign $cell name x y
  if {![is_free $x $y]} continue
  dict incr tile_counts [list [expr {($y - [$core yMin]) / $pitch_y}] [expr {($x - [$core xMin]) / $pitch_x}]]
}
set spare_tiles {}
foreach tile [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $tile_counts]]] {
  if {[dict get $tile_counts $tile] >= $spare_tile_cells} {
    lassign $tile row column
    lappend spare_tiles $column,$row
  }
}

# GROUP SITES
# Each such tile takes a group at the free logic cell nearest its centre, within the tile where it holds one. Each
# control unit's cells are then cut into parts of equal count along x, and a group goes to the free cell of the part
# nearest the part's centroid.
set sites {}
foreach tile $spare_tiles {
  lassign [split $tile ,] column row
  set x0 [expr {[$core xMin] + $column * $pitch_x}]
  set y0 [expr {[$core yMin] + $row * $pitch_y}]
  set tile_cells [lmap cell $logic {
    lassign $cell name x y
    if {$x < $x0 || $x >= $x0 + $pitch_x || $y < $y0 || $y >= $y0 + $pitch_y} continue
    set cell
  }]
  set centre_x [expr {$x0 + $pitch_x / 2}]
  set centre_y [expr {$y0 + $pitch_y / 2}]
  set site [nearest_free $tile_cells $centre_x $centre_y]
  if {$site eq ""} {
    set site [nearest_free $logic $centre_x $centre_y]
  }
  lappend sites [list "grid $column,$row" {*}$site]
}

foreach {unit parts} $spare_units {
  set unit_cells [lsort -integer -index 1 [lmap cell $logic {
    set name [lindex $cell 0]
    if {[string first $unit. $name] != 0 && [string first $unit\[ $name] != 0} continue
    set cell
  }]]
  if {[llength $unit_cells] < $parts} {
    error "spares: unit $unit has [llength $unit_cells] placed cells"
  }
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $unit_cells] / $parts}]
    set last [expr {($part + 1) * [llength $unit_cells] / $parts - 1}]
    set part_cells [lrange $unit_cells $first $last]
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $part_cells {
      set sum_x [expr {$sum_x + [lindex $cell 1]}]
      set sum_y [expr {$sum_y + [lindex $cell 2]}]
    }
    set centre_x [expr {$sum_x / [llength $part_cells]}]
    set centre_y [expr {$sum_y / [llength $part_cells]}]
    set site [nearest_free $part_cells $centre_x $centre_y]
    # A lane's cells can all lie in its slices or their margins, so the group then takes the free logic cell nearest
    # the part's centre.
    if {$site eq ""} {
      set site [nearest_free $logic $centre_x $centre_y]
    }
    if {$site eq ""} {
      error "spares: no free cell for part $part of $unit"
    }
    lappend sites [list "$unit [expr {$part + 1}]/$parts" {*}$site]
  }
}

# SPARE GROUPS
# Cells of a group are laid side by side on two rows around its site, and the repair stage legalizes them with the
# rest. Gates and ties are dont_touch. The flop is not, because the tree builder stops on a dont_touch flop, so it is
# held by its fixed place after legalization and by the spare check of each stage.
set db [ord::get_db]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set report [open $report_dir/6b_spares.rpt w]
set index 0
set kinds {}
set area 0
foreach site $sites {
  lassign $site origin x y
  set group [format g%02d $index]
  set cells {}
  foreach {master_name count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master_name] \
        spare_${group}_[string range $master_name 7 end]_$copy]
    }
  }
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
  }

  set tie_master [$db findMaster $spare_tie]
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set name spare_${group}_[string range $spare_tie 7 end]_$tie
    set inst [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    lappend cells $inst
    set first [expr {$tie * [llength $inputs] / $ties}]
    set last [expr {($tie + 1) * [llength $inputs] / $ties - 1}]
    foreach iterm [lrange $inputs $first $last] {
      $iterm connect $net
    }
  }

  # Two rows, each about half the group's width, centred on the site.
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set first_row [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set row_y $first_row
  set cell_x [expr {$x - $width / 4}]
  set placed_width 0
  foreach inst $cells {
    if {$placed_width >= $width / 2 && $row_y == $first_row} {
      set row_y [expr {$row_y + $row_height}]
      set cell_x [expr {$x - $width / 4}]
    }
    set cell_x [expr {$cell_x / $site_width * $site_width}]
    if {![dict exists $row_orient $row_y]} {
      error "spares: group $group at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] falls on no row"
    }
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
    incr placed_width [[$inst getMaster] getWidth]
    set master [[$inst getMaster] getName]
    dict incr kinds $master
    set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
  puts $report [format "%s  %-16s at %8.2f %7.2f um  %2d cells  %d ties" $group $origin \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells] $ties]
  incr index
}

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $report ""
dict for {master count} $kinds {
  puts $report [format "%-16s %5d" $master $count]
}
puts $report [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of the %.1f um2 of placed standard cells" \
  $index [::tcl::mathop::+ {*}[dict values $kinds]] $area [expr {100 * $area / $logic_area}] $logic_area]
close $report

# Supplies go on before dont_touch, which also bars connecting them.
connect_supplies
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
check_spares 6b_spares 0
read_constraints
check_constrained 6b_spares
save_stage 6b_spares
