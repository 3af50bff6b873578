`timescale 1ns / 1ps

module fft_schedule_tb;

  localparam int WORDS = 512;
  localparam int PASSES = 9;
  localparam int READS_PER_BLOCK = (PASSES + 1) * WORDS;
  localparam int BLOCKS = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [6:0]  in_position = '0;
  logic        sweep_busy;
  logic        pass_start;
  logic        pass_end;
  logic [11:0] frame;
  logic        bin_valid;
  logic [8:0]  bin_index;
  logic [31:0] bin_power;
  logic        bin_over;
  logic [15:0] transform_cycles_max;

  brx_fft dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .detect_threshold     (32'hffff_ffff),
    .in_valid             (in_valid),
    .in_i                 (in_i),
    .in_q                 (in_q),
    .in_position          (in_position),
    .sweep_busy           (sweep_busy),
    .pass_start           (pass_start),
    .pass_end             (pass_end),
    .frame                (frame),
    .bin_valid            (bin_valid),
    .bin_ready            (1'b1),
    .bin_index            (bin_index),
    .bin_power            (bin_power),
    .bin_over             (bin_over),
    .transform_cycles_max (transform_cycles_max)
  );

  always #5 clk = ~clk;

  // MEMORY PORTS
  // The wrapper inputs as the macro samples them on each edge.
  logic       port_enable [2];
  logic       port_write [2];
  logic [8:0] port_address [2];

  assign port_enable[0] = dut.u_mem0.enable;
  assign port_write[0] = dut.u_mem0.write;
  assign port_address[0] = dut.u_mem0.address;
  assign port_enable[1] = dut.u_mem1.enable;
  assign port_write[1] = dut.u_mem1.write;
  assign port_address[1] = dut.u_mem1.address;

  // SCHEDULE MONITOR
  // Each transform reads every word once in each of the nine passes and once in the threshold pass. A read
  // stays open until the same word is written again, and the edges between the two are the word's latency.
  int limit = 8;
  int cycle = 0;
  int errors = 0;
  int reads [2];
  int read_cycle [2][WORDS];
  int read_pass [2][WORDS];
  bit open_read [2][WORDS];
  bit seen [2][WORDS];
  int pass_first_read [2];
  int pass_last_write [2][PASSES + 1];
  int latency_count [0:15];
  int butterfly_worst = 0;
  int threshold_worst = 0;
  int write_backs = 0;
  int pass_length_low = 1 << 30;
  int pass_length_high = 0;
  int gap_low = 1 << 30;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 2; m++) begin
        if (port_enable[m] && !port_write[m]) begin
          int pass;
          int word;
          pass = (reads[m] / WORDS) % (PASSES + 1);
          word = int'(port_address[m]);
          if (reads[m] % WORDS == 0) begin
            for (int w = 0; w < WORDS; w++) begin
              seen[m][w] = 1'b0;
            end
            if (pass > 0 && pass <= PASSES) begin
              int length;
              int gap;
              length = cycle - pass_first_read[m];
              gap = cycle - pass_last_write[m][pass - 1];
              pass_length_low = (length < pass_length_low) ? length : pass_length_low;
              pass_length_high = (length > pass_length_high) ? length : pass_length_high;
              gap_low = (gap < gap_low) ? gap : gap_low;
            end
            pass_first_read[m] = cycle;
          end
          if (open_read[m][word]) begin
            $display("FAIL cycle %0d: memory %0d word %0d read in pass %0d before its write-back", cycle, m, word,
                     pass);
            errors++;
          end
          if (seen[m][word]) begin
            $display("FAIL cycle %0d: memory %0d word %0d read twice in pass %0d", cycle, m, word, pass);
            errors++;
          end
          seen[m][word] = 1'b1;
          open_read[m][word] = 1'b1;
          read_cycle[m][word] = cycle;
          read_pass[m][word] = pass;
          reads[m]++;
        end else if (port_enable[m] && port_write[m] && open_read[m][port_address[m]]) begin
          int word;
          int latency;
          word = int'(port_address[m]);
          latency = cycle - read_cycle[m][word];
          open_read[m][word] = 1'b0;
          pass_last_write[m][read_pass[m][word]] = cycle;
          if (read_pass[m][word] < PASSES) begin
            write_backs++;
            latency_count[(latency > 15) ? 15 : latency]++;
            butterfly_worst = (latency > butterfly_worst) ? latency : butterfly_worst;
          end else begin
            threshold_worst = (latency > threshold_worst) ? latency : threshold_worst;
          end
        end
      end
    end
    cycle++;
  end

  // STIMULUS
  // Samples come every fourth cycle instead of every 128th, and stay small enough for the butterfly's headroom.
  // Inputs change on the falling edge, away from the design's assertions, which sample on the rising edge.
  int unsigned state = 32'd7;

  function automatic logic [15:0] next_sample();
    state = state * 32'd1103515245 + 32'd12345;
    return 16'($signed(13'(state >> 16)));
  endfunction

  task automatic send(input int position);
    @(negedge clk);
    in_valid = 1'b1;
    in_i = next_sample();
    in_q = next_sample();
    in_position = 7'(position);
    @(negedge clk);
    in_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    for (int latency = 0; latency < 16; latency++) begin
      latency_count[latency] = 0;
    end
    void'($value$plusargs("limit=%d", limit));

    // RESET AND SWEEP
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    wait (!sweep_busy);
    @(posedge clk);

    // BLOCKS
    // Each block but the first is collected while the one before it is transformed, and ends after that pass.
    for (int position = 0; position < 128; position++) begin
      send(position);
    end
    for (int block = 1; block < BLOCKS; block++) begin
      for (int position = 0; position < 127; position++) begin
        send(position);
      end
      @(posedge pass_end);
      @(posedge clk);
      send(127);
    end
    @(posedge pass_end);
    repeat (4) @(posedge clk);

    // VERDICT
    for (int latency = 0; latency < 16; latency++) begin
      if (latency_count[latency] != 0) begin
        $display("latency %0d cycles: %0d words", latency, latency_count[latency]);
      end
    end
    $display("butterfly read to write-back, most cycles: %0d (limit %0d)", butterfly_worst, limit);
    $display("threshold read to clear, most cycles: %0d", threshold_worst);
    $display("pass length, cycles: %0d to %0d", pass_length_low, pass_length_high);
    $display("last write-back to the next pass's first read, fewest cycles: %0d", gap_low);
    $display("transform cycles: %0d", transform_cycles_max);
    if (reads[0] + reads[1] != BLOCKS * READS_PER_BLOCK || reads[0] % READS_PER_BLOCK != 0) begin
      $display("FAIL %0d and %0d reads, expected %0d a block", reads[0], reads[1], READS_PER_BLOCK);
      errors++;
    end
    if (write_backs != BLOCKS * PASSES * WORDS) begin
      $display("FAIL %0d butterfly write-backs, expected %0d", write_backs, BLOCKS * PASSES * WORDS);
      errors++;
    end
    if (butterfly_worst > limit) begin
      $display("FAIL butterfly read to write-back takes %0d cycles, over the limit of %0d", butterfly_worst, limit);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL fft_schedule: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS fft_schedule");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL fft_schedule: watchdog");
    $fatal(1);
  end

endmodule
