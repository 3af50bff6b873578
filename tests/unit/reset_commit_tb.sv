`timescale 1ns / 1ps

module reset_commit_tb;

  localparam realtime CORE_PERIOD = 8.51;
  localparam realtime LINK_PERIOD = 20.0;
  localparam int      REPORT_WORDS = 6;
  localparam int      LEAD_CYCLES = 12;      // core cycles from setting the link phase to the commit
  localparam int      RESET_CYCLES = 10;
  localparam realtime PHASE_FIRST = 0.25;
  localparam realtime PHASE_STEP = 0.5;
  localparam int      PHASES = 40;
  localparam realtime INTERVAL_FIRST = 30.0;
  localparam realtime INTERVAL_STEP = 0.5;
  localparam int      INTERVALS = 81;

  // CLOCKS AND RESETS
  logic    core_clk = 1'b0;
  logic    link_clk = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    link_rst_n = 1'b0;
  logic    core_rst_sync_n;
  logic    link_rst_sync_n;
  realtime link_origin = 3.0;                // link_clk rises at link_origin + k * LINK_PERIOD

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // A new origin takes effect by lengthening one low phase, so link_clk never runs faster than its period and the
  // link side sees nothing but a slow cycle.
  initial begin
    realtime next_rise;
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      next_rise = link_origin
        + LINK_PERIOD * $ceil(($realtime + LINK_PERIOD / 2.0 - link_origin) / LINK_PERIOD - 1.0e-6);
      #(next_rise - $realtime);
    end
  end

  brx_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  brx_rst_sync u_link_rst_sync (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (link_rst_sync_n)
  );

  // DESIGN
  logic        write = 1'b0;
  logic        ready;
  logic [31:0] write_data = '0;
  logic        write_last = 1'b0;
  logic        restart;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tlast;

  brx_out_fifo dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_sync_n),
    .link_rst_raw_n (link_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .write          (write),
    .ready          (ready),
    .write_data     (write_data),
    .write_last     (write_last),
    .restart        (restart),
    .m_axis_tdata   (tdata),
    .m_axis_tvalid  (tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (tlast)
  );

  // COMMIT AND LINK MONITORS
  int      errors = 0;
  int      trial = 0;
  realtime commit_seen = -1.0;
  realtime first_rise = -1.0;                // first link_clk rise after the commit
  int      words_seen = 0;
  int      reports_seen = 0;

  function automatic logic [31:0] report_word(int number, int word);
    return {16'(number), 8'(word), 8'(REPORT_WORDS)};
  endfunction

  function automatic bit same_time(realtime first, realtime second);
    return first - second < 0.0005 && second - first < 0.0005;
  endfunction

  always @(posedge core_clk) begin
    if (write && !ready) begin
      $display("ERROR trial %0d: word refused at %0.3f ns", trial, $realtime);
      errors++;
    end
    if (write && ready && write_last) commit_seen = $realtime;
  end

  always @(posedge link_clk) begin
    if (commit_seen >= 0.0 && first_rise < 0.0 && $realtime > commit_seen) first_rise = $realtime;
    if (tvalid) begin
      if (tdata !== report_word(trial, words_seen) || tlast !== (words_seen == REPORT_WORDS - 1)) begin
        $display("ERROR trial %0d: word %0d sent as %h (last %b)", trial, words_seen, tdata, tlast);
        errors++;
      end
      words_seen++;
      if (tlast) begin
        reports_seen++;
        words_seen = 0;
      end
    end
  end

  // TRIAL
  // The commit falls on the core_clk rise LEAD_CYCLES cycles after the next one, and link_clk is moved so that it
  // rises phase ns after that commit. The core reset then comes interval ns after the commit.
  task automatic run_trial(input realtime phase, input realtime interval, output bit sent);
    realtime commit_time;
    int      waited;
    int      idle;                           // link cycles without a word

    @(negedge core_clk);
    commit_time = $realtime + CORE_PERIOD / 2.0 + LEAD_CYCLES * CORE_PERIOD;
    link_origin = commit_time + phase;
    commit_seen = -1.0;
    first_rise = -1.0;
    reports_seen = 0;
    words_seen = 0;
    repeat (LEAD_CYCLES - REPORT_WORDS + 1) @(negedge core_clk);

    for (int word = 0; word < REPORT_WORDS; word++) begin
      write = 1'b1;
      write_data = report_word(trial, word);
      write_last = word == REPORT_WORDS - 1;
      @(negedge core_clk);
    end
    write = 1'b0;
    write_last = 1'b0;

    #(commit_time + interval - $realtime);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    waited = 0;
    while (!ready && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    idle = 0;
    while (idle < 4 && waited < 2000) begin
      @(negedge link_clk);
      idle = tvalid ? 0 : idle + 1;
      waited++;
    end

    if (!ready || idle < 4) begin
      $display("ERROR trial %0d: the FIFO did not restart after the core reset", trial);
      errors++;
    end
    if (!same_time(commit_seen, commit_time) || !same_time(first_rise, commit_time + phase)) begin
      $display("ERROR trial %0d: commit at %0.3f ns and link_clk rise at %0.3f ns, planned %0.3f and %0.3f", trial,
               commit_seen, first_rise, commit_time, commit_time + phase);
      errors++;
    end
    if (words_seen != 0 || reports_seen > 1) begin
      $display("ERROR trial %0d: %0d whole reports and %0d words of another sent", trial, reports_seen, words_seen);
      errors++;
    end
    sent = reports_seen == 1;
    trial++;
  endtask

  // SWEEP
  bit sent_table [PHASES][INTERVALS];

  function automatic realtime phase_of(int index);
    return PHASE_FIRST + index * PHASE_STEP;
  endfunction

  function automatic realtime interval_of(int index);
    return INTERVAL_FIRST + index * INTERVAL_STEP;
  endfunction

  initial begin
    realtime lost_below = 40.0;              // bounds under test, in ns
    realtime sent_from = 60.0;
    realtime largest_lost = -1.0;
    realtime smallest_sent = -1.0;
    realtime phase_lost;
    realtime phase_sent;
    int      violations = 0;

    void'($value$plusargs("lost_below_ns=%f", lost_below));
    void'($value$plusargs("sent_from_ns=%f", sent_from));

    repeat (5) @(posedge link_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait (ready);

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int interval = 0; interval < INTERVALS; interval++) begin
        run_trial(phase_of(phase), interval_of(interval), sent_table[phase][interval]);
      end
    end

    // per-phase edges
    $display("phase (ns)  lost up to (ns)  sent from (ns)");
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_lost = -1.0;
      phase_sent = -1.0;
      for (int interval = 0; interval < INTERVALS; interval++) begin
        if (sent_table[phase][interval]) begin
          if (phase_sent < 0.0) phase_sent = interval_of(interval);
        end else begin
          phase_lost = interval_of(interval);
          if (phase_sent >= 0.0) begin
            $display("ERROR phase %0.2f ns: lost at %0.2f ns after a send at %0.2f ns", phase_of(phase),
                     interval_of(interval), phase_sent);
            errors++;
          end
        end
      end
      $display("%10.2f  %15.2f  %14.2f", phase_of(phase), phase_lost, phase_sent);
      if (phase_lost < 0.0 || phase_sent < 0.0) begin
        $display("ERROR phase %0.2f ns: the sweep does not reach both outcomes", phase_of(phase));
        errors++;
      end
      if (phase_lost > largest_lost) largest_lost = phase_lost;
      if (phase_sent >= 0.0 && (smallest_sent < 0.0 || phase_sent < smallest_sent)) smallest_sent = phase_sent;
    end
    $display("largest interval lost %0.2f ns, smallest interval sent %0.2f ns, in %0d trials", largest_lost,
             smallest_sent, trial);

    // bounds against the sweep
    if (interval_of(0) >= lost_below || interval_of(INTERVALS - 1) < sent_from) begin
      $display("ERROR the sweep from %0.2f to %0.2f ns does not cover the bounds %0.2f and %0.2f ns", interval_of(0),
               interval_of(INTERVALS - 1), lost_below, sent_from);
      errors++;
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int interval = 0; interval < INTERVALS; interval++) begin
        if (sent_table[phase][interval] && interval_of(interval) < lost_below) begin
          if (violations++ < 5)
            $display("ERROR sent at %0.2f ns, phase %0.2f ns, below the bound of %0.2f ns under which it is lost",
                     interval_of(interval), phase_of(phase), lost_below);
        end
        if (!sent_table[phase][interval] && interval_of(interval) >= sent_from) begin
          if (violations++ < 5)
            $display("ERROR lost at %0.2f ns, phase %0.2f ns, at or over the bound of %0.2f ns from which it is sent",
                     interval_of(interval), phase_of(phase), sent_from);
        end
      end
    end
    errors += violations;

    // Both bounds must also be tight to within two steps, so that a bound set too wide to be contradicted fails too.
    if (smallest_sent >= lost_below + 2 * INTERVAL_STEP) begin
      $display("ERROR nothing is sent below %0.2f ns, so the bound of %0.2f ns is loose", smallest_sent, lost_below);
      errors++;
    end
    if (largest_lost < sent_from - 2 * INTERVAL_STEP) begin
      $display("ERROR nothing is lost over %0.2f ns, so the bound of %0.2f ns is loose", largest_lost, sent_from);
      errors++;
    end

    if (errors == 0)
      $display("PASS: lost below %0.2f ns and sent from %0.2f ns at every phase, in %0d trials", lost_below, sent_from,
               trial);
    else
      $display("FAIL: %0d errors against the bounds %0.2f and %0.2f ns", errors, lost_below, sent_from);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
