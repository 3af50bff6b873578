// On-board time counter and the time-sync check.
module brx_time (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  logic [31:0] time_next_q;               // on-board time plus one
  logic [31:0] received;
  logic        load;
  logic        sync;
  logic        mismatch;
  logic        time_clk;
  logic        sync_clk;

  assign received = packet_data[31:0];
  assign load = packet_valid && packet_type == TYPE_TIME_LOAD;
  assign sync = packet_valid && packet_type == TYPE_TIME_SYNC;
  assign mismatch = sync && received != time_next_q;

  // ON-BOARD TIME
  // The counter holds the time plus one, so that a sync compares the received time with a register, and the sync
  // gate's enable stays shallow. Every sync packet loads the received time, which is the value already held when the
  // sync matches, so the time gate needs no compare. Both gates stay open in reset, because in two-state simulation a
  // reset that is low from time zero acts only on a clock edge.
  brx_icg u_time_gate (
    .clk       (clk),
    .enable    (load || sync || sample_accept || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_next_q <= 32'd1;
    end else if (sync) begin
      time_next_q <= received;
    end else begin
      time_next_q <= (load ? received : time_next_q) + 32'd1;
    end
  end

  assign time_now = time_next_q - 32'd1;

  // SYNC REPORT
  // The values hold until the next mismatch, because the report unit copies them only when it starts the report.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_report_valid <= 1'b0;
    end else begin
      sync_report_valid <= mismatch;
    end
  end

  brx_icg u_sync_gate (
    .clk       (clk),
    .enable    (mismatch || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sync_clk)
  );

  always_ff @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_expected <= '0;
      sync_received <= '0;
    end else begin
      sync_expected <= time_next_q;
      sync_received <= received;
    end
  end

endmodule
