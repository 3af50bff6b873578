source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_spares.tcl
read_libraries
read_def $::env(ECO_BASE_DEF)

# PATCH
source $::env(ECO_PATCH)

# PATCHED LAYOUT AND ITS RECORD
# The changed nets keep their base wires here, so the DEF shows each edit before any routing.
set stream [open $result_dir/eco_patch.record w]
puts $stream [join $change_record \n]
close $stream
set stream [open $result_dir/eco_patch.nets w]
puts $stream [join $changed_nets \n]
close $stream
write_def $result_dir/eco_patch.def
