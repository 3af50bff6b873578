module cluster_mask_tb;

  localparam int LANES = 1;
  localparam int SLOTS = 8 * LANES;
  localparam int THRESHOLD = 100;
  localparam int PASSES = 600;
  localparam int LIST = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
  logic [31:0]              strong_threshold = '1;
  logic [SLOTS-1:0]         slot_enable = '1;
  logic                     pass_start = 1'b0;
  logic                     pass_end = 1'b0;
  logic [11:0]              frame = '0;
  logic                     bin_valid = 1'b0;
  logic                     bin_ready;
  logic [8:0]               bin_index = '0;
  logic [31:0]              bin_power = '0;
  logic                     bin_over = 1'b0;
  logic                     update_valid;
  logic                     update_age;
  logic [8:0]               update_entry;
  logic [11:0]              update_frame;
  logic                     result_valid;
  logic [3:0]               result_count;
  logic                     tracker_claim_valid;
  logic                     tracker_claim_id;
  logic [8:0]               tracker_claim_bin;
  logic [1:0]               tracker_release = '0;
  logic                     slot_claim_valid;
  logic [$clog2(SLOTS)-1:0] slot_claim_id;
  logic [8:0]               slot_claim_bin;
  logic [LANES-1:0]         end_valid = '0;
  logic [LANES*3-1:0]       end_slot = '0;
  logic                     block_end = 1'b0;
  logic                     commit_valid = 1'b0;
  logic [$clog2(SLOTS)-1:0] commit_slot = '0;
  logic [7:0]               dropped_detections;

  brx_cluster #(
    .LANES (LANES)
  ) u_cluster (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .strong_threshold    (strong_threshold),
    .confirm_count       (4'd1),
    .slot_enable         (slot_enable),
    .pass_start          (pass_start),
    .pass_end            (pass_end),
    .frame               (frame),
    .bin_valid           (bin_valid),
    .bin_ready           (bin_ready),
    .bin_index           (bin_index),
    .bin_power           (bin_power),
    .bin_over            (bin_over),
    .update_valid        (update_valid),
    .update_age          (update_age),
    .update_entry        (update_entry),
    .update_frame        (update_frame),
    .result_valid        (result_valid),
    .result_count        (result_count),
    .tracker_claim_valid (tracker_claim_valid),
    .tracker_claim_id    (tracker_claim_id),
    .tracker_claim_bin   (tracker_claim_bin),
    .tracker_release     (tracker_release),
    .slot_claim_valid    (slot_claim_valid),
    .slot_claim_id       (slot_claim_id),
    .slot_claim_bin      (slot_claim_bin),
    .bin_report_valid    ('0),
    .bin_report_slot     ('0),
    .bin_report_bin      ('0),
    .block_end           (block_end),
    .end_valid           (end_valid),
    .end_slot            (end_slot),
    .commit_valid        (commit_valid),
    .commit_slot         (commit_slot),
    .dropped_detections  (dropped_detections)
  );

  brx_hitmap u_hitmap (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .update_valid (update_valid),
    .update_age   (update_age),
    .update_entry (update_entry),
    .update_frame (update_frame),
    .result_valid (result_valid),
    .result_count (result_count)
  );

  // CLAIM MONITOR
  string claims [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (slot_claim_valid) begin
        claims.push_back($sformatf("bin %0d slot %0d", slot_claim_bin, slot_claim_id));
      end
      if (tracker_claim_valid) begin
        claims.push_back($sformatf("bin %0d tracker %0d", tracker_claim_bin, tracker_claim_id));
      end
    end
  end

  // REFERENCE
  // The allocator's table and the rules of the pass, applied to the powers that the bench drives.
  bit          tracker_busy [2];
  int          tracker_bin [2];
  bit          slot_busy [SLOTS];
  int          slot_bin [SLOTS];
  int          dropped = 0;
  int unsigned power [512];
  string       expected [$];
  int          errors = 0;
  int          candidates_seen = 0;
  int          masked_seen = 0;
  int          unlisted_seen = 0;
  int          replaced_seen = 0;
  int          guarded_seen = 0;
  int          dropped_seen = 0;
  int          strong_seen = 0;
  int          full_lists = 0;
  int          ties_seen = 0;
  int          zero_seen = 0;

  function automatic int level(input longint unsigned value);
    int top;
    top = $clog2(value + 1) - 1;
    return 8 * top + int'(((value << 3) >> top) & 7);
  endfunction

  function automatic int distance(input int u, input int v);
    int forward;
    forward = (u - v + 512) % 512;
    return (forward < 512 - forward) ? forward : 512 - forward;
  endfunction

  task automatic reference_pass();
    int listed [$];
    int order [$];
    bit masked [$];

    for (int step = 1; step <= 512; step++) begin
      int k;
      k = step % 512;
      if (power[k] > THRESHOLD && power[k] >= power[(k + 1) % 512] && power[k] > power[(k + 511) % 512]) begin
        candidates_seen++;
        if (listed.size() == LIST) begin
          int weakest;
          weakest = 0;
          foreach (listed[place]) begin
            if (level(power[listed[place]]) <= level(power[listed[weakest]])) begin
              weakest = place;
            end
          end
          unlisted_seen++;
          dropped = (dropped == 255) ? 255 : dropped + 1;
          if (level(power[k]) > level(power[listed[weakest]])) begin
            replaced_seen++;
            listed.delete(weakest);
            listed.push_back(k);
            zero_seen += (k == 0);
          end
        end else begin
          listed.push_back(k);
          zero_seen += (k == 0);
        end
      end
    end
    if (listed.size() == LIST) begin
      full_lists++;
    end

    foreach (listed[c]) begin
      bit hit;
      int level_c;
      hit = 1'b0;
      level_c = level(power[listed[c]]);
      foreach (listed[j]) begin
        int level_j;
        level_j = level(power[listed[j]]);
        if (j != c && level_j + 16 >= level_c + 2 * level(distance(listed[j], listed[c])) &&
            (level_j > level_c || (level_j == level_c && j < c))) begin
          hit = 1'b1;
          ties_seen += (level_j == level_c);
        end
      end
      masked.push_back(hit);
      masked_seen += hit;
    end

    foreach (listed[c]) begin
      int k;
      bit near;
      k = listed[c];
      if (masked[c]) begin
        continue;
      end
      near = 1'b0;
      for (int t = 0; t < 2; t++) begin
        near |= tracker_busy[t] && distance(k, tracker_bin[t]) <= 4;
      end
      for (int s = 0; s < SLOTS; s++) begin
        near |= slot_busy[s] && distance(k, slot_bin[s]) <= 4;
      end
      if (near) begin
        guarded_seen++;
        continue;
      end
      if (power[k] > strong_threshold) begin
        strong_seen++;
        if (!tracker_busy[0] || !tracker_busy[1]) begin
          int t;
          t = tracker_busy[0] ? 1 : 0;
          tracker_busy[t] = 1'b1;
          tracker_bin[t] = k;
          expected.push_back($sformatf("bin %0d tracker %0d", k, t));
          continue;
        end
      end else begin
        int s;
        s = -1;
        for (int index = SLOTS - 1; index >= 0; index--) begin
          if (!slot_busy[index] && slot_enable[index]) begin
            s = index;
          end
        end
        if (s >= 0) begin
          slot_busy[s] = 1'b1;
          slot_bin[s] = k;
          expected.push_back($sformatf("bin %0d slot %0d", k, s));
          continue;
        end
      end
      dropped = (dropped == 255) ? 255 : dropped + 1;
      dropped_seen++;
    end
  endtask

  // POWERS
  // Groups of peaks a few bins apart with levels near each other, so that masking, the order of equal levels and
  // the 16-entry list all come up. Some groups straddle bin 0, and some passes have weak bins scattered at random.
  function automatic int unsigned random_power();
    int top;
    top = $urandom_range(8, 30);
    return (32'd1 << top) | ($urandom & ((32'd1 << top) - 1));
  endfunction

  task automatic make_powers();
    int groups;
    int sparse;

    case ($urandom_range(0, 9))
      0: sparse = 10;
      1, 2, 3: sparse = 80;
      default: sparse = 0;
    endcase
    for (int k = 0; k < 512; k++) begin
      power[k] = (sparse != 0 && $urandom_range(1, sparse) == 1) ? $urandom_range(0, 2 * THRESHOLD) : 0;
    end
    groups = ($urandom_range(0, 7) == 0) ? 12 : $urandom_range(0, 5);
    for (int g = 0; g < groups; g++) begin
      int          bin;
      int unsigned peak;
      int          peaks;
      bin = ($urandom_range(0, 5) == 0) ? 500 + $urandom_range(0, 20) : $urandom_range(0, 511);
      peak = random_power();
      peaks = $urandom_range(1, 5);
      for (int p = 0; p < peaks; p++) begin
        case ($urandom_range(0, 3))
          0: peak = random_power();
          1: peak = peak / 4 + 1;
          2: peak = peak + $urandom_range(0, 3) * (peak / 8);
          default: ;
        endcase
        power[bin % 512] = peak;
        bin += $urandom_range(2, 14);
      end
    end
  endtask

  // PASS
  task automatic run_pass(input int number);
    @(negedge clk);
    frame = 12'(number);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    for (int bin = 0; bin < 512; bin++) begin
      bin_valid = 1'b1;
      bin_index = 9'(bin);
      bin_power = power[bin];
      bin_over = power[bin] > THRESHOLD;
      while (!bin_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    bin_valid = 1'b0;
    pass_end = 1'b1;
    @(negedge clk);
    pass_end = 1'b0;
    // masking takes at most 16 * 18 cycles
    repeat (400) @(negedge clk);
  endtask

  // TABLE CHANGES
  task automatic free_slot(input int s);
    end_valid[0] = 1'b1;
    end_slot[2:0] = 3'(s);
    @(negedge clk);
    end_valid[0] = 1'b0;
    block_end = 1'b1;
    @(negedge clk);
    block_end = 1'b0;
    commit_valid = 1'b1;
    commit_slot = 3'(s);
    @(negedge clk);
    commit_valid = 1'b0;
    block_end = 1'b1;
    @(negedge clk);
    block_end = 1'b0;
    @(negedge clk);
    slot_busy[s] = 1'b0;
  endtask

  task automatic release_tracker(input int t);
    tracker_release[t] = 1'b1;
    @(negedge clk);
    tracker_release = '0;
    @(negedge clk);
    tracker_busy[t] = 1'b0;
  endtask

  // SCENARIO
  initial begin
    for (int t = 0; t < 2; t++) begin
      tracker_busy[t] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (520) @(posedge clk);

    for (int number = 0; number < PASSES; number++) begin
      case ($urandom_range(0, 2))
        0: strong_threshold = '1;
        1: strong_threshold = 32'd1 << 26;
        default: strong_threshold = 32'd1 << 20;
      endcase
      slot_enable = ($urandom_range(0, 3) == 0) ? SLOTS'($urandom) : '1;
      make_powers();
      reference_pass();
      run_pass(number + 1);

      if (claims != expected) begin
        $display("FAIL pass %0d: claims differ", number);
        foreach (claims[index]) $display("  got      %s", claims[index]);
        foreach (expected[index]) $display("  expected %s", expected[index]);
        errors++;
      end
      if (int'(dropped_detections) != dropped) begin
        $display("FAIL pass %0d: %0d dropped detections, expected %0d", number, dropped_detections, dropped);
        errors++;
      end
      claims.delete();
      expected.delete();
      if (errors > 5) begin
        break;
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s] && $urandom_range(0, 3) == 0) begin
          free_slot(s);
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (tracker_busy[t] && $urandom_range(0, 2) == 0) begin
          release_tracker(t);
        end
      end
    end

    $display("candidates %0d, masked %0d (%0d by an equal level), unlisted %0d (%0d replaced), full lists %0d",
             candidates_seen, masked_seen, ties_seen, unlisted_seen, replaced_seen, full_lists);
    $display("bin 0 listed %0d, guarded %0d, strong %0d, dropped %0d", zero_seen, guarded_seen, strong_seen,
             dropped_seen);
    if (errors != 0 || masked_seen == 0 || ties_seen == 0 || unlisted_seen == 0 || replaced_seen == 0 ||
        zero_seen == 0 || guarded_seen == 0 || dropped_seen == 0) begin
      $display("FAIL cluster_mask: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS cluster_mask");
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL cluster_mask: watchdog");
    $fatal(1);
  end

endmodule
