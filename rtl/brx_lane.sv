// Demodulator lane that serves eight slots once per sample.
module brx_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  window_phase,     // only the parity is used
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]  loop_kp,
  input  logic [3:0]  loop_ki,
  input  logic [3:0]  loop_kt,
  input  logic [22:0] bit_rate,
  input  logic [31:0] lock_threshold,
  input  logic [7:0]  loss_count,
  input  logic [7:0]  doppler_interval,

  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [31:0] in_tag,
  input  logic [6:0]  in_position,

  input  logic        claim_valid,
  input  logic [2:0]  claim_slot,
  input  logic [8:0]  claim_bin,

  output logic        state_enable,
  output logic        state_write,
  output logic [6:0]  state_address,
  output logic [63:0] state_write_data,
  input  logic [63:0] state_read_data,

  output logic        bits_write,
  output logic [8:0]  bits_address,
  output logic [15:0] bits_write_data,

  output logic        entry_write,
  output logic [8:0]  entry_address,
  output logic [31:0] entry_write_data,

  output logic        bin_report_valid,
  output logic [2:0]  bin_report_slot,
  output logic [8:0]  bin_report_bin,
  output logic        block_end,

  output logic        end_valid,
  output logic [2:0]  end_slot,
  output logic [31:0] end_start_tag,
  output logic [9:0]  end_bit_count,
  output logic [5:0]  end_entries,
  output logic [15:0] end_frequency,
  output logic        end_lost_lock
);

  localparam logic OWN_PARITY = 1'(LANE % 2);

  // SAMPLE START
  // Slot windows are 16 cycles long, and a slot touches memory only on even ticks, which are this lane's own
  // cycles. Each lane starts a sample one cycle after the lane before it, so that no two lanes signal a message end
  // in the same cycle. The first read is set up LANE cycles after in_valid or one cycle later, whichever has the
  // other parity.
  logic [LANE:0]   valid_q;
  logic [LANE+1:0] valid_delay;      // in_valid delayed by 0 to LANE + 1 cycles
  logic            start;

  assign valid_delay = {valid_q, in_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_delay[LANE:0];
    end
  end

  assign start = (valid_delay[LANE] || valid_delay[LANE+1]) && (window_phase[0] != OWN_PARITY);

  // Sample and configuration, held for the whole sample
  // The configuration is sampled with the sample, so that a packet that arrives while a sample is being processed
  // takes effect for all slots from the next sample on. The gate stays open in reset for the claims to apply, which
  // are reset: a reset held low from time zero reaches them in two-state simulation only on a clock edge.
  logic        sample_clk;
  logic [15:0] mix_sample_i_q;
  logic [15:0] mix_sample_q_q;
  logic        sample_last_q;
  logic [3:0]  kp_q;
  logic [3:0]  ki_q;
  logic [3:0]  kt_q;
  logic [22:0] rate_q;
  logic [31:0] lock_threshold_q;
  logic [7:0]  loss_count_q;
  logic [7:0]  interval_q;

  brx_icg u_sample_icg (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    mix_sample_i_q <= in_i;
    mix_sample_q_q <= in_q;
    sample_last_q <= (in_position == 7'd127);
    kp_q <= loop_kp;
    ki_q <= loop_ki;
    kt_q <= loop_kt;
    rate_q <= bit_rate;
    lock_threshold_q <= lock_threshold;
    loss_count_q <= loss_count;
    interval_q <= doppler_interval;
  end

  // CLAIMS
  logic [7:0] claim_pending_q;
  logic [7:0] apply_now;
  logic [7:0] apply_q;
  logic [8:0] claim_bin_q [8];

  assign apply_now = (in_position == 7'd0) ? claim_pending_q : 8'h00;

  for (genvar slot = 0; slot < 8; slot++) begin : g_claim
    logic       claim_clk;
    logic [8:0] bin_q;

    brx_icg u_claim_icg (
      .clk       (clk),
      .enable    (claim_valid && (claim_slot == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (claim_clk)
    );

    always_ff @(posedge claim_clk) begin
      bin_q <= claim_bin;
    end

    assign claim_bin_q[slot] = bin_q;
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_q <= 8'h00;
    end else begin
      apply_q <= apply_now;
    end
  end

  // SLOT WINDOWS
  // The head slot is in the first window of its schedule (ticks 0 to 15) and the tail slot, the one before it, in the
  // second (its write-backs, stores and events). The tail uses the head registers directly, so a register loaded on
  // tick t must not be needed by the tail after tick t, when the next slot reloads it. The order of the write-backs
  // (words 3, 1, 0, 2) and the late loads of the loop registers follow from that.
  logic [3:0] tick_q;
  logic       boundary;
  logic [2:0] next_slot;
  logic       next_window;
  logic       next_claim;
  logic       next_work;
  logic       head_window_q;
  logic       head_work_q;
  logic       head_claim_q;
  logic       head_last_q;
  logic [2:0] head_slot_q;
  logic       tail_window_q;
  logic       tail_work_q;
  logic       tail_claim_q;
  logic       tail_word2_q;
  logic       tail_word3_q;
  logic       tail_last_q;
  logic [2:0] tail_slot_q;
  logic [7:0] running_q;
  logic       message_end_q;

  // Reads of words 2 and 3
  logic       half;             // acc[23] of the head slot as last written back
  logic       early_end_q;      // the head slot's bit ends in this sample
  logic       word2_read;
  logic       word3_read;
  logic       word2_taken;      // read, or set to the start state by a claim
  logic       word3_taken;

  assign boundary = start || (tick_q == 4'd15);
  assign next_slot = start ? 3'd0 : head_slot_q + 3'd1;
  assign next_window = start || (head_window_q && (head_slot_q != 3'd7));
  assign next_claim = start ? apply_now[0] : apply_q[next_slot];
  assign next_work = next_window && (running_q[next_slot] || next_claim);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= 4'd0;
    end else begin
      tick_q <= start ? 4'd0 : tick_q + 4'd1;
    end
  end

  // The windows, the claims and the running slots change only at a window boundary, on a claim and when a message
  // end frees its slot. The gate stays open in reset so that a reset held low from time zero reaches them in
  // two-state simulation.
  logic running_end;
  logic schedule_clk;

  assign running_end = tail_work_q && message_end_q && (tick_q == 4'd0);

  brx_icg u_schedule_gate (
    .clk       (clk),
    .enable    (boundary || claim_valid || running_end || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_window_q <= 1'b0;
      head_work_q <= 1'b0;
      head_claim_q <= 1'b0;
      head_last_q <= 1'b0;
      head_slot_q <= 3'd0;
      tail_window_q <= 1'b0;
      tail_work_q <= 1'b0;
      tail_claim_q <= 1'b0;
      tail_word2_q <= 1'b0;
      tail_word3_q <= 1'b0;
      tail_last_q <= 1'b0;
      tail_slot_q <= 3'd0;
    end else if (boundary) begin
      head_window_q <= next_window;
      head_work_q <= next_work;
      head_claim_q <= next_claim;
      head_last_q <= start ? (in_position == 7'd127) : sample_last_q;
      head_slot_q <= next_slot;
      tail_window_q <= head_window_q;
      tail_work_q <= head_work_q;
      tail_claim_q <= head_claim_q;
      tail_word2_q <= word2_read;
      tail_word3_q <= word3_read;
      tail_last_q <= head_last_q;
      tail_slot_q <= head_slot_q;
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pending_q <= 8'h00;
      running_q <= 8'h00;
    end else begin
      claim_pending_q <= (claim_pending_q & ~(start ? apply_now : 8'h00))
                       | (claim_valid ? (8'h01 << claim_slot) : 8'h00);
      running_q <= (running_q & ~(running_end ? (8'h01 << tail_slot_q) : 8'h00)) | (start ? apply_now : 8'h00);
    end
  end

  // SLOT WORK CLOCK
  // The head slot's working registers and the tail slot's events take an edge only while one of the two slots
  // works. The state memory's request registers stay on the clock, because the first read of a working slot is set
  // up in the last tick of a window in which neither slot may work. The gate stays open in reset so that a reset
  // held low from time zero still reaches the event registers in two-state simulation.
  logic work_clk;

  brx_icg u_work_gate (
    .clk       (clk),
    .enable    (head_work_q || tail_work_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  // Clock enables of the head slot, one per tick that loads a group of registers
  logic head_tick [16];

  for (genvar t = 0; t < 16; t++) begin : g_head_tick
    assign head_tick[t] = head_work_q && (tick_q == 4'(t));
  end

  // SLOT FLAGS
  // Each slot's half flag and timing control stay in the lane. The tail writes them back further down.
  localparam logic [1:0] TIMING_NONE = 2'd0;
  localparam logic [1:0] TIMING_ADVANCE = 2'd1;
  localparam logic [1:0] TIMING_RETARD = 2'd2;
  localparam logic [1:0] TIMING_SLIP = 2'd3;

  logic [7:0]      half_q;
  logic [7:0][1:0] timing_q;
  logic [1:0]      timing;

  assign timing = head_claim_q ? TIMING_NONE : timing_q[head_slot_q];
  assign half = half_q[head_slot_q];
  assign word2_read = head_work_q && !head_claim_q && half;
  assign word3_read = head_work_q && !head_claim_q && early_end_q;
  assign word2_taken = word2_read || head_claim_q;
  assign word3_taken = word3_read || head_claim_q;

  // STATE MEMORY
  // Word 2 is read only while the half flag is set and word 3 only when the bit ends. Each is written back only when
  // it was read or on a claim, and a skipped access leaves its tick idle.
  logic        request_enable;
  logic        request_write;
  logic [6:0]  request_address;
  logic        read_wait_q;
  logic        capture_clk;
  logic [63:0] read_q;

  // Write-back values, computed further down
  logic [63:0] word0_next;
  logic [63:0] word1_next;
  logic [63:0] word2_next;
  logic [63:0] word3_next;
  logic        write_clk;
  logic [63:0] write_word;

  always_comb begin
    request_enable = 1'b0;
    request_write = 1'b0;
    request_address = {head_slot_q, 4'd0};
    write_word = word1_next;
    if (boundary) begin
      request_enable = next_work && !next_claim;
      request_address = {next_slot, 4'd0};
    end else if (tick_q == 4'd1) begin
      request_enable = word2_read;
      request_address = {head_slot_q, 4'd2};
    end else if (tick_q == 4'd3) begin
      request_enable = head_work_q && !head_claim_q;
      request_address = {head_slot_q, 4'd1};
    end else if (tick_q == 4'd5) begin
      request_enable = word3_read;
      request_address = {head_slot_q, 4'd3};
    end else if (tick_q == 4'd7 || tick_q == 4'd9 || tick_q == 4'd11 || tick_q == 4'd13) begin
      request_write = 1'b1;
      case (tick_q[2:1])
        2'd3: begin
          request_enable = tail_work_q && (tail_word3_q || tail_claim_q);
          request_address = {tail_slot_q, 4'd3};
          write_word = word3_next;
        end
        2'd0: begin
          request_enable = tail_work_q;
          request_address = {tail_slot_q, 4'd1};
          write_word = word1_next;
        end
        2'd1: begin
          request_enable = tail_work_q;
          request_address = {tail_slot_q, 4'd0};
          write_word = word0_next;
        end
        default: begin
          request_enable = tail_work_q && (tail_word2_q || tail_claim_q);
          request_address = {tail_slot_q, 4'd2};
          write_word = word2_next;
        end
      endcase
    end
  end

  // The address holds and the write enable is low between accesses, so that the memory's inputs stay still.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable <= 1'b0;
      state_write <= 1'b0;
      state_address <= 7'd0;
      read_wait_q <= 1'b0;
    end else begin
      state_enable <= request_enable;
      state_write <= request_enable && request_write;
      if (request_enable) begin
        state_address <= request_address;
      end
      read_wait_q <= state_enable && !state_write;
    end
  end

  brx_icg u_write_icg (
    .clk       (clk),
    .enable    (request_enable && request_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    state_write_data <= write_word;
  end

  brx_icg u_capture_icg (
    .clk       (clk),
    .enable    (read_wait_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_q <= state_read_data;
  end

  // WORD 0: PHASE, BIT CLOCK, LOCK SUM LOW
  logic        word0_clk;
  logic [23:0] mix_phase_q;
  logic [23:0] clock_q;
  logic [15:0] lock_low_q;

  brx_icg u_word0_icg (
    .clk       (clk),
    .enable    (head_tick[2]),
    .scan_en   (scan_en),
    .gated_clk (word0_clk)
  );

  always_ff @(posedge word0_clk) begin
    if (head_claim_q) begin
      mix_phase_q <= 24'd0;
      clock_q <= 24'd0;
      lock_low_q <= 16'd0;
    end else begin
      mix_phase_q <= read_q[23:0];
      clock_q <= read_q[47:24];
      lock_low_q <= read_q[63:48];
    end
  end

  // WORD 2: TIMING AND CENTRE SUMS, BIT COUNT, MISS COUNT, DOPPLER ENTRIES
  // Without a read of word 2, read_q still holds word 0, so these registers load only when word 2 was read or on a
  // claim. Otherwise they keep another slot's values, which are used only at a bit end.
  logic        word2_clk;
  logic [20:0] timing_sum_q;
  logic [19:0] centre_sum_q;
  logic [9:0]  count_q;
  logic [3:0]  miss_count_q;
  logic [5:0]  entries_q;

  brx_icg u_word2_icg (
    .clk       (clk),
    .enable    (head_tick[4] && word2_taken),
    .scan_en   (scan_en),
    .gated_clk (word2_clk)
  );

  always_ff @(posedge word2_clk) begin
    if (head_claim_q) begin
      timing_sum_q <= 21'd0;
      centre_sum_q <= 20'd0;
      count_q <= 10'd0;
      miss_count_q <= 4'd0;
      entries_q <= 6'd0;
    end else begin
      timing_sum_q <= read_q[20:0];
      centre_sum_q <= read_q[40:21];
      count_q <= read_q[50:41];
      miss_count_q <= read_q[54:51];
      entries_q <= read_q[60:55];
    end
  end

  // WORD 1: FREQUENCY, DATA SUM, LOCK SUM HIGH
  logic        word1_clk;
  logic [23:0] frequency_q;
  logic [27:0] data_sum_q;
  logic [11:0] lock_high_q;
  logic [27:0] lock_sum;

  brx_icg u_word1_icg (
    .clk       (clk),
    .enable    (head_tick[6]),
    .scan_en   (scan_en),
    .gated_clk (word1_clk)
  );

  always_ff @(posedge word1_clk) begin
    if (head_claim_q) begin
      frequency_q <= {claim_bin_q[head_slot_q], 15'd0};
      data_sum_q <= 28'd0;
      lock_high_q <= 12'd0;
    end else begin
      frequency_q <= read_q[23:0];
      data_sum_q <= read_q[51:24];
      lock_high_q <= read_q[63:52];
    end
  end

  assign lock_sum = {lock_high_q, lock_low_q};

  // WORD 3: START TAG, PENDING BITS, UNLOCKED RUN
  // Read only when the bit ends, so these registers too load only then or on a claim.
  logic        word3_clk;
  logic [31:0] tag_q;
  logic [15:0] pending_q;
  logic [9:0]  run_q;

  brx_icg u_word3_icg (
    .clk       (clk),
    .enable    (head_tick[8] && word3_taken),
    .scan_en   (scan_en),
    .gated_clk (word3_clk)
  );

  always_ff @(posedge word3_clk) begin
    if (head_claim_q) begin
      tag_q <= in_tag;
      pending_q <= 16'd0;
      run_q <= 10'd0;
    end else begin
      tag_q <= read_q[31:0];
      pending_q <= read_q[47:32];
      run_q <= read_q[57:48];
    end
  end

  // SINE TABLE
  logic [9:0]  table_phase;
  logic [7:0]  table_index_q;
  logic        table_negative_q;
  logic [12:0] table_magnitude;
  logic [13:0] table_value;
  logic [13:0] mix_sine_q;
  logic [13:0] mix_cosine_q;

  assign table_phase = mix_phase_q[23:14];

  brx_sine_quarter u_sine (
    .index     (table_index_q),
    .magnitude (table_magnitude)
  );

  assign table_value = table_negative_q ? -{1'b0, table_magnitude} : {1'b0, table_magnitude};

  // The table registers load only on ticks 3 to 5 of a working head, so they have a gate of their own on clk and
  // take no edge in the rest of the window.
  logic table_clk;

  brx_icg u_table_icg (
    .clk       (clk),
    .enable    (head_work_q && (tick_q >= 4'd3) && (tick_q <= 4'd5)),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (tick_q == 4'd3) begin
      table_index_q <= table_phase[8] ? ~table_phase[7:0] : table_phase[7:0];
      table_negative_q <= table_phase[9];
    end else if (tick_q == 4'd4) begin
      table_index_q <= table_phase[8] ? table_phase[7:0] : ~table_phase[7:0];
      table_negative_q <= table_phase[9] ^ table_phase[8];
    end
    if (head_tick[4]) begin
      mix_sine_q <= table_value;
    end
    if (head_tick[5]) begin
      mix_cosine_q <= table_value;
    end
  end

  // MIXER PRODUCTS
  // One multiplier takes the four products on ticks 5 to 8 in the order I*s, Q*c, Q*s, I*c. The 16x14 product is
  // split on the 14-bit factor, the halves are added in the second stage and rounded in the third.
  logic        product_clk;
  logic        factor_in_phase_q;
  logic        factor_sine_q;
  logic [15:0] factor_sample;
  logic [13:0] factor_table;
  logic [22:0] mix_partial_low_q;
  logic [21:0] mix_partial_high_q;
  logic [28:0] mix_product_q;
  logic [15:0] round_floor;
  logic        round_up;
  logic [16:0] mix_round_q;
  logic [16:0] mix_round_last_q;

  always_ff @(posedge work_clk) begin
    factor_in_phase_q <= (tick_q == 4'd4 || tick_q == 4'd7);
    factor_sine_q <= (tick_q == 4'd4 || tick_q == 4'd6);
  end

  assign factor_sample = factor_in_phase_q ? mix_sample_i_q : mix_sample_q_q;
  assign factor_table = factor_sine_q ? mix_sine_q : mix_cosine_q;

  brx_icg u_product_icg (
    .clk       (clk),
    .enable    (head_work_q && (tick_q >= 4'd5) && (tick_q <= 4'd10)),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  assign round_floor = mix_product_q[28:13];
  assign round_up = mix_product_q[12] && ((mix_product_q[11:0] != 12'd0) || round_floor[0]);

  always_ff @(posedge product_clk) begin
    mix_partial_low_q <= 23'($signed(factor_sample) * $signed({1'b0, factor_table[6:0]}));
    mix_partial_high_q <= 22'($signed(factor_sample) * $signed(factor_table[13:7]));
    mix_product_q <= 29'($signed(mix_partial_low_q)) + {$signed(mix_partial_high_q), 7'd0};
    mix_round_q <= $signed({round_floor[15], round_floor}) + $signed({16'd0, round_up});
    mix_round_last_q <= mix_round_q;
  end

  // MIXER OUTPUTS
  // zQ = R(Q*c) - R(I*s) is formed on tick 9 and zI = R(I*c) + R(Q*s) on tick 11.
  logic [17:0] mix_sum;
  logic [15:0] mix_saturated;
  logic [15:0] mix_zq_q;
  logic [15:0] mix_zi_q;

  assign mix_sum = (tick_q == 4'd9)
                 ? $signed({mix_round_q[16], mix_round_q}) - $signed({mix_round_last_q[16], mix_round_last_q})
                 : $signed({mix_round_q[16], mix_round_q}) + $signed({mix_round_last_q[16], mix_round_last_q});

  always_comb begin
    if ($signed(mix_sum) > $signed(18'sd32767)) begin
      mix_saturated = 16'h7FFF;
    end else if ($signed(mix_sum) < $signed(-18'sd32768)) begin
      mix_saturated = 16'h8000;
    end else begin
      mix_saturated = mix_sum[15:0];
    end
  end

  logic zq_clk;

  brx_icg u_zq_icg (
    .clk       (clk),
    .enable    (head_tick[9]),
    .scan_en   (scan_en),
    .gated_clk (zq_clk)
  );

  always_ff @(posedge zq_clk) begin
    mix_zq_q <= mix_saturated;
  end

  // DATA, TIMING AND CENTRE SUMS
  // One adder serves D on tick 10, M on tick 13 and R on tick 14. M and R are not formed earlier because their
  // registers feed the tail's word 2 write-back, whose data loads on tick 13. While word 2 is skipped, M is formed
  // from zero and R's register does not load. Bits 27:21 of the adder carry D alone.
  logic [2:0]  eighth;
  logic [15:0] scaled;        // zQ >>> 6
  logic [27:0] sum_operand;
  logic [15:0] sum_addend;
  logic        sum_subtract;
  logic [27:0] sum;
  logic        data_clk;
  logic [27:0] data_sum_next_q;
  logic        timing_sum_clk;
  logic [20:0] timing_sum_next_q;
  logic [19:0] centre_sum_next_q;

  assign eighth = clock_q[23:21];
  assign scaled = 16'($signed(mix_zq_q[15:6]));

  always_comb begin
    sum_operand[27:21] = data_sum_q[27:21];
    case (tick_q)
      4'd10: begin
        sum_operand[20:0] = data_sum_q[20:0];
        sum_addend = mix_zq_q;
        sum_subtract = clock_q[23];
      end
      4'd14: begin
        sum_operand[20:0] = timing_sum_q;
        sum_addend = eighth[2] ? scaled : 16'd0;
        sum_subtract = eighth[2] && !eighth[1];
      end
      default: begin
        sum_operand[20:0] = word2_taken ? 21'($signed(centre_sum_q)) : 21'd0;
        sum_addend = (eighth == 3'd5 || eighth == 3'd6) ? scaled : 16'd0;
        sum_subtract = 1'b0;
      end
    endcase
  end

  assign sum = sum_operand + (28'($signed(sum_addend)) ^ {28{sum_subtract}}) + {27'd0, sum_subtract};

  brx_icg u_data_icg (
    .clk       (clk),
    .enable    (head_tick[10]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_sum_next_q <= sum;
  end

  brx_icg u_timing_sum_icg (
    .clk       (clk),
    .enable    (head_tick[14] && word2_taken),
    .scan_en   (scan_en),
    .gated_clk (timing_sum_clk)
  );

  always_ff @(posedge timing_sum_clk) begin
    timing_sum_next_q <= sum[20:0];
  end

  // LOOP FILTER
  logic [23:0] error;
  logic        frequency_clk;
  logic [23:0] frequency_next_q;
  logic        phase_clk;
  logic [23:0] phase_next_q;

  assign error = {mix_zq_q, 8'd0};

  brx_icg u_frequency_icg (
    .clk       (clk),
    .enable    (head_tick[11]),
    .scan_en   (scan_en),
    .gated_clk (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    frequency_next_q <= frequency_q + 24'($signed(error) >>> ki_q);
    mix_zi_q <= mix_saturated;
  end

  brx_icg u_phase_icg (
    .clk       (clk),
    .enable    (head_tick[12]),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_next_q <= mix_phase_q + frequency_next_q + 24'($signed(error) >>> kp_q);
  end

  // BIT CLOCK
  // The clock adder makes two passes, acc + rate on tick 12 and the timing correction on tick 13. A retard adds the
  // complement of rate >> kt with a carry in.
  logic        timing_enable;
  logic [22:0] rate_shift;
  logic [24:0] clock_operand;
  logic [24:0] clock_addend;
  logic        clock_carry_in;
  logic        clock_clk;
  logic [23:0] clock_next_q;
  logic        clock_carry_q;

  assign timing_enable = (kt_q != 4'd0);
  assign rate_shift = rate_q >> kt_q;
  assign clock_operand = (tick_q == 4'd12) ? {1'b0, clock_q} : {clock_carry_q, clock_next_q};

  always_comb begin
    clock_addend = 25'd0;
    clock_carry_in = 1'b0;
    if (tick_q == 4'd12) begin
      clock_addend = {2'b00, rate_q};
    end else if (!timing_enable) begin
      clock_addend = 25'd0;
    end else if (timing == TIMING_SLIP) begin
      clock_addend = 25'h0800000;
    end else if (!clock_q[23] && timing == TIMING_ADVANCE) begin
      clock_addend = {2'b00, rate_shift};
    end else if (!clock_q[23] && timing == TIMING_RETARD) begin
      clock_addend = ~{2'b00, rate_shift};
      clock_carry_in = 1'b1;
    end
  end

  brx_icg u_clock_icg (
    .clk       (clk),
    .enable    (head_tick[12] || head_tick[13]),
    .scan_en   (scan_en),
    .gated_clk (clock_clk)
  );

  always_ff @(posedge clock_clk) begin
    {clock_carry_q, clock_next_q} <= clock_operand + clock_addend + {24'd0, clock_carry_in};
  end

  // The word 3 read is set up on tick 5, well before the clock adder runs. A bit ends only in a second half, where no
  // advance or retard applies, so it ends exactly when acc[22:0] + rate carries into bit 23 (rate > ~acc[22:0]) or a
  // slip is taken.
  always_ff @(posedge table_clk) begin
    if (tick_q == 4'd4) begin
      early_end_q <= clock_q[23] && ((rate_q > ~clock_q[22:0]) || (timing_enable && timing == TIMING_SLIP));
    end
  end

  // LOCK AND CENTRE SUMS
  logic        lock_clk;
  logic [27:0] lock_sum_next_q;
  logic        locked_q;

  brx_icg u_lock_icg (
    .clk       (clk),
    .enable    (head_tick[13]),
    .scan_en   (scan_en),
    .gated_clk (lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    lock_sum_next_q <= lock_sum + 28'($signed(mix_zi_q));
    centre_sum_next_q <= sum[19:0];
  end

  always_ff @(posedge work_clk) begin
    if (head_tick[14]) begin
      locked_q <= $signed({{4{lock_sum_next_q[27]}}, lock_sum_next_q}) >= $signed(lock_threshold_q);
    end
  end

  // DOPPLER INTERVAL TEST
  // A restoring division of the next bit count by the interval, one quotient bit per tick from 5 to 14. It runs only
  // with word 2, which holds the bit count.
  logic [9:0]  dividend_q;
  logic [8:0]  remainder_q;
  logic [9:0]  trial;

  assign trial = {remainder_q, dividend_q[9]} - {2'b00, interval_q};

  always_ff @(posedge work_clk) begin
    if (head_tick[4] && word2_taken) begin
      dividend_q <= (head_claim_q ? 10'd0 : read_q[50:41]) + 10'd1;
      remainder_q <= 9'd0;
    end else if (head_work_q && word2_taken && tick_q >= 4'd5 && tick_q <= 4'd14) begin
      dividend_q <= {dividend_q[8:0], 1'b0};
      remainder_q <= trial[9] ? {remainder_q[7:0], dividend_q[9]} : trial[8:0];
    end
  end

  // BIT DECISION
  logic        bit_end;
  logic        bit_value;
  logic [3:0]  bit_position;
  logic [9:0]  count_next;
  logic [15:0] pending_next;
  logic [9:0]  run_next;
  logic        message_end;
  logic        entry_store;
  logic        miss;
  logic [1:0]  timing_next;
  logic [3:0]  miss_next;

  assign bit_end = clock_q[23] && clock_carry_q;
  assign bit_value = !data_sum_next_q[27];
  assign bit_position = count_q[3:0];
  assign count_next = count_q + {9'd0, bit_end};

  always_comb begin
    pending_next = pending_q;
    if (bit_end) begin
      if (bit_position == 4'd0) begin
        pending_next = 16'd0;
      end
      pending_next[4'd15 - bit_position] = bit_value;
    end
  end

  assign run_next = !bit_end ? run_q : (locked_q ? 10'd0 : run_q + 10'd1);
  assign message_end = bit_end
                    && ((count_next == 10'd512) || ((loss_count_q != 8'd0) && (run_next == {2'b00, loss_count_q})));
  assign entry_store = bit_end && (interval_q != 8'd0) && (remainder_q == 9'd0) && !entries_q[5];

  // BIT TIMING CORRECTION
  // While kt is 0 a pending slip is not taken and stays in the control until the bit ends, which clears it. The
  // magnitudes are ones' complement, so no sum needs an incrementer.
  logic [26:0] data_level;
  logic [19:0] centre_against;
  logic [19:0] timing_level;
  logic        centred;

  assign data_level = data_sum_next_q[26:0] ^ {27{data_sum_next_q[27]}};
  assign centre_against = centre_sum_next_q ^ {20{!data_sum_next_q[27]}};
  assign timing_level = timing_sum_next_q[19:0] ^ {20{timing_sum_next_q[20]}};
  assign miss = ($signed({centre_against[19], centre_against}) <= $signed({3'd0, data_level[26:9]}))
             && (timing_level <= {2'd0, data_level[26:9]});
  assign centred = $signed({centre_against[19], centre_against}) >= $signed({1'b0, data_level[26:7]});

  always_comb begin
    timing_next = (timing_enable && timing == TIMING_SLIP) ? TIMING_NONE : timing;
    miss_next = miss_count_q;
    if (bit_end && !timing_enable) begin
      timing_next = TIMING_NONE;
      miss_next = 4'd0;
    end else if (bit_end) begin
      if (timing_sum_next_q == 21'd0) begin
        timing_next = TIMING_NONE;
      end else if (timing_sum_next_q[20] == data_sum_next_q[27]) begin
        timing_next = TIMING_ADVANCE;
      end else begin
        timing_next = TIMING_RETARD;
      end
      if (miss && miss_count_q == 4'd0) begin
        miss_next = 4'd8;
      end else if (miss) begin
        miss_next = 4'd0;
        timing_next = TIMING_SLIP;
      end else if (centred && miss_count_q != 4'd0) begin
        miss_next = miss_count_q - 4'd1;
      end
    end
  end

  logic        result_clk;
  logic        bit_end_q;
  logic        bits_store_q;
  logic        entry_store_q;
  logic [9:0]  count_next_q;
  logic [15:0] pending_next_q;
  logic [9:0]  run_next_q;
  logic [5:0]  entries_next_q;
  logic [1:0]  timing_next_q;
  logic [3:0]  miss_next_q;

  brx_icg u_result_icg (
    .clk       (clk),
    .enable    (head_tick[15]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    bit_end_q <= bit_end;
    bits_store_q <= bit_end && ((count_next[3:0] == 4'd0) || message_end);
    entry_store_q <= entry_store;
    message_end_q <= message_end;
    count_next_q <= count_next;
    pending_next_q <= pending_next;
    run_next_q <= run_next;
    entries_next_q <= entries_q + {5'd0, entry_store};
    timing_next_q <= timing_next;
    miss_next_q <= miss_next;
  end

  // WRITE-BACK WORDS
  logic [27:0] lock_sum_written;

  assign lock_sum_written = bit_end_q ? 28'd0 : lock_sum_next_q;
  assign word0_next = {lock_sum_written[15:0], clock_next_q, phase_next_q};
  assign word1_next = {lock_sum_written[27:16], bit_end_q ? 28'd0 : data_sum_next_q, frequency_next_q};
  assign word2_next = {3'd0, entries_next_q, miss_next_q, count_next_q, bit_end_q ? 20'd0 : centre_sum_next_q,
                       bit_end_q ? 21'd0 : timing_sum_next_q};
  assign word3_next = {6'd0, run_next_q, pending_next_q, tag_q};

  logic tail_tick [16];

  for (genvar t = 0; t < 16; t++) begin : g_tail_tick
    assign tail_tick[t] = tail_work_q && (tick_q == 4'(t));
  end

  // The slot flags are written back with the data of word 0, before the head reloads clock_next_q on tick 12. Their
  // gate stays open in reset, as the work gate does.
  logic flag_clk;

  brx_icg u_flag_icg (
    .clk       (clk),
    .enable    (tail_tick[11] || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q <= 8'h00;
      timing_q <= {8{TIMING_NONE}};
    end else if (tail_tick[11]) begin
      half_q[tail_slot_q] <= clock_next_q[23];
      timing_q[tail_slot_q] <= timing_next_q;
    end
  end

  // STORES AND EVENTS OF THE TAIL SLOT

  // Each event is cleared on the next tick of the same tail window. The block end is marked in slot 7's window
  // whether that slot works or not.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_report_valid <= 1'b0;
      bits_write <= 1'b0;
      entry_write <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      bin_report_valid <= tail_tick[0] && tail_last_q && !message_end_q;
      bits_write <= tail_tick[1] && bits_store_q;
      entry_write <= tail_tick[1] && entry_store_q;
      end_valid <= tail_tick[2] && message_end_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= 1'b0;
    end else begin
      block_end <= tail_window_q && (tail_slot_q == 3'd7) && tail_last_q && (tick_q == 4'd5);
    end
  end

  logic bin_clk;

  brx_icg u_bin_icg (
    .clk       (clk),
    .enable    (tail_tick[0]),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_report_slot <= tail_slot_q;
    bin_report_bin <= frequency_next_q[23:15] + {8'd0, frequency_next_q[14]};
  end

  // The store and end fields come straight from the pipeline registers, which still hold the tail slot's values when
  // the write or the event is issued.
  assign bits_address = {OWN_PARITY, tail_slot_q, count_q[8:4]};
  assign bits_write_data = pending_next_q;
  assign entry_address = {OWN_PARITY, tail_slot_q, entries_q[4:0]};
  assign entry_write_data = {frequency_next_q[23:8], 6'd0, count_next_q};

  assign end_slot = tail_slot_q;
  assign end_start_tag = tag_q;
  assign end_bit_count = count_next_q;
  assign end_entries = entries_next_q;
  assign end_frequency = frequency_next_q[23:8];
  assign end_lost_lock = (count_next_q != 10'd512);

  // CHECKS
  // A write-back rewrites a word that its slot read in the window before: word 3 18 cycles earlier, word 1 22 cycles
  // and words 0 and 2 28 cycles earlier.
  logic       state_read;
  logic [7:0] state_access;
  logic [7:0] written_read;

  assign state_read = state_enable && !state_write;
  assign state_access = {state_read, state_address};
  assign written_read = {1'b1, state_address};

  parity_check: assert property (@(posedge clk) disable iff (!rst_n) state_enable |-> (window_phase[0] == OWN_PARITY))
    else $error("brx_lane: slot-state access on the other lane's parity");

  claim_read_check: assert property (@(posedge clk) disable iff (!rst_n) state_read |-> !head_claim_q)
    else $error("brx_lane: a claim read its slot state");

  claim_write_check: assert property (@(posedge clk) disable iff (!rst_n)
    tail_work_q && tail_claim_q && (tick_q inside {4'd8, 4'd10, 4'd12, 4'd14}) |->
      state_enable && state_write && (state_address[6:4] == tail_slot_q))
    else $error("brx_lane: a claim left a word of its slot unwritten");

  written_read_check: assert property (@(posedge clk) disable iff (!rst_n)
    state_enable && state_write && !tail_claim_q |->
      ((state_address[1:0] == 2'd3) && ($past(state_access, 18) == written_read))
      || ((state_address[1:0] == 2'd1) && ($past(state_access, 22) == written_read))
      || (!state_address[0] && ($past(state_access, 28) == written_read)))
    else $error("brx_lane: a word was written back that its slot did not read");

  half_read_check: assert property (@(posedge clk) disable iff (!rst_n)
    state_read && (state_address[1:0] == 2'd2) |-> half_q[state_address[6:4]])
    else $error("brx_lane: word 2 read in a first half");

  bit_end_read_check: assert property (@(posedge clk) disable iff (!rst_n)
    state_read && (state_address[1:0] == 2'd3) |-> early_end_q)
    else $error("brx_lane: word 3 read in a sample without a bit end");

  half_check: assert property (@(posedge clk) disable iff (!rst_n)
    head_tick[3] && !head_claim_q |-> (half == clock_q[23]))
    else $error("brx_lane: the half flag differs from the bit clock read");

  early_end_check: assert property (@(posedge clk) disable iff (!rst_n) head_tick[15] |-> (early_end_q == bit_end))
    else $error("brx_lane: the early bit end differs from the clock adder's");

endmodule
