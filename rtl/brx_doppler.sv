// Least-squares Doppler fit of every ended message, in the order the messages end.
module brx_doppler #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [LANES-1:0]             end_valid,
  input  logic [LANES*3-1:0]           end_slot,
  input  logic [LANES*32-1:0]          end_start_tag,
  input  logic [LANES*10-1:0]          end_bit_count,
  input  logic [LANES*6-1:0]           end_entries,
  input  logic [LANES*16-1:0]          end_frequency,
  input  logic [LANES-1:0]             end_lost_lock,

  output logic [(LANES+1)/2-1:0]       entry_read,
  output logic [(LANES+1)/2*9-1:0]     entry_read_address,
  input  logic [(LANES+1)/2-1:0]       entry_read_grant,
  input  logic [(LANES+1)/2*32-1:0]    entry_read_data,

  output logic                         fit_valid,
  input  logic                         fit_ready,
  output logic [$clog2(8*LANES)-1:0]   fit_slot,
  output logic [31:0]                  fit_start_tag,
  output logic [9:0]                   fit_bit_count,
  output logic [5:0]                   fit_entries,
  output logic [31:0]                  fit_frequency,
  output logic [31:0]                  fit_drift,
  output logic                         fit_skipped,
  output logic                         fit_lost_lock
);

  localparam int SLOTS = 8 * LANES;
  localparam int SETS = (LANES + 1) / 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SET_BITS = (SETS > 1) ? $clog2(SETS) : 1;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // QUEUE GATE
  // The queue changes only when a message ends or the head is taken, and in reset, because in two-state simulation a
  // reset that is low from time zero acts only on a clock edge.
  logic queue_clk;
  logic pop;

  brx_icg u_queue_gate (
    .clk       (clk),
    .enable    ((|end_valid) || pop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  // END RECORDS
  // A slot has at most one message waiting, so each record is written only by its own lane and needs no input mux.
  logic [64:0] record [SLOTS];   // lost lock, frequency, entries, bit count, start tag

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_record
    localparam int LANE = slot / 8;
    localparam int LOCAL = slot % 8;

    logic        record_enable;
    logic        record_clk;
    logic [64:0] stored;

    assign record_enable = end_valid[LANE] && (end_slot[LANE*3 +: 3] == 3'(LOCAL));

    brx_icg u_icg (
      .clk       (clk),
      .enable    (record_enable),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= {end_lost_lock[LANE], end_frequency[LANE*16 +: 16], end_entries[LANE*6 +: 6],
                 end_bit_count[LANE*10 +: 10], end_start_tag[LANE*32 +: 32]};
    end

    assign record[slot] = stored;
  end

  // ORDER QUEUE
  // Events of one cycle are taken lower lane first.
  logic [SLOT_BITS-1:0]  order [SLOTS];
  logic [SLOT_BITS-1:0]  write_pointer;
  logic [SLOT_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0] queued;
  logic [SLOT_BITS-1:0]  write_position [LANES];
  logic [COUNT_BITS-1:0] write_count [LANES+1];

  function automatic logic [SLOT_BITS-1:0] wrap_add(input logic [SLOT_BITS-1:0] base, input logic [COUNT_BITS-1:0] step);
    logic [SLOT_BITS:0] sum;
    sum = (SLOT_BITS+1)'(base) + (SLOT_BITS+1)'(step);
    if (sum >= (SLOT_BITS+1)'(SLOTS)) begin
      sum = sum - (SLOT_BITS+1)'(SLOTS);
    end
    return sum[SLOT_BITS-1:0];
  endfunction

  assign write_count[0] = '0;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    assign write_count[lane+1] = write_count[lane] + COUNT_BITS'(end_valid[lane]);
    assign write_position[lane] = wrap_add(write_pointer, write_count[lane]);
  end

  always_ff @(posedge queue_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (end_valid[lane]) begin
        order[write_position[lane]] <= SLOT_BITS'({lane[7:0], end_slot[lane*3 +: 3]});
      end
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      write_pointer <= wrap_add(write_pointer, write_count[LANES]);
      if (pop) begin
        read_pointer <= wrap_add(read_pointer, COUNT_BITS'(1));
      end
      queued <= queued + write_count[LANES] - COUNT_BITS'(pop);
    end
  end

  // HEAD RECORD
  // The fit and the report use a copy of the head taken when a fit starts, because reading it through the queue
  // and the record file put two 16-way selects in front of the report's fetch control at two lanes. The copy holds
  // until the pop, since a slot has at most one message waiting.
  logic                 take;
  logic                 head_clk;
  logic [SLOT_BITS-1:0] head_slot;
  logic [64:0]          head_record;
  logic [SET_BITS-1:0]  head_set;
  logic [5:0]           head_entries;
  logic                 head_short;

  brx_icg u_head_icg (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_slot <= order[read_pointer];
    head_record <= record[order[read_pointer]];
  end

  assign head_entries = head_record[47:42];
  assign head_short = head_entries < 6'd2;

  if (SETS > 1) begin : g_head_set
    assign head_set = SET_BITS'(head_slot >> 4);
  end else begin : g_head_set_one
    assign head_set = 1'b0;
  end

  // FIT SEQUENCE
  typedef enum logic [3:0] {
    IDLE,
    TAKE,
    CLEAR,
    READ,
    WAIT,
    LOAD,
    ENTRY_MULTIPLY,
    TERM_LOAD,
    TERM_MULTIPLY,
    MAGNITUDE,
    DIVIDE,
    SIGN,
    DONE
  } fit_state_t;

  fit_state_t  state;
  logic [2:0]  term;            // product term of the numerators and the denominator, 0 to 5
  logic [5:0]  counter;         // entries read, then division steps
  logic [9:0]  entry_multiplier;
  logic [23:0] term_multiplier;
  logic        read_granted;
  logic        division_last;

  assign take = (state == IDLE) && (queued != '0);
  assign read_granted = entry_read_grant[head_set];
  assign division_last = (counter == 6'd26);
  assign pop = fit_valid && fit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      term <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (queued != '0) begin
            state <= TAKE;
          end
        end
        TAKE: state <= head_short ? DONE : CLEAR;
        CLEAR: state <= READ;
        READ: begin
          if (read_granted) begin
            state <= WAIT;
          end
        end
        WAIT: state <= LOAD;
        LOAD: state <= ENTRY_MULTIPLY;
        ENTRY_MULTIPLY: begin
          if (entry_multiplier[9:1] == 9'd0) begin
            if (counter == head_entries) begin
              state <= TERM_LOAD;
              term <= 3'd0;
            end else begin
              state <= READ;
            end
          end
        end
        TERM_LOAD: state <= TERM_MULTIPLY;
        TERM_MULTIPLY: begin
          if (term_multiplier[23:1] == 23'd0) begin
            if (term[0] && (term != 3'd1)) begin
              state <= MAGNITUDE;
            end else begin
              state <= TERM_LOAD;
              term <= term + 3'd1;
            end
          end
        end
        MAGNITUDE: state <= DIVIDE;
        DIVIDE: begin
          if (division_last) begin
            state <= SIGN;
          end
        end
        SIGN: begin
          if (term == 3'd5) begin
            state <= DONE;
          end else begin
            state <= TERM_LOAD;
            term <= term + 3'd1;
          end
        end
        DONE: begin
          if (fit_ready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // CLOCK GATES
  // Each register group of the fit has its own gate, so that holding a value needs no feedback mux.
  logic entry_phase;
  logic term_phase;
  logic fit_enable;
  logic fit_clk;
  logic entry_clk;
  logic term_clk;
  logic accumulator_clk;
  logic denominator_clk;
  logic drift_clk;

  assign entry_phase = (state == CLEAR) || (state == LOAD) || (state == ENTRY_MULTIPLY);
  assign term_phase = (state == TERM_LOAD) || (state == TERM_MULTIPLY);
  assign fit_enable = (state != IDLE) && (state != DONE);

  // The gate stays open in reset so that a reset held low from time zero still reaches these registers in
  // two-state simulation, where an asynchronous reset acts only on a clock edge or a falling reset.
  brx_icg u_fit_icg (
    .clk       (clk),
    .enable    (fit_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fit_clk)
  );

  brx_icg u_entry_icg (
    .clk       (clk),
    .enable    (entry_phase),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  brx_icg u_term_icg (
    .clk       (clk),
    .enable    (term_phase),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  brx_icg u_accumulator_icg (
    .clk       (clk),
    .enable    (term_phase || (state == MAGNITUDE) || (state == DIVIDE) || (state == SIGN)),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  brx_icg u_denominator_icg (
    .clk       (clk),
    .enable    ((state == TERM_LOAD) && (term == 3'd2)),
    .scan_en   (scan_en),
    .gated_clk (denominator_clk)
  );

  brx_icg u_drift_icg (
    .clk       (clk),
    .enable    ((state == TERM_LOAD) && (term == 3'd4)),
    .scan_en   (scan_en),
    .gated_clk (drift_clk)
  );

  // ENTRY READS
  logic [SETS-1:0] read_request;
  logic [8:0]      read_address;

  // No read is requested after the last entry, so the memory is enabled only for the reads that the fit uses.
  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      read_address <= 9'd0;
    end else begin
      if ((state == CLEAR) || ((state == ENTRY_MULTIPLY) && (entry_multiplier[9:1] == 9'd0)
                               && (counter != head_entries))) begin
        read_request <= SETS'(1) << head_set;
        read_address <= {4'(head_slot), (state == CLEAR) ? 5'd0 : counter[4:0]};
      end else if ((state == READ) && read_granted) begin
        read_request <= '0;
      end
    end
  end

  assign entry_read = read_request;
  assign entry_read_address = {SETS{read_address}};

  // Read data is captured with no logic in front, one register per set.
  logic [25:0] capture [SETS];
  logic [25:0] entry;

  for (genvar set = 0; set < SETS; set++) begin : g_capture
    always_ff @(posedge fit_clk) begin
      capture[set] <= {entry_read_data[set*32+16 +: 16], entry_read_data[set*32 +: 10]};
    end
  end

  assign entry = capture[head_set];

  always_ff @(posedge fit_clk) begin
    case (state)
      CLEAR:     counter <= 6'd0;
      LOAD:      counter <= counter + 6'd1;
      MAGNITUDE: counter <= 6'd0;
      DIVIDE:    counter <= counter + 6'd1;
      default: ;
    endcase
  end

  // SUMS OVER THE ENTRIES
  // Products t * t and t * d are formed one bit of t per cycle. Each entry's F enters as its offset d from the first
  // entry's F, modulo 2**16, so that a loop frequency that crosses fs/2 adds no step of 2**16 to the sums. The offset
  // is added to Sd in the first product cycle, from shifted_f, to keep the subtraction out of the adder's path.
  logic [14:0] sum_t;
  logic [20:0] sum_f;
  logic [23:0] sum_tt;
  logic [29:0] sum_tf;
  logic [18:0] shifted_t;
  logic [24:0] shifted_f;
  logic [15:0] reference;
  logic [15:0] offset;
  logic        take_entry;
  logic        take_first;
  logic        take_offset;
  logic        take_bit;
  logic        reference_clk;

  assign take_entry = (state == LOAD);
  assign take_bit = (state == ENTRY_MULTIPLY) && entry_multiplier[0];
  assign take_first = take_entry && (counter == 6'd0);
  assign offset = take_first ? 16'd0 : entry[25:10] - reference;

  brx_icg u_reference_icg (
    .clk       (clk),
    .enable    (take_first),
    .scan_en   (scan_en),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference <= entry[25:10];
  end

  always_ff @(posedge entry_clk) begin
    if (state == CLEAR) begin
      sum_t <= 15'd0;
      sum_f <= 21'd0;
      sum_tt <= 24'd0;
      sum_tf <= 30'd0;
    end else begin
      sum_t <= sum_t + (take_entry ? 15'(entry[9:0]) : 15'd0);
      sum_f <= sum_f + (take_offset ? shifted_f[20:0] : 21'd0);
      sum_tt <= sum_tt + (take_bit ? 24'(shifted_t) : 24'd0);
      sum_tf <= sum_tf + (take_bit ? 30'($signed(shifted_f)) : 30'd0);
    end

    take_offset <= take_entry;

    if (take_entry) begin
      entry_multiplier <= entry[9:0];
      shifted_t <= 19'(entry[9:0]);
      shifted_f <= 25'($signed(offset));
    end else begin
      entry_multiplier <= entry_multiplier >> 1;
      shifted_t <= shifted_t << 1;
      shifted_f <= shifted_f << 1;
    end
  end

  // NUMERATORS, DENOMINATOR AND DIVISION
  // Terms 0 and 1 give N * Stt - St * St, terms 2 and 3 give 256 * (N * Std - St * Sd), and terms 4 and 5 give
  // Sd * Stt - St * Std. The factor 256 is taken into the multipliers. Both quotients stay below 2**26 in magnitude
  // for t up to 512, so the division runs 27 steps on the magnitude and the sign is put back afterwards.
  logic [44:0] multiplicand;
  logic [54:0] accumulator;      // remainder in 54:27 and quotient in 26:0 while dividing
  logic [26:0] denominator;
  logic [26:0] drift;
  logic        negative;
  logic        subtract;
  logic        invert;
  logic [54:0] addend;
  logic [55:0] sum;
  logic [28:0] difference;

  always_ff @(posedge term_clk) begin
    if (state == TERM_LOAD) begin
      case (term)
        3'd0: begin
          multiplicand <= 45'(sum_tt);
          term_multiplier <= 24'(head_entries);
        end
        3'd1: begin
          multiplicand <= 45'(sum_t);
          term_multiplier <= 24'(sum_t);
        end
        3'd2: begin
          multiplicand <= 45'($signed(sum_tf));
          term_multiplier <= {10'd0, head_entries, 8'd0};
        end
        3'd3: begin
          multiplicand <= 45'($signed(sum_f));
          term_multiplier <= {1'b0, sum_t, 8'd0};
        end
        3'd4: begin
          multiplicand <= 45'($signed(sum_f));
          term_multiplier <= sum_tt;
        end
        default: begin
          multiplicand <= 45'($signed(sum_tf));
          term_multiplier <= 24'(sum_t);
        end
      endcase
    end else begin
      multiplicand <= multiplicand << 1;
      term_multiplier <= term_multiplier >> 1;
    end
  end

  // One adder serves the products and both negations, with the carry taken in below bit 0. The last sign step also
  // adds the first entry's F to the frequency quotient.
  assign subtract = (state == TERM_MULTIPLY) && term[0];
  assign invert = ((state == MAGNITUDE) && accumulator[54]) || ((state == SIGN) && negative);
  assign addend = ((state == TERM_MULTIPLY) && term_multiplier[0]) ? 55'($signed(multiplicand))
                : ((state == SIGN) && (term == 3'd5)) ? 55'($signed(reference)) : 55'd0;
  assign sum = {invert ? ~accumulator : accumulator, 1'b1} + {subtract ? ~addend : addend, subtract || invert};
  assign difference = {1'b0, accumulator[53:26]} - {2'b00, denominator};

  always_ff @(posedge accumulator_clk) begin
    if ((state == TERM_LOAD) && !term[0]) begin
      accumulator <= 55'd0;
    end else if (state == DIVIDE) begin
      accumulator <= difference[28] ? {accumulator[53:0], 1'b0} : {difference[27:0], accumulator[25:0], 1'b1};
    end else begin
      accumulator <= sum[55:1];
    end
  end

  always_ff @(posedge fit_clk) begin
    if (state == MAGNITUDE) begin
      negative <= accumulator[54];
    end
  end

  always_ff @(posedge denominator_clk) begin
    denominator <= accumulator[26:0];
  end

  always_ff @(posedge drift_clk) begin
    drift <= accumulator[26:0];
  end

  // RESULT
  // The frequency wraps modulo 2**16.
  logic [15:0] frequency;

  assign fit_valid = (state == DONE);
  assign fit_slot = head_slot;
  assign fit_start_tag = head_record[31:0];
  assign fit_bit_count = head_record[41:32];
  assign fit_entries = head_entries;
  assign fit_lost_lock = head_record[64];
  assign fit_skipped = head_short;
  assign frequency = head_short ? head_record[63:48] : accumulator[15:0];
  assign fit_frequency = 32'($signed(frequency));
  assign fit_drift = head_short ? 32'd0 : 32'($signed(drift));

endmodule
