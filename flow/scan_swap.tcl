source [file join [file dirname [info script]] common.tcl]
# Constraints are read after the swap, since they name the registers that it replaces.
load_stage 1_floorplan 0

# SCAN FLOP SWAP
# Every register becomes the scan flop of the same drive and outputs, with its scan enable on scan_en. Until the
# chains are stitched after global placement, each scan input reads the flop's own output, so that no input floats
# and placement sees no extra net. The swap runs before the power grid is built, because the kit's scan replacement
# is known to crash once the grid exists.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

set swapped 0
set flops [lmap inst [$block getInsts] {
  if {![dict exists $scan_twin [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    odb::dbITerm_connect $output [odb::dbNet_create $block $name.scan_q]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
    puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "scan swap: $plain registers have no scan twin"
}
puts "scan swap: $swapped registers swapped"

read_constraints
check_constrained 2_scan_swap
save_stage 2_scan_swap
