source [file join [file dirname [info script]] common.tcl]
load_stage 7_repair 1 {slow fast}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [$core dx]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# One trunk buffer on the nearest site of the row under (x, y), driven by the given net. Its output net takes the
# name with _out, since a cell and a net of one name clash in the Verilog netlist.
proc trunk_buffer {name master_name x y input} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  place_on_row $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $output
  return $output
}

# Puts a cell on the nearest site of the row under (x, y), in the row's orientation.
proc place_on_row {inst x y} {
  global site_width row_height row_orient
  set y [expr {round(double($y) / $row_height) * $row_height}]
  while {![dict exists $row_orient $y]} {
    set y [expr {$y - $row_height}]
  }
  set x [expr {round((double($x) - [[$inst getMaster] getWidth] / 2.0) / $site_width) * $site_width}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# Buffers from one point to another, no further apart than the repeat distance, the last one at the far point.
proc trunk_run {prefix master_name input x0 y0 x1 y1} {
  global block trunk_repeat trunk_cells
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / [ord::microns_to_dbu $trunk_repeat])))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
    set net [trunk_buffer ${prefix}_$step $master_name $x $y $net]
    lappend trunk_cells [$block findInst ${prefix}_$step]
  }
  return $net
}

# A trunk from the port to the middle of the strip, then branches, and at each tap point one tap buffer of each kind,
# all at equal wire length from the middle. Returns the tap nets of each kind, west to east.
proc build_trunk {prefix master_name port_net kinds} {
  global core core_width centre_y trunk_branches trunk_taps
  set pin [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set root_x [expr {max([$pin xCenter], [$core xMin])}]
  set root [trunk_buffer ${prefix}_root $master_name $root_x [$pin yCenter] $port_net]
  lappend ::trunk_cells [[ord::get_db_block] findInst ${prefix}_root]
  set middle_x [expr {[$core xMin] + $core_width / 2}]
  set middle [trunk_run ${prefix}_middle $master_name $root $root_x [$pin yCenter] $middle_x $centre_y]
  set branch_nets {}
  foreach branch $trunk_branches {
    set branch_x [expr {[$core xMin] + round($branch * $core_width)}]
    set side [expr {$branch < 0.5 ? "west" : "east"}]
    dict set branch_nets $branch [trunk_run ${prefix}_$side $master_name $middle $middle_x $centre_y $branch_x $centre_y]
  }
  set taps {}
  set index 0
  foreach tap $trunk_taps {
    set branch [lindex $trunk_branches 0]
    foreach candidate $trunk_branches {
      if {abs($candidate - $tap) < abs($branch - $tap)} {
        set branch $candidate
      }
    }
    set branch_x [expr {[$core xMin] + round($branch * $core_width)}]
    set tap_x [expr {[$core xMin] + round($tap * $core_width)}]
    foreach kind $kinds {
      dict lappend taps $kind [trunk_run ${prefix}_${kind}$index $master_name [dict get $branch_nets $branch] \
        $branch_x $centre_y $tap_x $centre_y]
    }
    incr index
  }
  return $taps
}

proc quarter_of {inst} {
  global core core_width trunk_taps
  set box [$inst getBBox]
  set index [expr {int(double([$box xCenter] - [$core xMin]) * [llength $trunk_taps] / $core_width)}]
  expr {min([llength $trunk_taps] - 1, max(0, $index))}
}

# Moves each load to the tap of its quarter of the strip, and keeps the quarter that each load was given.
set tap_quarter {}
proc spread_to_taps {sinks taps} {
  foreach iterm $sinks {
    set quarter [quarter_of [$iterm getInst]]
    dict set ::tap_quarter [$iterm getInst] $quarter
    set tap [lindex $taps $quarter]
    $iterm disconnect
    $iterm connect $tap
  }
}

proc is_clock_gate {inst} {
  expr {[[$inst getMaster] getName] eq $::clock_gate_cell}
}

# CLOCK GATES AT THEIR SINKS
# Each gate moves to the centre of the clock pins that it drives, so that its tree starts among its registers and
# only its own input wire crosses the distance from the tap.
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set x 0
  set y 0
  set sinks [loads_of [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} continue
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  place_on_row $inst [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}
detailed_placement


# CORE_CLK TRUNK
# Each quarter has a tap for its clock gates and one for the rest, so that the gated registers, which sit a gate
# and a tree further down, can be balanced against the others by delay ahead of the second tap.
set trunk_cells {}
set clock_net [$block findNet core_clk]
set gate_pins {}
set other_pins {}
foreach iterm [$clock_net getITerms] {
  if {[is_clock_gate [$iterm getInst]]} {
    lappend gate_pins $iterm
  } else {
    lappend other_pins $iterm
  }
}
set clock_taps [build_trunk clock_trunk $trunk_cell $clock_net {registers gates}]
spread_to_taps $other_pins [dict get $clock_taps registers]
spread_to_taps $gate_pins [dict get $clock_taps gates]
set clock_trunk_cells $trunk_cells

# SCAN ENABLE TRUNK
# The fanout buffers that placement repair put on scan_en are taken out, and its loads move to taps of a trunk like
# the clock's. An inverter on the way would flip a load's sense, so one stops the stage.
proc scan_enable_loads {net inverted} {
  global old_scan_cells
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      lappend old_scan_cells $inst
      set flip [expr {$kind eq "inv" ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_enable_loads [$output getNet] $flip]
        }
      }
    } elseif {$inverted} {
      error "cts: scan_en reaches [plain_name $inst] inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set old_scan_cells {}
set scan_net [$block findNet scan_en]
set scan_loads [scan_enable_loads $scan_net 0]
set trunk_cells {}
set scan_taps [dict get [build_trunk scan_trunk $scan_enable_cell $scan_net {loads}] loads]
spread_to_taps $scan_loads $scan_taps
set scan_trunk_cells $trunk_cells
foreach inst $old_scan_cells {
  set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {$net ne "NULL" && $net ne $scan_net && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
puts "cts: scan_en has [llength $scan_loads] loads, [llength $old_scan_cells] fanout cells taken out"

detailed_placement

# TREES BELOW THE TAPS
# Each clock gate's output net is listed, because with a list of nets the tree builder leaves unlisted gated nets
# without a tree.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tap_nets [lmap net [concat [dict get $clock_taps registers] [dict get $clock_taps gates]] {$net getName}]
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets link_clk] -buf_list $tree_cells \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]
report_cts -out_file $report_dir/8_cts.cts.rpt

# GATES ON THEIR FIRST BRANCH
# The tree builder starts a gate's tree near the middle of the box around its registers, and where that lies far from
# the gate it reaches the first branch through a run of single buffers, which adds a level to the gated group. The
# run is taken out but for its last buffer, and the gate moves next to that buffer, so that the distance lies in the
# gate's input wire instead.
set gates [lmap inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set inst
}]
set moved_gates 0
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set run {}
  set net $gated_net
  while {[llength [set loads [loads_of $net]]] == 1} {
    set load [[lindex $loads 0] getInst]
    if {![string match clkbuf_* [$load getName]]} break
    lappend run $load
    set net [[$load findITerm X] getNet]
  }
  if {[llength $run] < 2} continue
  set branch [lindex $run end]
  [$branch findITerm A] disconnect
  foreach buffer [lrange $run 0 end-1] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  [$branch findITerm A] connect $gated_net
  set box [$branch getBBox]
  place_on_row $inst [$box xCenter] [expr {[$box yMax] + $row_height / 2}]
  incr moved_gates
}
puts "cts: $moved_gates gates moved to the first branch of their trees"

# TAP FANOUT
# The tree builder drives the taps' loads straight from the tap, so loads beyond the fanout limit are grouped from west
# to east under buffers of their own. The loads whose registers the clock reaches last stay on the tap, because a
# split buffer ahead of the latest gated group would raise the balance target of every tap by its delay.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driver"
}

proc latest_below {iterm} {
  set inst [$iterm getInst]
  set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![is_clock_gate $inst]} {
    return [get_property [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  tcl::mathfunc::max 0.0 {*}[lmap load [loads_of [$output getNet]] {latest_below $load}]
}

proc split_fanout {net limit} {
  global tree_split_cell trunk_cells
  set loads [loads_of $net]
  if {[llength $loads] <= $limit} return
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set ranked [lsort -real -decreasing -index 1 [lmap iterm $loads {list $iterm [latest_below $iterm]}]]
  set moved [lrange $ranked [expr {max(0, $limit - $groups)}] end]
  set moved [lsort -integer -index 1 [lmap entry $moved {
    set iterm [lindex $entry 0]
    list $iterm [[[$iterm getInst] getBBox] xCenter]
  }]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $moved [expr {$group * [llength $moved] / $groups}] [expr {($group + 1) * [llength $moved] / $groups - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set box [[[lindex $member 0] getInst] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set name [$net getName]_split$group
    set output [trunk_buffer $name $tree_split_cell [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $net]
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $output
    }
    lappend trunk_cells [[ord::get_db_block] findInst $name]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trunk_cells {}
foreach net [concat [dict get $clock_taps registers] [dict get $clock_taps gates]] {
  split_fanout $net $max_clock_fanout
}
# link_clk's tree may start with more leaves than the fanout limit straight at the port.
split_fanout [$block findNet link_clk] $max_clock_fanout
set clock_trunk_cells [concat $clock_trunk_cells $trunk_cells]

# BALANCE
# Clock pins that the trees leave early get buffers ahead of them. First each gate, up to the latest gated group of
# its quarter, then every tap, up to the latest group of registers on any tap, then each SRAM, up to the lead that its
# read path is allowed against its capture registers. A buffer that overshoots is taken out again.

proc sinks_below {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[sinks_below [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [plain_name $inst]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  estimate_parasitics -placement
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc align {iterm pins target label} {
  global balance_cell balance_tolerance balance_limit row_height block clock_trunk_cells
  set now [mean_arrival $pins]
  set added 0
  while {$target - $now > $balance_tolerance && $added < $balance_limit} {
    set upstream [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set name clock_balance_${label}_$added
    set output [trunk_buffer $name $balance_cell [$box xCenter] [expr {[$box yMax] + $added * $row_height}] $upstream]
    $iterm disconnect
    $iterm connect $output
    set next [mean_arrival $pins]
    if {abs($target - $next) >= abs($target - $now)} {
      $iterm disconnect
      $iterm connect $upstream
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $output
      break
    }
    lappend clock_trunk_cells [$block findInst $name]
    set now $next
    incr added
  }
  return [list $now $added]
}

# A gated group that the tree leaves early gets its delay after the gate, where it switches only while the gate is
# open, from small cells: each step takes the first cell of the list that brings the group nearer its target. The
# cell next to the loads is a buffer wherever the gate drives clock pins of registers straight, for their slew.
proc align_after {gate pins target label} {
  global gate_balance_cells gate_balance_last balance_tolerance balance_limit block clock_trunk_cells
  set now [mean_arrival $pins]
  set added 0
  set output [$gate findITerm GCLK]
  set box [$gate getBBox]
  while {$target - $now > $balance_tolerance && $added < $balance_limit} {
    set downstream [$output getNet]
    set cells $gate_balance_cells
    if {$added == 0 && [llength [lmap iterm [loads_of $downstream] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      set iterm
    }]]} {
      set cells [list $gate_balance_last]
    }
    set placed 0
    foreach cell $cells {
      set name clock_balance_${label}_$added
      set upstream [odb::dbNet_create $block ${name}_in]
      $output disconnect
      $output connect $upstream
      set y [expr {[$box yMax] + ($added % 4) * $::row_height}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      place_on_row $inst [$box xCenter] $y
      [$inst findITerm A] connect $upstream
      set driven [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      $driven connect $downstream
      set next [mean_arrival $pins]
      if {$next - $target <= $balance_tolerance && abs($target - $next) < abs($target - $now)} {
        lappend clock_trunk_cells $inst
        set now $next
        set placed 1
        break
      }
      $driven disconnect
      odb::dbInst_destroy $inst
      $output disconnect
      $output connect $downstream
      odb::dbNet_destroy $upstream
    }
    if {!$placed} break
    incr added
  }
  return [list $now $added]
}

set balance_report [open $report_dir/8_cts.balance.rpt w]
puts $balance_report [format "%-52s %9s %9s %8s" "clock pin or tap" "target" "after" buffers]
set gate_groups {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    dict set gate_groups [dict get $tap_quarter $inst] $inst [sinks_below [[$inst findITerm GCLK] getNet]]
  }
}
set gate_index 0
dict for {quarter groups} $gate_groups {
  set target [tcl::mathfunc::max {*}[lmap {inst pins} $groups {mean_arrival $pins}]]
  dict for {inst pins} $groups {
    lassign [align_after $inst $pins $target gate$gate_index] after added
    puts $balance_report [format "%-52s %9.3f %9.3f %8d" [plain_name $inst]/GCLK $target $after $added]
    incr gate_index
  }
}

set tap_groups {}
for {set quarter 0} {$quarter < [llength $trunk_taps]} {incr quarter} {
  set free_pins [lmap pin [sinks_below [lindex [dict get $clock_taps registers] $quarter]] {
    if {[[[find_instance [file dirname $pin]] getMaster] isBlock]} continue
    set pin
  }]
  if {[llength $free_pins]} {
    dict set tap_groups [lindex [dict get $clock_taps registers] $quarter] $free_pins
  }
  if {[dict exists $gate_groups $quarter]} {
    dict set tap_groups [lindex [dict get $clock_taps gates] $quarter] [concat {*}[dict values [dict get $gate_groups $quarter]]]
  }
}
set target [tcl::mathfunc::max {*}[lmap {tap pins} $tap_groups {mean_arrival $pins}]]
set tap_index 0
dict for {tap pins} $tap_groups {
  lassign [align [[driver_of $tap] findITerm A] $pins $target tap$tap_index] after added
  puts $balance_report [format "%-52s %9.3f %9.3f %8d" [$tap getName] $target $after $added]
  incr tap_index
}

# Each SRAM's clock is set against its own capture registers, which stand in front of its pins, so that the lead
# holds at the register that takes each read bit.
proc capture_clock_pins {net} {
  set pins {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      lappend pins {*}[capture_clock_pins [[$inst findITerm X] getNet]]
    } elseif {[$master isSequential]} {
      lappend pins [plain_name $inst]/CLK
    }
  }
  return $pins
}

set macro_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set captures {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend captures {*}[capture_clock_pins [$iterm getNet]]
    }
  }
  if {![llength $captures]} {
    error "cts: [plain_name $inst] drives no capture register"
  }
  set target [expr {[mean_arrival [lsort -unique $captures]] - $sram_clock_lead}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    set pin [plain_name $inst]/[[$iterm getMTerm] getName]
    lassign [align $iterm [list $pin] $target sram$macro_index] after added
    puts $balance_report [format "%-52s %9.3f %9.3f %8d" $pin $target $after $added]
    incr macro_index
  }
}
close $balance_report

# The trunks, split and balance buffers are legalized where they stand and then held there.
detailed_placement
foreach inst [concat $clock_trunk_cells $scan_trunk_cells] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $clock_trunk_cells {plain_name $inst}]]
set_dont_touch [get_nets [lmap inst $clock_trunk_cells {[[$inst findITerm X] getNet] getName}]]
# The scan_en trunk keeps its own repeaters, and repair buffers only below its taps.
set_dont_touch [get_nets [lmap inst $scan_trunk_cells {
  set net [[$inst findITerm X] getNet]
  if {$net in $scan_taps} continue
  $net getName
}]]

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints
set_sram_hold_margin

# REPAIR WITH BOTH CORNERS
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -placement
report_stage 8_cts

check_macros 8_cts
check_spares 8_cts
check_supplies 8_cts
check_constrained 8_cts
save_stage 8_cts
