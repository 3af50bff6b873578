module hitmap_wrap_tb;
  import hitmap_rule_pkg::*;

  localparam int LANES = 2;
  localparam int SLOTS = 8 * LANES;
  localparam int THRESHOLD = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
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
    .strong_threshold    (32'hffff_ffff),
    .confirm_count       (4'd3),
    .slot_enable         ({SLOTS{1'b1}}),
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
    .tracker_release     (2'b00),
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

  // REFERENCE AND CHECKS
  logic [15:0] model [512];
  int          expected_op [$];      // {age, entry, frame}
  int          expected_count [$];
  int          expected_cycle [$];
  string       claims [$];
  int          cycle = 0;
  int          checks = 0;
  int          errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({result_valid, result_count})) begin
        $display("FAIL cycle %0d: unknown result", cycle);
        errors++;
      end
      if (result_valid) begin
        if (expected_cycle.size() == 0 || expected_cycle[0] != cycle) begin
          $display("FAIL cycle %0d: result with no update 3 cycles earlier", cycle);
          errors++;
        end else begin
          if (int'(result_count) != expected_count[0]) begin
            $display("FAIL frame %0d: entry count %0d, expected %0d", frame, result_count, expected_count[0]);
            errors++;
          end
          checks++;
          void'(expected_count.pop_front());
          void'(expected_cycle.pop_front());
        end
      end

      if ($isunknown({update_valid, update_age, update_entry, update_frame, bin_ready, slot_claim_valid,
                      tracker_claim_valid, dropped_detections})) begin
        $display("FAIL cycle %0d: unknown control output", cycle);
        errors++;
      end
      if (update_valid) begin
        int op;
        op = {update_age, update_entry, update_frame};
        if (expected_op.size() == 0) begin
          $display("FAIL frame %0d: unexpected update of entry %0d", frame, update_entry);
          errors++;
        end else begin
          if (op != expected_op[0]) begin
            $display("FAIL frame %0d: update age %0d entry %0d frame %0d, expected %h", frame, update_age,
                     update_entry, update_frame, expected_op[0]);
            errors++;
          end
          void'(expected_op.pop_front());
        end
        model[update_entry] = apply(model[update_entry], update_frame, update_age);
        expected_count.push_back(int'(model[update_entry][15:12]));
        expected_cycle.push_back(cycle + 3);
      end

      if (slot_claim_valid) begin
        claims.push_back($sformatf("frame %0d bin %0d slot %0d", frame, slot_claim_bin, slot_claim_id));
      end
      if (tracker_claim_valid) begin
        claims.push_back($sformatf("frame %0d bin %0d tracker %0d", frame, tracker_claim_bin, tracker_claim_id));
      end
    end
    cycle++;
  end

  // THRESHOLD PASS
  // A carrier on bin c puts 600, 1000 and 500 on bins c-1, c and c+1.
  task automatic run_pass(input int number, input int carriers[$]);
    int power [512];

    for (int bin = 0; bin < 512; bin++) begin
      power[bin] = 0;
    end
    foreach (carriers[index]) begin
      power[(carriers[index] + 511) % 512] = 600;
      power[carriers[index]] = 1000;
      power[(carriers[index] + 1) % 512] = 500;
    end

    expected_op.push_back({1'b1, 9'(number % 512), 12'(number)});
    for (int bin = 0; bin < 512; bin++) begin
      if (power[bin] > THRESHOLD) begin
        for (int offset = -1; offset <= 1; offset++) begin
          expected_op.push_back({1'b0, 9'((bin + offset + 512) % 512), 12'(number)});
        end
      end
    end

    @(negedge clk);
    frame = 12'(number);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    for (int bin = 0; bin < 512; bin++) begin
      bin_valid = 1'b1;
      bin_index = 9'(bin);
      bin_power = 32'(power[bin]);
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
    repeat (24) @(negedge clk);
  endtask

  task automatic pulse_block_end();
    block_end = 1'b1;
    @(negedge clk);
    block_end = 1'b0;
    @(negedge clk);
  endtask

  // SCENARIO
  // Carrier X sits on bin 511, so entries 509 to 1 are hit and entries 510, 511, 0 and 1 are aged in frames 4094,
  // 4095, 0 and 1. Carrier Y on bin 200 is hit in frame 4095 of both rounds, 4096 frames apart.
  int carrier_x [$] = '{511};
  int carrier_y [$] = '{200};
  int carriers_xy [$] = '{511, 200};
  int none [$] = '{};
  string expected_claims [$] = '{
    "frame 4094 bin 511 slot 0",
    "frame 0 bin 511 slot 0",
    "frame 2 bin 200 slot 1"
  };

  initial begin
    for (int entry = 0; entry < 512; entry++) begin
      model[entry] = '0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (520) @(posedge clk);

    // FIRST ROUND
    run_pass(4092, carrier_x);
    run_pass(4093, carrier_x);
    run_pass(4094, carriers_xy);
    run_pass(4095, carriers_xy);
    run_pass(0, none);
    run_pass(1, none);

    // QUIET FRAMES
    // Slot 0 ends in one block and is committed in the next, so it is free again at the second block end.
    for (int number = 2; number <= 4093; number++) begin
      run_pass(number, none);
      if (number == 10) begin
        end_valid[0] = 1'b1;
        end_slot[2:0] = 3'd0;
        @(negedge clk);
        end_valid[0] = 1'b0;
        pulse_block_end();
        commit_valid = 1'b1;
        commit_slot = '0;
        @(negedge clk);
        commit_valid = 1'b0;
        pulse_block_end();
      end
    end

    // SECOND ROUND
    run_pass(4094, carrier_x);
    run_pass(4095, carriers_xy);
    run_pass(0, carriers_xy);
    run_pass(1, carriers_xy);
    run_pass(2, carrier_y);
    run_pass(3, none);
    repeat (10) @(posedge clk);

    if (expected_op.size() != 0) begin
      $display("FAIL %0d expected updates never came", expected_op.size());
      errors++;
    end
    if (claims != expected_claims) begin
      $display("FAIL claims differ");
      errors++;
    end
    foreach (claims[index]) begin
      $display("claim: %s", claims[index]);
    end
    if (dropped_detections != 8'd0) begin
      $display("FAIL %0d dropped detections", dropped_detections);
      errors++;
    end
    $display("passes 4104, results checked %0d", checks);
    if (errors != 0 || checks == 0) begin
      $display("FAIL hitmap_wrap: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS hitmap_wrap");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL hitmap_wrap: watchdog");
    $fatal(1);
  end

endmodule
