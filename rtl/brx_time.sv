// On-board time counter and the time-sync check.
module brx_time (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         packet_valid,
  input  logic [2:0]   packet_type,
  input  logic [127:0] packet_data,
  input  logic         sample_accept,

  output logic [31:0]  time_now,
  output logic         sync_report_valid,
  output logic [31:0]  sync_expected,
  output logic [31:0]  sync_received
);

  localparam logic [2:0] TYPE_TIME_LOAD = 3'd4;
  localparam logic [2:0] TYPE_TIME_SYNC = 3'd5;

  logic [31:0] time_q;
  logic [31:0] time_next;
  logic [31:0] received;
  logic        load;
  logic        mismatch;

  assign time_next = time_q + 32'd1;
  assign received = packet_data[31:0];
  assign load = packet_valid && packet_type == TYPE_TIME_LOAD;
  assign mismatch = packet_valid && packet_type == TYPE_TIME_SYNC && received != time_next;

  // ON-BOARD TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= '0;
    end else if (load) begin
      time_q <= received;
    end else if (mismatch) begin
      time_q <= received - 32'd1;
    end else if (sample_accept) begin
      time_q <= time_next;
    end
  end

  assign time_now = time_q;

  // SYNC REPORT
  // The values hold until the next mismatch, because the report unit copies them only when it starts the report.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_report_valid <= 1'b0;
      sync_expected <= '0;
      sync_received <= '0;
    end else begin
      sync_report_valid <= mismatch;
      if (mismatch) begin
        sync_expected <= time_next;
        sync_received <= received;
      end
    end
  end

endmodule
