# BAD SPARE USE
# The spares are found by query, so the patch fits any base that has nand2 and a21oi spares.
set nand [lindex [spares_near {0 0} nand2 1] 0 0]
set a21oi [lindex [spares_near {0 0} a21oi 1] 0 0]
take_spare $nand nand2
take_spare $nand nand2
take_spare $a21oi nand2
disconnect $nand/A

# BASE CELLS MOVED, ADDED AND REMOVED
set block [ord::get_db_block]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_fill_2"} {
    lappend fillers $inst
  }
  if {[llength $fillers] == 2} break
}
lassign $fillers moved removed
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
lassign [$removed getLocation] x y
odb::dbInst_destroy $removed
set added [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_1] eco_fault_added]
$added setLocation $x $y
$added setPlacementStatus PLACED
