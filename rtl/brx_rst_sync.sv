// Reset synchronizer: asserts at once, releases on the second clock edge.
module brx_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,    // hands the reset port straight to the registers
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The bypass is one kept kit multiplexer, so that scan_mode = 0 cuts the port's path by case analysis. Built from
  // logic, synthesis had folded the select into a consensus term that the case analysis left standing.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
