`timescale 1ns / 1ps

module out_fifo_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic core_rst_sync_n;
  logic link_rst_sync_n;

  always #4.255 core_clk = ~core_clk;
  always #10 link_clk = ~link_clk;

  brx_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  brx_rst_sync u_link_rst_sync (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (link_rst_sync_n)
  );

  // DESIGN
  logic        write;
  logic        ready;
  logic [31:0] write_data;
  logic        write_last;
  logic        restart;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tready = 1'b0;
  logic        tlast;

  brx_out_fifo dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_sync_n),
    .link_rst_raw_n (link_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .write          (write),
    .ready          (ready),
    .write_data     (write_data),
    .write_last     (write_last),
    .restart        (restart),
    .m_axis_tdata   (tdata),
    .m_axis_tvalid  (tvalid),
    .m_axis_tready  (tready),
    .m_axis_tlast   (tlast)
  );

  // REPORT WRITER
  // Reports of 5 to 21 words, each word tagged with its report, index and length. A report joins the expected
  // stream when its last word is accepted.
  logic [32:0] building [$];
  logic [32:0] expected [$];
  logic        writer_on = 1'b0;
  int          report_id = 0;
  int          word_index = 0;
  int          report_length = 5;
  int          committed = 0;
  int          received = 0;
  int          errors = 0;

  assign write = writer_on;
  assign write_data = {16'(report_id), 8'(word_index), 8'(report_length)};
  assign write_last = word_index == report_length - 1;

  always @(posedge core_clk) begin
    if (write && ready) begin
      building.push_back({write_last, write_data});
      if (write_last) begin
        while (building.size() > 0) begin
          expected.push_back(building.pop_front());
        end
        committed++;
        report_id++;
        word_index = 0;
        report_length = $urandom_range(5, 21);
      end else begin
        word_index++;
      end
    end
  end

  // LINK READER
  logic [32:0] want;
  bit          stalled = 1'b0;

  always @(posedge link_clk) begin
    tready <= !stalled && $urandom_range(0, 3) != 0;
    if (tvalid && tready) begin
      if (expected.size() == 0) begin
        $display("ERROR at %0t: word %h sent with nothing committed", $time, tdata);
        errors++;
      end else begin
        want = expected.pop_front();
        if ({tlast, tdata} != want) begin
          $display("ERROR at %0t: sent %b %h, expected %b %h", $time, tlast, tdata, want[32], want[31:0]);
          errors++;
        end
        received++;
      end
    end
  end

  // SEQUENCE
  task automatic write_reports(input int count);
    int target;
    target = committed + count;
    wait (ready);
    @(negedge core_clk);
    writer_on = 1'b1;
    wait (committed == target);
    @(negedge core_clk);
    writer_on = 1'b0;
  endtask

  task automatic drain();
    wait (expected.size() == 0);
    repeat (50) @(posedge link_clk);
  endtask

  // Words of the report being built and the committed ones still queued are lost in a link reset, and the writer
  // starts its report again.
  task automatic forget_queued();
    building.delete();
    expected.delete();
    word_index = 0;
  endtask

  task automatic write_reports_within(input int count, input int cycles, output bit done);
    int target;
    int waited;
    target = committed + count;
    waited = 0;
    @(negedge core_clk);
    writer_on = 1'b1;
    while (committed < target && waited < cycles) begin
      @(negedge core_clk);
      waited++;
    end
    writer_on = 1'b0;
    waited = 0;
    while (expected.size() != 0 && waited < cycles) begin
      @(negedge core_clk);
      waited++;
    end
    done = committed >= target && expected.size() == 0;
  endtask

  // RESET WINDOW SWEEP
  // After a core reset the link side acknowledges the restart on a link_clk edge, and the core side takes the
  // acknowledge on its next core_clk edge. A link reset that falls between those two edges must leave the FIFO
  // running: reports written after it must come out. Each trial moves the fall across that window and varies both
  // reset lengths, and the core reset's release moves the clock phase from trial to trial. Every sixth trial
  // puts the fall 100 ns later, once the core side has taken the acknowledge, and must pass as well.
  localparam int SWEEP_TRIALS = 72;

  int sweep_errors = 0;
  int in_window = 0;
  int past_window = 0;
  int past_errors = 0;

  function automatic realtime next_core_rise(realtime now);
    return 4.255 + 8.51 * $ceil((now - 4.255) / 8.51 + 1.0e-6);
  endfunction

  task automatic reset_window_trial(input int trial);
    int      core_hold;
    int      link_hold;
    real     fraction;
    realtime acknowledged;
    realtime window;
    realtime fall;
    bit      seen;
    bit      flowed;

    core_hold = 1 + trial % 4;
    link_hold = 1 + (trial * 7) % 11;
    fraction = (trial % 5 + 0.5) / 5.0;

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (core_hold) @(negedge core_clk);
    repeat (trial % 3) #1.7;
    core_rst_n = 1'b1;

    seen = 1'b0;
    fork
      begin
        @(posedge dut.acknowledge_q);
        seen = 1'b1;
      end
      repeat (40) @(posedge link_clk);
    join_any
    disable fork;
    if (!seen) begin
      $display("ERROR trial %0d: no acknowledge after the core reset", trial);
      sweep_errors++;
      return;
    end

    acknowledged = $realtime;
    window = next_core_rise(acknowledged) - acknowledged;
    fall = fraction * window + ((trial % 6 == 5) ? 100.0 : 0.0);
    #(fall);
    link_rst_n = 1'b0;
    repeat (link_hold) @(posedge link_clk);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    forget_queued();

    write_reports_within(2, 2000, flowed);
    if (fall < window) in_window++;
    else past_window++;
    if (!flowed) begin
      $display("ERROR trial %0d: no report after a link reset %0.2f ns after the acknowledge (window %0.2f ns, %0d %s",
               trial, fall, window, core_hold, $sformatf("core and %0d link reset cycles)", link_hold));
      if (fall < window) sweep_errors++;
      else past_errors++;
    end
  endtask

  // MID-CYCLE RESETS
  // A reset of one domain asserted between the other domain's clock edges must not move that domain's control
  // registers or outputs before its own next edge. Each is sampled just before the reset edge, just after it and
  // just before the next own edge.
  int mid_errors = 0;

  string core_names [10] = '{"ready", "restart", "used", "write_ptr_q", "commit_count_q", "commit_gray_q",
                              "read_ptr_core_q", "running_q", "follow_q", "link_up_prev_q"};
  int    core_widths [10] = '{1, 1, 6, 6, 4, 4, 6, 1, 1, 1};
  string link_names [8] = '{"m_axis_tvalid", "m_axis_tlast", "tracking_q", "acknowledge_q", "commit_view_q",
                            "read_ptr_q", "read_gray_q", "sent_q"};
  int    link_widths [8] = '{1, 1, 1, 1, 4, 6, 6, 4};

  function automatic logic [63:0] core_view();
    return {dut.ready, dut.restart, dut.used, dut.write_ptr_q, dut.commit_count_q, dut.commit_gray_q,
            dut.read_ptr_core_q, dut.running_q, dut.follow_q, dut.link_up_prev_q};
  endfunction

  function automatic logic [63:0] link_view();
    return {tvalid, tlast, dut.tracking_q, dut.acknowledge_q, dut.commit_view_q, dut.read_ptr_q, dut.read_gray_q,
            dut.sent_q};
  endfunction

  // Names the fields that differ between two views, packed from the last name upwards.
  function automatic string moved_fields(logic [63:0] first, logic [63:0] second, bit core);
    string text;
    int    low;
    int    width;
    logic [63:0] mask;
    text = "";
    low = 0;
    for (int i = core ? 9 : 7; i >= 0; i--) begin
      width = core ? core_widths[i] : link_widths[i];
      mask = ((64'd1 << width) - 1) << low;
      if ((first & mask) !== (second & mask))
        text = {core ? core_names[i] : link_names[i], " ", $sformatf("%0d->%0d", (first & mask) >> low,
                (second & mask) >> low), (text == "") ? "" : ", ", text};
      low += width;
    end
    return text;
  endfunction

  function automatic void compare_views(string what, bit core, logic [63:0] view_before, logic [63:0] view_after,
                                        logic [63:0] view_late);
    if (view_after !== view_before || view_late !== view_before) begin
      $display("ERROR %s: moved between clock edges (%s)", what,
               moved_fields(view_before, (view_after !== view_before) ? view_after : view_late, core));
      mid_errors++;
    end
  endfunction

  // Link reset at offset ns after a core_clk edge, with the link stalled and the FIFO either full of committed
  // reports or holding the first five words of a report.
  task automatic link_reset_mid_cycle(input realtime offset, input bit full);
    string       fill;
    logic [63:0] view_before;
    logic [63:0] view_after;
    logic [63:0] view_late;
    bit          flowed;

    stalled = 1'b1;
    repeat (4) @(posedge link_clk);
    wait (ready);
    @(negedge core_clk);
    writer_on = 1'b1;
    fill = full ? "the FIFO full" : "five words in use";
    if (full) begin
      while (ready) @(negedge core_clk);
    end else begin
      word_index = 0;
      report_length = 12;
      while (building.size() < 5) @(negedge core_clk);
    end
    writer_on = 1'b0;
    repeat (4) @(negedge core_clk);

    @(posedge core_clk);
    #(offset);
    view_before = core_view();
    link_rst_n = 1'b0;
    #0.001;
    view_after = core_view();
    #(8.51 - offset - 0.101);
    view_late = core_view();
    compare_views($sformatf("core side, link reset %0.2f ns after core_clk with %s", offset, fill), 1'b1,
                  view_before, view_after, view_late);

    repeat (3) @(posedge link_clk);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    forget_queued();
    stalled = 1'b0;
    write_reports_within(2, 2000, flowed);
    if (!flowed) begin
      $display("ERROR no report after the mid-cycle link reset at %0.2f ns", offset);
      mid_errors++;
    end
  endtask

  // Core reset at offset ns after a link_clk edge, with a committed report waiting on a stalled link.
  task automatic core_reset_mid_cycle(input realtime offset);
    int          waited;
    logic [63:0] view_before;
    logic [63:0] view_after;
    logic [63:0] view_late;
    bit          flowed;

    stalled = 1'b1;
    repeat (4) @(posedge link_clk);
    wait (ready);
    @(negedge core_clk);
    writer_on = 1'b1;
    while (committed == 0 || expected.size() == 0 || building.size() != 0) @(negedge core_clk);
    writer_on = 1'b0;

    // The link side must know of the commit before the core reset, or the report may be lost.
    repeat (10) @(posedge link_clk);

    @(posedge link_clk);
    #(offset);
    view_before = link_view();
    core_rst_n = 1'b0;
    #0.001;
    view_after = link_view();
    #(20.0 - offset - 0.101);
    view_late = link_view();
    compare_views($sformatf("link side, core reset %0.2f ns after link_clk", offset), 1'b0, view_before, view_after,
                  view_late);

    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    stalled = 1'b0;
    building.delete();
    word_index = 0;
    waited = 0;
    while (expected.size() != 0 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("ERROR the report committed before the mid-cycle core reset at %0.2f ns was not sent", offset);
      mid_errors++;
      expected.delete();
    end
    write_reports_within(2, 2000, flowed);
    if (!flowed) begin
      $display("ERROR no report after the mid-cycle core reset at %0.2f ns", offset);
      mid_errors++;
    end
  endtask

  realtime offsets [3] = '{1.0, 3.1, 6.2};
  realtime link_offsets [3] = '{2.5, 7.3, 15.0};

  initial begin
    repeat (5) @(posedge link_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    for (int round = 0; round < 4; round++) begin
      write_reports(30);
      drain();

      // A core reset with the link idle and both sides at the same count must send nothing.
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (3) @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (20) @(posedge link_clk);
      if (tvalid) begin
        $display("ERROR at %0t: m_axis_tvalid high after a core reset with nothing committed", $time);
        errors++;
      end
    end

    write_reports(30);
    drain();
    if (errors == 0 && expected.size() == 0 && committed == 150) begin
      $display("%0d reports, %0d words through the FIFO", committed, received);
    end else begin
      $display("FAIL: %0d errors, %0d reports committed, %0d words received", errors, committed, received);
      errors++;
    end

    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      reset_window_trial(trial);
    end
    $display("link reset after the acknowledge: %0d of %0d trials in the window and %0d of %0d past it failed",
             sweep_errors, in_window, past_errors, past_window);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    forget_queued();

    foreach (offsets[i]) begin
      link_reset_mid_cycle(offsets[i], 1'b1);
      link_reset_mid_cycle(offsets[i], 1'b0);
    end
    foreach (link_offsets[i]) begin
      core_reset_mid_cycle(link_offsets[i]);
    end
    $display("mid-cycle resets: %0d errors", mid_errors);

    errors += sweep_errors + past_errors + mid_errors;
    if (errors == 0) begin
      $display("PASS: %0d reports, %0d words through the FIFO", committed, received);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
