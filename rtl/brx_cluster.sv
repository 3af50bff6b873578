// Detection side of the threshold pass: hit-map updates, local maxima, sidelobe masking and allocation.
module brx_cluster #(
  parameter int LANES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [31:0]                      strong_threshold,
  input  logic [3:0]                       confirm_count,
  input  logic [8*LANES-1:0]               slot_enable,

  input  logic                             pass_start,
  input  logic                             pass_end,
  input  logic [11:0]                      frame,
  input  logic                             bin_valid,
  output logic                             bin_ready,
  input  logic [8:0]                       bin_index,
  input  logic [31:0]                      bin_power,
  input  logic                             bin_over,

  output logic                             update_valid,
  output logic                             update_age,
  output logic [8:0]                       update_entry,
  output logic [11:0]                      update_frame,
  input  logic                             result_valid,
  input  logic [3:0]                       result_count,

  output logic                             tracker_claim_valid,
  output logic                             tracker_claim_id,
  output logic [8:0]                       tracker_claim_bin,
  input  logic [1:0]                       tracker_release,
  output logic                             slot_claim_valid,
  output logic [$clog2(8*LANES)-1:0]       slot_claim_id,
  output logic [8:0]                       slot_claim_bin,

  input  logic [LANES-1:0]                 bin_report_valid,
  input  logic [LANES*3-1:0]               bin_report_slot,
  input  logic [LANES*9-1:0]               bin_report_bin,
  input  logic                             block_end,
  input  logic [LANES-1:0]                 end_valid,
  input  logic [LANES*3-1:0]               end_slot,
  input  logic                             commit_valid,
  input  logic [$clog2(8*LANES)-1:0]       commit_slot,

  output logic [7:0]                       dropped_detections
);

  localparam int SLOTS = 8 * LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // PASS CONTROL
  logic        pass_open_q;       // from the pass start to the pass end
  logic [11:0] pass_frame_q;
  logic        age_pending_q;
  logic        wrap_pending_q;
  logic        zero_pending_q;
  logic        closing_q;         // pass ended, masking not yet started

  // BIN STAGE
  // The held bin waits for its upper neighbour before its updates go out. Bin 0 is kept to close the ring after bin 511.
  logic [31:0] held_power_q;
  logic        held_over_q;
  logic        held_rising_q;     // above its lower neighbour
  logic        held_strong_q;
  logic [31:0] first_power_q;
  logic        first_over_q;
  logic        first_falling_q;   // at least its upper neighbour
  logic        first_strong_q;
  logic        first_confirmed_q;

  // UPDATE ISSUE
  logic        job_valid_q;
  logic [1:0]  job_step_q;
  logic [8:0]  job_bin_q;
  logic        job_peak_q;
  logic        job_first_q;
  logic        job_strong_q;
  logic [7:0]  job_level_q;
  logic        update_valid_q;
  logic        update_age_q;
  logic [8:0]  update_entry_q;

  // RESULT TAGS
  // Stage 0 rides with the update registers and stage 3 lines up with the hit map's result.
  logic [3:0]  tag_peak_q;
  logic [3:0]  tag_first_q;
  logic [3:0]  tag_strong_q;
  logic [8:0]  tag_bin_q [1:3];
  logic [7:0]  peak_level_q;

  // CANDIDATES
  logic        candidate_valid_q;
  logic [8:0]  candidate_bin_q;
  logic [7:0]  candidate_level_q;
  logic        candidate_strong_q;

  // ALLOCATION
  logic             guard_valid_q;
  logic             guarded_q;
  logic             guard_strong_q;
  logic [8:0]       guard_bin_q;
  logic [1:0]       tracker_busy_q;
  logic [8:0]       tracker_bin_q [2];
  logic [SLOTS-1:0] slot_busy_q;
  logic [8:0]       slot_bin_q [SLOTS];
  logic [SLOTS-1:0] slot_ended_q;
  logic [SLOTS-1:0] slot_armed_q;
  logic [SLOTS-1:0] slot_committed_q;
  logic             tracker_claim_valid_q;
  logic             tracker_claim_id_q;
  logic             slot_claim_valid_q;
  logic [SLOT_BITS-1:0] slot_claim_id_q;
  logic [8:0]       claim_bin_q;
  logic [7:0]       dropped_q;

  // CLOCKS
  // The pass registers take an edge from the pass start until the last claim of the pass has gone out, and the
  // tables only for a claim, a release, a report or end of a slot, a commit or a block end. The pass gate stays open
  // in reset so that a reset held low from time zero still reaches these registers in two-state simulation, where
  // an asynchronous reset acts only on a clock edge or a falling reset.
  logic pass_active;
  logic pass_clk;
  logic table_event;
  logic table_clk;

  brx_icg u_pass_gate (
    .clk       (clk),
    .enable    (pass_active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  brx_icg u_table_gate (
    .clk       (clk),
    .enable    (table_event || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // HANDSHAKE
  logic issue_free;
  logic accept;
  logic wrap_step;

  assign issue_free = !age_pending_q && (!job_valid_q || job_step_q == 2'd2);
  assign bin_ready = issue_free && !wrap_pending_q;
  assign accept = bin_valid && bin_ready;
  assign wrap_step = wrap_pending_q && issue_free;

  // NEIGHBOUR COMPARE
  // One comparator serves every bin and, in the wrap step, bin 0 against bin 511.
  logic [31:0] compare_power;
  logic        rising;
  logic        bin_strong;

  assign compare_power = wrap_pending_q ? first_power_q : bin_power;
  assign rising = compare_power > held_power_q;
  assign bin_strong = compare_power > strong_threshold;

  // BIN STAGE AND PASS CONTROL
  logic new_job;

  assign new_job = (accept && bin_index != 9'd0 && held_over_q) || (wrap_step && held_over_q);

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open_q <= 1'b0;
      pass_frame_q <= '0;
      age_pending_q <= 1'b0;
      wrap_pending_q <= 1'b0;
      held_power_q <= '0;
      held_over_q <= 1'b0;
      held_rising_q <= 1'b0;
      held_strong_q <= 1'b0;
      first_power_q <= '0;
      first_over_q <= 1'b0;
      first_falling_q <= 1'b0;
      first_strong_q <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_open_q <= 1'b1;
        pass_frame_q <= frame;
        age_pending_q <= 1'b1;
      end else begin
        age_pending_q <= 1'b0;
      end

      if (pass_end) begin
        pass_open_q <= 1'b0;
        wrap_pending_q <= 1'b1;
      end else if (wrap_step) begin
        wrap_pending_q <= 1'b0;
      end

      if (accept) begin
        held_power_q <= bin_power;
        held_over_q <= bin_over;
        held_rising_q <= rising;
        held_strong_q <= bin_strong;
        if (bin_index == 9'd0) begin
          first_power_q <= bin_power;
          first_over_q <= bin_over;
        end
        if (bin_index == 9'd1) begin
          first_falling_q <= !rising;
        end
      end

      // Bin 0 is judged last, so its strong flag takes the threshold of the wrap step.
      if (wrap_step) begin
        first_strong_q <= bin_strong;
      end
    end
  end

  // LEVELS
  // The level of a value is 8 times the position of its leading one plus the three bits below that one.
  function automatic logic [7:0] level(input logic [31:0] value);
    logic [34:0] padded;
    logic [7:0]  result;
    padded = {value, 3'b000};
    result = 8'd0;
    for (int b = 0; b < 32; b++) begin
      if (value[b]) begin
        result = {5'(b), padded[b +: 3]};
      end
    end
    return result;
  endfunction

  // One encoder serves the bins of the pass and, once they are done, bin 0.
  logic [31:0] level_power;
  logic [7:0]  power_level;

  assign level_power = zero_pending_q ? first_power_q : held_power_q;
  assign power_level = level(level_power);

  // UPDATE ISSUE
  // The ageing of the pass goes out first and holds any job behind it.
  logic job_middle;

  assign job_middle = job_step_q == 2'd1;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
      job_step_q <= '0;
      job_bin_q <= '0;
      job_peak_q <= 1'b0;
      job_first_q <= 1'b0;
      job_strong_q <= 1'b0;
      update_valid_q <= 1'b0;
      update_age_q <= 1'b0;
      update_entry_q <= '0;
      tag_peak_q[0] <= 1'b0;
      tag_first_q[0] <= 1'b0;
      tag_strong_q[0] <= 1'b0;
    end else begin
      if (age_pending_q) begin
        update_valid_q <= 1'b1;
        update_age_q <= 1'b1;
        update_entry_q <= pass_frame_q[8:0];
        tag_peak_q[0] <= 1'b0;
        tag_first_q[0] <= 1'b0;
        tag_strong_q[0] <= 1'b0;
      end else if (job_valid_q) begin
        update_valid_q <= 1'b1;
        update_age_q <= 1'b0;
        update_entry_q <= job_bin_q + 9'(job_step_q) - 9'd1;
        tag_peak_q[0] <= job_peak_q && job_middle;
        tag_first_q[0] <= job_first_q && job_middle;
        tag_strong_q[0] <= job_strong_q;
        job_step_q <= job_step_q + 2'd1;
        if (job_step_q == 2'd2) begin
          job_valid_q <= 1'b0;
        end
      end else begin
        update_valid_q <= 1'b0;
        update_age_q <= 1'b0;
        tag_peak_q[0] <= 1'b0;
        tag_first_q[0] <= 1'b0;
        tag_strong_q[0] <= 1'b0;
      end

      if (new_job) begin
        job_valid_q <= 1'b1;
        job_step_q <= '0;
        job_strong_q <= held_strong_q;
        if (wrap_step) begin
          job_bin_q <= 9'd511;
          job_peak_q <= held_rising_q && !rising;
          job_first_q <= 1'b0;
        end else begin
          job_bin_q <= bin_index - 9'd1;
          job_peak_q <= held_rising_q && !rising && bin_index != 9'd1;
          job_first_q <= bin_index == 9'd1;
        end
      end
    end
  end

  // PEAK LEVEL
  // Peaks reach tag stage 0 at least three cycles apart, so a level taken at stage 1 is held up to the result.
  always_ff @(posedge pass_clk) begin
    if (new_job) begin
      job_level_q <= power_level;
    end
    if (tag_peak_q[0]) begin
      peak_level_q <= job_level_q;
    end
  end

  assign update_valid = update_valid_q;
  assign update_age = update_age_q;
  assign update_entry = update_entry_q;
  assign update_frame = pass_frame_q;

  // RESULTS AND CANDIDATES
  // Bin 0 is judged last, once nothing of bin 511 is still in flight.
  logic confirmed;
  logic found;
  logic settled;
  logic zero_go;
  logic searching;

  assign confirmed = result_valid && (result_count >= confirm_count);
  assign found = tag_peak_q[3] && confirmed;
  assign settled = !wrap_pending_q && !job_valid_q && !update_valid_q && !(|tag_peak_q[3:1]) && !candidate_valid_q &&
                   !searching;
  assign zero_go = zero_pending_q && settled;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_peak_q[3:1] <= '0;
      tag_first_q[3:1] <= '0;
      tag_strong_q[3:1] <= '0;
      tag_bin_q[1] <= '0;
      tag_bin_q[2] <= '0;
      tag_bin_q[3] <= '0;
      first_confirmed_q <= 1'b0;
      zero_pending_q <= 1'b0;
      candidate_valid_q <= 1'b0;
      candidate_bin_q <= '0;
      candidate_level_q <= '0;
      candidate_strong_q <= 1'b0;
    end else begin
      tag_peak_q[3:1] <= tag_peak_q[2:0];
      tag_first_q[3:1] <= tag_first_q[2:0];
      tag_strong_q[3:1] <= tag_strong_q[2:0];
      tag_bin_q[1] <= update_entry_q;
      tag_bin_q[2] <= tag_bin_q[1];
      tag_bin_q[3] <= tag_bin_q[2];

      if (tag_first_q[3]) begin
        first_confirmed_q <= confirmed;
      end

      if (wrap_step) begin
        zero_pending_q <= first_over_q && first_falling_q && rising;
      end else if (zero_go || pass_start) begin
        zero_pending_q <= 1'b0;
      end

      candidate_valid_q <= found || (zero_go && first_confirmed_q);
      if (zero_go) begin
        candidate_bin_q <= 9'd0;
        candidate_level_q <= power_level;
        candidate_strong_q <= first_strong_q;
      end else begin
        candidate_bin_q <= tag_bin_q[3];
        candidate_level_q <= peak_level_q;
        candidate_strong_q <= tag_strong_q[3];
      end
    end
  end

  // CANDIDATE LIST
  // Each new entry enters at place 0 and moves the entries below it down one place, so that the list stays in
  // judging order and needs no write select. The candidate listed k-th then stands at place listed_q - 1 - k. In a
  // full list only the places up to the weakest entry move, which drops that entry, so every later place has a gate
  // of its own. Entries are never cleared, and only the first listed_q of them are read.
  logic [17:0] list_entry [16];   // bin, level, strong
  logic [4:0]  listed_q;
  logic        append;
  logic        replace;
  logic        overflow;
  logic        mask_start;
  logic        list_clk;
  logic [7:0]  weakest_level_q;
  logic [15:1] weakest_below_q;   // places up to the weakest entry

  assign append = candidate_valid_q && !listed_q[4];
  assign replace = candidate_valid_q && listed_q[4] && (candidate_level_q > weakest_level_q);
  assign overflow = candidate_valid_q && listed_q[4];   // one candidate leaves, counted as dropped
  assign mask_start = closing_q && !zero_pending_q && settled;

  brx_icg u_list_gate (
    .clk       (clk),
    .enable    (append || replace),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  logic [17:0] head_q;

  always_ff @(posedge list_clk) begin
    head_q <= {candidate_bin_q, candidate_level_q, candidate_strong_q};
  end

  assign list_entry[0] = head_q;

  for (genvar e = 1; e < 16; e++) begin : g_place
    logic        place_clk;
    logic [17:0] entry_q;

    brx_icg u_place_gate (
      .clk       (clk),
      .enable    (append || (replace && weakest_below_q[e])),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      entry_q <= list_entry[e - 1];
    end

    assign list_entry[e] = entry_q;
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      listed_q <= '0;
      closing_q <= 1'b0;
    end else begin
      if (pass_start) begin
        listed_q <= '0;
      end else if (append) begin
        listed_q <= listed_q + 5'd1;
      end

      if (pass_end) begin
        closing_q <= 1'b1;
      end else if (mask_start || pass_start) begin
        closing_q <= 1'b0;
      end
    end
  end

  // WEAKEST ENTRY
  // The search runs in two registered steps after each change that leaves the list full, to keep its compares off
  // the candidate's path. It is ready in time because candidates come at least three cycles apart and bin 0 waits
  // for it (search_check). Of equal levels the lower place, the later candidate, is the weaker.
  logic       search_group_q;
  logic       search_merge_q;
  logic       search_clk;
  logic [7:0] group_level_q [4];
  logic [1:0] group_place_q [4];

  assign searching = search_group_q || search_merge_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_group_q <= 1'b0;
      search_merge_q <= 1'b0;
    end else begin
      search_group_q <= (append && listed_q == 5'd15) || replace;
      search_merge_q <= search_group_q;
    end
  end

  brx_icg u_search_gate (
    .clk       (clk),
    .enable    (searching),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  logic [7:0] pair_level [4][2];
  logic       pair_place [4][2];
  logic [7:0] group_level [4];
  logic [1:0] group_place [4];
  logic [7:0] half_level [2];
  logic [2:0] half_place [2];
  logic [7:0] merged_level;
  logic [3:0] merged_place;

  // Pairs first, then the pair winners. A higher place wins only with a strictly lower level.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int h = 0; h < 2; h++) begin
        if (list_entry[4 * g + 2 * h + 1][8:1] < list_entry[4 * g + 2 * h][8:1]) begin
          pair_level[g][h] = list_entry[4 * g + 2 * h + 1][8:1];
          pair_place[g][h] = 1'b1;
        end else begin
          pair_level[g][h] = list_entry[4 * g + 2 * h][8:1];
          pair_place[g][h] = 1'b0;
        end
      end
      if (pair_level[g][1] < pair_level[g][0]) begin
        group_level[g] = pair_level[g][1];
        group_place[g] = {1'b1, pair_place[g][1]};
      end else begin
        group_level[g] = pair_level[g][0];
        group_place[g] = {1'b0, pair_place[g][0]};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (group_level_q[2 * h + 1] < group_level_q[2 * h]) begin
        half_level[h] = group_level_q[2 * h + 1];
        half_place[h] = {1'b1, group_place_q[2 * h + 1]};
      end else begin
        half_level[h] = group_level_q[2 * h];
        half_place[h] = {1'b0, group_place_q[2 * h]};
      end
    end
    if (half_level[1] < half_level[0]) begin
      merged_level = half_level[1];
      merged_place = {1'b1, half_place[1]};
    end else begin
      merged_level = half_level[0];
      merged_place = {1'b0, half_place[0]};
    end
  end

  always_ff @(posedge search_clk) begin
    group_level_q <= group_level;
    group_place_q <= group_place;
    weakest_level_q <= merged_level;
    for (int e = 1; e < 16; e++) begin
      weakest_below_q[e] <= 4'(e) <= merged_place;
    end
  end

  // MASKING
  // Each listed candidate is loaded, then every listed candidate is read and compared with it, and an unmasked one
  // goes on to the guard. A candidate takes listed_q + 2 cycles. The read port is registered ahead of the compare.
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SCAN,
    FINISH
  } mask_state_t;

  mask_state_t mask_state;
  logic [3:0]  mask_index_q;      // candidate under test
  logic [3:0]  read_index_q;
  logic        read_last;
  logic        mask_last;
  logic [17:0] read_entry;
  logic        masked_q;

  assign read_entry = list_entry[listed_q[3:0] - 4'd1 - read_index_q];
  assign read_last = (5'(read_index_q) + 5'd1 == listed_q);
  assign mask_last = (5'(mask_index_q) + 5'd1 == listed_q);

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_state <= IDLE;
      mask_index_q <= '0;
      read_index_q <= '0;
    end else if (pass_start) begin
      mask_state <= IDLE;
    end else begin
      case (mask_state)
        IDLE: begin
          if (mask_start && (listed_q != '0)) begin
            mask_state <= LOAD;
            mask_index_q <= '0;
            read_index_q <= '0;
          end
        end
        LOAD: begin
          mask_state <= SCAN;
          read_index_q <= '0;
        end
        SCAN: begin
          if (read_last) begin
            mask_state <= FINISH;
          end
          read_index_q <= read_index_q + 4'd1;
        end
        FINISH: begin
          if (mask_last) begin
            mask_state <= IDLE;
          end else begin
            mask_state <= LOAD;
            mask_index_q <= mask_index_q + 4'd1;
            read_index_q <= mask_index_q + 4'd1;
          end
        end
        default: mask_state <= IDLE;
      endcase
    end
  end

  // The candidate register is reset because it feeds the guard every cycle.
  logic [8:0] current_bin_q;
  logic [7:0] current_level_q;
  logic       current_strong_q;
  logic       compare_valid_q;
  logic [3:0] compare_index_q;
  logic [8:0] compare_bin_q;
  logic [7:0] compare_level_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bin_q <= '0;
      current_level_q <= '0;
      current_strong_q <= 1'b0;
    end else if (mask_state == LOAD) begin
      {current_bin_q, current_level_q, current_strong_q} <= read_entry;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (mask_state == SCAN) begin
      compare_index_q <= read_index_q;
      {compare_bin_q, compare_level_q} <= read_entry[17:1];
    end
  end

  // MASK COMPARE
  // A candidate never masks itself: the distance is 0, but the level test needs the other entry earlier.
  logic [8:0] offset;
  logic [8:0] distance;
  logic [7:0] distance_level;
  logic       stronger;
  logic       enveloped;
  logic       hit;
  logic       handed;

  assign offset = current_bin_q - compare_bin_q;
  assign distance = offset[8] ? -offset : offset;
  assign distance_level = level({23'd0, distance});
  assign stronger = (compare_level_q > current_level_q) ||
                    ((compare_level_q == current_level_q) && (compare_index_q < mask_index_q));
  assign enveloped = (10'(compare_level_q) + 10'd16) >= (10'(current_level_q) + {1'b0, distance_level, 1'b0});
  assign hit = compare_valid_q && stronger && enveloped;
  assign handed = (mask_state == FINISH) && !masked_q && !hit;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      masked_q <= 1'b0;
    end else begin
      compare_valid_q <= (mask_state == SCAN);
      if (mask_state == LOAD) begin
        masked_q <= 1'b0;
      end else if (hit) begin
        masked_q <= 1'b1;
      end
    end
  end

  // GUARD
  // With x = d + 4, a table bin b is within 4 of the detection d when (x - b) modulo 512 is at most 8. Split at
  // bit 3, that is b[8:3] == x[8:3] with b[2:0] <= x[2:0], or b[8:3] == x[8:3] - 1 with b[2:0] >= x[2:0].
  logic [8:0]       window_top;
  logic [5:0]       window_below;
  logic [SLOTS+1:0] near;

  assign window_top = current_bin_q + 9'd4;
  assign window_below = window_top[8:3] - 6'd1;

  function automatic logic in_guard(input logic [8:0] top, input logic [5:0] below, input logic [8:0] bin);
    return (bin[8:3] == top[8:3] && bin[2:0] <= top[2:0]) || (bin[8:3] == below && bin[2:0] >= top[2:0]);
  endfunction

  for (genvar t = 0; t < 2; t++) begin : g_tracker_near
    assign near[t] = tracker_busy_q[t] && in_guard(window_top, window_below, tracker_bin_q[t]);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_near
    assign near[s + 2] = slot_busy_q[s] && in_guard(window_top, window_below, slot_bin_q[s]);
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_valid_q <= 1'b0;
      guarded_q <= 1'b0;
      guard_strong_q <= 1'b0;
      guard_bin_q <= '0;
    end else begin
      guard_valid_q <= handed;
      guarded_q <= |near;
      guard_strong_q <= current_strong_q;
      guard_bin_q <= current_bin_q;
    end
  end

  // CHOICE
  logic [SLOTS-1:0]     slot_free;
  logic [SLOT_BITS-1:0] slot_choice;
  logic                 allowed;
  logic                 claim_tracker;
  logic                 claim_slot;
  logic                 tracker_choice;

  assign slot_free = ~slot_busy_q & slot_enable;

  always_comb begin
    slot_choice = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        slot_choice = SLOT_BITS'(s);
      end
    end
  end

  assign allowed = guard_valid_q && !guarded_q;
  assign tracker_choice = tracker_busy_q[0];
  assign claim_tracker = allowed && guard_strong_q && !(&tracker_busy_q);
  assign claim_slot = allowed && !guard_strong_q && (|slot_free);

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_claim_valid_q <= 1'b0;
      tracker_claim_id_q <= 1'b0;
      slot_claim_valid_q <= 1'b0;
      slot_claim_id_q <= '0;
      claim_bin_q <= '0;
      dropped_q <= '0;
    end else begin
      tracker_claim_valid_q <= claim_tracker;
      slot_claim_valid_q <= claim_slot;
      tracker_claim_id_q <= tracker_choice;
      slot_claim_id_q <= slot_choice;
      claim_bin_q <= guard_bin_q;
      if ((overflow || (allowed && !claim_tracker && !claim_slot)) && dropped_q != 8'd255) begin
        dropped_q <= dropped_q + 8'd1;
      end
    end
  end

  assign pass_active = pass_start || pass_open_q || closing_q || (mask_state != IDLE) || guard_valid_q ||
                       tracker_claim_valid_q || slot_claim_valid_q;
  assign table_event = guard_valid_q || (|tracker_release) || (|bin_report_valid) || (|end_valid) || commit_valid ||
                       block_end;

  assign tracker_claim_valid = tracker_claim_valid_q;
  assign tracker_claim_id = tracker_claim_id_q;
  assign tracker_claim_bin = claim_bin_q;
  assign slot_claim_valid = slot_claim_valid_q;
  assign slot_claim_id = slot_claim_id_q;
  assign slot_claim_bin = claim_bin_q;
  assign dropped_detections = dropped_q;

  // TRACKER TABLE
  for (genvar t = 0; t < 2; t++) begin : g_tracker
    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        tracker_busy_q[t] <= 1'b0;
        tracker_bin_q[t] <= '0;
      end else if (claim_tracker && tracker_choice == t[0]) begin
        tracker_busy_q[t] <= 1'b1;
        tracker_bin_q[t] <= guard_bin_q;
      end else if (tracker_release[t]) begin
        tracker_busy_q[t] <= 1'b0;
      end
    end
  end

  // SLOT TABLE
  // A slot is armed by the first block end after its message ends and freed at the next block end once its
  // report is committed. A commit in the cycle of that block end counts as before it.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int LANE = s / 8;
    localparam logic [2:0] LOCAL = 3'(s % 8);

    logic reported;
    logic ended;
    logic committed;
    logic claimed;

    assign reported = bin_report_valid[LANE] && bin_report_slot[LANE*3 +: 3] == LOCAL;
    assign ended = end_valid[LANE] && end_slot[LANE*3 +: 3] == LOCAL;
    assign committed = commit_valid && commit_slot == SLOT_BITS'(s);
    assign claimed = claim_slot && slot_choice == SLOT_BITS'(s);

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_busy_q[s] <= 1'b0;
        slot_bin_q[s] <= '0;
        slot_ended_q[s] <= 1'b0;
        slot_armed_q[s] <= 1'b0;
        slot_committed_q[s] <= 1'b0;
      end else begin
        if (claimed) begin
          slot_busy_q[s] <= 1'b1;
          slot_bin_q[s] <= guard_bin_q;
        end else if (reported) begin
          slot_bin_q[s] <= bin_report_bin[LANE*9 +: 9];
        end

        if (ended) begin
          slot_ended_q[s] <= 1'b1;
          slot_armed_q[s] <= block_end;
          slot_committed_q[s] <= committed;
        end else if (slot_ended_q[s]) begin
          if (committed) begin
            slot_committed_q[s] <= 1'b1;
          end
          if (block_end) begin
            if (slot_armed_q[s] && (slot_committed_q[s] || committed)) begin
              slot_busy_q[s] <= 1'b0;
              slot_ended_q[s] <= 1'b0;
            end else begin
              slot_armed_q[s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  search_check: assert property (@(posedge clk) disable iff (!rst_n) candidate_valid_q |-> !searching)
    else $error("brx_cluster: a candidate came before the weakest entry was found");

endmodule
