// Two-flop synchronizer model in which every changing bit settles to its new value after a random number of edges.
module brx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // A bit caught in its change resolves to either value, and is sampled again at the next edge, so a change of
  // several bits can show every mixture of old and new bits for a few cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (async_in[bit_index] != stage1_q[bit_index] && ($urandom_range(0, 1) == 1)) begin
          stage1_q[bit_index] <= async_in[bit_index];
        end
      end
      stage2_q <= stage1_q;
    end
  end

  assign sync_out = stage2_q;

endmodule
