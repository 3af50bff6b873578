source [file join [file dirname [info script]] .. flow common.tcl]

# INPUTS
set database $::env(POWER_DATABASE)
set table_file $::env(POWER_TREE)

# Limits of the role rules. A buffer that drives a single clock load over no more than balance_span is padding,
# because it adds delay and neither drive nor reach. The test enable is traced from its port to tell a gate's test
# pin from its enable.
set balance_span 50.0
set test_enable_port scan_en

# DESIGN
# The router reads its own database, and OpenROAD reads the DEF of the same layout.
read_libraries slow
switch -glob $database {
  *.odb { read_db $database }
  *.def { read_def $database }
  default { error "POWER_DATABASE is an .odb or a .def file, not $database" }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# CELL KINDS
# Registers and their clock pins come from the Liberty views, by master and pin, so that no instance name is parsed.
set register_masters {}
foreach cell [all_registers -cells] {
  dict set register_masters [get_property $cell ref_name] 1
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [list [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name]] 1
}
if {![dict size $register_masters] || ![dict size $clock_pins]} {
  error "power tree: the design has no registers"
}

set buffer_masters {}
proc is_buffer {master} {
  global buffer_masters
  if {![dict exists $buffer_masters $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    dict set buffer_masters $master [expr {$cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $buffer_masters $master
}

proc microns {dbu} {
  expr {$dbu / double([$::block getDbUnitsPerMicron])}
}

proc outputs_of {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# Half perimeter of the box around the centres of a net's cells and pins.
proc span_of {net} {
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes {*}[lmap bpin [$bterm getBPins] {$bpin getBBox}]
  }
  set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
  set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]
  microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

# TEST ENABLE NETS
set test_nets {}
proc trace_test_enable {net} {
  global test_nets
  dict set test_nets [$net getName] 1
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer [[$inst getMaster] getName]]} {
      foreach output [outputs_of $inst] {
        trace_test_enable [$output getNet]
      }
    }
  }
}
set test_port [$block findBTerm $test_enable_port]
if {$test_port ne "NULL"} {
  trace_test_enable [$test_port getNet]
}

# WALK
# Every load of a clock net is a register or macro clock pin, a buffer, a gate or some other pin. A cell that passes
# the clock and is no buffer is a gate, whatever its master. A cell is entered in the table before its subtree, so
# the table lists every cell after its driver, and the counts below it are added on the way back.
set cells {}
set sinks {}
set others {}

proc walk {net clock level gate driver} {
  global cells sinks others clock_pins register_masters test_nets
  set below [dict create gates 0 registers 0 srams 0 free 0]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $clock_pins [list $master $pin]]} {
      set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
      lappend sinks [list $name $pin $master $kind $clock [expr {$level + 1}] $gate $driver]
      dict incr below [expr {$kind eq "sram" ? "srams" : "registers"}]
      dict incr below free
      if {[dict exists $cells $driver]} {
        dict set cells $driver direct_$kind [expr {[dict get $cells $driver direct_$kind] + 1}]
      }
      continue
    }
    set outputs [outputs_of $inst]
    if {[dict exists $register_masters $master] || [llength $outputs] != 1} {
      lappend others [list $name/$pin $master $clock $driver]
      continue
    }
    if {[dict exists $cells $name]} {
      error "power tree: $name is reached twice on the clock networks"
    }
    set output [[lindex $outputs 0] getNet]
    set is_gate [expr {![is_buffer $master]}]
    set enable {}
    if {$is_gate} {
      foreach other [$inst getITerms] {
        if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} continue
        set use [expr {[dict exists $test_nets [[$other getNet] getName]] ? "test" : "enable"}]
        dict set enable $use [list [[$other getMTerm] getName] [plain_name [$other getNet]]]
      }
    }
    dict set cells $name [dict create master $master clock $clock level [expr {$level + 1}] gate $gate \
      driver $driver fanout [llength [loads_of $output]] span [span_of $output] is_gate $is_gate enable $enable \
      direct_register 0 direct_sram 0 loads [lmap load [loads_of $output] {plain_name [$load getInst]}]]
    set sub [walk $output $clock [expr {$level + 1}] [expr {$is_gate ? $name : $gate}] $name]
    dict set cells $name below $sub
    foreach count {gates registers srams} {
      dict incr below $count [dict get $sub $count]
    }
    dict incr below gates $is_gate
    if {!$is_gate} {
      dict incr below free [dict get $sub free]
    }
  }
  return $below
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "power tree: clock $name has no port net"
    }
    set below [walk [$port getNet] $name 0 - [get_full_name $source]]
    if {![dict get $below registers]} {
      error "power tree: clock $name reaches no register"
    }
    lappend clocks [list $name [get_full_name $source] [get_property $clock period] [dict get $below registers] \
      [dict get $below srams] [dict get $below gates]]
  }
}

# ROLES
# In this order: a gate; a buffer that drives register or SRAM clock pins (leaf); padding (balance); a buffer below a
# gate (gated tree); one with gates and ungated clock pins below (trunk); one whose loads past any padding are all
# gates (gate feed); the first buffer under the trunk and those between it and the gate feeds (tap); and the rest of
# the tree with no gate above it.
proc is_padding {name} {
  set cell [dict get $::cells $name]
  expr {![dict get $cell is_gate] && ![dict get $cell direct_register] && ![dict get $cell direct_sram] \
    && [dict get $cell fanout] == 1 && [dict get $cell span] <= $::balance_span}
}

proc past_padding {name} {
  while {[dict exists $::cells $name] && [is_padding $name]} {
    set name [lindex [dict get $::cells $name loads] 0]
  }
  return $name
}

proc role_of {name} {
  global cells
  set cell [dict get $cells $name]
  set below [dict get $cell below]
  if {[dict get $cell is_gate]} {
    return gate
  }
  if {[dict get $cell direct_register] || [dict get $cell direct_sram]} {
    return leaf
  }
  if {[is_padding $name]} {
    return balance
  }
  if {[dict get $cell gate] ne "-"} {
    return gated_tree
  }
  if {[dict get $below gates] && [dict get $below free]} {
    return trunk
  }
  set feeds 1
  foreach load [dict get $cell loads] {
    set load [past_padding $load]
    if {![dict exists $cells $load] || ![dict get $cells $load is_gate]} {
      set feeds 0
    }
  }
  if {$feeds} {
    return gate_feed
  }
  set upstream [dict get $cell driver]
  while {[dict exists $cells $upstream] && [dict get $cells $upstream role] eq "balance"} {
    set upstream [dict get $cells $upstream driver]
  }
  if {[dict get $below gates] || ([dict exists $cells $upstream] && [dict get $cells $upstream role] eq "trunk")} {
    return tap
  }
  return tree
}

foreach name [dict keys $cells] {
  dict set cells $name role [role_of $name]
}

# TABLES
proc unit_of {name} {
  expr {[string first . $name] > 0 ? [string range $name 0 [expr {[string first . $name] - 1}]] : "(top)"}
}

set gate_units {}
foreach sink $sinks {
  lassign $sink name pin master kind clock level gate driver
  if {$gate eq "-" || $kind ne "register"} continue
  set unit [unit_of $name]
  set count [expr {[dict exists $gate_units $gate $unit] ? [dict get $gate_units $gate $unit] : 0}]
  dict set gate_units $gate $unit [incr count]
}

set table [open $table_file w]
puts $table "clock network of [$block getName] in $database"
puts $table "\nsection design"
puts $table [join {design instances} \t]
puts $table [join [list [$block getName] [llength [$block getInsts]]] \t]

puts $table "\nsection clocks"
puts $table [join {clock port period_ns registers sram_pins gates} \t]
foreach clock $clocks {
  puts $table [join $clock \t]
}

puts $table "\nsection cells"
puts $table [join {cell master clock level role gate driver fanout span_um gates registers sram_pins} \t]
dict for {name cell} $cells {
  set below [dict get $cell below]
  puts $table [join [list $name [dict get $cell master] [dict get $cell clock] [dict get $cell level] \
    [dict get $cell role] [dict get $cell gate] [dict get $cell driver] [dict get $cell fanout] \
    [format %.1f [dict get $cell span]] [dict get $below gates] [dict get $below registers] [dict get $below srams]] \t]
}

puts $table "\nsection gates"
puts $table [join {gate master clock level enable_pin enable_net test_pin test_net registers sram_pins units} \t]
dict for {name cell} $cells {
  if {![dict get $cell is_gate]} continue
  set enable [dict get $cell enable]
  if {![dict exists $enable enable]} {
    error "power tree: gate $name has no enable input"
  }
  lassign [dict get $enable enable] enable_pin enable_net
  lassign [expr {[dict exists $enable test] ? [dict get $enable test] : {- -}}] test_pin test_net
  set units [expr {[dict exists $gate_units $name] ? [dict get $gate_units $name] : {}}]
  puts $table [join [list $name [dict get $cell master] [dict get $cell clock] [dict get $cell level] $enable_pin \
    $enable_net $test_pin $test_net [tcl::mathop::+ 0 {*}[dict values $units]] [dict get $cell below srams] \
    [join [lmap {unit count} $units {string cat $unit : $count}] ,]] \t]
}

puts $table "\nsection sinks"
puts $table [join {sink pin master kind clock level gate driver} \t]
foreach sink $sinks {
  puts $table [join $sink \t]
}

puts $table "\nsection others"
puts $table [join {pin master clock driver} \t]
foreach other $others {
  puts $table [join $other \t]
}
close $table

set roles {}
dict for {name cell} $cells {
  dict incr roles [dict get $cell role]
}
puts "power tree: [dict size $cells] cells, [llength $sinks] clock pins, [llength $others] other loads; $roles"
