# DESIGN
set design_top syenite_brx16

# FLOORPLAN
# The outline frozen at the joint RTL freeze, core width and height in um: 54% at 4:1 for the frozen RTL at two lanes
# (die 2,874.72 x 733.32 um).
set frozen_core {2854.56 710.64}

# Macro plan as for the 8-slot block, with every wrapper below u_brx. The lanes take 0.440 to 0.740 of the strip with
# only the slot-state memory over them, so the Doppler and decoded-bits memories start east of the lanes.
set macro_plan {
  {u_brx.u_fft.u_mem0            RM_IHPSG13_1P_512x32_c2_bm_bist south 0.000 MX}
  {u_brx.u_fft.u_mem1            RM_IHPSG13_1P_512x32_c2_bm_bist north 0.000 R0}
  {u_brx.u_hitmap.u_mem          RM_IHPSG13_2P_512x16_c2_bm_bist north 0.260 R0}
  {u_brx.g_set[0].u_state_mem    RM_IHPSG13_1P_256x64_c2_bm_bist north 0.440 R0}
  {u_brx.g_set[0].u_doppler_mem  RM_IHPSG13_1P_512x32_c2_bm_bist south 0.740 MX}
  {u_brx.g_set[0].u_bits_mem     RM_IHPSG13_1P_512x16_c2_bm_bist north 0.740 R0}
}

# The Doppler fit is larger than planned, so its region reaches up to 0.58 of the height above the Doppler memory.
set region_plan {
  {transform {u_brx.u_fft}                                                 {{0.000 0.190 0.0 1.0}}}
  {detection {u_brx.u_hitmap u_brx.u_cluster}                              {{0.190 0.440 0.5 1.0}}}
  {front     {u_brx.u_stream_in u_brx.u_config u_brx.u_time u_brx.u_canceller} {{0.190 0.440 0.0 0.5}}}
  {lanes     {u_brx.g_lane}                                                {{0.440 0.740 0.0 1.0}}}
  {doppler   {u_brx.u_doppler}                                             {{0.740 1.000 0.0 0.58}}}
  {report    {u_brx.u_report u_brx.u_out_fifo}                             {{0.740 1.000 0.58 1.0}}}
}

# SLICES
set butterfly_slices {u_brx.u_fft.*pipe*}
set butterfly_memories {u_brx.u_fft.u_mem0 u_brx.u_fft.u_mem1}
set mixer_slices {u_brx.g_lane[*].u_lane.*mix*}
# Lane 0 under the west part of the slot-state memory and lane 1 from there to the east end of the lanes, so that
# each has about the same free area.
set mixer_plan {
  {0 u_brx.g_set[0].u_state_mem 0.0 0.55}
  {1 u_brx.g_set[0].u_state_mem 0.55 1.08}
}

# SPARE CELLS
# Each lane is a control unit of its own.
set spare_units {u_brx.u_cluster 3 u_brx.u_report 2 u_brx.g_lane[0] 2 u_brx.g_lane[1] 2 u_brx.u_config 1 u_brx.u_out_fifo 2}

# KNOWN RISKS
set risk_table_groups {
  twiddle_address {u_brx.u_fft.twiddle_address*}
  twiddle_weight  {u_brx.u_fft.pipe_weight_i* u_brx.u_fft.pipe_weight_q*}
  sine_index      {u_brx.g_lane*.u_lane.table_index_q* u_brx.g_lane*.u_lane.table_negative_q*}
  sine_value      {u_brx.g_lane*.u_lane.mix_sine_q* u_brx.g_lane*.u_lane.mix_cosine_q*}
}
set risk_loop_registers {u_brx.u_hitmap.write_data_q*}
set risk_loop_unit {u_brx.u_hitmap.*}
