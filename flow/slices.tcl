source [file join [file dirname [info script]] common.tcl]
load_stage 3_power_grid

# BIT SLICES
# The butterfly's and each lane's mixer registers are placed in bit order before global placement, one band of rows
# per bit, and stay fixed while the placer puts the logic around them. A register's bit is the last index of its
# name. A slice pattern that finds no register stops the stage.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set band [ord::microns_to_dbu $pin_band]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Registers whose plain name matches the pattern, as a dict from bit to instances.
proc slice_registers {pattern} {
  set regex [glob_regex $pattern]
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [plain_name $inst]
    if {![regexp $regex $name]} continue
    if {![regexp {\[(\d+)\][^\[\]]*$} $name -> bit]} continue
    dict lappend slices $bit $inst
  }
  return $slices
}

proc macro_box {wrapper} {
  set inst [find_instance $wrapper.u_macro]
  if {$inst eq "NULL"} {
    error "slices: no macro $wrapper.u_macro"
  }
  return [$inst getBBox]
}

# Lays the slices out from the south edge of the box upwards, each on its own rows, with its registers spread
# evenly along them in name order. Successive rows are shifted by a part of the spacing, so that the registers do not
# stand in columns, whose pins crowded Metal3 beside them at global route.
proc place_slices {label slices x0 y0 x1 y1} {
  global row_height site_width row_orient report slice_stagger
  set bits [lsort -integer [dict keys $slices]]
  set rows [expr {($y1 - $y0) / $row_height}]
  if {$rows < [llength $bits]} {
    error "slices: $label has [llength $bits] slices but only $rows rows"
  }
  set band_row [expr {($y0 + $row_height - 1) / $row_height}]
  set index 0
  foreach bit $bits {
    set first_row [expr {$band_row + $index * $rows / [llength $bits]}]
    set slice_rows [expr {$band_row + ($index + 1) * $rows / [llength $bits] - $first_row}]
    set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $slices $bit]]
    set per_row [expr {([llength $registers] + $slice_rows - 1) / $slice_rows}]
    set step [expr {($x1 - $x0) / $per_row}]
    set widest [tcl::mathfunc::max {*}[lmap inst $registers {[$inst getMaster] getWidth}]]
    set stagger [expr {max(1, min($slice_stagger, $step / $widest))}]
    if {$step < $widest} {
      error "slices: $label bit $bit holds [llength $registers] registers, too many for its rows"
    }
    set position 0
    foreach inst $registers {
      set row [expr {$first_row + $position / $per_row}]
      set column [expr {$position % $per_row}]
      set shift [expr {$row % $stagger}]
      set x [expr {$x0 + $column * $step + $shift * $step / $stagger + ($step / $stagger - [[$inst getMaster] getWidth]) / 2}]
      set x [expr {$x / $site_width * $site_width}]
      set y [expr {$row * $row_height}]
      if {![dict exists $row_orient $y]} {
        error "slices: $label bit $bit falls on no row at y [ord::dbu_to_microns $y]"
      }
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr position
    }
    puts $report [format "%-24s bit %2d  rows %3d to %3d  registers %3d" $label $bit \
      $first_row [expr {$first_row + $slice_rows - 1}] [llength $registers]]
    incr index
  }
}

set report [open $report_dir/4_slices.rpt w]

# Butterfly: the band between the two transform memories, clear of their pin bands.
set butterfly [slice_registers $butterfly_slices]
if {![dict size $butterfly]} {
  error "slices: $butterfly_slices matches no register"
}
lassign $butterfly_memories south_memory north_memory
set south [macro_box $south_memory]
set north [macro_box $north_memory]
place_slices butterfly $butterfly [$south xMin] [expr {[$south yMax] + $band}] [$south xMax] [expr {[$north yMin] - $band}]

# Mixers: each lane in its span of the mixer plan, from the pin band of the north macro above down to the south core
# edge or the pin band of a south macro in the way.
set mixers [slice_registers $mixer_slices]
if {![dict size $mixers]} {
  error "slices: $mixer_slices matches no register"
}
set lanes {}
dict for {bit registers} $mixers {
  foreach inst $registers {
    regexp {g_lane\[(\d+)\]} [plain_name $inst] -> lane
    dict set lanes $lane $bit [concat [expr {[dict exists $lanes $lane $bit] ? [dict get $lanes $lane $bit] : {}}] [list $inst]]
  }
}
dict for {lane slices} $lanes {
  set entry [lsearch -inline -index 0 $mixer_plan $lane]
  if {$entry eq ""} {
    error "slices: lane $lane has no span in the mixer plan"
  }
  lassign $entry lane wrapper from to
  set above [macro_box $wrapper]
  set width [expr {[$above xMax] - [$above xMin]}]
  set x0 [expr {[$above xMin] + int($from * $width)}]
  set x1 [expr {[$above xMin] + int($to * $width)}]
  set y0 [$core yMin]
  set y1 [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 || $x0 >= [$box xMax]} continue
    if {[$box yMin] == [$core yMin]} {
      set y0 [expr {max($y0, [$box yMax] + $band)}]
    }
    if {[$box yMax] == [$core yMax]} {
      set y1 [expr {min($y1, [$box yMin] - $band)}]
    }
  }
  place_slices "lane $lane mixer" $slices $x0 $y0 $x1 $y1
}
# CAPTURE REGISTERS
# Each register that a macro's read bit drives goes into the band in front of the macro's pin edge, as near to its pin
# as the rows allow: the row next to the macro first, further rows where that is taken. They stay fixed, as the slices
# do.
proc capture_registers {macro} {
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getBBox] xCenter]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} continue
      lappend captures [list $pin $inst]
    }
  }
  return [lsort -integer -index 0 $captures]
}

# The band's partial blockage is laid again around the fixed capture registers, which may not stand under it: whole
# across the band outside the capture rows, and in each capture row only over gaps between the registers that are
# at least capture_gap wide. The fill stage puts no filler under a partial blockage, so a narrower gap is left open
# for it, and no well or implant edge stands unfilled a site or two from a register.
proc rebuild_band {macro rows captures} {
  global row_height block pin_band_density capture_gap
  set box [$macro getBBox]
  set min_gap [ord::microns_to_dbu $capture_gap]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] == [$box xMin] && [$area xMax] == [$box xMax] &&
        ([$area yMin] == [$box yMax] || [$area yMax] == [$box yMin])} {
      set y0 [$area yMin]
      set y1 [$area yMax]
      odb::dbBlockage_destroy $blockage
    }
  }
  if {![info exists y0]} {
    error "slices: no pin band in front of [plain_name $macro]"
  }
  set spans {}
  set bottom $y0
  foreach y [lsort -integer $rows] {
    lappend spans [list $bottom $y {}]
    set taken {}
    foreach inst $captures {
      set cell [$inst getBBox]
      if {[$cell yMin] == $y} {
        lappend taken [list [$cell xMin] [$cell xMax]]
      }
    }
    lappend spans [list $y [expr {$y + $row_height}] [lsort -integer -index 0 $taken]]
    set bottom [expr {$y + $row_height}]
  }
  lappend spans [list $bottom $y1 {}]
  foreach span $spans {
    lassign $span low high taken
    if {$high <= $low} continue
    set x [$box xMin]
    foreach interval [concat $taken [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval start end
      if {$start - $x >= $min_gap || ($start > $x && ![llength $taken])} {
        set part [odb::dbBlockage_create $block $x $low [expr {min($start, [$box xMax])}] $high]
        $part setMaxDensity $pin_band_density
      }
      set x [expr {max($x, $end)}]
    }
  }
}

proc place_captures {macro} {
  global row_height site_width row_orient report capture_rows core
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu $::macro_halo]
  if {[$box yMin] == [$core yMin]} {
    set first [expr {([$box yMax] + $halo + $row_height - 1) / $row_height}]
    set rows {}
    for {set index 0} {$index < $capture_rows} {incr index} { lappend rows [expr {($first + $index) * $row_height}] }
  } else {
    set last [expr {([$box yMin] - $halo) / $row_height - 1}]
    set rows {}
    for {set index 0} {$index < $capture_rows} {incr index} { lappend rows [expr {($last - $index) * $row_height}] }
  }
  set free {}
  foreach y $rows {
    if {![dict exists $row_orient $y]} {
      error "slices: the capture band of [plain_name $macro] falls on no row at y [ord::dbu_to_microns $y]"
    }
    dict set free $y [$core xMin]
  }
  set worst 0
  set captures [capture_registers $macro]
  foreach capture $captures {
    lassign $capture pin inst
    set width [[$inst getMaster] getWidth]
    set want [expr {($pin - $width / 2) / $site_width * $site_width}]
    set best {}
    foreach y $rows {
      set x [expr {max($want, [dict get $free $y])}]
      set cost [expr {abs($x - $want) + abs($y - [lindex $rows 0])}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
    lassign $best cost x y
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set free $y [expr {$x + $width}]
    set worst [expr {max($worst, $cost)}]
  }
  rebuild_band $macro $rows [lmap capture $captures {lindex $capture 1}]
  puts $report [format "%-24s capture registers %3d  farthest from its pin %6.1f um" [plain_name $macro] \
    [llength $captures] [ord::dbu_to_microns $worst]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    place_captures $inst
  }
}
close $report

check_constrained 4_slices
save_stage 4_slices
