`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real LINK_OFFSET = 5.0;    // link_clk rises this long after core_clk
  localparam real DRIVE_DELAY = 10.0;   // scan_in changes and scan_out is read this long after core_clk rises
  localparam int  CHECK_BITS = 256;     // pattern bits compared at each scan_out once its chain is full
  localparam int  REPORT_LIMIT = 8;     // mismatches printed per chain

  // PORTS
  logic       core_clk = 1'b0;
  logic       link_clk = 1'b0;
  logic [7:0] scan_in  = '0;
  wire  [7:0] scan_out;

`ifdef BRX16
  syenite_brx16 dut (
`else
  syenite_brx dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .link_clk      (link_clk),
    .link_rst_n    (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(LINK_OFFSET);
    forever #(SHIFT_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;

  task automatic read_lengths(output bit ok);
    ok = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d (+chain%0d=N)", chain, chain);
        ok = 1'b0;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // PATTERN
  // Each chain starts a 32-bit sequence at its own state, so a chain that is shorter or longer, or that ends at
  // another chain's output, does not match.
  logic [31:0] state [CHAINS];
  bit          sent [CHAINS][$];

  function automatic bit next_bit(int chain);
    bit out = state[chain][0];
    state[chain] = {1'b0, state[chain][31:1]} ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  // FLUSH
  int first_known [CHAINS];
  int compared    [CHAINS];
  int mismatches  [CHAINS];
  int failures = 0;

  initial begin : flush
    bit   ok;
    int   shifts;
    int   index;
    logic observed;

    read_lengths(ok);
    if (!ok) begin
      $error("scan flush: chain lengths missing");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1D87_2B41 * (chain + 3);
      first_known[chain] = -1;
      sent[chain].push_back(next_bit(chain));
      scan_in[chain] = sent[chain][0];
    end

    // After shift number n (counting from 1), the last flop of a chain of length L holds the bit sent before
    // shift n - L + 1, and every earlier scan_out value is still the flops' unknown start state.
    for (shifts = 1; shifts <= longest + CHECK_BITS; shifts++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed)) first_known[chain] = shifts;
        index = shifts - length[chain];
        if (index >= 0 && index < CHECK_BITS) begin
          compared[chain]++;
          if (observed !== sent[chain][index]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("chain %0d: after shift %0d scan_out is %b, bit %0d sent was %b", chain, shifts, observed,
                       index, sent[chain][index]);
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][shifts];
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      ok = first_known[chain] == length[chain] && mismatches[chain] == 0 && compared[chain] == CHECK_BITS;
      $display("chain %0d: %0d flops, first known bit after %0d shifts, %0d of %0d bits wrong: %s", chain,
               length[chain], first_known[chain], mismatches[chain], compared[chain], ok ? "pass" : "FAIL");
      if (!ok) failures++;
    end
    if (failures > 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan flush failed");
    end else begin
      $display("SCAN FLUSH PASS: %0d chains, %0d shifts at %0.1f ns", CHAINS, longest + CHECK_BITS, SHIFT_PERIOD);
    end
    $finish;
  end

endmodule
