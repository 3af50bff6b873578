source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] check_verdict.tcl]

# INPUTS
set role $::env(VIEW_ROLE)
set corner $::env(VIEW_CORNER)
set table_file $::env(VIEW_TABLE)
if {$role ni {block view}} {
  error "VIEW_ROLE is block or view, not $role"
}

# TOLERANCE
# A view arc may differ from the block's own figure by 10 ps, a third of the hold margin and a fifth of the setup
# margin that the layout keeps. Both sessions time the ports at ideal slews, where the check arcs are points of their
# tables and differ by rounding alone. The output arcs are read between their tables' first two loads at the 10 fF of
# the constraints, a span over which the output buffers' delay is close to linear.
set tolerance 0.010

# Arcs that every view must carry, as port patterns with their clock and kinds.
set required_arcs {
  {{s_axis_tdata[*] s_axis_tvalid s_axis_tlast} core_clk {setup hold}}
  {m_axis_tready link_clk {setup hold}}
}

# MEASUREMENT
# Every data input is launched at 0 ns by one clock at a time, with no uncertainty, so that a setup arc is the period
# less the worst slack and a hold arc is the negated worst slack, as a parent design sees them at an ideal port.
# Outputs give their latest and earliest arrival after each clock's edge at the port, under an output delay of 0 ns
# from that clock alone.
proc measure_inputs {inputs} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0.0 -clock $clock $inputs
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach {kind side} {setup max hold min} {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 1]
          if {![llength $ends]} continue
          set slack [get_property [lindex $ends 0] slack]
          set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
          dict set found [list [get_full_name $port] $name $kind $edge] $value
        }
      }
    }
  }
  return $found
}

proc measure_outputs {outputs} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_output_delay 0.0 -clock $clock $outputs
    foreach port $outputs {
      foreach edge {rise fall} {
        foreach {kind side} {output_max max output_min min} {
          set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1]
          if {![llength $ends]} continue
          dict set found [list [get_full_name $port] $name $kind $edge] [get_property [lindex $ends 0] arrival]
        }
      }
    }
  }
  return $found
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  return $names
}

proc data_ports {direction} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq $direction && [get_full_name $port] ni [clock_ports]} {
      lappend ports $port
    }
  }
  return $ports
}

proc measure {} {
  unset_clock_uncertainty -setup [all_clocks]
  unset_clock_uncertainty -hold [all_clocks]
  dict merge [measure_inputs [data_ports input]] [measure_outputs [data_ports output]]
}

# BLOCK
# The final netlist with the corner's parasitics and the constraints that the views were written from. The model
# writer leaves out every path exception with -to or -through, so the block is timed without them as well.
if {$role eq "block"} {
  read_libraries $corner
  read_verilog $::env(VIEW_NETLIST)
  link_design $design_top

  set ::dropped_exceptions 0
  set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
  foreach command $exception_commands {
    rename $command kept_$command
    proc $command {args} [string map [list COMMAND $command] {
      if {[llength [lsearch -all -regexp $args {^-(rise_|fall_)?(to|through)$}]]} {
        incr ::dropped_exceptions
        return
      }
      kept_COMMAND {*}$args
    }]
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_constraints
  foreach command $exception_commands {
    rename $command {}
    rename kept_$command $command
  }
  read_spef $::env(VIEW_PARASITICS)

  set table [open $table_file w]
  puts $table [list corner $corner]
  puts $table [list exceptions $::dropped_exceptions]
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    puts $table [list clock [get_name $clock] [get_property $clock period] $sources]
  }
  foreach port [get_ports *] {
    puts $table [list port [get_full_name $port] [get_property $port direction]]
  }
  dict for {key value} [measure] {
    puts $table [list arc {*}$key [format %.5f $value]]
  }
  close $table
  puts "block timing ($corner): [llength [get_ports *]] ports, $::dropped_exceptions exceptions left out"
  exit 0
}

# VIEW
# The Liberty view alone, under a top that only instantiates it, in the same context as the block: the clocks at their
# ports, and the derates and output load of the constraints.
set block_ports {}
set block_clocks {}
set block_arcs {}
set block_exceptions ""
set stream [open $table_file]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    corner { expect {[lindex $line 1] eq $corner} "the block table is of corner [lindex $line 1]" }
    exceptions { set block_exceptions [lindex $line 1] }
    clock { dict set block_clocks [lindex $line 1] [lrange $line 2 end] }
    port { dict set block_ports [lindex $line 1] [lindex $line 2] }
    arc { dict set block_arcs [lrange $line 1 4] [lindex $line 5] }
    default { close $stream; error "$table_file: unreadable line: $line" }
  }
}
close $stream
if {![dict size $block_ports] || ![dict size $block_clocks] || ![dict size $block_arcs] || $block_exceptions eq ""} {
  error "$table_file: the block table lacks ports, clocks, arcs or the exception count"
}

read_liberty $::env(VIEW_LIBERTY)
set cells [get_lib_cells -quiet */$design_top]
if {[llength $cells] != 1} {
  error "$::env(VIEW_LIBERTY) holds [llength $cells] cells named $design_top"
}
set cell [lindex $cells 0]

# PORTS AND CLOCKS
set view_ports {}
set view_clocks {}
foreach pin [get_lib_pins -of_objects $cell] {
  dict set view_ports [get_name $pin] [get_property $pin direction]
  if {[get_property $pin is_clock]} {
    lappend view_clocks [get_name $pin]
  }
}
dict for {name direction} $block_ports {
  if {[expect {[dict exists $view_ports $name]} "port $name is missing"]} {
    expect {[dict get $view_ports $name] eq $direction} \
      "port $name is [dict get $view_ports $name], the netlist has $direction"
  }
}
dict for {name direction} $view_ports {
  expect {[dict exists $block_ports $name]} "port $name is not in the netlist"
}

proc bus_widths {ports} {
  set widths {}
  foreach name [dict keys $ports] {
    regexp {^([^\[]+)} $name -> base
    dict incr widths $base
  }
  return $widths
}
set block_widths [bus_widths $block_ports]
set view_widths [bus_widths $view_ports]
dict for {base width} $block_widths {
  if {[dict exists $view_widths $base]} {
    expect {[dict get $view_widths $base] == $width} \
      "port $base is [dict get $view_widths $base] bits wide, the netlist has $width"
  }
}

set clock_sources [lsort [concat {*}[lmap {name entry} $block_clocks {lindex $entry 1}]]]
expect {[lsort $view_clocks] eq $clock_sources} \
  "the clock pins are [lsort $view_clocks], the constraints clock [join $clock_sources {, }]"

# VIEW TIMING
set ports_failed [llength $failures]
if {!$ports_failed} {
  set directions {}
  set indices {}
  dict for {name direction} $block_ports {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend indices $base $index
    } else {
      set base $name
    }
    dict set directions $base $direction
  }
  set declarations {}
  set connections {}
  dict for {base direction} $directions {
    set range ""
    if {[dict exists $indices $base]} {
      set bits [lsort -integer [dict get $indices $base]]
      set range "\[[lindex $bits end]:[lindex $bits 0]\]"
    }
    lappend declarations "  $direction $range $base;"
    lappend connections ".$base\($base\)"
  }
  set top ${design_top}_view
  set wrapper [file tempfile wrapper_file .v]
  puts $wrapper "module $top ([join [dict keys $directions] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $design_top view ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  file delete $wrapper_file
  link_design $top

  dict for {name entry} $block_clocks {
    lassign $entry period sources
    create_clock -name $name -period $period [get_ports $sources]
  }
  set_propagated_clock [all_clocks]
  set environment {}
  set stream [open $::env(SDC_FILE)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(set_timing_derate|set_load)\s} $line -> command]} {
      eval $line
      dict incr environment $command
    }
  }
  close $stream
  if {![dict exists $environment set_timing_derate] || ![dict exists $environment set_load]} {
    error "$::env(SDC_FILE) has no set_timing_derate or set_load line"
  }
  set view_arcs [measure]
  set differences {}

  # COMPARISON
  dict for {key value} $block_arcs {
    if {![expect {[dict exists $view_arcs $key]} "[join $key { }]: the view has no such arc"]} continue
    set difference [expr {round(1e5 * ([dict get $view_arcs $key] - $value)) / 1e5}]
    dict set differences $key $difference
    expect {abs($difference) <= $tolerance} [format "%s: the view gives %.3f ns, the block %.3f ns (%+.3f ns)" \
      [join $key { }] [dict get $view_arcs $key] $value $difference]
  }
  dict for {key value} $view_arcs {
    expect {[dict exists $block_arcs $key]} "[join $key { }]: the block has no such path"
  }
  foreach entry $required_arcs {
    lassign $entry patterns clock kinds
    foreach pattern $patterns {
      set names [lsearch -all -inline -regexp [dict keys $block_ports] [glob_regex $pattern]]
      expect {[llength $names]} "no port matches $pattern"
      foreach name $names {
        foreach kind $kinds {
          foreach edge {rise fall} {
            expect {[dict exists $view_arcs [list $name $clock $kind $edge]]} \
              "$name: no $kind arc ($edge) against $clock"
          }
        }
      }
    }
  }
  set output_arcs {}
  foreach key [dict keys $view_arcs] {
    lassign $key name - kind
    dict incr output_arcs [list $name $kind]
  }
  dict for {name direction} $block_ports {
    if {$direction ne "output"} continue
    foreach kind {output_max output_min} {
      expect {[dict exists $output_arcs [list $name $kind]]} "$name: no clock-to-output arc ($kind)"
    }
  }
}

# REPORT
set report [open $::env(VIEW_REPORT) w]
puts $report "corner $corner, view [file tail $::env(VIEW_LIBERTY)], block table [file tail $table_file]"
puts $report "ports: [dict size $view_ports] in the view, [dict size $block_ports] in the netlist"
set buses {}
dict for {base width} $view_widths {
  if {$width > 1} {
    lappend buses "$base ($width bits)"
  }
}
puts $report "buses: [join $buses {, }]"
puts $report "clocks: [join [lsort $view_clocks] {, }]"
if {!$ports_failed} {
  puts $report "arcs: [dict size $view_arcs] in the view, [dict size $block_arcs] in the block, tolerance\
    [format %.3f $tolerance] ns"
  puts $report "path exceptions left out of both timings: $block_exceptions"
  puts $report ""
  puts $report [format "%-11s %5s %-18s %-9s %-5s %9s %9s %9s" kind arcs "worst arc" clock edge "view ns" \
    "block ns" "diff ns"]
  foreach kind {setup hold output_max output_min} {
    set keys [lsearch -all -inline -exact -index 2 [dict keys $differences] $kind]
    if {![llength $keys]} continue
    set worst [lindex $keys 0]
    foreach key $keys {
      if {abs([dict get $differences $key]) > abs([dict get $differences $worst])} {
        set worst $key
      }
    }
    lassign $worst port clock - edge
    puts $report [format "%-11s %5d %-18s %-9s %-5s %9.3f %9.3f %+9.5f" $kind [llength $keys] $port $clock $edge \
      [dict get $view_arcs $worst] [dict get $block_arcs $worst] [dict get $differences $worst]]
  }
  puts $report ""
  puts $report "setup and hold: the port's setup or hold requirement at an ideal input and clock slew."
  puts $report "output_max and output_min: the latest and earliest arrival at the port after the clock's edge, at"
  puts $report "the constraints' load."
}
finish_check $report "timing view ($corner)"
