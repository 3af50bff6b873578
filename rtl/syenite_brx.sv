// Syenite-BRX beacon receiver, one flat hardened block.
module syenite_brx #(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out      // driven by the chains that the flow stitches
);

  localparam int SLOTS = 8 * LANES;
  localparam int SETS = (LANES + 1) / 2;

  // RESETS
  logic core_rst_sync_n;
  logic link_rst_sync_n;

  brx_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  brx_rst_sync u_link_rst_sync (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_rst_sync_n)
  );

  assign scan_out = 8'h00;

  // INPUT STREAM, CONFIGURATION AND TIME
  logic         sweep_busy;
  logic [6:0]   window_phase;
  logic         sample_valid;
  logic [11:0]  sample_i;
  logic [11:0]  sample_q;
  logic [31:0]  sample_tag;
  logic         sample_accept;
  logic         packet_valid;
  logic [2:0]   packet_type;
  logic [127:0] packet_data;
  logic [7:0]   dropped_samples;
  logic [7:0]   dropped_packets;
  logic [31:0]  time_now;

  brx_stream_in u_stream_in (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .sweep_busy      (sweep_busy),
    .time_now        (time_now),
    .window_phase    (window_phase),
    .sample_accept   (sample_accept),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_tag      (sample_tag),
    .packet_valid    (packet_valid),
    .packet_type     (packet_type),
    .packet_data     (packet_data),
    .dropped_samples (dropped_samples),
    .dropped_packets (dropped_packets)
  );

  logic [31:0]      detect_threshold;
  logic [31:0]      strong_threshold;
  logic [3:0]       confirm_count;
  logic [7:0]       loss_count;
  logic [7:0]       doppler_interval;
  logic [31:0]      lock_threshold;
  logic [7:0]       release_level;
  logic [3:0]       loop_kp;
  logic [3:0]       loop_ki;
  logic [3:0]       canceller_mu;
  logic [3:0]       loop_kt;
  logic [SLOTS-1:0] slot_enable;
  logic [22:0]      bit_rate;

  brx_config #(
    .SLOTS (SLOTS)
  ) u_config (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .packet_valid     (packet_valid),
    .packet_type      (packet_type),
    .packet_data      (packet_data),
    .detect_threshold (detect_threshold),
    .strong_threshold (strong_threshold),
    .confirm_count    (confirm_count),
    .loss_count       (loss_count),
    .doppler_interval (doppler_interval),
    .lock_threshold   (lock_threshold),
    .release_level    (release_level),
    .loop_kp          (loop_kp),
    .loop_ki          (loop_ki),
    .canceller_mu     (canceller_mu),
    .loop_kt          (loop_kt),
    .slot_enable      (slot_enable),
    .bit_rate         (bit_rate)
  );

  logic        sync_report_valid;
  logic [31:0] sync_expected;
  logic [31:0] sync_received;

  brx_time u_time (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .packet_valid      (packet_valid),
    .packet_type       (packet_type),
    .packet_data       (packet_data),
    .sample_accept     (sample_accept),
    .time_now          (time_now),
    .sync_report_valid (sync_report_valid),
    .sync_expected     (sync_expected),
    .sync_received     (sync_received)
  );

  // CARRIER CANCELLER
  logic        clean_valid;
  logic [15:0] clean_i;
  logic [15:0] clean_q;
  logic [31:0] clean_tag;
  logic [6:0]  clean_position;
  logic        tracker_claim_valid;
  logic        tracker_claim_id;
  logic [8:0]  tracker_claim_bin;
  logic [1:0]  tracker_release;

  brx_canceller u_canceller (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .canceller_mu        (canceller_mu),
    .release_level       (release_level),
    .sample_valid        (sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .sample_tag          (sample_tag),
    .claim_valid         (tracker_claim_valid),
    .claim_id            (tracker_claim_id),
    .claim_bin           (tracker_claim_bin),
    .tracker_release     (tracker_release),
    .clean_valid         (clean_valid),
    .clean_i             (clean_i),
    .clean_q             (clean_q),
    .clean_tag           (clean_tag),
    .clean_position      (clean_position)
  );

  // DETECTION TRANSFORM
  logic        bin_valid;
  logic        bin_ready;
  logic [8:0]  bin_index;
  logic [31:0] bin_power;
  logic        bin_over;
  logic        pass_start;
  logic        pass_end;
  logic [11:0] frame;
  logic [15:0] transform_cycles_max;

  brx_fft u_fft (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .detect_threshold     (detect_threshold),
    .in_valid             (clean_valid),
    .in_i                 (clean_i),
    .in_q                 (clean_q),
    .in_position          (clean_position),
    .sweep_busy           (sweep_busy),
    .pass_start           (pass_start),
    .pass_end             (pass_end),
    .frame                (frame),
    .bin_valid            (bin_valid),
    .bin_ready            (bin_ready),
    .bin_index            (bin_index),
    .bin_power            (bin_power),
    .bin_over             (bin_over),
    .transform_cycles_max (transform_cycles_max)
  );

  // HIT MAP AND ALLOCATION
  logic        update_valid;
  logic        update_age;
  logic [8:0]  update_entry;
  logic [11:0] update_frame;
  logic        result_valid;
  logic [3:0]  result_count;

  brx_hitmap u_hitmap (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .update_valid (update_valid),
    .update_age   (update_age),
    .update_entry (update_entry),
    .update_frame (update_frame),
    .result_valid (result_valid),
    .result_count (result_count)
  );

  logic                     slot_claim_valid;
  logic [$clog2(SLOTS)-1:0] slot_claim_id;
  logic [8:0]               slot_claim_bin;
  logic [7:0]               dropped_detections;
  logic [LANES-1:0]         bin_report_valid;
  logic [LANES*3-1:0]       bin_report_slot;
  logic [LANES*9-1:0]       bin_report_bin;
  logic [LANES-1:0]         block_end;
  logic [LANES-1:0]         end_valid;
  logic [LANES*3-1:0]       end_slot;
  logic                     commit_valid;
  logic [$clog2(SLOTS)-1:0] commit_slot;

  brx_cluster #(
    .LANES (LANES)
  ) u_cluster (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .strong_threshold   (strong_threshold),
    .confirm_count      (confirm_count),
    .slot_enable        (slot_enable),
    .pass_start         (pass_start),
    .pass_end           (pass_end),
    .frame              (frame),
    .bin_valid          (bin_valid),
    .bin_ready          (bin_ready),
    .bin_index          (bin_index),
    .bin_power          (bin_power),
    .bin_over           (bin_over),
    .update_valid       (update_valid),
    .update_age         (update_age),
    .update_entry       (update_entry),
    .update_frame       (update_frame),
    .result_valid       (result_valid),
    .result_count       (result_count),
    .tracker_claim_valid(tracker_claim_valid),
    .tracker_claim_id   (tracker_claim_id),
    .tracker_claim_bin  (tracker_claim_bin),
    .tracker_release    (tracker_release),
    .slot_claim_valid   (slot_claim_valid),
    .slot_claim_id      (slot_claim_id),
    .slot_claim_bin     (slot_claim_bin),
    .bin_report_valid   (bin_report_valid),
    .bin_report_slot    (bin_report_slot),
    .bin_report_bin     (bin_report_bin),
    .block_end          (block_end[0]),
    .end_valid          (end_valid),
    .end_slot           (end_slot),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .dropped_detections (dropped_detections)
  );

  // DEMODULATOR LANES
  logic [LANES-1:0]    state_enable;
  logic [LANES-1:0]    state_write;
  logic [LANES*7-1:0]  state_address;
  logic [LANES*64-1:0] state_write_data;
  logic [SETS*64-1:0]  state_read_data;
  logic [LANES-1:0]    bits_write;
  logic [LANES*9-1:0]  bits_address;
  logic [LANES*16-1:0] bits_write_data;
  logic [LANES-1:0]    entry_write;
  logic [LANES*9-1:0]  entry_address;
  logic [LANES*32-1:0] entry_write_data;
  logic [LANES*32-1:0] end_start_tag;
  logic [LANES*10-1:0] end_bit_count;
  logic [LANES*6-1:0]  end_entries;
  logic [LANES*16-1:0] end_frequency;
  logic [LANES-1:0]    end_lost_lock;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    brx_lane #(
      .LANE (lane)
    ) u_lane (
      .clk               (core_clk),
      .rst_n             (core_rst_sync_n),
      .scan_en           (scan_en),
      .window_phase      (window_phase),
      .loop_kp           (loop_kp),
      .loop_ki           (loop_ki),
      .loop_kt           (loop_kt),
      .bit_rate          (bit_rate),
      .lock_threshold    (lock_threshold),
      .loss_count        (loss_count),
      .doppler_interval  (doppler_interval),
      .in_valid          (clean_valid),
      .in_i              (clean_i),
      .in_q              (clean_q),
      .in_tag            (clean_tag),
      .in_position       (clean_position),
      .claim_valid       (slot_claim_valid && (slot_claim_id / 8 == lane)),
      .claim_slot        (3'(slot_claim_id % 8)),
      .claim_bin         (slot_claim_bin),
      .state_enable      (state_enable[lane]),
      .state_write       (state_write[lane]),
      .state_address     (state_address[lane*7 +: 7]),
      .state_write_data  (state_write_data[lane*64 +: 64]),
      .state_read_data   (state_read_data[(lane/2)*64 +: 64]),
      .bits_write        (bits_write[lane]),
      .bits_address      (bits_address[lane*9 +: 9]),
      .bits_write_data   (bits_write_data[lane*16 +: 16]),
      .entry_write       (entry_write[lane]),
      .entry_address     (entry_address[lane*9 +: 9]),
      .entry_write_data  (entry_write_data[lane*32 +: 32]),
      .bin_report_valid  (bin_report_valid[lane]),
      .bin_report_slot   (bin_report_slot[lane*3 +: 3]),
      .bin_report_bin    (bin_report_bin[lane*9 +: 9]),
      .block_end         (block_end[lane]),
      .end_valid         (end_valid[lane]),
      .end_slot          (end_slot[lane*3 +: 3]),
      .end_start_tag     (end_start_tag[lane*32 +: 32]),
      .end_bit_count     (end_bit_count[lane*10 +: 10]),
      .end_entries       (end_entries[lane*6 +: 6]),
      .end_frequency     (end_frequency[lane*16 +: 16]),
      .end_lost_lock     (end_lost_lock[lane])
    );
  end

  // DOPPLER FIT
  logic [SETS-1:0]    entry_read;
  logic [SETS*9-1:0]  entry_read_address;
  logic [SETS-1:0]    entry_read_grant;
  logic [SETS*32-1:0] entry_read_data;
  logic                     fit_valid;
  logic                     fit_ready;
  logic [$clog2(SLOTS)-1:0] fit_slot;
  logic [31:0]              fit_start_tag;
  logic [9:0]               fit_bit_count;
  logic [5:0]               fit_entries;
  logic [31:0]              fit_frequency;
  logic [31:0]              fit_drift;
  logic                     fit_skipped;
  logic                     fit_lost_lock;

  brx_doppler #(
    .LANES (LANES)
  ) u_doppler (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .end_valid          (end_valid),
    .end_slot           (end_slot),
    .end_start_tag      (end_start_tag),
    .end_bit_count      (end_bit_count),
    .end_entries        (end_entries),
    .end_frequency      (end_frequency),
    .end_lost_lock      (end_lost_lock),
    .entry_read         (entry_read),
    .entry_read_address (entry_read_address),
    .entry_read_grant   (entry_read_grant),
    .entry_read_data    (entry_read_data),
    .fit_valid          (fit_valid),
    .fit_ready          (fit_ready),
    .fit_slot           (fit_slot),
    .fit_start_tag      (fit_start_tag),
    .fit_bit_count      (fit_bit_count),
    .fit_entries        (fit_entries),
    .fit_frequency      (fit_frequency),
    .fit_drift          (fit_drift),
    .fit_skipped        (fit_skipped),
    .fit_lost_lock      (fit_lost_lock)
  );

  // REPORTS AND OUTPUT LINK
  logic [SETS-1:0]    bits_read;
  logic [SETS*9-1:0]  bits_read_address;
  logic [SETS-1:0]    bits_read_grant;
  logic [SETS*16-1:0] bits_read_data;
  logic        fifo_write;
  logic        fifo_ready;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic        fifo_restart;

  brx_report #(
    .LANES (LANES)
  ) u_report (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .fit_valid            (fit_valid),
    .fit_ready            (fit_ready),
    .fit_slot             (fit_slot),
    .fit_start_tag        (fit_start_tag),
    .fit_bit_count        (fit_bit_count),
    .fit_entries          (fit_entries),
    .fit_frequency        (fit_frequency),
    .fit_drift            (fit_drift),
    .fit_skipped          (fit_skipped),
    .fit_lost_lock        (fit_lost_lock),
    .sync_report_valid    (sync_report_valid),
    .sync_expected        (sync_expected),
    .sync_received        (sync_received),
    .dropped_samples      (dropped_samples),
    .dropped_packets      (dropped_packets),
    .dropped_detections   (dropped_detections),
    .transform_cycles_max (transform_cycles_max),
    .bits_read            (bits_read),
    .bits_read_address    (bits_read_address),
    .bits_read_grant      (bits_read_grant),
    .bits_read_data       (bits_read_data),
    .fifo_write           (fifo_write),
    .fifo_ready           (fifo_ready),
    .fifo_data            (fifo_data),
    .fifo_last            (fifo_last),
    .fifo_restart         (fifo_restart),
    .commit_valid         (commit_valid),
    .commit_slot          (commit_slot)
  );

  brx_out_fifo u_out_fifo (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_sync_n),
    .link_rst_raw_n(link_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .write         (fifo_write),
    .ready         (fifo_ready),
    .write_data    (fifo_data),
    .write_last    (fifo_last),
    .restart       (fifo_restart),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // PER-SLOT MEMORIES
  // Lane 2j owns the even cycles of set j and lane 2j+1 the odd ones. Readers take any cycle that no lane writes.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    localparam int EVEN = 2 * set;
    localparam int ODD = (2 * set + 1 < LANES) ? 2 * set + 1 : 2 * set;

    logic        state_odd;
    logic        bits_odd;
    logic        entry_odd;
    logic        state_enable_set;
    logic        state_write_set;
    logic [7:0]  state_address_set;
    logic [63:0] state_write_data_set;
    logic        bits_lane_write;
    logic [8:0]  bits_lane_address;
    logic [15:0] bits_lane_data;
    logic        entry_lane_write;
    logic [8:0]  entry_lane_address;
    logic [31:0] entry_lane_data;

    // Each memory of a shared set selects its lane with a parity register of its own beside the macro, because the
    // window counter sits in the front region, half the strip away. The registers load the next parity, so they
    // equal window_phase[0] in every cycle.
    if (ODD != EVEN) begin : g_parity
      logic state_odd_q;
      logic bits_odd_q;
      logic entry_odd_q;

      always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          state_odd_q <= 1'b0;
          bits_odd_q <= 1'b0;
          entry_odd_q <= 1'b0;
        end else begin
          state_odd_q <= !window_phase[0];
          bits_odd_q <= !window_phase[0];
          entry_odd_q <= !window_phase[0];
        end
      end

      assign state_odd = state_odd_q;
      assign bits_odd = bits_odd_q;
      assign entry_odd = entry_odd_q;
    end else begin : g_parity_one
      assign state_odd = 1'b0;
      assign bits_odd = 1'b0;
      assign entry_odd = 1'b0;
    end

    assign state_enable_set = state_odd ? state_enable[ODD] : state_enable[EVEN];
    assign state_write_set = state_odd ? state_write[ODD] : state_write[EVEN];
    assign state_address_set = state_odd ? {1'b1, state_address[ODD*7 +: 7]} : {1'b0, state_address[EVEN*7 +: 7]};
    assign state_write_data_set = state_odd ? state_write_data[ODD*64 +: 64] : state_write_data[EVEN*64 +: 64];

    brx_sram_1p_256x64 u_state_mem (
      .clk        (core_clk),
      .enable     (state_enable_set),
      .write      (state_write_set),
      .address    (state_address_set),
      .write_data (state_write_data_set),
      .read_data  (state_read_data[set*64 +: 64])
    );

    assign bits_lane_write = bits_odd ? bits_write[ODD] : bits_write[EVEN];
    assign bits_lane_address = bits_odd ? bits_address[ODD*9 +: 9] : bits_address[EVEN*9 +: 9];
    assign bits_lane_data = bits_odd ? bits_write_data[ODD*16 +: 16] : bits_write_data[EVEN*16 +: 16];
    assign bits_read_grant[set] = !bits_lane_write;

    brx_sram_1p_512x16 u_bits_mem (
      .clk        (core_clk),
      .enable     (bits_lane_write || bits_read[set]),
      .write      (bits_lane_write),
      .address    (bits_lane_write ? bits_lane_address : bits_read_address[set*9 +: 9]),
      .write_data (bits_lane_data),
      .read_data  (bits_read_data[set*16 +: 16])
    );

    assign entry_lane_write = entry_odd ? entry_write[ODD] : entry_write[EVEN];
    assign entry_lane_address = entry_odd ? entry_address[ODD*9 +: 9] : entry_address[EVEN*9 +: 9];
    assign entry_lane_data = entry_odd ? entry_write_data[ODD*32 +: 32] : entry_write_data[EVEN*32 +: 32];
    assign entry_read_grant[set] = !entry_lane_write;

    brx_sram_1p_512x32 u_doppler_mem (
      .clk        (core_clk),
      .enable     (entry_lane_write || entry_read[set]),
      .write      (entry_lane_write),
      .address    (entry_lane_write ? entry_lane_address : entry_read_address[set*9 +: 9]),
      .write_data (entry_lane_data),
      .read_data  (entry_read_data[set*32 +: 32])
    );
  end

endmodule
