# DESIGN
set design_top syenite_brx
set site CoreSite
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# FLOORPLAN
set core_utilization 0.54
set core_aspect 4.0
# The outline frozen at RTL freeze, core width and height in um: 54% at 4:1 for the RTL with the second review's fixes.
set frozen_core {2659.68 661.50}
set core_margin 10.0
set macro_channel 40.0
set pin_band 30.0
set macro_halo 4.0

# Macro plan from the architecture's first floorplan: wrapper instance, kit macro, core edge, west end as a share of
# the core width, orientation. R0 puts the pins on the lower edge and MX on the upper edge, so each faces the cells.
set macro_plan {
  {u_fft.u_mem0            RM_IHPSG13_1P_512x32_c2_bm_bist south 0.000 MX}
  {u_fft.u_mem1            RM_IHPSG13_1P_512x32_c2_bm_bist north 0.000 R0}
  {u_hitmap.u_mem          RM_IHPSG13_2P_512x16_c2_bm_bist north 0.260 R0}
  {g_set[0].u_state_mem    RM_IHPSG13_1P_256x64_c2_bm_bist north 0.440 R0}
  {g_set[0].u_doppler_mem  RM_IHPSG13_1P_512x32_c2_bm_bist south 0.620 MX}
  {g_set[0].u_bits_mem     RM_IHPSG13_1P_512x16_c2_bm_bist north 0.760 R0}
}

# Pin plan: edge, span as shares of that edge from its west or south end, ports in the order they are laid out.
set pin_plan {
  {south 0.28 0.36 {s_axis_tdata[*] s_axis_tvalid s_axis_tready s_axis_tlast}}
  {north 0.86 0.96 {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast link_clk link_rst_n}}
  {west  0.30 0.70 {core_clk core_rst_n scan_en scan_mode scan_in[*] scan_out[*]}}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Cell regions along the data flow, as in the plan: name, the units whose cells the region is planned for, and its
# boxes as x and y spans in shares of the core. Where two regions share an x range, the north one has the upper half.
set region_plan {
  {transform {u_fft}                                   {{0.000 0.190 0.0 1.0}}}
  {detection {u_hitmap u_cluster}                      {{0.190 0.440 0.5 1.0}}}
  {front     {u_stream_in u_config u_time u_canceller} {{0.190 0.440 0.0 0.5}}}
  {lanes     {g_lane}                                  {{0.440 0.620 0.0 1.0} {0.620 0.725 0.5 1.0}}}
  {doppler   {u_doppler}                               {{0.620 0.880 0.0 0.5} {0.725 0.780 0.5 1.0}}}
  {report    {u_report u_out_fifo}                     {{0.780 1.000 0.5 1.0} {0.880 1.000 0.0 0.5}}}
}
set region_density_limit 0.60

# POWER GRID
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 75.0
set top_strap_offset 20.0
# Metal5 runs along the Metal1 rails, so its straps sit midway between two rails, where they leave the via stacks
# from the rails to TopMetal1 free. The pitch is 16 rows.
set core_strap_width 1.8
set core_strap_pitch 60.48
set core_strap_offset 5.67
set macro_strap_width 2.0
set macro_strap_pitch 15.0
set macro_strap_offset 5.0

# SLICES
# Registers that the slice script places in bit order, found by name. The bit is the last index of the name.
set butterfly_slices {u_fft.*pipe*}
# The butterfly's slices fill the band between these two macros, south one first.
set butterfly_memories {u_fft.u_mem0 u_fft.u_mem1}
set mixer_slices {g_lane[*].u_lane.*mix*}
# Each lane's mixer slices stand under a north macro: lane, the macro's wrapper, and the slices' x span in parts of
# the macro's width from its west end.
set mixer_plan {
  {0 g_set[0].u_state_mem 0.0 0.5}
}
set slice_stagger 4
# Rows of the pin band in front of each macro that its capture registers may take, nearest the macro first.
set capture_rows 3
# Gaps between capture registers narrower than this stay open for the filler cells.
set capture_gap 10.0

# GLOBAL PLACEMENT
set place_density 0.62
set pin_band_density 30

# SCAN
set scan_chains 8
set scan_link_chain 7

# SPARE CELLS
# One group of the mix below stands in each tile of the grid that holds at least spare_tile_cells placed logic cells
# clear of macros, pin bands and slices, at the logic cell nearest the tile's centre, and the control units get
# further groups at the centres of their cells. Each spare input is tied to a tie cell of its own group, at most
# spare_tie_fanout inputs to a tie, which is the kit's fanout limit.
set spare_mix {
  sg13g2_inv_1    2
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_a21oi_1  2
  sg13g2_xor2_1   1
  sg13g2_mux2_1   1
  sg13g2_dfrbp_1  1
  sg13g2_buf_2    1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_pitch {150.0 132.3}
# The tiles are counted on each layout's own placement, so the number of groups follows the logic.
set spare_tile_cells 200
set spare_clearance 20.0
set spare_units {u_cluster 3 u_report 2 g_lane 2 u_config 1 u_out_fifo 2}

# REPAIR
set max_wire_length 400
set setup_margin 0.0

# CLOCK TREE
# The core_clk trunk runs from the port to the middle of the strip along its centre line and splits there into two
# branches, each of which feeds two tap points, all at equal wire length from the middle. Positions are shares of the
# core width. Each tap point has one tap for the clock gates of its quarter and one for the other sinks, and the tree
# builder works below the taps.
set trunk_branches {0.25 0.75}
set trunk_taps {0.125 0.375 0.625 0.875}
set trunk_cell sg13g2_buf_16
set trunk_repeat 700.0
set tree_cluster_size 8
set tree_cluster_diameter 150.0
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_gate_cell sg13g2_slgcp_1
set tree_split_cell sg13g2_buf_8
set max_clock_fanout 8
# Cells that balance gated groups against each other after their gates, the longest delay first, the cell that
# drives registers straight, the buffers that balance each tap against the others, and how close the balance must
# come.
set gate_balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set gate_balance_last sg13g2_buf_4
set balance_cell sg13g2_buf_8
set balance_tolerance 0.025
set balance_limit 12
# An SRAM may take its clock this much before the mean of its own capture registers, which its read path needs.
set sram_clock_lead 0.15
# scan_en has the same trunk and taps, and repair buffers below them for fanout.
set scan_enable_cell sg13g2_buf_16

# TIMING AFTER THE TREE
set post_tree_setup_margin 0.05
set hold_margin 0.03
# The SRAMs ask 0.9 to 1.05 ns of hold at the slow corner. Their clock pins get 0.10 ns of hold uncertainty on top of
# the constraints' 0.05 ns, in the layout alone, so that their inputs keep that margin after routing.
set sram_hold_uncertainty 0.15

# GLOBAL ROUTE
# Metal2 is held back hardest, for pin access. Metal3 keeps less in reserve than the layers above, since the via
# stacks under the TopMetal1 straps already take its tracks at every row.
set route_adjustments {Metal2 0.6 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set route_iterations 100
set diode_cell sg13g2_antennanp
set antenna_margin 10
set route_setup_margin 0.0

# DETAILED ROUTE
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The kit's extraction rules are nominal, and sign-off scales them by these factors at each corner.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# FILL
# Plain fill only, because the kit's decap cells break Metal1 spacing (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The routed repair keeps 0.8 ns of setup margin on the flow's own estimate, which reads about 0.1 to 0.3 ns below
# sign-off. The regrouped lanes moved the slowest paths onto long wires that the earlier repairs leave on small
# drivers while they meet timing, and the margin keeps setup where release 1.3 had it.
set eco_setup_margin 0.8

# KNOWN RISKS
# Register patterns as the netlist names them. The table groups are the registers ahead of and behind each table,
# and the loop is the hit map's update register, which feeds itself through the forward select.
set risk_table_groups {
  twiddle_address {u_fft.twiddle_address*}
  twiddle_weight  {u_fft.pipe_weight_i* u_fft.pipe_weight_q*}
  sine_index      {g_lane*.u_lane.table_index_q* g_lane*.u_lane.table_negative_q*}
  sine_value      {g_lane*.u_lane.mix_sine_q* g_lane*.u_lane.mix_cosine_q*}
}
set risk_loop_registers {u_hitmap.write_data_q*}
set risk_loop_unit {u_hitmap.*}

# METAL-ONLY CHANGE
# The changed nets are routed from Metal1 up, because from Metal2 up a pin under the held Metal2 wires of other nets
# can have no way in.
set eco_route_layers {Metal1 Metal3}
