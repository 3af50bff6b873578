// Report packet FIFO from core_clk to the link_clk stream master.
module brx_out_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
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

  // LINK RESET ON CORE_CLK
  logic core_link_rst_n;

  brx_rst_sync u_link_rst_core (
    .clk       (core_clk),
    .rst_n_in  (link_rst_raw_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_link_rst_n)
  );

  // CORE SIDE CROSSINGS
  // The link side learns of whole reports from a count of committed reports. A write pointer would jump by a whole
  // report at each commit, and a synchronizer that samples a jump of several Gray bits can see a value beyond both.
  logic [3:0] commit_gray_q;
  logic       follow_q;                   // the link side may follow the count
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

  // The link reset acts on the core side only through this resampled level, so that no report register sees an
  // edge that is not aligned to core_clk.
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
  logic       wrote_q;                    // a word was accepted since running_q rose
  logic       start_over_q;
  logic       link_up_prev_q;
  logic       accept;
  logic       clear;
  logic       link_restarted;
  logic       write_clk;

  assign used = write_ptr_q - read_ptr_core_q;
  assign ready = running_q && link_up && used < 6'd32;
  assign accept = write && ready;
  assign clear = !follow_q && acknowledge_core && link_up;
  assign link_restarted = running_q && acknowledge_core;
  assign restart = (link_up_prev_q && !link_up) || start_over_q;

  brx_icg u_write_gate (
    .clk       (core_clk),
    .enable    (accept || clear),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // The core reset leaves the pointers and the count alone, because the link side may still be following the count.
  // They are cleared only once the acknowledge shows that the link side has stopped.
  always_ff @(posedge write_clk) begin
    if (clear) begin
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

  // RESTART HANDSHAKE
  // After a reset of either side, follow_q falls and the core side waits for the acknowledge, which the link side
  // raises once it has stopped following, sent what it had seen and cleared its pointers. The core side then clears
  // its own, raises follow_q and writes from the cycle after the acknowledge falls. An acknowledge while running means
  // that the link side has restarted on its own, so the core side starts over, and restarts its report one cycle
  // later if it had written a word.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ptr_core_q <= '0;
      running_q <= 1'b0;
      follow_q <= 1'b0;
      wrote_q <= 1'b0;
      start_over_q <= 1'b0;
      link_up_prev_q <= 1'b0;
    end else begin
      read_ptr_core_q <= from_gray(read_gray_core);
      link_up_prev_q <= link_up;
      wrote_q <= running_q && (wrote_q || accept);
      start_over_q <= link_restarted && wrote_q;
      if (!link_up || link_restarted) begin
        running_q <= 1'b0;
        follow_q <= 1'b0;
      end else if (!follow_q) begin
        follow_q <= acknowledge_core;
      end else if (!acknowledge_core) begin
        running_q <= 1'b1;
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
  logic       follow_link;

  brx_sync #(
    .WIDTH (4)
  ) u_commit_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .async_in (commit_gray_q),
    .sync_out (commit_gray_link)
  );

  brx_sync u_follow_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .async_in (follow_q),
    .sync_out (follow_link)
  );

  // The count and follow_q take two more stages before use. A commit then reaches the view on the fifth link_clk
  // edge after it, while a core reset stops the view from the third edge after the reset, which keeps the specified
  // loss bounds of the core reset. Both are delayed alike, so that a high follow_late comes with a count sampled on
  // the same edge, never with the zeros that the link reset leaves in the stages.
  logic [4:0] delay1_q;
  logic [4:0] delay2_q;
  logic [3:0] commit_gray_late;
  logic       follow_late;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      delay1_q <= '0;
      delay2_q <= '0;
    end else begin
      delay1_q <= {follow_link, commit_gray_link};
      delay2_q <= delay1_q;
    end
  end

  assign {follow_late, commit_gray_late} = delay2_q;

  // LINK SIDE CONTROL
  logic [5:0] read_ptr_q;
  logic [3:0] commit_view_q;              // committed reports as the link side uses them
  logic [3:0] sent_q;                     // reports whose last word has been loaded
  logic       tracking_q;
  logic       following;
  logic       resume;
  logic       drained;
  logic       load;
  logic       load_last;
  logic       tvalid_q;
  logic       tlast_q;
  logic [31:0] tdata_q;

  assign drained = sent_q == commit_view_q;
  assign load = !drained && (!tvalid_q || m_axis_tready);
  assign load_last = storage[read_ptr_q[4:0]][32];
  assign following = tracking_q && follow_link;

  // A zero count cannot be a mixture of an older count and zero, because the core side writes nothing until the
  // acknowledge falls.
  assign resume = acknowledge_q && follow_link && follow_late && commit_gray_late == 4'd0;

  // Following, then draining what was seen, then acknowledging with cleared pointers. The link reset starts in the
  // acknowledge.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      tracking_q <= 1'b0;
      acknowledge_q <= 1'b1;
    end else if (resume) begin
      tracking_q <= 1'b1;
      acknowledge_q <= 1'b0;
    end else if (tracking_q) begin
      tracking_q <= follow_link;
    end else if (drained) begin
      acknowledge_q <= 1'b1;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_ptr_q <= '0;
      read_gray_q <= '0;
      commit_view_q <= '0;
      sent_q <= '0;
    end else if (!tracking_q && !acknowledge_q && drained) begin
      read_ptr_q <= '0;
      read_gray_q <= '0;
      commit_view_q <= '0;
      sent_q <= '0;
    end else begin
      if (following) begin
        commit_view_q <= count_from_gray(commit_gray_late);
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
  commit_step_check: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $past(follow_q) |-> $countones(commit_gray_q ^ $past(commit_gray_q)) <= 1)
    else $error("brx_out_fifo: committed-report count changed more than one bit while the link side may follow it");

  // The read pointer returns to zero only in the restart, while the core side waits for the acknowledge.
  read_step_check: assert property (@(posedge link_clk) disable iff (!link_rst_n)
    tracking_q && $past(tracking_q) |-> $countones(read_gray_q ^ $past(read_gray_q)) <= 1)
    else $error("brx_out_fifo: read pointer changed more than one bit outside the restart");

  assign m_axis_tvalid = tvalid_q;
  assign m_axis_tlast = tlast_q;
  assign m_axis_tdata = tdata_q;

endmodule
