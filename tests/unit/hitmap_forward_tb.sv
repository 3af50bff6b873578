module hitmap_forward_tb;
  import hitmap_rule_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        update_valid = 1'b0;
  logic        update_age = 1'b0;
  logic [8:0]  update_entry = '0;
  logic [11:0] update_frame = '0;
  logic        result_valid;
  logic [3:0]  result_count;

  brx_hitmap dut (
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

  always #5 clk = ~clk;

  // REFERENCE AND CHECKS
  // The monitor samples the inputs on the edge that the design samples them, applies the rule at once and expects
  // the count exactly 3 cycles later.
  logic [15:0] model [512];
  int          last_cycle [512];
  int          last_update [512];
  int          expected_count [$];
  int          expected_cycle [$];
  int          cycle = 0;
  int          updates = 0;
  int          checks = 0;
  int          errors = 0;
  int          cycle_distance [1:4];
  int          update_distance [1:4];

  task automatic clear_model();
    for (int entry = 0; entry < 512; entry++) begin
      model[entry] = '0;
      last_cycle[entry] = -100;
      last_update[entry] = -100;
    end
    expected_count.delete();
    expected_cycle.delete();
  endtask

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
            $display("FAIL cycle %0d: count %0d, expected %0d", cycle, result_count, expected_count[0]);
            errors++;
          end
          checks++;
          void'(expected_count.pop_front());
          void'(expected_cycle.pop_front());
        end
      end else if (expected_cycle.size() != 0 && expected_cycle[0] <= cycle) begin
        $display("FAIL cycle %0d: no result for the update of cycle %0d", cycle, expected_cycle[0] - 3);
        errors++;
        void'(expected_count.pop_front());
        void'(expected_cycle.pop_front());
      end

      if (update_valid) begin
        int distance;
        distance = cycle - last_cycle[update_entry];
        if (distance >= 1 && distance <= 4) begin
          cycle_distance[distance]++;
        end
        distance = updates - last_update[update_entry];
        if (distance >= 1 && distance <= 4) begin
          update_distance[distance]++;
        end
        last_cycle[update_entry] = cycle;
        last_update[update_entry] = updates;
        updates++;
        model[update_entry] = apply(model[update_entry], update_frame, update_age);
        expected_count.push_back(int'(model[update_entry][15:12]));
        expected_cycle.push_back(cycle + 3);
      end
    end
    cycle++;
  end

  // STIMULUS
  // Inputs change on the falling edge, away from the edge of the hit map's gated clock.
  task automatic issue(input int entry, input int frame, input bit age);
    update_valid <= 1'b1;
    update_age <= age;
    update_entry <= 9'(entry);
    update_frame <= 12'(frame);
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    update_valid <= 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Ops on one target entry: growth, a repeat in one frame, ageing that clears and keeps, then saturation.
  task automatic target_ops(input int target, input int spacing, input bit filler_updates, input int base);
    int frame;
    int filler;

    filler = 0;
    for (int step = 0; step < 30; step++) begin
      frame = base + step;
      if (step == 2) begin
        frame = base + 1;
      end
      if (step == 3 || step == 6) begin
        issue(target, (step == 3) ? base + 3 : base + 5, 1'b1);
      end else begin
        issue(target, frame, 1'b0);
      end
      for (int gap = 1; gap < spacing; gap++) begin
        if (filler_updates) begin
          issue(300 + filler, base + step, filler % 3 == 0);
          filler = (filler + 1) % 8;
        end else begin
          idle(1);
        end
      end
    end
    idle(6);
  endtask

  // A plain linear congruential generator keeps the sequence the same in every simulator. Its low bits are
  // weak, so only bits 31:8 are used.
  function automatic int unsigned next_random(inout int unsigned state);
    state = state * 32'd1103515245 + 32'd12345;
    return state >> 8;
  endfunction

  task automatic random_ops(input int count, input int unsigned seed);
    int          frame;
    int          entry;
    int unsigned state;
    int unsigned value;

    state = seed;
    frame = 4000;
    for (int op = 0; op < count; op++) begin
      value = next_random(state);
      if (value % 100 < 15) begin
        idle(1 + (value / 100) % 3);
      end
      value = next_random(state);
      if (value % 100 < 25) begin
        frame = (frame + 1) % 4096;
      end else if (value % 100 < 27) begin
        frame = int'((value / 100) % 4096);
      end
      value = next_random(state);
      entry = (value % 10 == 0) ? int'((value / 10) % 512) : 20 + int'(value % 4);
      issue(entry, frame, (value / 7) % 10 == 0);
    end
    idle(6);
  endtask

  initial begin
    // Stale entries with count 14 and last hit frame 2000 survive an ageing in frame 2000 unless the sweep
    // has cleared them.
    for (int entry = 0; entry < 512; entry++) begin
      dut.u_mem.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[entry] = {4'd14, 12'd2000};
    end
    for (int distance = 1; distance <= 4; distance++) begin
      cycle_distance[distance] = 0;
      update_distance[distance] = 0;
    end
    clear_model();

    // RESET
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (520) @(negedge clk);

    // SWEEP
    for (int entry = 0; entry < 512; entry++) begin
      issue(entry, 2000, 1'b1);
    end
    idle(6);

    // DIRECTED SPACINGS
    for (int spacing = 1; spacing <= 4; spacing++) begin
      target_ops(100 + spacing, spacing, 1'b1, 100 * spacing);
      target_ops(110 + spacing, spacing, 1'b0, 4094 - spacing);
    end

    // TWO ENTRIES INTERLEAVED
    for (int step = 0; step < 20; step++) begin
      issue(200, 50 + step, 1'b0);
      issue(201, 50 + step, step % 5 == 4);
    end
    idle(6);

    // RANDOM
    random_ops(20000, 1);

    // SECOND RESET IN TRAFFIC
    update_valid <= 1'b1;
    update_entry <= 9'd21;
    @(negedge clk);
    rst_n <= 1'b0;
    update_valid <= 1'b0;
    repeat (2) @(negedge clk);
    clear_model();
    rst_n <= 1'b1;
    repeat (520) @(negedge clk);
    random_ops(5000, 2);

    $display("updates %0d, results checked %0d", updates, checks);
    $display("same entry 1, 2, 3, 4 updates apart: %0d %0d %0d %0d", update_distance[1], update_distance[2],
             update_distance[3], update_distance[4]);
    $display("same entry 1, 2, 3, 4 cycles apart: %0d %0d %0d %0d", cycle_distance[1], cycle_distance[2],
             cycle_distance[3], cycle_distance[4]);
    for (int distance = 1; distance <= 4; distance++) begin
      if (cycle_distance[distance] == 0 || update_distance[distance] == 0) begin
        $display("FAIL no updates %0d apart", distance);
        errors++;
      end
    end
    if (errors != 0 || checks == 0) begin
      $display("FAIL hitmap_forward: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS hitmap_forward");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL hitmap_forward: watchdog");
    $fatal(1);
  end

endmodule
