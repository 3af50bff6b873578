// Carrier canceller with two LMS trackers sharing one multiplier.
module brx_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  canceller_mu,
  input  logic [7:0]  release_level,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [31:0] sample_tag,
  input  logic        claim_valid,
  input  logic        claim_id,
  input  logic [8:0]  claim_bin,
  output logic [1:0]  tracker_release,
  output logic        clean_valid,
  output logic [15:0] clean_i,
  output logic [15:0] clean_q,
  output logic [31:0] clean_tag,
  output logic [6:0]  clean_position
);

  // Steps after sample_valid. Product p is issued at step p (p < 8) or p + 5 (p >= 8) and reaches the accumulator
  // five steps later.
  localparam logic [4:0] STEP_Y_I = 5'd9;
  localparam logic [4:0] STEP_Y_Q = 5'd13;
  localparam logic [4:0] STEP_LAST = 5'd27;

  // CLOCK GATES
  logic       busy;
  logic [4:0] step;
  logic [1:0] active;
  logic [1:0] pending;
  logic       tracker_busy;
  logic       tracker_enable;
  logic       tracker_clk;
  logic       datapath_enable;
  logic       datapath_clk;

  assign tracker_busy = |active || |pending;
  assign tracker_enable = claim_valid || (tracker_busy && (sample_valid || busy));
  assign datapath_enable = sample_valid || busy;

  // The gate stays open in reset so that a reset held low from time zero still reaches these registers in
  // two-state simulation, where an asynchronous reset acts only on a clock edge or a falling reset.
  brx_icg u_tracker_icg (
    .clk       (clk),
    .enable    (tracker_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk)
  );

  brx_icg u_datapath_icg (
    .clk       (clk),
    .enable    (datapath_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // SEQUENCER
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (sample_valid) begin
      busy <= 1'b1;
      step <= 5'd0;
    end else begin
      busy <= (step != STEP_LAST);
      step <= step + 5'd1;
    end
  end

  // TRACKER STATE
  // Frequencies are whole bins (k * 2**15) and phases start at 0, so NCO bits 14:0 are always zero and only
  // bits 23:15 are kept. The state changes only on a claim, at a block start, on the four amplitude updates and
  // on the last step of a sample, so it has a gate of its own.
  logic        state_enable;
  logic        state_clk;
  logic [8:0]  pending_bin [2];
  logic [8:0]  phase [2];
  logic [8:0]  bin [2];
  logic [15:0] amplitude_i [2];
  logic [15:0] amplitude_q [2];
  logic [2:0]  age [2];
  logic [1:0]  small_i;
  logic [1:0]  small_q;

  logic        block_start;
  logic        block_end;
  logic [1:0]  update_i;
  logic [1:0]  update_q;
  logic [15:0] updated_amplitude;
  logic        updated_small;
  logic [1:0]  release_now;

  assign block_start = sample_valid && (clean_position == 7'd127);
  assign block_end = busy && (step == STEP_LAST) && (clean_position == 7'd127);
  assign state_enable = claim_valid || block_start || (|update_i) || (|update_q) || (busy && (step == STEP_LAST));

  brx_icg u_state_gate (
    .clk       (clk),
    .enable    (state_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  for (genvar t = 0; t < 2; t++) begin : g_tracker
    logic [2:0] next_age;

    assign next_age = (age[t] == 3'd7) ? 3'd7 : age[t] + 3'd1;
    assign release_now[t] = block_end && active[t] && next_age[2] && small_i[t] && small_q[t];

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[t] <= 1'b0;
        pending_bin[t] <= 9'd0;
        active[t] <= 1'b0;
        phase[t] <= 9'd0;
        bin[t] <= 9'd0;
        amplitude_i[t] <= 16'd0;
        amplitude_q[t] <= 16'd0;
        age[t] <= 3'd0;
        small_i[t] <= 1'b0;
        small_q[t] <= 1'b0;
      end else begin
        // A claim that meets the block start in the same cycle waits for the following block.
        if (claim_valid && (claim_id == 1'(t))) begin
          pending[t] <= 1'b1;
          pending_bin[t] <= claim_bin;
        end else if (block_start) begin
          pending[t] <= 1'b0;
        end

        if (block_start && pending[t]) begin
          active[t] <= 1'b1;
          phase[t] <= 9'd0;
          bin[t] <= pending_bin[t];
          amplitude_i[t] <= 16'd0;
          amplitude_q[t] <= 16'd0;
          age[t] <= 3'd0;
        end else begin
          if (update_i[t]) begin
            amplitude_i[t] <= updated_amplitude;
            small_i[t] <= updated_small;
          end
          if (update_q[t]) begin
            amplitude_q[t] <= updated_amplitude;
            small_q[t] <= updated_small;
          end
          if (busy && (step == STEP_LAST) && active[t]) begin
            phase[t] <= phase[t] + bin[t];
          end
          if (block_end && active[t]) begin
            age[t] <= next_age;
          end
          if (release_now[t]) begin
            active[t] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_release <= 2'b00;
    end else begin
      tracker_release <= release_now;
    end
  end

  // PRODUCT SCHEDULE
  // Products 0 to 7 form the estimate (I terms first), 8 to 15 the correlation of the output with each tracker.
  logic       issue;
  logic [3:0] issue_product;
  logic       issue_tracker;
  logic       issue_cosine;
  logic       issue_odd_quadrant;
  logic [6:0] issue_phase;
  logic       issue_complement;

  assign issue = busy && ((step <= 5'd7) || ((step >= 5'd13) && (step <= 5'd20)));
  assign issue_product = (step <= 5'd7) ? step[3:0] : 4'(step - 5'd5);

  always_comb begin
    case (issue_product)
      4'd0, 4'd5, 4'd8, 4'd10:  issue_cosine = 1'b1;
      4'd2, 4'd7, 4'd12, 4'd14: issue_cosine = 1'b1;
      default:                  issue_cosine = 1'b0;
    endcase
  end

  assign issue_tracker = issue_product[3] ? issue_product[2] : issue_product[1];
  assign issue_odd_quadrant = phase[issue_tracker][7];
  assign issue_phase = phase[issue_tracker][6:0];
  assign issue_complement = issue_odd_quadrant ^ issue_cosine;

  // SINE LOOKUP AND MULTIPLIER
  logic [7:0]  table_index;
  logic [12:0] table_magnitude;
  logic [3:0]  operand_product;
  logic [15:0] operand;
  logic [15:0] multiplicand;
  logic [12:0] multiplier;
  logic [22:0] partial_low;
  logic [21:0] partial_high;
  logic [28:0] product;
  logic [15:0] rounded;
  logic        round_up;

  brx_sine_quarter u_sine (
    .index     (table_index),
    .magnitude (table_magnitude)
  );

  always_ff @(posedge tracker_clk) begin
    if (issue) begin
      table_index <= issue_complement ? {~issue_phase, 1'b1} : {issue_phase, 1'b0};
      operand_product <= issue_product;
    end
  end

  always_comb begin
    case (operand_product)
      4'd0, 4'd4:               operand = amplitude_i[0];
      4'd1, 4'd5:               operand = amplitude_q[0];
      4'd2, 4'd6:               operand = amplitude_i[1];
      4'd3, 4'd7:               operand = amplitude_q[1];
      4'd8, 4'd11, 4'd12, 4'd15: operand = clean_i;
      default:                  operand = clean_q;
    endcase
  end

  assign round_up = product[12] && (|product[11:0] || product[13]);

  always_ff @(posedge tracker_clk) begin
    multiplicand <= operand;
    multiplier <= table_magnitude;
    partial_low <= 23'($signed(multiplicand) * $signed({1'b0, multiplier[6:0]}));
    partial_high <= 22'($signed(multiplicand) * $signed({1'b0, multiplier[12:7]}));
    product <= 29'($signed(partial_low) + $signed({partial_high, 7'd0}));
    rounded <= product[28:13] + 16'(round_up);
  end

  // ACCUMULATOR
  // Each rounded product is added with the sign of its term and of its sine or cosine, so the multiplier only sees
  // magnitudes. Rounding half to even is symmetric, which makes the two forms equal.
  logic [3:0]  accumulate_product;
  logic        accumulate;
  logic        accumulate_first;
  logic        accumulate_tracker;
  logic        accumulate_cosine;
  logic        accumulate_subtract;
  logic [1:0]  accumulate_quadrant;
  logic        trig_negative;
  logic        term_negative;
  logic [18:0] term;
  logic [18:0] base;
  logic [18:0] accumulator;
  logic [15:0] first_output;
  logic [15:0] saturated;
  logic [17:0] correction;
  logic        correction_up;
  logic [15:0] update_old;
  logic [17:0] update_sum;

  assign accumulate_product = (step <= 5'd12) ? 4'(step - 5'd5) : 4'(step - 5'd10);
  assign accumulate = busy && (((step >= 5'd5) && (step <= 5'd12)) || ((step >= 5'd18) && (step <= 5'd25)));
  assign accumulate_first = !accumulate_product[0] && ((accumulate_product[3] == 1'b1) || !accumulate_product[1]);
  assign accumulate_tracker = accumulate_product[3] ? accumulate_product[2] : accumulate_product[1];

  always_comb begin
    case (accumulate_product)
      4'd0, 4'd5, 4'd8, 4'd10:  accumulate_cosine = 1'b1;
      4'd2, 4'd7, 4'd12, 4'd14: accumulate_cosine = 1'b1;
      default:                  accumulate_cosine = 1'b0;
    endcase
    case (accumulate_product)
      4'd1, 4'd3, 4'd8, 4'd9, 4'd10, 4'd12, 4'd13, 4'd14: accumulate_subtract = 1'b0;
      default:                                            accumulate_subtract = 1'b1;
    endcase
  end

  assign accumulate_quadrant = phase[accumulate_tracker][8:7];
  assign trig_negative = accumulate_cosine ? ^accumulate_quadrant : accumulate_quadrant[1];
  assign term_negative = accumulate_subtract ^ trig_negative;
  assign term = !active[accumulate_tracker] ? 19'd0
              : term_negative ? -19'($signed(rounded)) : 19'($signed(rounded));

  always_comb begin
    if (!accumulate_first) begin
      base = accumulator;
    end else if (step == 5'd5) begin
      base = {{3{sample_i[11]}}, sample_i, 4'd0};
    end else if (step == STEP_Y_I) begin
      base = {{3{sample_q[11]}}, sample_q, 4'd0};
    end else begin
      base = 19'd0;
    end
  end

  assign saturated = ($signed(accumulator) > 19'sd32767) ? 16'h7fff
                   : ($signed(accumulator) < -19'sd32768) ? 16'h8000 : accumulator[15:0];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 19'd0;
      clean_valid <= 1'b0;
    end else begin
      if (accumulate) begin
        accumulator <= base + term;
      end
      clean_valid <= busy && (step == STEP_Y_Q);
    end
  end

  // OUTPUTS
  // The output registers take the edges of the two output steps alone.
  logic output_clk;

  brx_icg u_output_gate (
    .clk       (clk),
    .enable    ((busy && ((step == STEP_Y_I) || (step == STEP_Y_Q))) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_output <= 16'd0;
      clean_i <= 16'd0;
      clean_q <= 16'd0;
      clean_tag <= 32'd0;
      clean_position <= 7'd127;  // so that the first sample after reset is position 0
    end else if (step == STEP_Y_I) begin
      first_output <= saturated;
    end else begin
      clean_i <= first_output;
      clean_q <= saturated;
      clean_tag <= sample_tag;
      clean_position <= clean_position + 7'd1;
    end
  end

  // AMPLITUDE UPDATE
  // The correlation sums of tracker t are complete at steps 20 + 4t (I) and 22 + 4t (Q).
  assign update_i[0] = busy && (step == 5'd20) && active[0];
  assign update_q[0] = busy && (step == 5'd22) && active[0];
  assign update_i[1] = busy && (step == 5'd24) && active[1];
  assign update_q[1] = busy && (step == 5'd26) && active[1];

  always_comb begin
    case (step[2:1])
      2'b10:   update_old = amplitude_i[0];
      2'b11:   update_old = amplitude_q[0];
      2'b00:   update_old = amplitude_i[1];
      default: update_old = amplitude_q[1];
    endcase
  end

  // The correction rounds away from zero, so a positive correlation with any bit set below mu adds one more.
  assign correction = 18'($signed(accumulator) >>> canceller_mu);
  assign correction_up = !accumulator[18] && |(accumulator[14:0] & ~(15'h7fff << canceller_mu));
  assign update_sum = {{2{update_old[15]}}, update_old} + correction + 18'(correction_up);
  assign updated_amplitude = ($signed(update_sum) > 18'sd32767) ? 16'h7fff
                           : ($signed(update_sum) < -18'sd32768) ? 16'h8000 : update_sum[15:0];

  // RELEASE TEST
  // Each amplitude is judged as it is written, so one compare serves all four. Every active tracker is updated in
  // the sample that ends a block, before the block end is seen.
  logic signed [15:0] release_limit;

  assign release_limit = {4'd0, release_level, 4'd0};
  assign updated_small = ($signed(updated_amplitude) < release_limit) && ($signed(updated_amplitude) > -release_limit);

endmodule
