`timescale 1ns / 1ps

module lane_check #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  window_phase,
  input  logic [3:0]  loop_kp,
  input  logic [3:0]  loop_ki,
  input  logic [3:0]  loop_kt,
  input  logic [22:0] bit_rate,
  input  logic [31:0] lock_threshold,
  input  logic [7:0]  loss_count,
  input  logic [7:0]  doppler_interval,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [31:0] in_tag,
  input  logic [6:0]  in_position,
  input  logic        claim_valid,
  input  logic [2:0]  claim_slot,
  input  logic [8:0]  claim_bin,
  output logic        end_valid,
  output logic [2:0]  end_slot
);

  // LANE AND MEMORY
  logic        state_enable;
  logic        state_write;
  logic [6:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_read_data;
  logic        bits_write;
  logic [8:0]  bits_address;
  logic [15:0] bits_write_data;
  logic        entry_write;
  logic [8:0]  entry_address;
  logic [31:0] entry_write_data;
  logic [31:0] end_start_tag;
  logic [9:0]  end_bit_count;
  logic [5:0]  end_entries;
  logic [15:0] end_frequency;
  logic        end_lost_lock;

  brx_lane #(
    .LANE (LANE)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .window_phase     (window_phase),
    .loop_kp          (loop_kp),
    .loop_ki          (loop_ki),
    .loop_kt          (loop_kt),
    .bit_rate         (bit_rate),
    .lock_threshold   (lock_threshold),
    .loss_count       (loss_count),
    .doppler_interval (doppler_interval),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .in_tag           (in_tag),
    .in_position      (in_position),
    .claim_valid      (claim_valid),
    .claim_slot       (claim_slot),
    .claim_bin        (claim_bin),
    .state_enable     (state_enable),
    .state_write      (state_write),
    .state_address    (state_address),
    .state_write_data (state_write_data),
    .state_read_data  (state_read_data),
    .bits_write       (bits_write),
    .bits_address     (bits_address),
    .bits_write_data  (bits_write_data),
    .entry_write      (entry_write),
    .entry_address    (entry_address),
    .entry_write_data (entry_write_data),
    .bin_report_valid (),
    .bin_report_slot  (),
    .bin_report_bin   (),
    .block_end        (),
    .end_valid        (end_valid),
    .end_slot         (end_slot),
    .end_start_tag    (end_start_tag),
    .end_bit_count    (end_bit_count),
    .end_entries      (end_entries),
    .end_frequency    (end_frequency),
    .end_lost_lock    (end_lost_lock)
  );

  // The read data holds until the next read, as the kit's macro gives it.
  logic [63:0] memory [256];

  initial begin
    for (int address = 0; address < 256; address++) begin
      memory[address] = {$urandom(), $urandom()};
    end
  end

  always @(posedge clk) begin
    if (state_enable && state_write) begin
      memory[{1'(LANE), state_address}] <= state_write_data;
    end else if (state_enable) begin
      state_read_data <= memory[{1'(LANE), state_address}];
    end
  end

  // ARITHMETIC
  localparam longint MASK24 = 64'hff_ffff;
  localparam longint HALF = 64'h80_0000;
  localparam int NONE = 0;
  localparam int ADVANCE = 1;
  localparam int RETARD = 2;
  localparam int SLIP = 3;

  int sine_table [256];

  initial begin
    for (int k = 0; k < 256; k++) begin
      sine_table[k] = int'($floor(8191.0 * $sin(2.0 * 3.141592653589793 * (k + 0.5) / 1024.0) + 0.5));
    end
  end

  function automatic longint sine(longint index);
    int k;
    k = int'(index % 256);
    case (int'((index / 256) % 4))
      0: return sine_table[k];
      1: return sine_table[255 - k];
      2: return -sine_table[k];
      default: return -sine_table[255 - k];
    endcase
  endfunction

  function automatic longint rhe(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      return quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint sat16(longint value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint low;
    low = value & ((longint'(1) <<< bits) - 1);
    return low[bits - 1] ? low - (longint'(1) <<< bits) : low;
  endfunction

  function automatic longint ones_magnitude(longint value);
    return (value >= 0) ? value : -1 - value;
  endfunction

  // REFERENCE SLOTS
  typedef struct {
    bit          running;
    bit          restarted;
    bit          ended_full;
    int          ended_sample;
    longint      phase;
    longint      frequency;
    longint      clock;
    longint      data_sum;
    longint      lock_sum;
    longint      timing_sum;
    longint      centre_sum;
    int          control;
    int          misses;
    int          bits;
    int          unlocked;
    int          entries;
    longint      pending;
    logic [31:0] tag;
    bit          previous_half;
    bit          previous_slip;
  } slot_t;

  // The word being decoded sits from bit 15 down, zeros below its last bit.
  function automatic logic [15:0] pending_field(slot_t slot);
    int placed;
    placed = (slot.bits == 0) ? 0 : (slot.bits - 1) % 16 + 1;
    return 16'((slot.pending & ((64'd1 << placed) - 1)) << (16 - placed));
  endfunction

  function automatic logic [63:0] word_value(slot_t slot, int word);
    case (word)
      0: return {16'(slot.lock_sum), 24'(slot.clock), 24'(slot.phase)};
      1: return {12'(slot.lock_sum >>> 16), 28'(slot.data_sum), 24'(slot.frequency)};
      2: return {3'd0, 6'(slot.entries), 4'(slot.misses), 10'(slot.bits), 20'(slot.centre_sum), 21'(slot.timing_sum)};
      default: return {6'd0, 10'(slot.unlocked), pending_field(slot), slot.tag};
    endcase
  endfunction

  function automatic string field_differences(int word, logic [63:0] seen, logic [63:0] expected);
    string text;
    logic [63:0] difference;
    difference = seen ^ expected;
    text = "";
    case (word)
      0: begin
        if (difference[23:0] != 0) text = {text, " phase"};
        if (difference[47:24] != 0) text = {text, " bit-clock"};
        if (difference[63:48] != 0) text = {text, " lock-sum"};
      end
      1: begin
        if (difference[23:0] != 0) text = {text, " frequency"};
        if (difference[51:24] != 0) text = {text, " data-sum"};
        if (difference[63:52] != 0) text = {text, " lock-sum"};
      end
      2: begin
        if (difference[20:0] != 0) text = {text, " timing-sum"};
        if (difference[40:21] != 0) text = {text, " centre-sum"};
        if (difference[50:41] != 0) text = {text, " bit-count"};
        if (difference[54:51] != 0) text = {text, " miss-count"};
        if (difference[60:55] != 0) text = {text, " entries"};
        if (difference[63:61] != 0) text = {text, " unused"};
      end
      default: begin
        if (difference[31:0] != 0) text = {text, " start-tag"};
        if (difference[47:32] != 0) text = {text, " pending-bits"};
        if (difference[57:48] != 0) text = {text, " unlocked-run"};
        if (difference[63:58] != 0) text = {text, " unused"};
      end
    endcase
    return text;
  endfunction

  // Notes that mark the three delicate cases in messages and figures.
  localparam int NOTE_RESTART = 1;
  localparam int NOTE_SLIP = 2;
  localparam int NOTE_EARLY_END = 4;
  localparam int NOTE_AFTER_SLIP = 8;

  function automatic string note_text(int note);
    string text;
    text = "";
    if (note & NOTE_RESTART) text = {text, " [claim after a 512-bit end]"};
    if (note & NOTE_SLIP) text = {text, " [slip in a first half]"};
    if (note & NOTE_AFTER_SLIP) text = {text, " [sample after a slip]"};
    if (note & NOTE_EARLY_END) text = {text, " [bit end on the first second-half sample]"};
    return text;
  endfunction

  typedef struct {
    bit          active;
    bit          write;
    int          word;
    int          slot;
    int          sample;
    logic [63:0] data;
    longint      clock_before;
    longint      step;
    string       reason;
    int          note;
  } access_t;

  typedef struct {
    int          address;
    logic [31:0] data;
    logic [31:0] mask;
    int          slot;
    int          sample;
    int          note;
  } store_t;

  typedef struct {
    int          slot;
    int          sample;
    logic [31:0] tag;
    int          bits;
    int          entries;
    logic [15:0] frequency;
    bit          lost;
    int          note;
  } end_t;

  slot_t   slots [8];
  bit      claim_pending [8];
  int      claim_pending_bin [8];
  access_t schedule [longint];
  store_t  words_expected [$];
  store_t  entries_expected [$];
  end_t    ends_expected [$];
  longint  cycle = 0;
  int      sample = 0;

  // FIGURES AND ERRORS
  localparam int RULES = 12;
  int errors = 0;
  int rule_errors [RULES];
  int reads [4];
  int writes [4];
  int claims_taken = 0;
  int restart_claims = 0;
  int restart_ends = 0;
  int slips_first_half = 0;
  int early_ends = 0;
  int early_ends_after_slip = 0;
  int ends_seen = 0;
  int words_seen = 0;
  int entries_seen = 0;

  function automatic string rule_name(int rule);
    case (rule)
      0: return "access off the lane's parity";
      1: return "access with no slot window";
      2: return "access to the wrong slot, word or direction";
      3: return "skipped access made";
      4: return "access missing";
      5: return "word written with a wrong value";
      6: return "decoded word";
      7: return "Doppler entry";
      8: return "end event";
      9: return "store after its end event";
      10: return "expected event never seen";
      default: return "bit clock step";
    endcase
  endfunction

  // Only the first error of each rule is printed.
  function automatic void fail(int rule, string text);
    errors++;
    rule_errors[rule]++;
    if (rule_errors[rule] == 1) begin
      $display("ERROR lane %0d cycle %0d: %s", LANE, cycle, text);
    end
  endfunction

  // SAMPLE REFERENCE
  // Runs the eight slots on one sample as the specification's steps give them, and schedules the slot windows:
  // reads on ticks 0, 2, 4 and 6 of a slot's window, write-backs on ticks 8 to 14 of the next slot's window.
  localparam int READ_TICK [4] = '{0, 4, 2, 6};
  localparam int WRITE_TICK [4] = '{12, 10, 14, 8};

  function automatic void schedule_access(longint at, bit active, bit write, int word, int slot, logic [63:0] data,
                                          longint clock_before, longint step, string reason, int note);
    access_t access;
    access.active = active;
    access.write = write;
    access.word = word;
    access.slot = slot;
    access.sample = sample;
    access.data = data;
    access.clock_before = clock_before;
    access.step = step;
    access.reason = reason;
    access.note = note;
    schedule[at] = access;
  endfunction

  function automatic void take_sample();
    longint y_i;
    longint y_q;
    y_i = longint'($signed(in_i));
    y_q = longint'($signed(in_q));

    if (in_position == 7'd0) begin
      for (int l = 0; l < 8; l++) begin
        if (claim_pending[l]) begin
          slot_t slot;
          slot = slots[l];
          slot.restarted = slot.ended_full && slot.ended_sample == sample - 1;
          slot.running = 1'b1;
          slot.ended_full = 1'b0;
          slot.phase = 0;
          slot.frequency = longint'(claim_pending_bin[l]) * 32768;
          slot.clock = 0;
          slot.data_sum = 0;
          slot.lock_sum = 0;
          slot.timing_sum = 0;
          slot.centre_sum = 0;
          slot.control = NONE;
          slot.misses = 0;
          slot.bits = 0;
          slot.unlocked = 0;
          slot.entries = 0;
          slot.pending = 0;
          slot.tag = in_tag;
          slot.previous_half = 1'b0;
          slot.previous_slip = 1'b0;
          slots[l] = slot;
        end
      end
    end

    for (int l = 0; l < 8; l++) begin
      slot_t  slot;
      bit     claimed;
      bit     half;
      bit     slip;
      bit     bit_end;
      int     note;
      longint window;
      longint cosine_value;
      longint sine_value;
      longint z_i;
      longint z_q;
      longint error;
      longint v;
      longint step;
      longint total;
      longint clock_before;
      int     eighth;

      slot = slots[l];
      clock_before = slot.clock;
      step = 0;
      claimed = claim_pending[l] && in_position == 7'd0;
      claim_pending[l] = claimed ? 1'b0 : claim_pending[l];
      window = cycle + 1 + LANE + 16 * l;
      half = 1'b0;
      slip = 1'b0;
      bit_end = 1'b0;
      note = (claimed && slot.restarted) ? NOTE_RESTART : 0;

      if (slot.running) begin
        // mixer and loop
        cosine_value = sine(((slot.phase >> 14) + 256) % 1024);
        sine_value = sine(slot.phase >> 14);
        z_i = sat16(rhe(y_i * cosine_value, 13) + rhe(y_q * sine_value, 13));
        z_q = sat16(rhe(y_q * cosine_value, 13) - rhe(y_i * sine_value, 13));
        error = z_q * 256;
        slot.frequency = (slot.frequency + (error >>> loop_ki)) & MASK24;
        slot.phase = (slot.phase + slot.frequency + (error >>> loop_kp)) & MASK24;

        // half-bit sums
        half = slot.clock[23];
        eighth = int'(slot.clock >> 21);
        v = z_q >>> 6;
        slot.data_sum = wrap(slot.data_sum + (half ? -z_q : z_q), 28);
        slot.lock_sum = wrap(slot.lock_sum + z_i, 28);
        if (eighth == 4 || eighth == 5) slot.timing_sum = wrap(slot.timing_sum - v, 21);
        if (eighth == 6 || eighth == 7) slot.timing_sum = wrap(slot.timing_sum + v, 21);
        if (eighth == 5 || eighth == 6) slot.centre_sum = wrap(slot.centre_sum + v, 20);

        // bit clock
        step = longint'(bit_rate);
        if (loop_kt != 4'd0) begin
          if (slot.control == SLIP) begin
            step = longint'(bit_rate) + HALF;
            slot.control = NONE;
            slip = 1'b1;
          end else if (!half && slot.control == ADVANCE) begin
            step = longint'(bit_rate) + (longint'(bit_rate) >> loop_kt);
          end else if (!half && slot.control == RETARD) begin
            step = longint'(bit_rate) - (longint'(bit_rate) >> loop_kt);
          end
        end
        total = slot.clock + step;
        slot.clock = total & MASK24;
        bit_end = half && total > MASK24;

        if (slip && !half) begin
          note |= NOTE_SLIP;
          slips_first_half++;
        end
        if (slot.previous_slip) begin
          note |= NOTE_AFTER_SLIP;
        end
        if (bit_end && !slot.previous_half) begin
          note |= NOTE_EARLY_END;
          early_ends++;
          early_ends_after_slip += slot.previous_slip;
        end

        if (bit_end) begin
          bit     decision;
          bit     miss;
          bit     centred;
          longint level;
          longint against;
          longint timing_error;
          decision = slot.data_sum >= 0;
          slot.bits++;
          slot.pending = ((slot.pending << 1) | decision) & 64'hffff;
          slot.unlocked = (slot.lock_sum >= longint'($signed(lock_threshold))) ? 0 : slot.unlocked + 1;
          if (loop_kt != 4'd0) begin
            timing_error = decision ? slot.timing_sum : -slot.timing_sum;
            slot.control = (timing_error > 0) ? ADVANCE : (timing_error < 0) ? RETARD : NONE;
            level = ones_magnitude(slot.data_sum);
            against = decision ? -1 - slot.centre_sum : slot.centre_sum;
            miss = against <= (level >> 9) && ones_magnitude(slot.timing_sum) <= (level >> 9);
            centred = !miss && against >= (level >> 7);
            if (miss && slot.misses == 0) begin
              slot.misses = 8;
            end else if (miss) begin
              slot.misses = 0;
              slot.control = SLIP;
            end else if (centred && slot.misses > 0) begin
              slot.misses--;
            end
          end else begin
            slot.control = NONE;
            slot.misses = 0;
          end
          slot.data_sum = 0;
          slot.lock_sum = 0;
          slot.timing_sum = 0;
          slot.centre_sum = 0;

          // stores
          if (slot.bits % 16 == 0) begin
            words_expected.push_back(store_t'{32 * (8 * LANE + l) + slot.bits / 16 - 1, 32'(slot.pending), 32'hffff, l,
                                       sample, note});
          end
          if (doppler_interval != 8'd0 && slot.bits % doppler_interval == 0 && slot.entries < 32) begin
            entries_expected.push_back(store_t'{32 * (8 * LANE + l) + slot.entries,
                                         {16'(slot.frequency >> 8), 6'd0, 10'(slot.bits)}, 32'hffff_03ff, l,
                                         sample, note});
            slot.entries++;
          end

          // message end
          if (slot.bits == 512 || (loss_count != 8'd0 && slot.unlocked == int'(loss_count))) begin
            int partial;
            partial = slot.bits % 16;
            if (partial != 0) begin
              words_expected.push_back(store_t'{32 * (8 * LANE + l) + slot.bits / 16,
                                         32'((slot.pending & ((64'd1 << partial) - 1)) << (16 - partial)), 32'hffff,
                                         l, sample, note});
            end
            ends_expected.push_back(end_t'{l, sample, slot.tag, slot.bits, slot.entries, 16'(slot.frequency >> 8),
                                      slot.bits != 512, note | (slot.restarted ? NOTE_RESTART : 0)});
            slot.running = 1'b0;
            slot.ended_full = slot.bits == 512;
            slot.ended_sample = sample;
          end
        end

        slot.previous_half = half;
        slot.previous_slip = slip;
      end

      // window of this slot and write-back in the next one
      for (int word = 0; word < 4; word++) begin
        bit    read;
        bit    written;
        string reason;
        bit    ran;
        ran = slots[l].running || claimed;
        read = ran && !claimed && (word < 2 || (word == 2 && half) || (word == 3 && bit_end));
        written = ran && (word < 2 || claimed || (word == 2 && half) || (word == 3 && bit_end));
        if (!ran) reason = "the slot does not run";
        else if (claimed) reason = "a claim reads nothing and writes every word";
        else if (word < 2) reason = "the slot runs";
        else if (word == 2 && half) reason = "the sample starts with h = 1";
        else if (word == 2) reason = "the sample starts with h = 0";
        else if (bit_end) reason = "the bit ends";
        else reason = "no bit ends";
        schedule_access(window + READ_TICK[word], read, 1'b0, word, l, '0, 0, 0, reason, note);
        schedule_access(window + 16 + WRITE_TICK[word], written, 1'b1, word, l, word_value(slot, word),
                        clock_before, step, reason, note);
      end
      if (claimed) begin
        claims_taken++;
        restart_claims += slot.restarted;
      end
      slots[l] = slot;
    end
    sample++;
  endfunction

  // MONITORS
  function automatic string access_text(bit write, int slot, int word);
    return $sformatf("%s of slot %0d word %0d", write ? string'("write") : string'("read"), slot, word);
  endfunction

  function automatic void check_state_port();
    access_t access;
    bit      expected;
    int      word;
    int      slot;
    expected = schedule.exists(cycle);
    if (expected) begin
      access = schedule[cycle];
      schedule.delete(cycle);
    end
    word = int'(state_address[1:0]);
    slot = int'(state_address[6:4]);

    if (state_enable) begin
      if (window_phase[0] != 1'(LANE)) begin
        fail(0, $sformatf("%s on phase %0d, off the lane's parity", access_text(state_write, slot, word),
                          window_phase));
      end
      if (!expected) begin
        fail(1, $sformatf("%s on phase %0d, in no slot window", access_text(state_write, slot, word),
                          window_phase));
      end else if (state_write != access.write || word != access.word || slot != access.slot
                   || state_address[3:2] != 2'd0) begin
        fail(2, $sformatf("sample %0d: %s at address %0d on the tick of the %s", access.sample,
                          state_write ? string'("write") : string'("read"), state_address,
                          access_text(access.write, access.slot, access.word)));
      end else if (!access.active) begin
        fail(3, $sformatf("sample %0d: %s, but %s%s", access.sample, access_text(access.write, slot, word),
                          access.reason, note_text(access.note)));
      end else begin
        if (state_write && word == 0 && ((longint'(state_write_data[47:24]) - access.clock_before) & MASK24)
                                        != access.step) begin
          fail(11, $sformatf("sample %0d: slot %0d bit clock stepped from %h to %h, expected a step of %h%s",
                             access.sample, slot, 24'(access.clock_before), state_write_data[47:24],
                             24'(access.step), note_text(access.note)));
        end
        if (state_write && state_write_data != access.data) begin
          fail(5, $sformatf("sample %0d: %s is %h, expected %h (fields:%s)%s", access.sample,
                            access_text(1'b1, slot, word), state_write_data, access.data,
                            field_differences(word, state_write_data, access.data), note_text(access.note)));
        end
      end
      if (state_write) begin
        writes[word]++;
      end else begin
        reads[word]++;
      end
    end else if (expected && access.active) begin
      fail(4, $sformatf("sample %0d: no %s, although %s%s", access.sample,
                        access_text(access.write, access.slot, access.word), access.reason, note_text(access.note)));
    end
  endfunction

  function automatic void check_store(int rule, string name, bit expected, store_t store, int address,
                                      logic [31:0] data);
    if (window_phase[0] != 1'(LANE)) begin
      fail(rule, $sformatf("%s at %0d written on phase %0d", name, address, window_phase));
    end
    if (!expected) begin
      fail(rule, $sformatf("%s at %0d (%h) not expected", name, address, data));
    end else if (address != store.address || (data & store.mask) != (store.data & store.mask)) begin
      fail(rule, $sformatf("sample %0d slot %0d: %s at %0d is %h, expected at %0d %h%s", store.sample, store.slot,
                           name, address, data & store.mask, store.address, store.data & store.mask,
                           note_text(store.note)));
    end
  endfunction

  function automatic void check_end();
    end_t expected;
    if (ends_expected.size() == 0) begin
      fail(8, $sformatf("end event of slot %0d not expected", end_slot));
      return;
    end
    expected = ends_expected.pop_front();
    if (end_slot != 3'(expected.slot) || end_start_tag != expected.tag || end_bit_count != 10'(expected.bits)
        || end_entries != 6'(expected.entries) || end_frequency != expected.frequency
        || end_lost_lock != expected.lost) begin
      string seen;
      seen = $sformatf("slot %0d, tag %h, %0d bits, %0d entries, frequency %h, lost %0d", end_slot, end_start_tag,
                       end_bit_count, end_entries, end_frequency, end_lost_lock);
      fail(8, $sformatf("sample %0d: end of %s, expected slot %0d, tag %h, %0d bits, %0d entries, %s%h, lost %0d%s",
                        expected.sample, seen, expected.slot, expected.tag, expected.bits, expected.entries,
                        "frequency ", expected.frequency, expected.lost, note_text(expected.note)));
    end
    foreach (words_expected[index]) begin
      if (words_expected[index].slot == expected.slot && words_expected[index].sample <= expected.sample) begin
        fail(9, $sformatf("sample %0d: slot %0d ended before its decoded word %0d was written", expected.sample,
                          expected.slot, words_expected[index].address));
      end
    end
    foreach (entries_expected[index]) begin
      if (entries_expected[index].slot == expected.slot && entries_expected[index].sample <= expected.sample) begin
        fail(9, $sformatf("sample %0d: slot %0d ended before its Doppler entry %0d was written", expected.sample,
                          expected.slot, entries_expected[index].address));
      end
    end
    restart_ends += (expected.note & NOTE_RESTART) != 0;
  endfunction

  // Everything still owed is an error, and the reference starts again from reset.
  function automatic void settle(string when);
    foreach (schedule[at]) begin
      if (schedule[at].active) begin
        fail(10, $sformatf("%s: sample %0d %s still owed", when, schedule[at].sample,
                           access_text(schedule[at].write, schedule[at].slot, schedule[at].word)));
      end
    end
    foreach (words_expected[index]) begin
      fail(10, $sformatf("%s: decoded word %0d of slot %0d never written", when, words_expected[index].address,
                         words_expected[index].slot));
    end
    foreach (entries_expected[index]) begin
      fail(10, $sformatf("%s: Doppler entry %0d of slot %0d never written", when, entries_expected[index].address,
                         entries_expected[index].slot));
    end
    foreach (ends_expected[index]) begin
      fail(10, $sformatf("%s: end of slot %0d in sample %0d never signalled", when, ends_expected[index].slot,
                         ends_expected[index].sample));
    end
    schedule.delete();
    words_expected.delete();
    entries_expected.delete();
    ends_expected.delete();
    for (int l = 0; l < 8; l++) begin
      slots[l].running = 1'b0;
      slots[l].ended_full = 1'b0;
      claim_pending[l] = 1'b0;
    end
    sample = 0;
  endfunction

  // Prints the failed rules and the figures, and counts a delicate case that no run reaches as an error.
  function automatic int summary();
    int total;
    total = errors;
    for (int rule = 0; rule < RULES; rule++) begin
      if (rule_errors[rule] != 0) begin
        $display("lane %0d: %0d x %s", LANE, rule_errors[rule], rule_name(rule));
      end
    end
    $display("lane %0d: reads %0d %0d %0d %0d, writes %0d %0d %0d %0d (words 0 to 3), %0d claims, %0d ends, %s",
             LANE, reads[0], reads[1], reads[2], reads[3], writes[0], writes[1], writes[2], writes[3], claims_taken,
             ends_seen, $sformatf("%0d decoded words, %0d Doppler entries", words_seen, entries_seen));
    $display("lane %0d: %0d claims after a 512-bit end (%0d ended), %0d slips in a first half, %s", LANE,
             restart_claims, restart_ends, slips_first_half,
             $sformatf("%0d bit ends on the first second-half sample (%0d after a slip)", early_ends,
                       early_ends_after_slip));
    if (restart_ends == 0 || slips_first_half == 0 || early_ends_after_slip == 0
        || early_ends == early_ends_after_slip) begin
      $display("FAIL lane %0d: the runs no longer reach every delicate case", LANE);
      total++;
    end
    return total;
  endfunction

  bit was_reset = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!was_reset) begin
        settle("at reset");
      end
      was_reset = 1'b1;
    end else begin
      was_reset = 1'b0;
      check_state_port();
      if (bits_write) begin
        store_t store;
        bit     expected;
        expected = words_expected.size() != 0;
        if (expected) store = words_expected.pop_front();
        check_store(6, "decoded word", expected, store, int'(bits_address), 32'(bits_write_data));
        words_seen++;
      end
      if (entry_write) begin
        store_t store;
        bit     expected;
        expected = entries_expected.size() != 0;
        if (expected) store = entries_expected.pop_front();
        check_store(7, "Doppler entry", expected, store, int'(entry_address), entry_write_data);
        entries_seen++;
      end
      if (end_valid) begin
        ends_seen++;
        check_end();
      end
      if (in_valid) begin
        take_sample();
      end
      // A claim in the cycle that starts a block's first sample waits for the next block.
      if (claim_valid) begin
        claim_pending[claim_slot] = 1'b1;
        claim_pending_bin[claim_slot] = int'(claim_bin);
      end
    end
    cycle++;
  end

endmodule


module lane_tb;

  // CLOCK, RESET AND WINDOWS
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [6:0] window_phase = '0;

  always #5 clk = ~clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_phase <= '0;
    end else begin
      window_phase <= window_phase + 7'd1;
    end
  end

  // CONFIGURATION, SAMPLES AND CLAIMS
  logic [3:0]  loop_kp = 4'd2;
  logic [3:0]  loop_ki = 4'd15;
  logic [3:0]  loop_kt = 4'd4;
  logic [22:0] bit_rate = 23'd7311;
  logic [31:0] lock_threshold = '0;
  logic [7:0]  loss_count = 8'd8;
  logic [7:0]  doppler_interval = 8'd16;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [31:0] in_tag = '0;
  logic [6:0]  in_position = 7'd127;
  logic        claim_valid = 1'b0;
  logic [2:0]  claim_slot = '0;
  logic [8:0]  claim_bin = '0;
  logic [1:0]  end_valid;
  logic [5:0]  end_slot;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    lane_check #(
      .LANE (lane)
    ) u_check (
      .clk              (clk),
      .rst_n            (rst_n),
      .window_phase     (window_phase),
      .loop_kp          (loop_kp),
      .loop_ki          (loop_ki),
      .loop_kt          (loop_kt),
      .bit_rate         (bit_rate),
      .lock_threshold   (lock_threshold),
      .loss_count       (loss_count),
      .doppler_interval (doppler_interval),
      .in_valid         (in_valid),
      .in_i             (in_i),
      .in_q             (in_q),
      .in_tag           (in_tag),
      .in_position      (in_position),
      .claim_valid      (claim_valid),
      .claim_slot       (claim_slot),
      .claim_bin        (claim_bin),
      .end_valid        (end_valid[lane]),
      .end_slot         (end_slot[lane*3 +: 3])
    );
  end

  // CARRIERS
  // One carrier per slot, on the bin that slot is claimed for, with a phase step of +-1.1 rad every few samples
  // when modulated. A little noise keeps the sums from being exact multiples.
  real         amplitude [8];
  int          carrier_bin [8];
  int          symbol_length [8];
  int          sample_count = 0;
  int          first_sample = 0;
  int unsigned noise_state = 32'd12345;

  function automatic int noise();
    noise_state = noise_state * 32'd1103515245 + 32'd12345;
    return int'(noise_state >> 26) - 32;
  endfunction

  function automatic int symbol(int carrier, int index);
    int unsigned hash;
    hash = (index * 32'd2654435761) ^ (carrier * 32'd40503);
    return hash[15] ? 1 : -1;
  endfunction

  // BEACON
  // A biphase-L beacon at a fractional bin, +-1.1 rad, whose own bit clock steps by beacon_rate from beacon_start on.
  // It is off before beacon_on is set and after its last bit.
  bit      beacon_on = 1'b0;
  real     beacon_bin = 0.0;
  real     beacon_amplitude = 0.0;
  int      beacon_start = 0;
  int      beacon_rate = 0;
  bit      beacon_bits [$];
  longint  beacon_clock = 0;
  int      beacon_index = 0;
  int      beacon_ends [$];          // last sample of each transmitted bit

  // Advances the transmitter by one sample.
  function automatic real beacon_angle(int n);
    real modulation;
    bit  second_half;
    longint total;
    modulation = 0.0;
    if (n >= beacon_start) begin
      second_half = beacon_clock[23];
      modulation = (beacon_bits[beacon_index] ^ second_half) ? 1.1 : -1.1;
      total = beacon_clock + beacon_rate;
      beacon_clock = total & 64'hff_ffff;
      if (second_half && total[24]) begin
        beacon_ends.push_back(n);
        beacon_index++;
      end
    end
    return 2.0 * 3.141592653589793 * beacon_bin * (n - beacon_start) / 512.0 + modulation;
  endfunction

  task automatic next_input();
    real sum_i;
    real sum_q;
    sum_i = 0.0;
    sum_q = 0.0;
    if (beacon_on && beacon_index < beacon_bits.size()) begin
      real angle;
      angle = beacon_angle(sample_count);
      sum_i += beacon_amplitude * $cos(angle);
      sum_q += beacon_amplitude * $sin(angle);
    end
    for (int c = 0; c < 8; c++) begin
      if (amplitude[c] != 0.0) begin
        real angle;
        angle = 2.0 * 3.141592653589793 * ((carrier_bin[c] * sample_count) % 512) / 512.0;
        if (symbol_length[c] != 0) begin
          angle += 1.1 * symbol(c, sample_count / symbol_length[c]);
        end
        sum_i += amplitude[c] * $cos(angle);
        sum_q += amplitude[c] * $sin(angle);
      end
    end
    in_i = 16'(int'(sum_i) + noise());
    in_q = 16'(int'(sum_q) + noise());
  endtask

  // Samples are handed over on window phase 15, one per window, except that every window numbered a multiple of
  // gap is left empty.
  int gap = 0;
  int window_count = 0;

  task automatic play(int samples);
    int played;
    played = 0;
    while (played < samples) begin
      do @(negedge clk); while (window_phase != 7'd15);
      window_count++;
      if (gap == 0 || window_count % gap != 0) begin
        next_input();
        in_tag = 32'h9000_0000 + 32'(7 * sample_count);
        in_position = in_position + 7'd1;
        in_valid = 1'b1;
        @(negedge clk);
        in_valid = 1'b0;
        sample_count++;
        played++;
      end
    end
  endtask

  task automatic claim(int slot, int bin);
    @(negedge clk);
    claim_valid = 1'b1;
    claim_slot = 3'(slot);
    claim_bin = 9'(bin);
    amplitude[slot] = 3000.0;
    carrier_bin[slot] = bin;
    @(negedge clk);
    claim_valid = 1'b0;
  endtask

  task automatic wait_samples(int count);
    wait (sample_count - first_sample >= count);
    repeat (30) @(negedge clk);
  endtask

  task automatic wait_end(int slot);
    do @(posedge clk); while (!(end_valid[0] && end_slot[2:0] == 3'(slot)));
    repeat (20) @(negedge clk);
  endtask

  task automatic restart();
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    in_position = 7'd127;
    for (int c = 0; c < 8; c++) begin
      amplitude[c] = 0.0;
      symbol_length[c] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    first_sample = sample_count;
  endtask

  // DECISIONS OF LANE 0, SLOT 0
  // Taken from the lane's result registers on the tail's store tick, with the sample in which the bit ended.
  bit watch_decisions = 1'b0;
  int decided_at [$];
  bit decided [$];

  always @(posedge clk) begin
    if (watch_decisions && g_lane[0].u_check.dut.tail_work_q && g_lane[0].u_check.dut.tick_q == 4'd1
        && g_lane[0].u_check.dut.tail_slot_q == 3'd0 && g_lane[0].u_check.dut.bit_end_q) begin
      decided_at.push_back(sample_count - 1);
      decided.push_back(g_lane[0].u_check.dut.pending_next_q[4'd15 - 4'(g_lane[0].u_check.dut.count_next_q - 10'd1)]);
    end
  end

  // Each decision from the given bit on must give the transmitted bit that its bit window mostly covers. The window
  // runs from the previous decision, so the check holds at any alignment of the bit clock, slipped or not.
  function automatic int check_beacon(int first, int bits);
    int errors;
    int window_start;
    int window_end;
    int bit_start;
    int overlap;
    int best;
    int sent;
    errors = 0;
    if (decided.size() != bits) begin
      $display("lane beacon: %0d bits decided, expected %0d", decided.size(), bits);
      errors++;
    end
    for (int k = first; k < decided.size(); k++) begin
      window_start = decided_at[k - 1] + 1;
      window_end = decided_at[k] + 1;
      best = -1;
      sent = -1;
      for (int j = 0; j < beacon_ends.size(); j++) begin
        bit_start = (j == 0) ? beacon_start : beacon_ends[j - 1] + 1;
        overlap = ((window_end < beacon_ends[j] + 1) ? window_end : beacon_ends[j] + 1)
              - ((window_start > bit_start) ? window_start : bit_start);
        if (overlap > best) begin
          best = overlap;
          sent = j;
        end
      end
      if (sent < 0 || decided[k] != beacon_bits[sent]) begin
        $display("lane beacon: bit %0d decided %0d at sample %0d, transmitted bit %0d was %0d", k, decided[k],
                 decided_at[k], sent, (sent < 0) ? 0 : beacon_bits[sent]);
        errors++;
      end
    end
    return errors;
  endfunction

  // RUNS
  int beacon_errors = 0;

  initial begin
    for (int c = 0; c < 8; c++) begin
      amplitude[c] = 0.0;
      symbol_length[c] = 0;
    end

    // Fast bits with kt = 0: 512 bits take exactly 1,152 samples, so the messages claimed for block 1 end on the
    // last sample of block 9, and most bits end on the first sample of their second half. Slot 2 is claimed
    // again at once and its second message, like every other running message, ends after five unlocked bits.
    // Slot 7 ends after block 10 has started, so its second claim waits for block 11.
    restart();
    bit_rate = 23'd7456541;
    loop_kt = 4'd0;
    loop_kp = 4'd6;
    loop_ki = 4'd14;
    loss_count = 8'd0;
    lock_threshold = 32'hffff_c000;
    doppler_interval = 8'd8;
    symbol_length = '{2, 0, 3, 2, 0, 0, 0, 5};
    fork
      play(1450);
      begin
        wait_samples(40);
        claim(0, 20);
        claim(2, 40);
        claim(5, 100);
        claim(7, 200);
        wait_samples(170);
        claim(3, 300);
        wait_end(2);
        claim(2, 60);
        lock_threshold = 32'h7fff_ffff;
        loss_count = 8'd5;
        doppler_interval = 8'd2;
        wait_end(7);
        claim(7, 140);
      end
    join

    // Bit timing on (kt = 4) at about three samples a bit. The plain carriers give misses, so their bit clocks
    // slip at every second miss, and some slips make the next bit end on the first sample of its second half.
    // Every message ends after three unlocked bits at the end.
    restart();
    bit_rate = 23'd5242880;
    loop_kt = 4'd4;
    loop_kp = 4'd4;
    loop_ki = 4'd12;
    loss_count = 8'd0;
    lock_threshold = 32'h0;
    doppler_interval = 8'd4;
    gap = 37;
    symbol_length = '{0, 0, 0, 0, 0, 0, 4, 0};
    fork
      play(700);
      begin
        wait_samples(20);
        claim(0, 400);
        claim(1, 64);
        claim(4, 128);
        claim(6, 256);
        wait_samples(150);
        claim(3, 180);
        wait_samples(660);
        lock_threshold = 32'h7fff_ffff;
        loss_count = 8'd3;
      end
    join
    gap = 0;

    // A 400 b/s beacon at the reset gains, rate and kt, 0.2% slow (rate 7297 against 7311), 0.49 bin below the
    // claimed bin and starting 0.453 bit after the slot. The lock threshold goes up and the loss count to 1 once
    // bit 35 is decided, so the message ends at bit 36, and bits 34 to 36 are checked against the transmitter. The
    // bits are those of the top-level case rate400_phase.
    restart();
    bit_rate = 23'd7311;
    loop_kt = 4'd4;
    loop_kp = 4'd2;
    loop_ki = 4'd15;
    loss_count = 8'd0;
    lock_threshold = 32'h0;
    doppler_interval = 8'd16;
    symbol_length = '{0, 0, 0, 0, 0, 0, 0, 0};
    beacon_bits = '{0, 0, 0, 1, 1, 0, 1, 1, 1, 1, 0, 0, 1, 0, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0,
                    1, 1, 0, 1, 1};
    beacon_bin = 99.51;
    beacon_amplitude = 4079.0;
    beacon_rate = 7297;
    beacon_start = sample_count + int'(0.453 * 16777216.0 / 7297.0 + 0.5);
    beacon_clock = 0;
    beacon_index = 0;
    beacon_ends.delete();
    claim(0, 100);
    amplitude[0] = 0.0;
    beacon_on = 1'b1;
    watch_decisions = 1'b1;
    fork
      play(88000);
      begin
        wait (decided.size() == 36);
        lock_threshold = 32'h7fff_ffff;
        loss_count = 8'd1;
      end
    join
    watch_decisions = 1'b0;
    beacon_on = 1'b0;
    beacon_errors = check_beacon(34, 37);
    restart();

    // VERDICT
    begin
      int errors;
      errors = g_lane[0].u_check.summary() + g_lane[1].u_check.summary() + beacon_errors;
      if (errors != 0) begin
        $display("FAIL lane: %0d errors", errors);
        $fatal(1);
      end
      $display("PASS lane: both lanes follow the slot-state schedule");
    end
    $finish;
  end

  initial begin
    #150ms;
    $display("FAIL lane: watchdog");
    $fatal(1);
  end

endmodule
