# SPARE CELLS AND METAL-ONLY EDITS
# A patch is a list of calls to the procs below. Each call is kept in the change record, which the patch check reads.
# The procs do what they are told and leave the judgment to that check, so a patch that takes a spare twice or of
# the wrong kind is still written out, and fails there with the reason.
set spare_pattern {spare_g*}
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set change_record {}
set changed_nets {}

proc record_change {args} {
  global change_record
  lappend change_record [join $args]
}

proc mark_changed {net} {
  global changed_nets
  if {$net ne "NULL" && [$net getName] ni $changed_nets} {
    lappend changed_nets [$net getName]
  }
}

proc find_pin {path} {
  set slash [string last / $path]
  if {$slash < 1} {
    error "$path names no pin (INSTANCE/PIN)"
  }
  set name [string range $path 0 [expr {$slash - 1}]]
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the design"
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "instance $name ([[$inst getMaster] getName]) has no pin [string range $path [expr {$slash + 1}] end]"
  }
  return $iterm
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name in the design"
  }
  return $net
}

proc is_tie_net {net} {
  global tie_masters
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
      return 1
    }
  }
  return 0
}

proc move_pin {iterm net} {
  mark_changed [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    mark_changed $net
  }
}

# PATCH COMMANDS
proc take_spare {name kind} {
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    error "take_spare: no instance $name in the design"
  }
  record_change take $name $kind [[$inst getMaster] getName]
}

proc add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "add_net: net $name exists already"
  }
  odb::dbNet_create $block $name
  record_change net $name
}

# A pin that is open, or a spare's input on its tie, goes onto the net. A pin on a working net needs reconnect.
proc connect {path net_name} {
  set iterm [find_pin $path]
  set old [$iterm getNet]
  if {$old ne "NULL" && ![is_tie_net $old]} {
    error "connect: $path is on [$old getName]; use reconnect to move it"
  }
  move_pin $iterm [find_net $net_name]
  record_change connect $path $net_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
}

proc disconnect {path} {
  set iterm [find_pin $path]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "disconnect: $path is open already"
  }
  move_pin $iterm NULL
  record_change disconnect $path [$old getName]
}

proc reconnect {path net_name} {
  set iterm [find_pin $path]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "reconnect: $path is open; use connect"
  }
  move_pin $iterm [find_net $net_name]
  record_change reconnect $path $net_name [$old getName]
}

# FREE SPARES
# A spare is free while no output is connected, every input sits on a tie cell and the patch has not taken it.
proc spare_is_free {inst} {
  global change_record
  if {[lsearch -glob $change_record "take [plain_name $inst] *"] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

proc spare_kind {inst} {
  regsub {^sg13g2_} [[$inst getMaster] getName] {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

# The nearest free spares of a kind to an instance or to a point {x y} in microns, nearest first, with their
# Manhattan distance in microns.
proc spares_near {place kind {count 5}} {
  global spare_pattern
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {[llength $place] == 2} {
    lassign $place x y
    set x [expr {$x * $units}]
    set y [expr {$y * $units}]
  } else {
    set inst [find_instance $place]
    if {$inst eq "NULL"} {
      error "spares_near: no instance $place in the design"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set found {}
  foreach inst [$block getInsts] {
    if {![string match $spare_pattern [plain_name $inst]] || [spare_kind $inst] ne $kind} continue
    if {![spare_is_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))
      / double($units)}]
    lappend found [list [plain_name $inst] [format %.1f $distance]]
  }
  return [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
}
