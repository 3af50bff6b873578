// Report packet FIFO from core_clk to the link_clk stream master.
module brx_out_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        core_rst_raw_n,
  input  logic        link_rst_raw_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        write,
  output logic        ready,
  input  logic [31:0] write_data,
  input  logic        write_last,
  output logic        restart,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  localparam int DEPTH = 32;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  function automatic logic [3:0] count_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] count_from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // OTHER DOMAIN'S RESETS
  logic core_link_rst_n;                  // link reset seen on core_clk
  logic link_core_rst_n;                  // core reset seen on link_clk

  brx_rst_sync u_link_rst_core (
    .clk       (core_clk),
    .rst_n_in  (link_rst_raw_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_link_rst_n)
  );

  brx_rst_sync u_core_rst_link (
    .clk       (link_clk),
    .rst_n_in  (core_rst_raw_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_core_rst_n)
  );

  // CORE SIDE CROSSINGS
  // The link side learns of whole reports from a count of committed reports. A write pointer would jump by a whole
  // report at each commit, and a synchronizer that samples a jump of several Gray bits can see a value beyond both.
  logic [3:0] commit_gray_q;
  logic       request_q;
  logic [5:0] read_gray_q;
  logic       acknowledge_q;
  logic [5:0] read_gray_core;
  logic       acknowledge_core;
  logic       link_up;

  brx_sync #(
    .WIDTH (6)
  ) u_read_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (read_gray_q),
    .sync_out (read_gray_core)
  );

  brx_sync u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_core)
  );

  // The link reset reaches the pointers asynchronously. Its level is resampled here before it gates ready and
  // forms the restart pulse, so that no report register sees an edge that is not aligned to core_clk.
  brx_sync u_link_up_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (core_link_rst_n),
    .sync_out (link_up)
  );

  // CORE SIDE CONTROL
  logic [5:0] write_ptr_q;
  logic [3:0] commit_count_q;
  logic [5:0] read_ptr_core_q;
  logic [5:0] used;
  logic       running_q;
  logic       link_up_prev_q;
  logic       accept;
  logic       pointer_rst_n;
  logic       write_clk;

  assign pointer_rst_n = core_rst_n && core_link_rst_n;
  assign used = write_ptr_q - read_ptr_core_q;
  assign ready = running_q && link_up && used < 6'd32;
  assign accept = write && ready;
  assign restart = link_up_prev_q && !link_up;

  // The pointers' gate opens for each accepted word. It also stays open in reset, because in two-state simulation a
  // reset that is low from time zero acts only on a clock edge.
  brx_icg u_write_gate (
    .clk       (core_clk),
    .enable    (accept || !pointer_rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_ptr_q <= '0;
      commit_count_q <= '0;
      commit_gray_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 6'd1;
      if (write_last) begin
        commit_count_q <= commit_count_q + 4'd1;
        commit_gray_q <= count_to_gray(commit_count_q + 4'd1);
      end
    end
  end

  // After a core reset the core side asks the link side to finish its committed words, and writes nothing until the
  // acknowledge shows that both pointers are back at zero.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ptr_core_q <= '0;
      running_q <= 1'b0;
      request_q <= 1'b0;
      link_up_prev_q <= 1'b0;
    end else begin
      read_ptr_core_q <= from_gray(read_gray_core);
      link_up_prev_q <= link_up;
      if (!running_q) begin
        if (request_q && acknowledge_core) begin
          request_q <= 1'b0;
          running_q <= 1'b1;
        end else begin
          request_q <= 1'b1;
        end
      end
    end
  end

  // STORAGE
  // Each row has its own clock gate, so the words need no load multiplexer.
  logic [DEPTH-1:0] row_clk;
  logic [32:0]      storage [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    brx_icg u_row_icg (
      .clk       (core_clk),
      .enable    (accept && write_ptr_q[4:0] == 5'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    logic [32:0] storage_q;

    always_ff @(posedge row_clk[row]) begin
      storage_q <= {write_last, write_data};
    end

    assign storage[row] = storage_q;
  end

  // LINK SIDE CROSSINGS
  logic [3:0] commit_gray_link;
  logic       request_link;

  brx_sync #(
    .WIDTH (4)
  ) u_commit_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .async_in (commit_gray_q),
    .sync_out (commit_gray_link)
  );

  brx_sync u_request_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .async_in (request_q),
    .sync_out (request_link)
  );

  // LINK SIDE CONTROL
  logic [5:0] read_ptr_q;
  logic [3:0] commit_view_q;              // committed reports as the link side uses them
  logic [3:0] sent_q;                     // reports whose last word has been loaded
  logic       tracking_q;
  logic       drained;
  logic       load;
  logic       load_last;
  logic       acknowledge_rst_n;
  logic       tvalid_q;
  logic       tlast_q;
  logic [31:0] tdata_q;

  assign drained = sent_q == commit_view_q;
  assign load = !drained && (!tvalid_q || m_axis_tready);
  assign load_last = storage[read_ptr_q[4:0]][32];
  assign acknowledge_rst_n = link_rst_n && link_core_rst_n;

  // A core reset stops the link side from following the core's pointer, which that reset has cleared. The link side
  // sends the reports up to the count that it last saw, then restarts at zero when the core side asks.
  always_ff @(posedge link_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      tracking_q <= 1'b0;
    end else if (request_link && drained) begin
      tracking_q <= 1'b1;
    end
  end

  always_ff @(posedge link_clk or negedge acknowledge_rst_n) begin
    if (!acknowledge_rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (!request_link) begin
      acknowledge_q <= 1'b0;
    end else if (!tracking_q && drained) begin
      acknowledge_q <= 1'b1;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_ptr_q <= '0;
      read_gray_q <= '0;
      commit_view_q <= '0;
      sent_q <= '0;
    end else if (!tracking_q && request_link && drained) begin
      read_ptr_q <= '0;
      read_gray_q <= '0;
      commit_view_q <= '0;
      sent_q <= '0;
    end else begin
      if (tracking_q) begin
        commit_view_q <= count_from_gray(commit_gray_link);
      end
      if (load) begin
        read_ptr_q <= read_ptr_q + 6'd1;
        read_gray_q <= to_gray(read_ptr_q + 6'd1);
        if (load_last) begin
          sent_q <= sent_q + 4'd1;
        end
      end
    end
  end

  // STREAM MASTER
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
      tdata_q <= '0;
    end else if (load) begin
      tvalid_q <= 1'b1;
      tlast_q <= load_last;
      tdata_q <= storage[read_ptr_q[4:0]][31:0];
    end else if (m_axis_tready) begin
      tvalid_q <= 1'b0;
    end
  end

  // CHECKS
  commit_step_check: assert property (@(posedge core_clk) disable iff (!pointer_rst_n)
    $countones(commit_gray_q ^ $past(commit_gray_q)) <= 1)
    else $error("brx_out_fifo: committed-report count changed more than one bit");

  // The read pointer returns to zero only in the restart, while the core side waits for the acknowledge.
  read_step_check: assert property (@(posedge link_clk) disable iff (!link_rst_n)
    tracking_q && $past(tracking_q) |-> $countones(read_gray_q ^ $past(read_gray_q)) <= 1)
    else $error("brx_out_fifo: read pointer changed more than one bit outside the restart");

  assign m_axis_tvalid = tvalid_q;
  assign m_axis_tlast = tlast_q;
  assign m_axis_tdata = tdata_q;

endmodule
