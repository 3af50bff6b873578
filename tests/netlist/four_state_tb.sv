`timescale 1ns/1ps

// The memory arrays are those of the kit's functional SRAM models. A flat netlist names each macro by its RTL path,
// below u_brx in the derivative (BRX16).
`ifdef BRX16
`ifdef NETLIST
  `define TRANSFORM_MEMORY_0 dut.\u_brx.u_fft.u_mem0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define TRANSFORM_MEMORY_1 dut.\u_brx.u_fft.u_mem1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define HIT_MAP_MEMORY dut.\u_brx.u_hitmap.u_mem.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`else
  `define TRANSFORM_MEMORY_0 dut.u_brx.u_fft.u_mem0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define TRANSFORM_MEMORY_1 dut.u_brx.u_fft.u_mem1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define HIT_MAP_MEMORY dut.u_brx.u_hitmap.u_mem.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`endif
`elsif NETLIST
  `define TRANSFORM_MEMORY_0 dut.\u_fft.u_mem0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define TRANSFORM_MEMORY_1 dut.\u_fft.u_mem1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define HIT_MAP_MEMORY dut.\u_hitmap.u_mem.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`else
  `define TRANSFORM_MEMORY_0 dut.u_fft.u_mem0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define TRANSFORM_MEMORY_1 dut.u_fft.u_mem1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define HIT_MAP_MEMORY dut.u_hitmap.u_mem.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`endif

module four_state_tb #(
  parameter int LANES = 1                 // for the RTL only, since a netlist is built for one value
);

  localparam real CORE_PERIOD = 8.51;
  localparam real LINK_PERIOD = 20.0;
  localparam real LINK_START = 3.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  LINK_RESET_CYCLES = 4;
  localparam int  SWEEP_CYCLES = 512;
  localparam int  SWEEP_SLACK = 32;         // reset synchronizer and pipeline allowance after the sweep
  localparam int  BEAT_TIMEOUT = 4096;
  localparam int  DRAIN_CYCLES = 3000;      // core cycles after the last beat for the last report to leave
  localparam int  DEFAULT_BEATS = 60;       // covers the first two time-sync mismatches of the time_sync case
  localparam int  MIN_CHECKED_CYCLES = 4000;
  localparam int  MIN_REPORTS = 1;
  localparam int  REPORT_LIMIT = 10;        // unknown values printed before the rest are only counted

  // PORTS
  logic        core_clk      = 1'b0;
  logic        link_clk      = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        link_rst_n    = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        m_axis_tready = 1'b1;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [7:0]  scan_out;

`ifdef BRX16
  syenite_brx16 dut (
`elsif NETLIST
  syenite_brx dut (
`else
  syenite_brx #(.LANES(LANES)) dut (
`endif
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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(LINK_START);
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // VERDICT
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string reason);
    if (error_count == 0) first_error = reason;
    error_count++;
    if (error_count <= REPORT_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, reason);
  endfunction

  // CASE FILES
  logic [63:0] stimulus [$];
  logic [63:0] expected [$];

  task automatic load_words(input string path, output logic [63:0] words [$], output bit ok);
    int          fd;
    int          count;
    logic [63:0] value;
    string       line;

    words.delete();
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      count = $sscanf(line, "%h", value);
      if (count != 1 || $isunknown(value)) begin
        fail($sformatf("%s line %0d is not a hex word: %s", path, words.size() + 1, line));
        $fclose(fd);
        return;
      end
      words.push_back(value);
    end
    $fclose(fd);
    ok = words.size() > 0;
    if (!ok) fail($sformatf("%s is empty", path));
  endtask

  // UNKNOWN CONTROL OUTPUTS
  // Outputs are read at the falling edge, half a cycle away from every change of theirs and of the bench's inputs.
  bit     core_checks_on = 1'b0;
  bit     link_checks_on = 1'b0;
  longint core_checked   = 0;
  longint link_checked   = 0;
  int     unknown_count  = 0;

  function automatic void note_unknown(string message);
    unknown_count++;
    fail(message);
  endfunction

  always @(negedge core_clk) begin
    if (core_checks_on) begin
      core_checked++;
      if ($isunknown(s_axis_tready)) note_unknown($sformatf("s_axis_tready is unknown (%b)", s_axis_tready));
    end
  end

  always @(negedge link_clk) begin
    if (link_checks_on) begin
      link_checked++;
      if ($isunknown(m_axis_tvalid)) note_unknown($sformatf("m_axis_tvalid is unknown (%b)", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) note_unknown($sformatf("m_axis_tlast is unknown (%b)", m_axis_tlast));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        note_unknown($sformatf("m_axis_tdata is unknown (%h)", m_axis_tdata));
    end
  end

  // REPORT WORDS
  // The ready pattern holds one link cycle in eight low, so that a word also waits now and then.
  int link_cycle       = 0;
  int words_received   = 0;
  int reports_received = 0;
  int report_word      = 0;
  bit sync_report      = 1'b0;

  always @(posedge link_clk) begin
    link_cycle <= link_cycle + 1;
    #(DRIVE_DELAY);
    m_axis_tready = (link_cycle % 8) != 7;
  end

  always @(negedge link_clk) begin
    if (link_checks_on && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (report_word == 0) sync_report = m_axis_tdata[31:24] == 8'hA2;
      if (words_received >= expected.size()) begin
        fail($sformatf("word %0d (%08h) is more than the case expects", words_received, m_axis_tdata));
      end else if (!(sync_report && report_word == 4) &&
                   {m_axis_tlast, m_axis_tdata} !== expected[words_received][32:0]) begin
        fail($sformatf("word %0d is %b %08h, expected %b %08h", words_received, m_axis_tlast, m_axis_tdata,
                       expected[words_received][32], expected[words_received][31:0]));
      end
      words_received++;
      report_word++;
      if (m_axis_tlast === 1'b1) begin
        reports_received++;
        report_word = 0;
      end
    end
  end

  // MEMORIES AFTER THE SWEEP
  task automatic check_memories(string when);
    int unknown_words = 0;
    for (int address = 0; address < 512; address++) begin
      if ($isunknown(`TRANSFORM_MEMORY_0[address])) unknown_words++;
      if ($isunknown(`TRANSFORM_MEMORY_1[address])) unknown_words++;
      if ($isunknown(`HIT_MAP_MEMORY[address])) unknown_words++;
    end
    $display("%s: %0d unknown words in the transform memories and the hit map", when, unknown_words);
    if (unknown_words > 0) fail($sformatf("%s: %0d unknown memory words", when, unknown_words));
  endtask

  // RUN
  task automatic core_tick();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic link_tick();
    @(posedge link_clk);
    #(DRIVE_DELAY);
  endtask

  initial begin : run
    string stimulus_path;
    string expected_path;
    int    beats;
    int    waited;
    int    sweep;
    bit    ok;
    bit    ready;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "tests/cases/time_sync/stimulus.hex";
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = "tests/cases/time_sync/expected.hex";
    if (!$value$plusargs("beats=%d", beats)) beats = DEFAULT_BEATS;
    load_words(stimulus_path, stimulus, ok);
    if (ok) load_words(expected_path, expected, ok);
    if (ok && beats > stimulus.size()) fail($sformatf("%0d beats asked, the stimulus has %0d", beats, stimulus.size()));

    // Resets
    // Both resets fall before the first clock edge, so that no clocked assertion of the RTL sees a register that is
    // still unknown. Each port is checked from the second cycle of its own reset on.
    if (error_count == 0) begin
      #(DRIVE_DELAY);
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

      // Sweep
      sweep = 0;
      do begin
        @(negedge core_clk);
        ready = s_axis_tready;
        core_tick();
        sweep++;
      end while (ready !== 1'b1 && sweep <= SWEEP_CYCLES + SWEEP_SLACK);
      $display("s_axis_tready rose %0d core cycles after the core reset", sweep);
      if (sweep < SWEEP_CYCLES || sweep > SWEEP_CYCLES + SWEEP_SLACK)
        fail($sformatf("sweep took %0d core cycles, not %0d to %0d", sweep, SWEEP_CYCLES,
                       SWEEP_CYCLES + SWEEP_SLACK));
      repeat (2) core_tick();
      check_memories("after the sweep");
    end

    // Stimulus
    for (int beat = 0; beat < beats && error_count == 0; beat++) begin
      repeat (int'(stimulus[beat][63:48])) core_tick();
      s_axis_tdata  = stimulus[beat][31:0];
      s_axis_tlast  = stimulus[beat][32];
      s_axis_tvalid = 1'b1;
      waited = 0;
      do begin
        @(negedge core_clk);
        ready = s_axis_tready;
        core_tick();
        waited++;
        if (waited > BEAT_TIMEOUT) fail($sformatf("beat %0d not taken within %0d core cycles", beat, BEAT_TIMEOUT));
      end while (ready !== 1'b1 && waited <= BEAT_TIMEOUT);
      s_axis_tvalid = 1'b0;
    end

    if (error_count == 0) begin
      repeat (DRAIN_CYCLES) core_tick();
      check_memories("at the end");
    end

    // Verdict
    $display("checked %0d core and %0d link cycles, %0d unknown control output values, %0d words in %0d reports",
             core_checked, link_checked, unknown_count, words_received, reports_received);
    if (error_count == 0 && reports_received < MIN_REPORTS)
      fail($sformatf("%0d reports received, at least %0d expected", reports_received, MIN_REPORTS));
    if (error_count == 0 && core_checked < MIN_CHECKED_CYCLES)
      fail($sformatf("%0d core cycles checked, at least %0d expected", core_checked, MIN_CHECKED_CYCLES));
    if (error_count > 0) begin
      $display("FOUR STATE FAIL: %s (%0d errors)", first_error, error_count);
      $error("four-state check failed");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
