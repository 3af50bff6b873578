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

  always @(posedge link_clk) begin
    tready <= $urandom_range(0, 3) != 0;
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
      $display("PASS: %0d reports, %0d words through the FIFO", committed, received);
    end else begin
      $display("FAIL: %0d errors, %0d reports committed, %0d words received", errors, committed, received);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
