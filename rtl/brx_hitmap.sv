// Hit map: per-bin hit count and last hit frame with a forwarded read-increment-write.
module brx_hitmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic        update_age,
  input  logic [8:0]  update_entry,
  input  logic [11:0] update_frame,

  output logic        result_valid,
  output logic [3:0]  result_count
);

  // READ PORT
  // The update inputs come straight from registers in brx_cluster, so they address the memory directly.
  logic [15:0] read_data;

  // READ STAGE
  logic        read_valid_q;
  logic        read_age_q;
  logic [8:0]  read_entry_q;
  logic [11:0] read_frame_q;

  // CALCULATE STAGE
  logic        calc_valid_q;
  logic        calc_age_q;
  logic [8:0]  calc_entry_q;
  logic [11:0] calc_frame_q;
  logic [2:0]  calc_match_q;    // bit d-1: newest match is d updates older
  logic [15:0] capture_q;

  // WRITE STAGE AND WRITES IN FLIGHT
  logic        sweep_busy_q;
  logic        write_enable_q;
  logic        write_valid_q;
  logic [8:0]  write_entry_q;
  logic [15:0] write_data_q;
  logic        landing_valid_q;
  logic [8:0]  landing_entry_q;
  logic [15:0] landing_data_q;
  logic [15:0] landed_data_q;

  // FORWARD MATCHES
  // The compares run a cycle early against the stages that will hold the older updates when this one calculates.
  // An update three apart is written on the same edge as this one's read, which the macro does not forward.
  logic [2:0] match;

  // PIPELINE GATE
  // The gate is open while an update is in any stage or a write is pending, and the sweep holds write_enable_q high
  // throughout. When it closes, every valid and enable register already holds zero, and an idle stage's data is
  // never read. It also stays open in reset, because in two-state simulation a reset that is low from time zero acts
  // only on a clock edge.
  logic pipeline_clk;

  brx_icg u_pipeline_gate (
    .clk       (clk),
    .enable    (update_valid || read_valid_q || calc_valid_q || write_enable_q || landing_valid_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  assign match[0] = calc_valid_q && (calc_entry_q == read_entry_q);
  assign match[1] = write_valid_q && (write_entry_q == read_entry_q);
  assign match[2] = landing_valid_q && (landing_entry_q == read_entry_q);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_age_q <= 1'b0;
      read_entry_q <= '0;
      read_frame_q <= '0;
      calc_valid_q <= 1'b0;
      calc_age_q <= 1'b0;
      calc_entry_q <= '0;
      calc_frame_q <= '0;
      calc_match_q <= '0;
      capture_q <= '0;
    end else begin
      read_valid_q <= update_valid;
      read_age_q <= update_age;
      read_entry_q <= update_entry;
      read_frame_q <= update_frame;
      calc_valid_q <= read_valid_q;
      calc_age_q <= read_age_q;
      calc_entry_q <= read_entry_q;
      calc_frame_q <= read_frame_q;
      calc_match_q <= match;
      capture_q <= read_data;
    end
  end

  // SELECT NEWEST VALUE
  logic [15:0] current;

  always_comb begin
    if (calc_match_q[0]) begin
      current = write_data_q;
    end else if (calc_match_q[1]) begin
      current = landing_data_q;
    end else if (calc_match_q[2]) begin
      current = landed_data_q;
    end else begin
      current = capture_q;
    end
  end

  // UPDATE RULE
  logic [3:0]  current_count;
  logic [11:0] current_frame;
  logic [11:0] previous_frame;
  logic        same_frame;
  logic        last_frame;
  logic [3:0]  next_count;
  logic [11:0] next_frame;

  assign current_count = current[15:12];
  assign current_frame = current[11:0];
  assign previous_frame = calc_frame_q - 12'd1;
  assign same_frame = current_frame == calc_frame_q;
  assign last_frame = current_frame == previous_frame;

  always_comb begin
    if (calc_age_q) begin
      next_count = (same_frame || last_frame) ? current_count : 4'd0;
      next_frame = current_frame;
    end else begin
      next_frame = calc_frame_q;
      if (same_frame) begin
        next_count = current_count;
      end else if (last_frame) begin
        next_count = (current_count == 4'd15) ? 4'd15 : current_count + 4'd1;
      end else begin
        next_count = 4'd1;
      end
    end
  end

  // WRITE STAGE
  // The sweep steps the write address register itself, so entry 0 is written while the reset is still low.
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy_q <= 1'b1;
      write_enable_q <= 1'b1;
      write_valid_q <= 1'b0;
      write_entry_q <= '0;
      write_data_q <= '0;
      landing_valid_q <= 1'b0;
      landing_entry_q <= '0;
      landing_data_q <= '0;
      landed_data_q <= '0;
    end else begin
      if (sweep_busy_q) begin
        sweep_busy_q <= write_entry_q != 9'd511;
        write_enable_q <= 1'b1;
        write_valid_q <= 1'b0;
        write_entry_q <= write_entry_q + 9'd1;
        write_data_q <= '0;
      end else begin
        write_enable_q <= calc_valid_q;
        write_valid_q <= calc_valid_q;
        write_entry_q <= calc_entry_q;
        write_data_q <= {next_count, next_frame};
      end
      landing_valid_q <= write_valid_q;
      landing_entry_q <= write_entry_q;
      landing_data_q <= write_data_q;
      landed_data_q <= landing_data_q;
    end
  end

  // MEMORY
  brx_sram_2p_512x16 u_mem (
    .clk           (clk),
    .read_enable   (update_valid),
    .read_address  (update_entry),
    .read_data     (read_data),
    .write_enable  (write_enable_q),
    .write_address (write_entry_q),
    .write_data    (write_data_q)
  );

  assign result_valid = write_valid_q;
  assign result_count = write_data_q[15:12];

endmodule
