source [file join [file dirname [info script]] .. flow common.tcl]

# INPUTS
set database $::env(LEAKAGE_DATABASE)
set corner $::env(LEAKAGE_CORNER)
set report_file $::env(LEAKAGE_REPORT)

# DESIGN
# Leakage needs no activity and no wires, so the database alone is read, with the functional constraints.
read_libraries $corner
read_db $database
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints
set_wire_values

# POWER BY GROUP
report_power -digits 6 > $report_file

# The table's total row must be there and show some leakage, or the figures are not worth quoting.
set stream [open $report_file]
set text [read $stream]
close $stream
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  puts "FAIL leakage: no total row in $report_file"
  exit 1
}
if {![string is double -strict $leakage] || $leakage <= 0.0} {
  puts "FAIL leakage: the total leakage reads $leakage"
  exit 1
}
set stream [open $report_file a]
puts $stream "\nOnly the leakage column holds here: the other columns rest on default activity and no wires."
puts $stream [format "corner %s, database %s\nleakage_mw %.4f" $corner $database [expr {1000.0 * $leakage}]]
close $stream
puts [format "leakage (%s): %.4f mW" $corner [expr {1000.0 * $leakage}]]
