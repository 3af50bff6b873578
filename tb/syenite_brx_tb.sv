`timescale 1ns/1ps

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
  localparam int  LOST_WORDS_LIMIT = 34;   // 32-word FIFO, output register and one read in flight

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

  syenite_brx dut (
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
  int event_kind;          // 0 none, 1 core reset, 2 link reset
  int event_beat;
  int event_length;
  int stall_word;          // -1 when there is no stall
  int stall_length;
  int ready_low_percent;
  bit reports_may_be_lost;
  bit workload;
  int pre_event_words;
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
    for (int i = 11; i < 16; i++) begin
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

    if (control[6][63:32] != '0 && control[6] != '1) fail("control.hex line 6: stall index out of range");
    if (event_kind > 2) fail($sformatf("control.hex: unknown event kind %0d", event_kind));
    if (event_kind != 0 && event_beat >= beat_count) fail("control.hex: event beat past the stimulus");
    if (event_kind != 0 && event_length < 1) fail("control.hex: event length zero");
    if (ready_low_percent > 100) fail("control.hex: ready-low percentage over 100");
    if (control[9][31:2] != '0) fail("control.hex: unknown flag bits");
    if (stall_word >= word_count) fail("control.hex: stall index past the expected words");
    if (pre_event_words > word_count) fail("control.hex: more words before the event than expected");
    if (event_kind == 0 && pre_event_words != 0) fail("control.hex: words before an event in a run without one");
    if (reports_may_be_lost && event_kind == 0) fail("control.hex: reports may be lost but there is no event");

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
  bit message_resynced  = 1'b0;
  bit sync_resynced     = 1'b0;
  bit lost_flag_checked = 1'b0;
  int words_lost        = 0;  // skipped report words, less those received before the link reset
  int transform_cycles  = -1;

  function automatic int required_outstanding();
    int count = 0;
    count += message_start.size() - message_next;
    count += sync_start.size() - sync_next;
    if (reports_may_be_lost) begin
      if (!message_resynced)
        for (int i = message_next; i < message_start.size(); i++) if (message_start[i] < pre_event_words) count--;
      if (!sync_resynced)
        for (int i = sync_next; i < sync_start.size(); i++) if (sync_start[i] < pre_event_words) count--;
    end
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
    link_rst_n = 1'b0;
    event_started = 1'b1;
    $display("link reset at %0.3f ns after beat %0d, %0d link cycles", $realtime, event_beat, cycles);
    repeat (cycles) link_tick();
    link_rst_n = 1'b1;
  endtask

  task automatic apply_event();
    if (event_kind == 1) begin
      event_started = 1'b1;
      $display("core reset at %0.3f ns after beat %0d, %0d cycles", $realtime, event_beat, event_length);
      core_rst_n = 1'b0;
      clear_buffer_bound();
      repeat (event_length) core_tick();
      core_rst_n = 1'b1;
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
        if (event_kind == 1) offer_at_once = 1'b1;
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
      if (header[16:10] != '0 || report_words[4][7:6] != '0) fail("message report: reserved bits set");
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

  function automatic void check_report();
    bit          sync    = (report_words[0][31:24] == 8'hA2);
    string       kind    = sync ? "time-sync" : "message";
    int          number  = sync ? sync_count : message_count;
    int          next    = sync ? sync_next : message_next;
    int          total   = sync ? sync_start.size() : message_start.size();
    bit          resynced = sync ? sync_resynced : message_resynced;
    bit          after   = event_started;
    bit          lost_expected;
    int          found   = -1;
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

    // After a link reset each kind may skip, once, reports that were committed before the reset.
    if (reports_may_be_lost && after && !resynced) begin
      for (int i = next; i < total && found < 0; i++) begin
        start  = sync ? sync_start[i] : message_start[i];
        length = sync ? sync_length[i] : message_length[i];
        if (words_match(start, length, lost_expected, 1'b0)) found = i;
        else if (start >= pre_event_words) break;
      end
      if (sync) sync_resynced = 1'b1;
      else message_resynced = 1'b1;
      if (found < 0) begin
        fail($sformatf("%s report %0d after the link reset matches no expected report it may follow on from",
                       kind, number));
        return;
      end
      if (found > next) begin
        $display("%0d %s report(s) lost in the link reset, resuming at expected report %0d", found - next, kind, found);
        for (int i = next; i < found; i++) words_lost += sync ? sync_length[i] : message_length[i];
        if (words_lost > LOST_WORDS_LIMIT)
          fail($sformatf("%0d report words lost in the link reset, more than the output FIFO holds", words_lost));
      end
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
        if (report_words.size() > 0) begin
          $display("link reset drops %0d words of a report in transfer", report_words.size());
          words_lost -= report_words.size();
        end
        report_words.delete();
        grace_left <= LINK_GRACE;
      end else begin
        if (grace_left > 0) grace_left <= grace_left - 1;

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
