# CHECK RESULTS
set failures {}
set passes 0

proc expect {condition message} {
  global failures passes
  if {[uplevel 1 [list expr $condition]]} {
    incr passes
    return 1
  }
  lappend failures $message
  return 0
}

# VERDICT
# The report keeps every failure and the log the first 20, because a broken view can fail hundreds of checks.
proc finish_check {report label} {
  global failures passes
  foreach message $failures {
    puts $report "FAIL $message"
  }
  puts $report "$passes passed, [llength $failures] failed"
  close $report
  foreach message [lrange $failures 0 19] {
    puts "FAIL $message"
  }
  puts "$label: $passes passed, [llength $failures] failed"
  if {[llength $failures]} {
    exit 1
  }
}
