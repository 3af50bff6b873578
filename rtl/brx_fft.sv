// Detection transform with its block collection, memory sweep and threshold pass.
module brx_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] detect_threshold,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [6:0]  in_position,
  output logic        sweep_busy,
  output logic        pass_start,
  output logic        pass_end,
  output logic [11:0] frame,
  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [8:0]  bin_index,
  output logic [31:0] bin_power,
  output logic        bin_over,
  output logic [15:0] transform_cycles_max
);

  typedef enum logic [1:0] {
    SWEEP,
    IDLE,
    BUTTERFLY,
    THRESHOLD
  } state_t;

  localparam int QUEUE_DEPTH = 4;

  // SEQUENCER
  state_t      state;
  logic [3:0]  stage;               // pass 0 to 8
  logic [8:0]  butterfly;           // 256 is the drain slot of a pass
  logic [1:0]  phase;
  logic [9:0]  walk_index;          // sweep address, then threshold read index
  logic        collect_select;      // memory that collects, the other one works
  logic [2:0]  outstanding;
  logic [5:0]  token;
  logic [15:0] transform_cycles;

  logic        block_end;
  logic        engine_busy;
  logic        engine_active;
  logic        pass_done;
  logic        issue;
  logic        pop;
  logic        last_pop;

  assign block_end = in_valid && (in_position == 7'd127);
  assign engine_busy = (state == BUTTERFLY) || (state == THRESHOLD);
  assign pass_done = (phase == 2'd3) && (butterfly == 9'd256);
  assign issue = (state == THRESHOLD) && !phase[0] && !walk_index[9] && (outstanding < 3'(QUEUE_DEPTH));
  assign pop = bin_valid && bin_ready;
  assign last_pop = pop && (bin_index == 9'd511);
  assign sweep_busy = (state == SWEEP);

  // ENGINE CLOCK
  // The engine's registers take an edge only while it sweeps, transforms or reads the bins, and in the cycles of
  // the block end and of the pass end. The gate stays open in reset so that a reset held low from time zero still
  // reaches these registers in two-state simulation, where an asynchronous reset acts only on a clock edge or a
  // falling reset.
  logic engine_clk;

  assign engine_active = (state != IDLE) || block_end || pass_end;

  brx_icg u_engine_gate (
    .clk       (clk),
    .enable    (engine_active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      stage <= '0;
      butterfly <= '0;
      phase <= '0;
      walk_index <= '0;
    end else if (state == SWEEP) begin
      walk_index <= walk_index + 10'd1;
      if (walk_index == 10'd511) begin
        state <= IDLE;
      end
    end else if (block_end) begin
      state <= BUTTERFLY;
      stage <= '0;
      butterfly <= '0;
      phase <= '0;
      walk_index <= '0;
    end else if (state == BUTTERFLY) begin
      phase <= phase + 2'd1;
      if (pass_done) begin
        butterfly <= '0;
        stage <= stage + 4'd1;
        if (stage == 4'd8) begin
          state <= THRESHOLD;
        end
      end else if (phase == 2'd3) begin
        butterfly <= butterfly + 9'd1;
      end
    end else if (state == THRESHOLD) begin
      if (issue) begin
        phase <= 2'd1;
      end
      if (phase[0]) begin
        phase <= 2'd0;
        walk_index <= walk_index + 10'd1;
      end
      if (last_pop) begin
        state <= IDLE;
      end
    end
  end

  // PASS MARKERS AND TRANSFORM CYCLES
  // The count also runs in the sweep and in the cycle of the pass end, which is harmless because it restarts at
  // every block end and is only read at the pass end.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_end <= 1'b0;
      transform_cycles <= '0;
    end else begin
      pass_start <= (state == BUTTERFLY) && pass_done && (stage == 4'd8);
      pass_end <= (state == THRESHOLD) && last_pop;
      if (block_end) begin
        transform_cycles <= 16'd1;
      end else if (transform_cycles != 16'hffff) begin
        transform_cycles <= transform_cycles + 16'd1;
      end
    end
  end

  // ROLES, FRAME AND TRANSFORM FIGURE
  logic block_clk;

  brx_icg u_block_gate (
    .clk       (clk),
    .enable    (block_end || pass_end || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_select <= 1'b0;
      frame <= '0;
      transform_cycles_max <= '0;
    end else begin
      if (block_end) begin
        collect_select <= !collect_select;
        frame <= frame + 12'd1;
      end
      if (pass_end && (transform_cycles > transform_cycles_max)) begin
        transform_cycles_max <= transform_cycles;
      end
    end
  end

  // BUTTERFLY ADDRESSES
  logic [7:0] group_mask;
  logic [7:0] address_index;
  logic [8:0] address_a;
  logic [8:0] address_b;
  logic [7:0] twiddle_index;

  assign group_mask = 8'((9'd1 << stage) - 9'd1);
  assign address_index = phase[1] ? 8'(butterfly - 9'd1) : butterfly[7:0];
  assign address_a = {address_index & ~group_mask, 1'b0} | {1'b0, address_index & group_mask};
  assign address_b = address_a | (9'd1 << stage);
  assign twiddle_index = (address_index & group_mask) << (4'd8 - stage);

  // WORK MEMORY OPERATION
  // Phases 0 and 1 read B and then A of butterfly n, phases 2 and 3 write A' and B' of butterfly n - 1.
  logic        work_enable;
  logic        work_write;
  logic [8:0]  work_address;
  logic [31:0] work_data;
  logic [15:0] round_plus;
  logic [15:0] round_minus;

  logic [15:0] pipe_round_a_i;
  logic [15:0] pipe_round_b_i;
  logic [15:0] pipe_round_b_q;

  always_comb begin
    work_enable = 1'b0;
    work_write = 1'b0;
    work_address = address_a;
    work_data = {pipe_round_b_i, pipe_round_b_q};
    if (state == BUTTERFLY) begin
      case (phase)
        2'd0: begin
          work_enable = !butterfly[8];
          work_address = address_b;
        end
        2'd1: begin
          work_enable = !butterfly[8];
        end
        2'd2: begin
          work_enable = (butterfly != 9'd0);
          work_write = 1'b1;
          work_data = {pipe_round_a_i, round_plus};
        end
        default: begin
          work_enable = (butterfly != 9'd0);
          work_write = 1'b1;
          work_address = address_b;
        end
      endcase
    end else if (state == THRESHOLD) begin
      work_enable = issue || phase[0];
      work_write = phase[0];
      work_address = walk_index[8:0];
      work_data = '0;
    end
  end

  // MEMORY INPUT REGISTERS
  // The sweep writes both memories, a sample goes to the collect memory and the engine owns the other one. Address
  // and data load only for an access, and the write enable is low between accesses, so the macro's inputs stay
  // still while it is idle.
  logic [8:0]  in_address;
  logic [1:0]  mem_enable;
  logic [1:0]  mem_write;
  logic [31:0] mem_read_data [2];

  assign in_address = {in_position[0], in_position[1], in_position[2], in_position[3], in_position[4],
                       in_position[5], in_position[6], 2'b00};

  for (genvar m = 0; m < 2; m++) begin : g_mem
    logic        collect;
    logic        request;
    logic        input_clk;
    logic [8:0]  mem_address;
    logic [31:0] mem_write_data;

    assign collect = (collect_select == 1'(m));
    assign request = (state == SWEEP) || (in_valid && collect) || (!collect && work_enable);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable[m] <= 1'b0;
        mem_write[m] <= 1'b0;
      end else begin
        mem_enable[m] <= request;
        mem_write[m] <= request && ((state == SWEEP) || collect || work_write);
      end
    end

    brx_icg u_input_gate (
      .clk       (clk),
      .enable    (request || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_address <= '0;
        mem_write_data <= '0;
      end else if (state == SWEEP) begin
        mem_address <= walk_index[8:0];
        mem_write_data <= '0;
      end else if (collect) begin
        mem_address <= in_address;
        mem_write_data <= {in_i, in_q};
      end else begin
        mem_address <= work_address;
        mem_write_data <= work_data;
      end
    end
  end

  brx_sram_1p_512x32 u_mem0 (
    .clk        (clk),
    .enable     (mem_enable[0]),
    .write      (mem_write[0]),
    .address    (g_mem[0].mem_address),
    .write_data (g_mem[0].mem_write_data),
    .read_data  (mem_read_data[0])
  );

  brx_sram_1p_512x32 u_mem1 (
    .clk        (clk),
    .enable     (mem_enable[1]),
    .write      (mem_write[1]),
    .address    (g_mem[1].mem_address),
    .write_data (g_mem[1].mem_write_data),
    .read_data  (mem_read_data[1])
  );

  // READ CAPTURE
  // The capture registers skip the edge after phase 3, so that B stays in them for both product cycles
  // and A for both rounding cycles. The read data of the memory holds A until the next read. Only the work
  // memory is read, so only its capture register takes the edge.
  logic        capture_enable;
  logic        capture0_clk;
  logic        capture1_clk;
  logic [31:0] capture0;
  logic [31:0] capture1;
  logic        select_capture0;
  logic        select_capture1;
  logic [15:0] work_i;
  logic [15:0] work_q;

  assign capture_enable = engine_busy && !((state == BUTTERFLY) && (phase == 2'd3));

  brx_icg u_capture0_gate (
    .clk       (clk),
    .enable    (capture_enable && collect_select),
    .scan_en   (scan_en),
    .gated_clk (capture0_clk)
  );

  brx_icg u_capture1_gate (
    .clk       (clk),
    .enable    (capture_enable && !collect_select),
    .scan_en   (scan_en),
    .gated_clk (capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    capture0 <= mem_read_data[0];
  end

  always_ff @(posedge capture1_clk) begin
    capture1 <= mem_read_data[1];
  end

  // Role copies one cycle late, so that the operand select has a light load of its own.
  always_ff @(posedge engine_clk) begin
    select_capture0 <= collect_select;
    select_capture1 <= !collect_select;
  end

  assign work_i = ({16{select_capture0}} & capture0[31:16]) | ({16{select_capture1}} & capture1[31:16]);
  assign work_q = ({16{select_capture0}} & capture0[15:0]) | ({16{select_capture1}} & capture1[15:0]);

  // TWIDDLES AND WEIGHTS
  // The weights are WR and -WI for the I products, then WI and WR for the Q products, so the second stage
  // only adds. The threshold pass loads the bin itself, and the same products give its squares.
  logic [7:0]  twiddle_address;
  logic [15:0] table_real;
  logic [15:0] table_imag;
  logic [15:0] pipe_weight_i;
  logic [15:0] pipe_weight_q;

  brx_twiddle_rom u_twiddle_rom (
    .address   (twiddle_address),
    .real_part (table_real),
    .imag_part (table_imag)
  );

  always_ff @(posedge engine_clk) begin
    if (phase == 2'd1) begin
      twiddle_address <= twiddle_index;
    end
    if (state == THRESHOLD) begin
      pipe_weight_i <= work_i;
      pipe_weight_q <= work_q;
    end else if (phase == 2'd2) begin
      pipe_weight_i <= table_real;
      pipe_weight_q <= -table_imag;
    end else if (phase == 2'd3) begin
      pipe_weight_i <= table_imag;
      pipe_weight_q <= table_real;
    end
  end

  // PRODUCTS, FIRST STAGE
  // Each 16x16 product is split into the low and high bytes of its weight. A butterfly uses only the products
  // taken at the ends of phases 3 and 0, B with each weight pair, while the threshold pass uses every one.
  logic        product_clk;
  logic [23:0] pipe_product_i_low;
  logic [23:0] pipe_product_i_high;
  logic [23:0] pipe_product_q_low;
  logic [23:0] pipe_product_q_high;

  brx_icg u_product_gate (
    .clk       (clk),
    .enable    ((state == THRESHOLD) || ((state == BUTTERFLY) && (phase[0] == phase[1]))),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    pipe_product_i_low <= 24'($signed(work_i) * $signed({1'b0, pipe_weight_i[7:0]}));
    pipe_product_i_high <= 24'($signed(work_i) * $signed(pipe_weight_i[15:8]));
    pipe_product_q_low <= 24'($signed(work_q) * $signed({1'b0, pipe_weight_q[7:0]}));
    pipe_product_q_high <= 24'($signed(work_q) * $signed(pipe_weight_q[15:8]));
  end

  // PRODUCTS, SECOND STAGE
  logic [31:0] pipe_sum;

  always_ff @(posedge engine_clk) begin
    pipe_sum <= {pipe_product_i_high, 8'd0} + {{8{pipe_product_i_low[23]}}, pipe_product_i_low} +
                {pipe_product_q_high, 8'd0} + {{8{pipe_product_q_low[23]}}, pipe_product_q_low};
  end

  // ROUNDING
  // I is rounded in phase 1 and Q in phase 2, both butterfly outputs at once. Three quarters of every block
  // are zero, so no component grows past about 11,600 after pass 1 and the clamp to 16 bits is left out.
  function automatic logic [15:0] halve(input logic [31:0] value);
    logic round_up;
    round_up = value[15] && ((value[14:0] != '0) || value[16]);
    halve = value[31:16] + 16'(round_up);
  endfunction

  logic [15:0] round_a;
  logic [31:0] scaled_a;
  logic [31:0] round_sum;
  logic [31:0] round_difference;

  assign round_a = phase[1] ? work_q : work_i;
  assign scaled_a = {round_a[15], round_a, 15'd0};
  assign round_sum = scaled_a + pipe_sum;
  assign round_difference = scaled_a - pipe_sum;
  assign round_plus = halve(round_sum);
  assign round_minus = halve(round_difference);

  logic round_clk;

  brx_icg u_round_gate (
    .clk       (clk),
    .enable    ((state == BUTTERFLY) && (phase[0] != phase[1])),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (phase[0]) begin
      pipe_round_a_i <= round_plus;
      pipe_round_b_i <= round_minus;
    end else begin
      pipe_round_b_q <= round_minus;
    end
  end

  // THRESHOLD PASS QUEUE
  // Reads stop when the queue could not take every bin in flight, so bin_ready never stalls the pipeline.
  logic [31:0] queue_power [QUEUE_DEPTH];
  logic        queue_over [QUEUE_DEPTH];
  logic        queue_valid [QUEUE_DEPTH];
  logic        push;
  logic        power_over;

  assign push = token[5];
  assign power_over = pipe_sum > detect_threshold;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
      outstanding <= '0;
      bin_index <= '0;
    end else begin
      token <= {token[4:0], issue};
      if (issue && !pop) begin
        outstanding <= outstanding + 3'd1;
      end else if (pop && !issue) begin
        outstanding <= outstanding - 3'd1;
      end
      if (pop) begin
        bin_index <= bin_index + 9'd1;
      end
    end
  end

  logic queue_clk;

  brx_icg u_queue_gate (
    .clk       (clk),
    .enable    (push || pop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  logic [31:0] kept_power [QUEUE_DEPTH];
  logic        kept_over [QUEUE_DEPTH];
  logic        kept_valid [QUEUE_DEPTH];

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
      kept_power[e] = pop ? queue_power[e + 1] : queue_power[e];
      kept_over[e] = pop ? queue_over[e + 1] : queue_over[e];
      kept_valid[e] = pop ? queue_valid[e + 1] : queue_valid[e];
    end
    kept_power[QUEUE_DEPTH - 1] = queue_power[QUEUE_DEPTH - 1];
    kept_over[QUEUE_DEPTH - 1] = queue_over[QUEUE_DEPTH - 1];
    kept_valid[QUEUE_DEPTH - 1] = queue_valid[QUEUE_DEPTH - 1] && !pop;
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_power[e] <= '0;
        queue_over[e] <= 1'b0;
        queue_valid[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (push && !kept_valid[e] && ((e == 0) || kept_valid[(e + QUEUE_DEPTH - 1) % QUEUE_DEPTH])) begin
          queue_power[e] <= pipe_sum;
          queue_over[e] <= power_over;
          queue_valid[e] <= 1'b1;
        end else begin
          queue_power[e] <= kept_power[e];
          queue_over[e] <= kept_over[e];
          queue_valid[e] <= kept_valid[e];
        end
      end
    end
  end

  assign bin_valid = queue_valid[0];
  assign bin_power = queue_power[0];
  assign bin_over = queue_over[0];

  // CHECKS
  overrun_check: assert property (@(posedge clk) disable iff (!rst_n) !(block_end && engine_busy))
    else $error("brx_fft: block ended while the previous transform was running");

  headroom_check: assert property (@(posedge clk) disable iff (!rst_n)
    (state == BUTTERFLY) && (phase inside {2'd1, 2'd2}) && (butterfly != 9'd0) |->
      (round_sum[31:30] == {2{round_sum[31]}}) && (round_difference[31:30] == {2{round_difference[31]}}))
    else $error("brx_fft: butterfly output outside 16 bits");

endmodule
