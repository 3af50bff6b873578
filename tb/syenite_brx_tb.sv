`timescale 1ns/1ps

// The project's own runs build the bench around a 3-lane top (tests/top) with these two macros.
`ifndef BRX_TOP
`define BRX_TOP syenite_brx
`endif
`ifndef BRX_LANES
`define BRX_LANES 1
`endif

module syenite_brx_tb;

  localparam real LINK_PERIOD = 20.0;
  localparam int  STATED_HALF_PS = 4255;   // half of the stated core_clk period of 8.51 ns
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  LINK_RESET_CYCLES = 4;
  localparam int  SWEEP_CYCLES = 512;
  localparam int  SWEEP_SLACK = 32;        // reset synchronizer and pipeline allowance after the sweep
  localparam int  BEAT_TIMEOUT = 4096;     // core cycles that one beat may wait for s_axis_tready
  localparam int  LINK_GRACE = 4;          // link cycles of m_axis_tready high after a link reset
  localparam int  DRAIN_EXTENSION = 20000; // core cycles allowed past the drain for reports still owed
  localparam int  TRANSFORM_LIMIT = 16384;
  localparam int  FIFO_WORDS = 32;
  localparam int  SETTLED_CYCLES = 3;      // link cycles after which the core side knows of the last read
  localparam int  LANES = `BRX_LANES;

  // CLOCKS, RESETS AND PORTS
  real core_period;

  logic        core_clk      = 1'b0;
  logic        link_clk      = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        link_rst_n    = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast  = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [7:0]  scan_out;

  `BRX_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // VERDICT
  int    error_count = 0;
  string first_error = "";
  bit    run_done    = 1'b0;
  bit    finished    = 1'b0;

  function automatic void fail(string reason);
    if (finished) return;
    if (error_count == 0) first_error = reason;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, reason);
  endfunction

  initial begin : verdict
    wait (error_count > 0 || run_done);
    finished = 1'b1;
    if (error_count > 0) $display("BENCH FAIL: %s", first_error);
    else $display("BENCH PASS");
    $finish;
  end

  // SETTINGS
  string       test_name;
  string       case_dir;
  int unsigned seed;

  // CASE FILES
  logic [63:0] loaded [$];
  logic [63:0] stimulus [$];
  logic [63:0] expected [$];
  logic [63:0] control [$];

  int beat_count;
  int word_count;
  int drain_cycles;
  int event_kind;          // 0 none, 1 core reset, 2 link reset, 3 core reset and then link reset
  int event_beat;
  int event_length;
  int link_reset_length;   // link cycles of the link reset of event 3
  int stall_word;          // -1 when there is no stall
  int stall_length;
  int ready_low_percent;
  bit reports_may_be_lost;
  bit workload;
  int pre_event_words;
  int early_words;
  bit lost_kind_sync;      // kind of the reports that a link reset may lose
  bit case_ready = 1'b0;

  int message_start [$];
  int message_length [$];
  int sync_start [$];
  int sync_length [$];

  function automatic bit is_hex(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  task automatic load_words(input string file_name, output bit ok);
    string       path;
    string       line;
    int          fd;
    int          line_number;
    logic [63:0] value;

    path = {case_dir, "/", file_name};
    loaded.delete();
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == 8'h0a || line.getc(line.len() - 1) == 8'h0d))
        line = line.substr(0, line.len() - 2);
      if (line.len() != 16) begin
        fail($sformatf("%s line %0d: expected 16 hex digits, found \"%s\"", path, line_number, line));
        $fclose(fd);
        return;
      end
      for (int i = 0; i < 16; i++) begin
        if (!is_hex(line.getc(i))) begin
          fail($sformatf("%s line %0d: not a hex value \"%s\"", path, line_number, line));
          $fclose(fd);
          return;
        end
      end
      void'($sscanf(line, "%h", value));
      loaded.push_back(value);
    end
    $fclose(fd);
    ok = 1'b1;
  endtask

  function automatic int report_length(logic [31:0] header);
    int bits;
    if (header[31:24] == 8'hA2) return 5;
    if (header[31:24] != 8'hA1) return 0;
    bits = int'(header[9:0]);
    if (bits < 1 || bits > 512) return 0;
    return 5 + (bits + 31) / 32;
  endfunction

  function automatic void split_expected();
    int start = 0;
    int length;
    for (int i = 0; i < word_count; i++) begin
      if (expected[i][63:33] != '0) fail($sformatf("expected.hex word %0d: bits 63:33 not zero", i));
      if (expected[i][32]) begin
        length = report_length(expected[start][31:0]);
        if (length != i - start + 1) begin
          fail($sformatf("expected.hex: report at word %0d has %0d words, its header %08h gives %0d",
                         start, i - start + 1, expected[start][31:0], length));
        end else if (expected[start][18]) begin
          fail($sformatf("expected.hex: report at word %0d has the reports-lost bit set", start));
        end else if (expected[start][31:24] == 8'hA1) begin
          message_start.push_back(start);
          message_length.push_back(length);
        end else begin
          sync_start.push_back(start);
          sync_length.push_back(length);
        end
        start = i + 1;
      end
    end
    if (start != word_count) fail("expected.hex ends inside a report");
  endfunction

  // The link reset rule takes the expected order as the FIFO order, which holds only within one kind.
  function automatic void check_link_reset_case();
    bit boundary_pre = (pre_event_words == word_count);
    bit boundary_early = (early_words == word_count);
    int kinds = 0;
    foreach (message_start[i]) begin
      if (message_start[i] == pre_event_words) boundary_pre = 1'b1;
      if (message_start[i] == early_words) boundary_early = 1'b1;
    end
    foreach (sync_start[i]) begin
      if (sync_start[i] == pre_event_words) boundary_pre = 1'b1;
      if (sync_start[i] == early_words) boundary_early = 1'b1;
    end
    if (!boundary_pre || !boundary_early) fail("control.hex: words before the event end inside a report");
    if (message_start.size() > 0 && message_start[0] < pre_event_words) kinds++;
    if (sync_start.size() > 0 && sync_start[0] < pre_event_words) kinds++;
    if (kinds > 1) fail("control.hex: a link reset case must make reports of one kind before its event");
    lost_kind_sync = sync_start.size() > 0 && sync_start[0] < pre_event_words;
  endfunction

  task automatic load_case();
    bit ok;

    if (test_name == "") begin
      fail("no +test=NAME plusarg");
      return;
    end
    case_dir = {"tests/cases/", test_name};

    load_words("control.hex", ok);
    if (!ok) return;
    control = loaded;
    if (control.size() != 16) begin
      fail($sformatf("control.hex has %0d lines, not 16", control.size()));
      return;
    end
    for (int i = 0; i < 16; i++) begin
      if (i != 6 && control[i][63:31] != '0) begin
        fail($sformatf("control.hex line %0d: value %h out of range", i, control[i]));
        return;
      end
    end
    for (int i = 13; i < 16; i++) begin
      if (control[i] != '0) begin
        fail($sformatf("control.hex line %0d: reserved line not zero", i));
        return;
      end
    end

    beat_count          = int'(control[0]);
    word_count          = int'(control[1]);
    drain_cycles        = int'(control[2]);
    event_kind          = int'(control[3]);
    event_beat          = int'(control[4]);
    event_length        = int'(control[5]);
    stall_word          = (control[6][31:0] == 32'hFFFF_FFFF) ? -1 : int'(control[6][30:0]);
    stall_length        = int'(control[7]);
    ready_low_percent   = int'(control[8]);
    reports_may_be_lost = control[9][0];
    workload            = control[9][1];
    pre_event_words     = int'(control[10]);
    early_words         = int'(control[11]);
    link_reset_length   = int'(control[12]);

    if (control[6][63:32] != '0 && control[6] != '1) fail("control.hex line 6: stall index out of range");
    if (event_kind > 3) fail($sformatf("control.hex: unknown event kind %0d", event_kind));
    if ((event_kind == 3) != (link_reset_length != 0))
      fail("control.hex: line 12 must hold the link reset length of event 3 and be zero otherwise");
    if (event_kind != 0 && event_beat >= beat_count) fail("control.hex: event beat past the stimulus");
    if (event_kind != 0 && event_length < 1) fail("control.hex: event length zero");
    if (ready_low_percent > 100) fail("control.hex: ready-low percentage over 100");
    if (control[9][31:2] != '0) fail("control.hex: unknown flag bits");
    if (stall_word >= word_count) fail("control.hex: stall index past the expected words");
    if (pre_event_words > word_count) fail("control.hex: more words before the event than expected");
    if (event_kind == 0 && pre_event_words != 0) fail("control.hex: words before an event in a run without one");
    if (reports_may_be_lost && event_kind < 2) fail("control.hex: reports may be lost but there is no link reset");
    if (early_words > pre_event_words) fail("control.hex: more early words than words before the event");
    if (!reports_may_be_lost && early_words != 0) fail("control.hex: early words in a run without a link reset");

    load_words("stimulus.hex", ok);
    if (!ok) return;
    stimulus = loaded;
    if (stimulus.size() != beat_count) begin
      fail($sformatf("stimulus.hex has %0d beats, control.hex gives %0d", stimulus.size(), beat_count));
      return;
    end
    foreach (stimulus[i]) begin
      if (stimulus[i][47:33] != '0) begin
        fail($sformatf("stimulus.hex beat %0d: bits 47:33 not zero", i));
        return;
      end
    end

    load_words("expected.hex", ok);
    if (!ok) return;
    expected = loaded;
    if (expected.size() != word_count) begin
      fail($sformatf("expected.hex has %0d words, control.hex gives %0d", expected.size(), word_count));
      return;
    end
    split_expected();
    if (reports_may_be_lost) check_link_reset_case();

    $display("test %s: %0d beats, %0d expected words (%0d message and %0d time-sync reports), event %0d, seed %0d",
             test_name, beat_count, word_count, message_start.size(), sync_start.size(), event_kind, seed);
  endtask

  // SAMPLE BUFFER BOUND
  // The bench does not know the phase of the 128-cycle window, nor the order of a take and an accept in one cycle,
  // so it keeps the largest possible fill for every phase. Only takes strictly between two samples are credited,
  // and a take in the cycle of an accept leaves at least that sample behind.
  byte    buffer_fill [128];
  longint last_sample_cycle = 0;
  bit     overfill_possible = 1'b0;
  bit     inside_packet     = 1'b0;

  function automatic void clear_buffer_bound();
    foreach (buffer_fill[p]) buffer_fill[p] = 0;
    last_sample_cycle = 0;
  endfunction

  function automatic void note_sample(longint cycle);
    byte fill;
    if (cycle - last_sample_cycle > 2 * 128) begin
      foreach (buffer_fill[p]) buffer_fill[p] = 0;
    end else begin
      for (longint t = last_sample_cycle + 1; t < cycle; t++)
        if (buffer_fill[int'(t % 128)] > 0) buffer_fill[int'(t % 128)]--;
    end
    foreach (buffer_fill[p]) begin
      fill = buffer_fill[p];
      if (fill >= 2) overfill_possible = 1'b1;
      else if (p == int'(cycle % 128)) buffer_fill[p] = (fill > 1) ? fill : 1;
      else buffer_fill[p] = fill + 1;
    end
    last_sample_cycle = cycle;
  endfunction

  // A beat with tlast high outside a packet is counted as a sample even when the decoder discards it.
  function automatic void note_beat(logic last, longint cycle);
    if (inside_packet) begin
      if (last) inside_packet = 1'b0;
    end else if (last) begin
      note_sample(cycle);
    end else begin
      inside_packet = 1'b1;
    end
  endfunction

  // RECEIVED REPORT STATE
  int unsigned random_state;
  bit          random_ready    = 1'b1;
  int          stall_state     = 0;  // 0 waiting, 1 stalling, 2 done
  int          stall_left      = 0;
  int          grace_left      = 0;
  int          words_received  = 0;
  logic [31:0] report_words [$];

  int message_next      = 0;
  int sync_next         = 0;
  int message_count     = 0;
  int sync_count        = 0;
  bit lost_flag_checked = 1'b0;
  int transform_cycles  = -1;
  int held_cycles       = 0;  // link cycles in which the offered word has waited for tready

  // LINK RESET PLAN
  // Made when the link reset begins. Of the expected reports of the lost kind from lost_first on, at least
  // lost_min and at most lost_max are lost, and the first one after the reset is the next.
  bit reset_planned = 1'b0;
  bit lost_resolved = 1'b0;
  int lost_first    = 0;
  int lost_min      = 0;
  int lost_max      = 0;

  function automatic int required_outstanding();
    int count = 0;
    count += message_start.size() - message_next;
    count += sync_start.size() - sync_next;
    if (reset_planned && !lost_resolved) count -= lost_max;
    return count;
  endfunction

  // INPUT STREAM AND EVENTS
  longint core_cycle     = 0;
  bit     core_checks_on = 1'b0;
  bit     link_checks_on = 1'b0;
  bit     event_started  = 1'b0;

  // WATCHDOG
  // The cycle counter also checks the budget, so that no process has to wake on every edge for it.
  longint watchdog_limit = -1;

  initial begin : watchdog
    int budget;

    wait (case_ready);
    budget = 4 * beat_count + drain_cycles + DRAIN_EXTENSION + 4 * (SWEEP_CYCLES + SWEEP_SLACK)
           + 2 * CORE_RESET_CYCLES + 3 * event_length + 10000;
    foreach (stimulus[i]) budget += int'(stimulus[i][63:48]);
    watchdog_limit = core_cycle + budget;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == watchdog_limit)
      fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_limit));
  end

  // The bench changes its inputs on the falling edge and never on the active one. A process that resumes on an
  // active edge can otherwise have its nonblocking writes seen by clocked logic of the same edge in Verilator.
  // The falling edge is a time step anyway, where a separate drive delay would add one to every cycle.
  task automatic core_tick();
    @(negedge core_clk);
  endtask

  task automatic link_tick();
    @(negedge link_clk);
  endtask

  // Every delay in the bench is a constant. A delay computed at run time might be zero, and Verilator then
  // evaluates the whole design in its active region, which nearly doubles the run time. The stated period takes
  // one delay for each half cycle, and any other period is built from steps of 1 ns, 100 ps, 10 ps and 1 ps.
  task automatic half_core_period(int half_ps);
    if (half_ps == STATED_HALF_PS) begin
      #(STATED_HALF_PS * 1ps);
    end else begin
      repeat (half_ps / 1000) #1ns;
      repeat (half_ps / 100 % 10) #100ps;
      repeat (half_ps / 10 % 10) #10ps;
      repeat (half_ps % 10) #1ps;
    end
  endtask

  task automatic link_reset(int cycles);
    link_tick();
    if (reports_may_be_lost) plan_link_reset(m_axis_tvalid === 1'b1, held_cycles >= SETTLED_CYCLES);
    link_rst_n = 1'b0;
    event_started = 1'b1;
    $display("link reset at %0.3f ns after beat %0d, %0d link cycles", $realtime, event_beat, cycles);
    repeat (cycles) link_tick();
    link_rst_n = 1'b1;
  endtask

  // The link reset of event 3 falls 500 ps after the fourth link_clk rise that follows the core reset's release,
  // while the output FIFO restarts, and must come before the next core_clk rise. This is the one
  // input that does not change on a falling edge.
  task automatic link_reset_after_core_reset(int cycles);
    longint cycle_at_edge;
    repeat (4) @(posedge link_clk);
    cycle_at_edge = core_cycle;
    #500ps;
    if (core_cycle != cycle_at_edge) fail("event 3: core_clk rose before the link reset fell, so it misses its window");
    if (reports_may_be_lost) plan_link_reset(m_axis_tvalid === 1'b1, held_cycles >= SETTLED_CYCLES);
    link_rst_n = 1'b0;
    $display("link reset at %0.3f ns, %0d link cycles", $realtime, cycles);
    repeat (cycles) link_tick();
    link_rst_n = 1'b1;
  endtask

  task automatic apply_event();
    if (event_kind == 1 || event_kind == 3) begin
      event_started = 1'b1;
      $display("core reset at %0.3f ns after beat %0d, %0d cycles", $realtime, event_beat, event_length);
      core_rst_n = 1'b0;
      clear_buffer_bound();
      repeat (event_length) core_tick();
      core_rst_n = 1'b1;
      if (event_kind == 3) begin
        fork
          link_reset_after_core_reset(link_reset_length);
        join_none
      end
    end else begin
      fork
        link_reset(event_length);
      join_none
    end
  endtask

  task automatic run_case();
    bit offer_at_once;
    bit ready;
    int waited;

    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (core_period < 2.5 || core_period > 100.0) begin
      fail($sformatf("core period %0.3f ns out of range", core_period));
      return;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    clear_buffer_bound();

    fork
      begin
        int half_ps = int'(core_period * 500.0);
        forever begin
          half_core_period(half_ps);
          core_clk = ~core_clk;
        end
      end
      begin
        #3.0;
        forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
      end
    join_none

    load_case();
    if (error_count > 0) return;
    case_ready = 1'b1;

    // initial reset
    // The link reset ends well before the core reset, so the core never sees a link reset of its own and the
    // first report carries no reports-lost bit.
    #1.0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    fork
      begin
        repeat (2) link_tick();
        link_checks_on = 1'b1;
        repeat (LINK_RESET_CYCLES - 2) link_tick();
        link_rst_n = 1'b1;
      end
    join_none
    repeat (2) core_tick();
    core_checks_on = 1'b1;
    repeat (CORE_RESET_CYCLES - 2) core_tick();
    core_rst_n = 1'b1;

    // stimulus
    offer_at_once = 1'b0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (!offer_at_once) repeat (int'(stimulus[beat][63:48])) core_tick();
      offer_at_once = 1'b0;
      s_axis_tdata  = stimulus[beat][31:0];
      s_axis_tlast  = stimulus[beat][32];
      s_axis_tvalid = 1'b1;

      waited = 0;
      do begin
        ready = s_axis_tready;
        core_tick();
        waited++;
        if (waited > BEAT_TIMEOUT) begin
          fail($sformatf("beat %0d not accepted within %0d core cycles", beat, BEAT_TIMEOUT));
          return;
        end
      end while (ready !== 1'b1);

      s_axis_tvalid = 1'b0;
      note_beat(stimulus[beat][32], core_cycle);

      // The beat after a core reset is offered at once, so that it waits through the sweep and is taken in the
      // first cycle of s_axis_tready.
      if (event_kind != 0 && beat == event_beat) begin
        apply_event();
        if (event_kind != 2) offer_at_once = 1'b1;
      end
    end

    // drain
    repeat (drain_cycles) core_tick();
    waited = 0;
    while (required_outstanding() > 0 && waited < DRAIN_EXTENSION) begin
      core_tick();
      waited++;
    end
    if (waited > 0) $display("drain extended by %0d core cycles", waited);
    final_checks();
  endtask

  initial begin : main
    run_case();
    run_done = 1'b1;
  end

  // INPUT STREAM RULES
  // s_axis_tready is low in core reset and for the sweep after it, then high until the next core reset.
  int since_release = 0;
  bit ready_seen    = 1'b0;

  s_axis_ready_in_reset: assert property (
    @(posedge core_clk) disable iff (!core_checks_on) !core_rst_n |-> s_axis_tready === 1'b0
  ) else fail("s_axis_tready not low in core reset");

  s_axis_known: assert property (
    @(posedge core_clk) disable iff (!core_checks_on) !$isunknown(s_axis_tready)
  ) else fail("s_axis_tready unknown");

  always @(posedge core_clk) begin
    if (core_checks_on) begin
      if (!core_rst_n) begin
        since_release <= 0;
        ready_seen <= 1'b0;
      end else begin
        since_release <= since_release + 1;
        if (s_axis_tready === 1'b1) begin
          if (!ready_seen && since_release < SWEEP_CYCLES)
            fail($sformatf("s_axis_tready high %0d cycles after the core reset, before the sweep ends",
                           since_release));
          ready_seen <= 1'b1;
        end else if (ready_seen) begin
          fail("s_axis_tready low outside the core reset and sweep");
        end else if (since_release > SWEEP_CYCLES + SWEEP_SLACK) begin
          fail($sformatf("s_axis_tready still low %0d cycles after the core reset", since_release));
        end
      end
    end
  end

  // OUTPUT STREAM RULES
  m_axis_hold: assert property (
    @(posedge link_clk) disable iff (!link_rst_n || !link_checks_on)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast)
  ) else fail("m_axis changed or tvalid fell while a beat waited for tready");

  m_axis_known: assert property (
    @(posedge link_clk) disable iff (!link_rst_n || !link_checks_on)
      !$isunknown(m_axis_tvalid) && (!m_axis_tvalid || !$isunknown({m_axis_tlast, m_axis_tdata}))
  ) else fail("m_axis_tvalid unknown, or tdata or tlast unknown while valid");

  // LINK SIDE: READY, STALL AND RECEIVED REPORTS
  assign m_axis_tready = (stall_state == 0 && words_received == stall_word) ? 1'b0 :
                         (stall_state == 1) ? 1'b0 :
                         (grace_left > 0) ? 1'b1 : random_ready;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit words_match(int start, int length, bit lost_expected, bit verbose);
    logic [31:0] mask;
    bit          sync;
    if (report_words.size() != length) begin
      if (verbose) $display("  received %0d words, expected %0d", report_words.size(), length);
      return 1'b0;
    end
    sync = (expected[start][31:24] == 8'hA2);
    for (int i = 0; i < length; i++) begin
      mask = (i == 0 && lost_expected) ? ~32'h0004_0000 : '1;
      if (sync && i == 4) continue;
      if ((report_words[i] & mask) !== (expected[start + i][31:0] & mask)) begin
        if (verbose)
          $display("  word %0d: received %08h, expected %08h", i, report_words[i], expected[start + i][31:0]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void show_report(int start, int length);
    string line;
    for (int i = 0; i < report_words.size() || i < length; i++) begin
      line = $sformatf("  %2d  ", i);
      line = {line, (i < report_words.size()) ? $sformatf("%08h", report_words[i]) : "--------"};
      line = {line, (i < length) ? $sformatf("  %08h", expected[start + i][31:0]) : "  --------"};
      $display("%s", line);
    end
  endfunction

  function automatic void check_fields();
    logic [31:0] header = report_words[0];
    logic [7:0]  dropped_samples;
    if (header[31:24] == 8'hA1) begin
      if (header[15:10] != '0 || (LANES < 3 && header[16]) || report_words[4][7:6] != '0)
        fail("message report: reserved bits set");
      dropped_samples = report_words[4][31:24];
    end else begin
      if (header[23:19] != '0 || header[17:0] != '0 || report_words[3][7:0] != '0)
        fail("time-sync report: reserved bits set");
      if (report_words[4] > TRANSFORM_LIMIT)
        fail($sformatf("time-sync report: transform took %0d cycles, over %0d", report_words[4], TRANSFORM_LIMIT));
      if (int'(report_words[4]) > transform_cycles) transform_cycles = int'(report_words[4]);
      dropped_samples = report_words[3][31:24];
    end
    if (!overfill_possible && dropped_samples != 0)
      fail($sformatf("report counts %0d dropped samples, but the stimulus never overfills the sample buffer",
                     dropped_samples));
  endfunction

  // The reports still owed at a link reset are lost as a run in FIFO order, from the first one not fully received.
  // A report counts as committed when a word of it was seen at the port, or when it was made well before the event
  // and fits the FIFO's room. It can be lost only if it was made before the event and fits the words that the link
  // side can hold: the FIFO, the output register and, unless the offered word has waited, one read in flight.
  function automatic void plan_link_reset(bit offered, bit held);
    int total      = lost_kind_sync ? sync_start.size() : message_start.size();
    int capacity   = FIFO_WORDS + 1 + (held ? 0 : 1);
    int room       = FIFO_WORDS + (offered ? 1 : 0);
    int unreceived = -report_words.size();
    bit may        = 1'b1;
    bit must       = 1'b1;
    int start;
    string kind;

    lost_first = lost_kind_sync ? sync_next : message_next;
    if (lost_first >= total && (offered || report_words.size() > 0)) begin
      fail("a report word is at the port at the link reset, but no report of that kind is owed");
      return;
    end
    if (report_words.size() > 0) begin
      start = lost_kind_sync ? sync_start[lost_first] : message_start[lost_first];
      foreach (report_words[i])
        if (report_words[i] !== expected[start + i][31:0])
          fail($sformatf("word %0d received before the link reset is %08h, expected %08h", i, report_words[i],
                         expected[start + i][31:0]));
    end

    for (int i = lost_first; i < total && may; i++) begin
      start = lost_kind_sync ? sync_start[i] : message_start[i];
      unreceived += lost_kind_sync ? sync_length[i] : message_length[i];
      may = start < pre_event_words && unreceived <= capacity;
      must = must && ((i == lost_first && (offered || report_words.size() > 0))
                      || (start < early_words && unreceived <= room));
      if (must && !may)
        fail($sformatf("expected report %0d is committed at the link reset but cannot have been, so the case is wrong",
                       i));
      if (may) lost_max++;
      if (must) lost_min++;
    end
    reset_planned = 1'b1;
    kind = lost_kind_sync ? "time-sync" : "message";
    $display("link reset: %0d words received, %0d of a report in transfer, word offered %0d, held %0d cycles",
             words_received, report_words.size(), offered, held_cycles);
    $display("link reset: %0d to %0d %s reports from expected report %0d on may be lost", lost_min, lost_max, kind,
             lost_first);
  endfunction

  // A wrong dropped-detections count is named on its own, because it is the counter that both the allocator's
  // drops and the candidates beyond the sixteenth step.
  function automatic void check_dropped_detections(bit sync, string kind, int number, int start);
    int         index = sync ? 3 : 4;
    logic [7:0] received;
    logic [7:0] wanted;
    if (report_words.size() <= index) return;
    received = report_words[index][15:8];
    wanted   = expected[start + index][15:8];
    if (received !== wanted)
      fail($sformatf("%s report %0d counts %0d dropped detections, expected %0d", kind, number, received, wanted));
  endfunction

  function automatic void check_report();
    bit          sync    = (report_words[0][31:24] == 8'hA2);
    string       kind    = sync ? "time-sync" : "message";
    int          number  = sync ? sync_count : message_count;
    int          next    = sync ? sync_next : message_next;
    int          total   = sync ? sync_start.size() : message_start.size();
    bit          after   = event_started;
    bit          lost_expected;
    int          found   = -1;
    int          matched = -1;
    int          start;
    int          length;

    check_fields();
    if (sync) sync_count++;
    else message_count++;

    lost_expected = reports_may_be_lost && after && !lost_flag_checked;
    if (lost_expected) begin
      if (!report_words[0][18]) fail($sformatf("first report after the link reset (%s %0d) lacks the reports-lost bit",
                                               kind, number));
      lost_flag_checked = 1'b1;
    end

    if (reset_planned && !lost_resolved && sync == lost_kind_sync) begin
      lost_resolved = 1'b1;
      for (int i = next; i < total && matched < 0; i++) begin
        start  = sync ? sync_start[i] : message_start[i];
        length = sync ? sync_length[i] : message_length[i];
        if (words_match(start, length, lost_expected, 1'b0)) matched = i;
      end
      if (matched < lost_first + lost_min || matched > lost_first + lost_max) begin
        if (matched < 0) begin
          start  = sync ? sync_start[next + lost_min] : message_start[next + lost_min];
          length = sync ? sync_length[next + lost_min] : message_length[next + lost_min];
          if (next + lost_min < total) show_report(start, length);
          fail($sformatf("%s report %0d after the link reset matches no expected report", kind, number));
        end else begin
          fail($sformatf("%s report %0d after the link reset is expected report %0d, but only %0d to %0d from %0d %s",
                         kind, number, matched, lost_min, lost_max, lost_first, "may be lost"));
        end
        return;
      end
      found = matched;
      if (found > next) $display("%0d %s report(s) lost in the link reset, resuming at expected report %0d",
                                 found - next, kind, found);
    end else begin
      if (next >= total) begin
        fail($sformatf("unexpected %s report %0d (header %08h)", kind, number, report_words[0]));
        return;
      end
      start  = sync ? sync_start[next] : message_start[next];
      length = sync ? sync_length[next] : message_length[next];
      if (!words_match(start, length, lost_expected, 1'b0)) begin
        $display("%s report %0d differs from expected words %0d onwards:", kind, number, start);
        void'(words_match(start, length, lost_expected, 1'b1));
        show_report(start, length);
        check_dropped_detections(sync, kind, number, start);
        fail($sformatf("%s report %0d differs from the expected report at word %0d", kind, number, start));
        return;
      end
      found = next;
    end

    if (sync) sync_next = found + 1;
    else message_next = found + 1;
  endfunction

  function automatic void take_word(logic [31:0] data, logic last);
    int length;
    if (report_words.size() == 0 && !(data[31:24] inside {8'hA1, 8'hA2})) begin
      fail($sformatf("report header %08h has an unknown type", data));
      return;
    end
    report_words.push_back(data);
    length = report_length(report_words[0]);
    if (length == 0) begin
      fail($sformatf("message report header %08h has a bit count out of range", report_words[0]));
    end else if (last && report_words.size() != length) begin
      fail($sformatf("tlast on word %0d of a %0d-word report (header %08h)", report_words.size() - 1, length,
                     report_words[0]));
    end else if (!last && report_words.size() >= length) begin
      fail($sformatf("no tlast on word %0d, the last of a %0d-word report (header %08h)", report_words.size() - 1,
                     length, report_words[0]));
    end else if (last) begin
      check_report();
      report_words.delete();
    end
  endfunction

  always @(posedge link_clk) begin
    if (case_ready) begin
      random_ready <= (next_random() % 100) >= ready_low_percent;

      if (!link_rst_n) begin
        if (link_checks_on && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low in link reset");
        if (report_words.size() > 0)
          $display("link reset drops %0d words of a report in transfer", report_words.size());
        report_words.delete();
        grace_left <= LINK_GRACE;
        held_cycles <= 0;
        if (stall_state == 1) stall_state <= 2;
      end else begin
        if (grace_left > 0) grace_left <= grace_left - 1;
        held_cycles <= (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1) ? held_cycles + 1 : 0;

        if (stall_state == 0 && words_received == stall_word && m_axis_tvalid === 1'b1) begin
          $display("link stall at word %0d for %0d link cycles, at %0.3f ns", stall_word, stall_length, $realtime);
          stall_state <= (stall_length > 1) ? 1 : 2;
          stall_left  <= stall_length - 1;
        end else if (stall_state == 1) begin
          stall_left <= stall_left - 1;
          if (stall_left <= 1) stall_state <= 2;
        end

        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
          words_received <= words_received + 1;
          take_word(m_axis_tdata, m_axis_tlast);
        end
      end
    end
  end

  // END OF RUN
  task automatic final_checks();
    if (event_kind != 0 && !event_started) fail("the reset event was never applied");
    if (report_words.size() > 0) fail($sformatf("run ends inside a report, after %0d words", report_words.size()));
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid still high at the end of the run");
    if (required_outstanding() > 0)
      fail($sformatf("%0d message and %0d time-sync report(s) not received (first missing: message %0d, time-sync %0d)",
                     message_start.size() - message_next, sync_start.size() - sync_next, message_next, sync_next));
    if (reports_may_be_lost) begin
      if (!lost_flag_checked) fail("no report after the link reset, so the reports-lost bit was never checked");
    end else if (words_received != word_count) begin
      fail($sformatf("%0d words received, %0d expected", words_received, word_count));
    end
    if (stall_word >= 0 && stall_state == 0) fail($sformatf("link stall at word %0d never happened", stall_word));

    $display("received %0d words: %0d message and %0d time-sync reports", words_received, message_count, sync_count);
    if (workload) begin
      if (transform_cycles < 0) fail("workload run received no time-sync report");
      else $display("FIGURE transform_cycles %0d", transform_cycles);
    end
  endtask

endmodule
