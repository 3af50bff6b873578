// Configuration registers loaded from the input stream's packets.
module brx_config #(
  parameter int SLOTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             packet_valid,
  input  logic [2:0]       packet_type,
  input  logic [127:0]     packet_data,

  output logic [31:0]      detect_threshold,
  output logic [31:0]      strong_threshold,
  output logic [3:0]       confirm_count,
  output logic [7:0]       loss_count,
  output logic [7:0]       doppler_interval,
  output logic [31:0]      lock_threshold,
  output logic [7:0]       release_level,
  output logic [3:0]       loop_kp,
  output logic [3:0]       loop_ki,
  output logic [3:0]       canceller_mu,
  output logic [3:0]       loop_kt,
  output logic [SLOTS-1:0] slot_enable,
  output logic [22:0]      bit_rate
);

  localparam logic [2:0] TYPE_THRESHOLDS = 3'd1;
  localparam logic [2:0] TYPE_GAINS = 3'd2;
  localparam logic [2:0] TYPE_ENABLES = 3'd3;
  localparam logic [2:0] TYPE_RATE = 3'd6;

  // CLOCK GATES
  logic thresholds_clk;
  logic gains_clk;
  logic enables_clk;
  logic rate_clk;

  // The gate stays open in reset so that a reset held low from time zero still reaches these registers in
  // two-state simulation, where an asynchronous reset acts only on a clock edge or a falling reset.
  brx_icg u_thresholds_icg (
    .clk       (clk),
    .enable    ((packet_valid && packet_type == TYPE_THRESHOLDS) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (thresholds_clk)
  );

  brx_icg u_gains_icg (
    .clk       (clk),
    .enable    ((packet_valid && packet_type == TYPE_GAINS) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gains_clk)
  );

  brx_icg u_enables_icg (
    .clk       (clk),
    .enable    ((packet_valid && packet_type == TYPE_ENABLES) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (enables_clk)
  );

  brx_icg u_rate_icg (
    .clk       (clk),
    .enable    ((packet_valid && packet_type == TYPE_RATE) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rate_clk)
  );

  // THRESHOLDS
  always_ff @(posedge thresholds_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_threshold <= 32'hFFFF_FFFF;
      strong_threshold <= 32'hFFFF_FFFF;
      confirm_count <= 4'd3;
      loss_count <= 8'd8;
      doppler_interval <= 8'd16;
      lock_threshold <= 32'd0;
      release_level <= 8'd4;
    end else begin
      detect_threshold <= packet_data[31:0];
      strong_threshold <= packet_data[63:32];
      confirm_count <= packet_data[67:64];
      loss_count <= packet_data[79:72];
      doppler_interval <= packet_data[87:80];
      release_level <= packet_data[95:88];
      lock_threshold <= packet_data[127:96];
    end
  end

  // LOOP GAINS
  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp <= 4'd2;
      loop_ki <= 4'd15;
      canceller_mu <= 4'd6;
      loop_kt <= 4'd4;
    end else begin
      loop_kp <= packet_data[3:0];
      loop_ki <= packet_data[11:8];
      canceller_mu <= packet_data[19:16];
      loop_kt <= packet_data[27:24];
    end
  end

  // SLOT ENABLES
  always_ff @(posedge enables_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable <= '1;
    end else begin
      slot_enable <= packet_data[SLOTS-1:0];
    end
  end

  // BIT RATE
  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_rate <= 23'd7311;
    end else begin
      bit_rate <= packet_data[22:0];
    end
  end

endmodule
