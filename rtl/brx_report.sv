// Message and time-sync report assembly into the output FIFO.
module brx_report #(
  parameter int LANES = 2,
  localparam int SLOTS = 8 * LANES,
  localparam int SETS = (LANES + 1) / 2,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fit_valid,
  output logic                 fit_ready,
  input  logic [SLOT_BITS-1:0] fit_slot,
  input  logic [31:0]          fit_start_tag,
  input  logic [9:0]           fit_bit_count,
  input  logic [5:0]           fit_entries,
  input  logic [31:0]          fit_frequency,
  input  logic [31:0]          fit_drift,
  input  logic                 fit_skipped,
  input  logic                 fit_lost_lock,

  input  logic                 sync_report_valid,
  input  logic [31:0]          sync_expected,
  input  logic [31:0]          sync_received,

  input  logic [7:0]           dropped_samples,
  input  logic [7:0]           dropped_packets,
  input  logic [7:0]           dropped_detections,
  input  logic [15:0]          transform_cycles_max,

  output logic [SETS-1:0]      bits_read,
  output logic [SETS*9-1:0]    bits_read_address,
  input  logic [SETS-1:0]      bits_read_grant,
  input  logic [SETS*16-1:0]   bits_read_data,

  output logic                 fifo_write,
  input  logic                 fifo_ready,
  output logic [31:0]          fifo_data,
  output logic                 fifo_last,
  input  logic                 fifo_restart,

  output logic                 commit_valid,
  output logic [SLOT_BITS-1:0] commit_slot
);

  typedef enum logic [1:0] {
    NONE,
    MESSAGE,
    SYNC
  } report_kind_t;

  // A report whose last word is taken just after a link reset begins is lost with the FIFO, and the restart pulse can
  // follow up to four cycles later. The report is held for four more cycles (settle_q counts down to zero) before it
  // is released.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  // REPORT CONTROL
  report_kind_t kind_q;
  logic [4:0]   index_q;                  // next word to form
  logic         formed_all_q;
  logic         settling_q;
  logic [1:0]   settle_q;
  logic         lost_q;
  logic         pending_q;                // time-sync report waiting
  logic         done_q;
  logic         word_valid_q;
  logic         word_last_q;
  logic [31:0]  word_q;

  logic         accepted;
  logic         start_sync;
  logic         start_message;
  logic         form;
  logic         form_header;
  logic         bits_word;
  logic [4:0]   last_index;
  logic [4:0]   bits_words;               // ceil(B / 32)
  logic [31:0]  next_word;
  logic         bits_full_q;
  logic [31:0]  bits_word_q;

  assign bits_words = 5'((11'(fit_bit_count) + 11'd31) >> 5);
  assign last_index = (kind_q == SYNC) ? 5'd4 : 5'd4 + bits_words;

  assign accepted = word_valid_q && fifo_ready;
  assign start_sync = (kind_q == NONE) && pending_q;
  assign start_message = (kind_q == NONE) && !pending_q && fit_valid && !done_q;
  assign bits_word = (kind_q == MESSAGE) && (index_q >= 5'd5);
  assign form = (kind_q != NONE) && !settling_q && !formed_all_q && (!word_valid_q || accepted)
                && (!bits_word || bits_full_q) && !fifo_restart;
  assign form_header = form && (index_q == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_q <= NONE;
      index_q <= '0;
      formed_all_q <= 1'b0;
      settling_q <= 1'b0;
      settle_q <= '0;
      done_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      done_q <= 1'b0;

      if (fifo_restart) begin
        index_q <= '0;
        formed_all_q <= 1'b0;
        settling_q <= 1'b0;
        word_valid_q <= 1'b0;
      end else if (start_sync) begin
        kind_q <= SYNC;
        index_q <= '0;
      end else if (start_message) begin
        kind_q <= MESSAGE;
        index_q <= '0;
      end else if (settling_q) begin
        if (settle_q == 2'd0) begin
          settling_q <= 1'b0;
          formed_all_q <= 1'b0;
          kind_q <= NONE;
          done_q <= (kind_q == MESSAGE);
        end else begin
          settle_q <= settle_q - 2'd1;
        end
      end else begin
        if (form) begin
          word_valid_q <= 1'b1;
          index_q <= index_q + 5'd1;
          formed_all_q <= (index_q == last_index);
        end else if (accepted) begin
          word_valid_q <= 1'b0;
        end

        if (accepted && word_last_q) begin
          settling_q <= 1'b1;
          settle_q <= SETTLE_CYCLES;
        end
      end
    end
  end

  assign fifo_write = accepted;
  assign fifo_data = word_q;
  assign fifo_last = word_last_q;

  assign fit_ready = done_q;
  assign commit_valid = done_q;
  assign commit_slot = fit_slot;

  // LOST AND PENDING FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      if (fifo_restart) begin
        lost_q <= 1'b1;
      end else if (form_header) begin
        lost_q <= 1'b0;
      end

      // A mismatch in the cycle that starts the report is already in the values copied below.
      pending_q <= (pending_q || sync_report_valid) && !start_sync;
    end
  end

  // SNAPSHOTS
  logic        sync_clk;
  logic        counters_clk;
  logic [31:0] expected_q;
  logic [31:0] received_q;
  logic [23:0] counters_q;

  // The gate stays open in reset so that a reset held low from time zero still reaches these registers in
  // two-state simulation, where an asynchronous reset acts only on a clock edge or a falling reset.
  brx_icg u_sync_icg (
    .clk       (clk),
    .enable    (start_sync || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sync_clk)
  );

  brx_icg u_counters_icg (
    .clk       (clk),
    .enable    (form_header || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (counters_clk)
  );

  always_ff @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_q <= '0;
      received_q <= '0;
    end else begin
      expected_q <= sync_expected;
      received_q <= sync_received;
    end
  end

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      counters_q <= '0;
    end else begin
      counters_q <= {dropped_samples, dropped_packets, dropped_detections};
    end
  end

  // WORD SELECT
  logic [4:0] slot_wide;

  assign slot_wide = 5'(fit_slot);

  always_comb begin
    next_word = '0;
    if (kind_q == SYNC) begin
      case (index_q)
        5'd0: next_word = {8'hA2, 5'd0, lost_q, 18'd0};
        5'd1: next_word = expected_q;
        5'd2: next_word = received_q;
        5'd3: next_word = {counters_q, 8'd0};
        default: next_word = {16'd0, transform_cycles_max};
      endcase
    end else begin
      case (index_q)
        5'd0: next_word = {8'hA1, slot_wide[3:0], fit_skipped, lost_q, fit_lost_lock, slot_wide[4], 6'd0, fit_bit_count};
        5'd1: next_word = fit_start_tag;
        5'd2: next_word = fit_frequency;
        5'd3: next_word = fit_drift;
        5'd4: next_word = {counters_q, 2'd0, fit_entries};
        default: next_word = bits_word_q;
      endcase
    end
  end

  // WORD REGISTER
  // The gate stays open in reset, as the snapshot gates do.
  logic word_clk;

  brx_icg u_word_gate (
    .clk       (clk),
    .enable    (form || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_last_q <= 1'b0;
      word_q <= '0;
    end else begin
      word_q <= next_word;
      word_last_q <= (index_q == last_index);
    end
  end

  // DECODED BITS READER
  // Two 16-bit reads make one report word. A read is held until its set grants it, and its data is captured two
  // cycles after the grant. A half word that the lane never wrote is replaced by zeros. The reader runs only in a
  // message report, and it is cleared while the report settles or restarts, before the kind changes.
  logic             fetch_clk;
  logic [3:0]       fetch_word_q;
  logic             fetch_busy_q;
  logic             read_low_q;
  logic [8:0]       read_address_q;
  logic [SETS-1:0]  read_q;
  logic             granted;
  logic             low_needed;
  logic [2:0]       arrive1_q;            // valid, low half, last read of the word
  logic [2:0]       arrive2_q;
  logic [15:0]      capture_q [SETS];
  logic [15:0]      read_word;
  logic [3:0]       slot_row;
  int unsigned      slot_set;

  assign granted = |(read_q & bits_read_grant);
  assign low_needed = 11'(fit_bit_count) > {2'd0, fetch_word_q, 5'd16};
  assign slot_row = 4'(32'(fit_slot) % 16);
  assign slot_set = 32'(fit_slot) / 16;

  brx_icg u_fetch_gate (
    .clk       (clk),
    .enable    ((kind_q == MESSAGE) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word_q <= '0;
      fetch_busy_q <= 1'b0;
      read_low_q <= 1'b0;
      read_address_q <= '0;
      read_q <= '0;
      arrive1_q <= '0;
      arrive2_q <= '0;
      bits_full_q <= 1'b0;
      bits_word_q <= '0;
    end else if (settling_q || fifo_restart) begin
      fetch_word_q <= '0;
      fetch_busy_q <= 1'b0;
      read_low_q <= 1'b0;
      read_q <= '0;
      arrive1_q <= '0;
      arrive2_q <= '0;
      bits_full_q <= 1'b0;
    end else begin
      if (!fetch_busy_q && (5'(fetch_word_q) < bits_words)) begin
        fetch_busy_q <= 1'b1;
        read_low_q <= 1'b0;
        read_address_q <= {slot_row, fetch_word_q, 1'b0};
        for (int set = 0; set < SETS; set++) begin
          read_q[set] <= (slot_set == set);
        end
      end else if (granted) begin
        if (!read_low_q && low_needed) begin
          read_low_q <= 1'b1;
          read_address_q[0] <= 1'b1;
        end else begin
          read_q <= '0;
          fetch_word_q <= fetch_word_q + 4'd1;
        end
      end

      arrive1_q <= {granted, read_low_q, read_low_q || !low_needed};
      arrive2_q <= arrive1_q;

      if (arrive2_q[2]) begin
        if (arrive2_q[1]) begin
          bits_word_q[15:0] <= read_word;
        end else begin
          bits_word_q[31:16] <= read_word;
          bits_word_q[15:0] <= '0;
        end
        if (arrive2_q[0]) begin
          bits_full_q <= 1'b1;
        end
      end

      if (form && bits_word) begin
        bits_full_q <= 1'b0;
        fetch_busy_q <= 1'b0;
      end
    end
  end

  // One capture register per set stands at the memory with nothing in front of it.
  for (genvar set = 0; set < SETS; set++) begin : g_capture
    always_ff @(posedge fetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q[set] <= '0;
      end else begin
        capture_q[set] <= bits_read_data[set*16 +: 16];
      end
    end
  end

  assign read_word = capture_q[slot_set];
  assign bits_read = read_q;
  assign bits_read_address = {SETS{read_address_q}};

endmodule
