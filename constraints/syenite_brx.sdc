# MODE
# Sign-off names the mode in SIGNOFF_MODE. Synthesis and layout leave it unset and get the functional clocks with
# scan_en free, so that the shift paths are repaired along with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "syenite_brx.sdc: unknown mode $sdc_mode"
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set link_period 40.0
} else {
  set core_period 8.51
  set link_period 20.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk link_clk}]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
if {$sdc_mode eq "func"} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers are in use and their bypass is off.
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input and every clock gate is forced open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset ports drive the registers directly through the synchronizer bypass.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Synthesis and layout: the reset bypass would put every register's reset pin, in both domains, on the scan_mode
  # port and its core_clk budget. The bypass paths are timed in shift mode at its own period.
  set_case_analysis 0 [get_ports scan_mode]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

if {$sdc_mode eq "shift"} {
  set stream_budget [expr {0.4 * $core_period}]
  set link_budget [expr {0.4 * $link_period}]
} else {
  set stream_budget 3.4
  set link_budget 9.0
}
set core_budget [expr {0.4 * $core_period}]
set link_other_budget [expr {0.4 * $link_period}]

# INPUT STREAM (core_clk, south edge)
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# OUTPUT LINK (link_clk, north edge)
set link_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$link_outside -max $link_budget $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs
set_input_delay {*}$link_outside -max $link_budget [get_ports m_axis_tready]
set_input_delay {*}$link_outside -min 0.0 [get_ports m_axis_tready]

# RESETS AND TEST PORTS
set core_inputs [get_ports {core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set link_inputs [get_ports {link_rst_n scan_in[7]}]
set_input_delay {*}$link_outside -max $link_other_budget $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs

set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $core_budget $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $core_budget $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_output_delay {*}$link_outside -max $link_other_budget [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[7]}]

# CLOCK DOMAIN CROSSINGS
# The committed-report count, the read pointer and the restart handshake's follow and acknowledge levels enter the
# other domain only at a synchronizer's first stage.
# The bound keeps the wire to that stage short, and hold is meaningless between unrelated clocks. The link-up
# synchronizer is left out: it resamples a core_clk register, so it keeps its ordinary checks, and the asynchronous
# assertion that reaches it from link_rst_n is bounded with the reset ports below.
set first_stages [get_pins -hierarchical {*u_read_sync.stage1_q*/D *u_acknowledge_sync.stage1_q*/D
  *u_commit_sync.stage1_q*/D *u_follow_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency $core_period -to $first_stages
set_false_path -hold -to $first_stages

# The link side reads FIFO storage only after the synchronized count of committed reports shows the word's report,
# which was written at least two link cycles earlier and is held until the read pointer frees it.
set fifo_storage [get_cells -hierarchical {*storage_q*}]
set_max_delay -ignore_clock_latency $core_period -from $fifo_storage -to [get_clocks link_clk]
set_false_path -hold -from $fifo_storage -to [get_clocks link_clk]

# link_rst_n also reaches the core domain's copy of its reset synchronizer, and in scan mode its bypass. Assertion is
# asynchronous and release is resynchronized there, so only the delay is bounded: the port's own budget plus one
# period of the capturing clock. The core reset reaches the link side only through the follow level above.
set_max_delay -ignore_clock_latency [expr {$link_other_budget + $core_period}] -from [get_ports link_rst_n] \
  -to [get_clocks core_clk]
set_false_path -hold -from [get_ports link_rst_n] -to [get_clocks core_clk]

if {$sdc_mode eq "flow"} {
  # With scan_en free, its core_clk budget also reaches the link domain's scan flops. Sign-off holds scan_en
  # constant in both modes, so this bound serves only synthesis and layout.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_en] -to [get_clocks link_clk]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks link_clk]
}
