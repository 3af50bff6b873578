source [file join [file dirname [info script]] common.tcl]
# Constraints are read after stitching, since it rewires the scan outputs that they name.
load_stage 5_global_place 0

# SCAN STITCHING
# Chains 0 to 6 take the core_clk registers and chain 7 the link_clk registers, so no chain crosses a clock. The
# core registers are cut into horizontal stripes of equal count, one a chain, and each chain runs east through the
# upper half of its stripe and back west through the lower half, since both its ports are on the west edge.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan stitch: no clock port found for [plain_name $inst]"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# East along the upper half, then west along the lower half.
proc out_and_back {flops} {
  set by_y [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[center $inst]}]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_y $half end]]
  lmap entry [concat $upper $lower] {lindex $entry 0}
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port $inst] $inst
}
if {[lsort [dict keys $domains]] ne {core_clk link_clk}} {
  error "scan stitch: scan flops are clocked by [dict keys $domains], not by core_clk and link_clk alone"
}

set core_flops [lsort -integer -index 2 [lmap inst [dict get $domains core_clk] {list $inst {*}[center $inst]}]]
set core_chains [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [out_and_back [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
}
set chains [linsert $chains $scan_link_chain [out_and_back [dict get $domains link_clk]]]

# A synchronizer's first stage is followed by its own second stage, and no chain ends on a first stage, so that the
# first stage feeds nothing but the second.
proc keep_synchronizers {chain} {
  set names [lmap inst $chain {plain_name $inst}]
  foreach inst $chain {
    set name [plain_name $inst]
    if {![string match *stage1_q* $name]} continue
    set second [lsearch -exact $names [string map {stage1_q stage2_q} $name]]
    if {$second < 0} continue
    set moved [lindex $chain $second]
    set chain [lreplace $chain $second $second]
    set names [lreplace $names $second $second]
    set first [lsearch -exact $names $name]
    set chain [linsert $chain [expr {$first + 1}] $moved]
    set names [linsert $names [expr {$first + 1}] [plain_name $moved]]
  }
  if {[string match *stage1_q* [lindex $names end]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  if {[string match *stage1_q* [plain_name [lindex $chain end]]]} {
    error "scan stitch: a chain ends on synchronizer first stages only"
  }
  return $chain
}

set report [open $report_dir/6_scan_stitch.rpt w]
set index 0
foreach chain $chains {
  set chain [keep_synchronizers $chain]
  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_input connect $net
  }
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # The scan output was tied off in the RTL. Its port buffer now takes the last flop, and the tie cell goes once
  # nothing reads it.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: scan_out\[$index\] is not driven by a port buffer"
  }
  set tie_net [[[$driver getInst] findITerm A] getNet]
  [[$driver getInst] findITerm A] disconnect
  [[$driver getInst] findITerm A] connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index \
    [expr {$index == $scan_link_chain ? "link_clk" : "core_clk"}] [llength $chain] [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
  incr index
}
close $report

read_constraints
check_constrained 6_scan_stitch
save_stage 6_scan_stitch
