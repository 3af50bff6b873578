// Input stream decoder, sample buffer and sample window counter.
module brx_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  input  logic         sweep_busy,
  input  logic [31:0]  time_now,

  output logic [6:0]   window_phase,
  output logic         sample_accept,
  output logic         sample_valid,
  output logic [11:0]  sample_i,
  output logic [11:0]  sample_q,
  output logic [31:0]  sample_tag,

  output logic         packet_valid,
  output logic [2:0]   packet_type,
  output logic [127:0] packet_data,

  output logic [7:0]   dropped_samples,
  output logic [7:0]   dropped_packets
);

  typedef enum logic [1:0] {
    IDLE,
    PAYLOAD,
    DISCARD
  } decode_state_t;

  localparam logic [2:0] TYPE_THRESHOLDS = 3'd1;

  // INPUT REGISTERS
  logic        ready_q;
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [31:0] beat_data_q;
  logic        beat_taken;
  logic        beat_clk;

  assign beat_taken = s_axis_tvalid && ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      ready_q <= !sweep_busy;
      beat_valid_q <= beat_taken;
    end
  end

  // Every gate of this unit stays open in reset, because in two-state simulation a reset that is low from time
  // zero acts only on a clock edge. The beat registers are read only while beat_valid_q is high.
  brx_icg u_beat_gate (
    .clk       (clk),
    .enable    (beat_taken || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_last_q <= 1'b0;
      beat_data_q <= '0;
    end else begin
      beat_last_q <= s_axis_tlast;
      beat_data_q <= s_axis_tdata;
    end
  end

  assign s_axis_tready = ready_q;

  // PACKET DECODER
  decode_state_t state_q;
  logic [2:0]    type_q;
  logic [1:0]    index_q;                 // payload beat within the packet
  logic [95:0]   payload_q;               // thresholds beats 1 to 3
  logic [2:0]    header_type;
  logic          header_known;
  logic          final_index;
  logic          last_sample;             // the beat ends a sample word
  logic          last_packet;             // the beat ends a whole packet
  logic          packet_end;
  logic          decoder_clk;

  assign header_type = beat_data_q[26:24];
  assign header_known = (beat_data_q[31:27] == 5'd0) && (header_type != 3'd0) && (header_type != 3'd7);
  assign final_index = (type_q == TYPE_THRESHOLDS) ? (index_q == 2'd3) : (index_q == 2'd0);

  assign last_sample = beat_last_q && (state_q == IDLE);
  assign last_packet = beat_last_q && (state_q == PAYLOAD) && final_index;
  assign sample_accept = beat_valid_q && last_sample;
  assign packet_end = beat_valid_q && last_packet;

  brx_icg u_decoder_gate (
    .clk       (clk),
    .enable    (beat_valid_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (decoder_clk)
  );

  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DISCARD;
      type_q <= '0;
      index_q <= '0;
      payload_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (!beat_last_q) begin
            type_q <= header_type;
            index_q <= '0;
            state_q <= header_known ? PAYLOAD : DISCARD;
          end
        end
        PAYLOAD: begin
          if (beat_last_q) begin
            state_q <= IDLE;
          end else if (final_index) begin
            state_q <= DISCARD;
          end else begin
            payload_q <= {beat_data_q, payload_q[95:32]};
            index_q <= index_q + 2'd1;
          end
        end
        default: begin
          if (beat_last_q) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The last beat is still in the input register when the packet ends, so it is passed on directly.
  assign packet_valid = packet_end;
  assign packet_type = type_q;
  assign packet_data[127:96] = beat_data_q;
  assign packet_data[95:32] = payload_q[95:32];
  assign packet_data[31:0] = (type_q == TYPE_THRESHOLDS) ? payload_q[31:0] : beat_data_q;

  // SAMPLE WINDOWS
  logic [6:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 7'd1;
    end
  end

  assign window_phase = phase_q;

  // SAMPLE BUFFER
  logic [1:0]  count_q;
  logic [55:0] entry0_q;                  // oldest sample: tag, I, Q
  logic [55:0] entry1_q;
  logic [55:0] incoming;
  logic        take;
  logic        buffer_full;
  logic        store;
  logic        store_entry0;
  logic        store_entry1;
  logic        entry0_clk;
  logic        entry1_clk;

  assign incoming = {time_now, beat_data_q[27:16], beat_data_q[11:0]};
  assign take = (phase_q == 7'd127) && (count_q != 2'd0);
  assign buffer_full = (count_q == 2'd2) && !take;
  assign store = sample_accept && !buffer_full;
  assign store_entry0 = store && (count_q == 2'd0 || (count_q == 2'd1 && take));
  assign store_entry1 = store && !store_entry0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (store && !take) begin
      count_q <= count_q + 2'd1;
    end else if (take && !store) begin
      count_q <= count_q - 2'd1;
    end
  end

  brx_icg u_entry0_gate (
    .clk       (clk),
    .enable    (take || store_entry0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  brx_icg u_entry1_gate (
    .clk       (clk),
    .enable    (store_entry1 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_q <= '0;
    end else begin
      entry0_q <= store_entry0 ? incoming : entry1_q;
    end
  end

  always_ff @(posedge entry1_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1_q <= '0;
    end else begin
      entry1_q <= incoming;
    end
  end

  // SAMPLE OUTPUT
  logic        sample_valid_q;
  logic [55:0] sample_word_q;
  logic        sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= take;
    end
  end

  brx_icg u_sample_gate (
    .clk       (clk),
    .enable    (take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_word_q <= '0;
    end else begin
      sample_word_q <= entry0_q;
    end
  end

  assign sample_valid = sample_valid_q;
  assign sample_tag = sample_word_q[55:24];
  assign sample_i = sample_word_q[23:12];
  assign sample_q = sample_word_q[11:0];

  // DROP COUNTERS
  // A drop is counted only on a valid beat, so the counters share the decoder's gate.
  logic [7:0] dropped_samples_q;
  logic [7:0] dropped_packets_q;

  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_samples_q <= '0;
      dropped_packets_q <= '0;
    end else begin
      if (last_sample && buffer_full && dropped_samples_q != 8'hFF) begin
        dropped_samples_q <= dropped_samples_q + 8'd1;
      end
      if (beat_last_q && !last_sample && !last_packet && dropped_packets_q != 8'hFF) begin
        dropped_packets_q <= dropped_packets_q + 8'd1;
      end
    end
  end

  assign dropped_samples = dropped_samples_q;
  assign dropped_packets = dropped_packets_q;

endmodule
