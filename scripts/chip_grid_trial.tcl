# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set block_lef $::env(TRIAL_LEF)
set report_file $::env(TRIAL_REPORT)
set work_dir [file dirname $report_file]

# TOP WITH THE BLOCK ALONE
# The top's die is the block's, so that the assumed TopMetal2 straps lie at the same y as in the plan.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $block_lef
set top $::env(DESIGN_TOP)
set master [[ord::get_db] findMaster $top]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set stream [open $work_dir/trial_top.v w]
puts $stream "module trial_top ();\n  $top u_block ();\nendmodule"
close $stream
read_verilog $work_dir/trial_top.v
link_design trial_top
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
set block [[ord::get_db_block] findInst u_block]
$block setOrigin 0 0
$block setPlacementStatus FIRM

# ASSUMED CHIP GRID
# TopMetal2 straps 10 um wide, VDD centred at y = 50, 150 ... and VSS at 100, 200 ..., joined by TopVia2 to every
# TopMetal1 pin strap of their net that they cross.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip -pins TopMetal2
add_pdn_stripe -grid chip -layer TopMetal2 -width 10 -spacing 40 -pitch 100 -offset 45 -starts_with POWER
define_pdn_grid -name block -macro -instances u_block
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
if {[catch {pdngen} message]} {
  set stream [open $report_file w]
  puts $stream "FAIL chip grid trial: the grid could not be built ($message)"
  close $stream
  exit 1
}

# TOPVIA2 ON EACH PIN STRAP
# Every TopMetal1 pin strap must take a via from each TopMetal2 strap of its net that crosses it.
set failures 0
set stream [open $report_file w]
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set straps 0
  set vias 0
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
          incr vias
          dict incr per_x [list $net_name [$box xMin]]
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr straps
      }
    }
  }
  set pins 0
  set bare 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} { continue }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "TopMetal1"} { continue }
        incr pins
        set taken 0
        dict for {key count} [expr {[info exists per_x] ? $per_x : {}}] {
          lassign $key name x
          if {$name eq $net_name && $x >= [$geometry xMin] && $x < [$geometry xMax]} { incr taken $count }
        }
        if {$taken != $straps} { incr bare }
      }
    }
  }
  puts $stream [format "%s  TopMetal2 straps %d  TopMetal1 pin straps %d  TopVia2 arrays %d  pin straps short of a via %d" \
    $net_name $straps $pins $vias $bare]
  if {$pins == 0 || $straps == 0 || $bare > 0} { incr failures }
}
if {$failures > 0} {
  puts $stream "FAIL chip grid trial: a TopMetal1 pin strap misses a TopVia2 from a TopMetal2 strap of its net"
  close $stream
  exit 1
}
puts $stream "PASS chip grid trial: every TopMetal1 pin strap takes a TopVia2 from each TopMetal2 strap of its net"
close $stream
