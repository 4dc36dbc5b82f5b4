module update_engine (
  input  logic         clk,
  input  logic         reset,

  input  logic         intake_valid,
  input  logic         intake_trimmed,
  input  logic [6:0]   intake_slot,
  input  logic [12:0]  intake_packet,
  input  logic [11:0]  intake_payload,
  input  logic [23:0]  intake_length,
  input  logic [12:0]  intake_count,
  input  logic [12:0]  intake_granted,
  input  logic [3:0]   intake_generation,
  input  logic         intake_length_bad,
  input  logic         sweep_read_valid,
  input  logic [6:0]   sweep_read_slot,

  input  logic [127:0] bitmap_read_data,
  input  logic [63:0]  state_read_data,

  output logic [6:0]   lookup_slot,
  input  logic         lookup_active,
  input  logic [3:0]   lookup_generation,
  input  logic         list_lookup_hit,
  input  logic [49:0]  list_lookup_fields,
  input  logic [12:0]  list_lookup_granted,
  input  logic [3:0]   waiting_count,
  output logic         next_valid,
  output logic [6:0]   next_slot,

  input  logic         state_write_valid,
  input  logic [6:0]   state_write_slot,
  input  logic [63:0]  state_write_word,

  output logic         state_store_valid,
  output logic [6:0]   state_store_slot,
  output logic [63:0]  state_store_word,

  output logic         bitmap_write_low,
  output logic         bitmap_write_high,
  output logic [6:0]   bitmap_write_slot,
  output logic [127:0] bitmap_write_data,

  output logic         op_valid,
  output logic [6:0]   op_slot,
  output logic [3:0]   op_generation,
  output logic         op_active,
  output logic         op_opened,
  output logic         op_done,
  output logic         op_first,
  output logic         op_changed,
  output logic [63:0]  op_word,
  output logic [12:0]  op_packet,
  output logic         op_nack,
  output logic         op_budget,
  output logic         op_duplicate,
  output logic         op_dropped_length,
  output logic         op_dropped_stale,

  output logic [6:0]   sweep_slot,
  input  logic         sweep_active,
  input  logic         sweep_ranked,
  output logic         sweep_valid,
  output logic [63:0]  sweep_word
);

  // S1 registers
  logic         s1_valid;
  logic         s1_trimmed;
  logic [6:0]   s1_slot;
  logic [12:0]  s1_packet;
  logic [11:0]  s1_payload;
  logic [23:0]  s1_length;
  logic [12:0]  s1_count;
  logic [12:0]  s1_granted;
  logic [3:0]   s1_generation;
  logic         s1_length_bad;
  logic         s1_match_first;
  logic         s1_match_second;
  logic         s1_match_third;
  logic         s1_sweep_valid;
  logic [6:0]   s1_sweep_slot;

  // S2 registers
  logic         s2_valid;
  logic         s2_trimmed;
  logic [6:0]   s2_slot;
  logic [12:0]  s2_packet;
  logic [11:0]  s2_payload;
  logic [23:0]  s2_length;
  logic [12:0]  s2_count;
  logic [12:0]  s2_granted_start;
  logic [3:0]   s2_generation;
  logic         s2_length_bad;
  logic         s2_match_first;
  logic         s2_opened_second;
  logic         s2_unscheduled;
  logic         s2_taken;
  logic [127:0] s2_position;
  logic         s2_held_active;
  logic [3:0]   s2_held_generation;
  logic [23:0]  s2_held_remaining;
  logic [12:0]  s2_held_count;
  logic [12:0]  s2_held_received;
  logic [12:0]  s2_held_granted;
  logic         s2_held_spent;
  logic [127:0] s2_held_bitmap;
  logic         s2_sweep_valid;
  logic [6:0]   s2_sweep_slot;
  logic [63:0]  s2_sweep_word;

  // S3 registers
  logic         s3_valid;
  logic [6:0]   s3_slot;
  logic [3:0]   s3_generation;
  logic         s3_active;
  logic         s3_opened;
  logic         s3_done;
  logic         s3_first;
  logic         s3_changed;
  logic         s3_nack;
  logic         s3_budget;
  logic         s3_duplicate;
  logic         s3_dropped_length;
  logic         s3_dropped_stale;
  logic [12:0]  s3_packet;
  logic [23:0]  s3_remaining;
  logic [12:0]  s3_count;
  logic [12:0]  s3_received;
  logic [12:0]  s3_granted;
  logic         s3_spent;
  logic [127:0] s3_bitmap;
  logic         s3_write_low;
  logic         s3_write_high;
  logic         s3_sweep_valid;
  logic [6:0]   s3_sweep_slot;
  logic [63:0]  s3_sweep_word;

  // bitmap after S3, one write behind the memory
  logic         s4_valid;
  logic [6:0]   s4_slot;
  logic [127:0] s4_bitmap;

  // state writes decided in the last two cycles, newest first; the newest is
  // the one that the memory takes in this cycle
  logic         history_valid [2];
  logic [6:0]   history_slot [2];
  logic [12:0]  history_granted [2];
  logic         history_spent [2];
  logic [49:0]  history_fields [2];

  // S0 slot compares
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_sweep_valid <= 1'b0;
    end else begin
      s1_valid <= intake_valid;
      s1_sweep_valid <= sweep_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_trimmed <= intake_trimmed;
    s1_slot <= intake_slot;
    s1_packet <= intake_packet;
    s1_payload <= intake_payload;
    s1_length <= intake_length;
    s1_count <= intake_count;
    s1_granted <= intake_granted;
    s1_generation <= intake_generation;
    s1_length_bad <= intake_length_bad;
    s1_match_first <= s1_valid && (s1_slot == intake_slot);
    s1_match_second <= s2_valid && (s2_slot == intake_slot);
    s1_match_third <= s3_valid && (s3_slot == intake_slot);
    s1_sweep_slot <= sweep_read_slot;
  end

  // S1 merge
  logic         merge_active;
  logic [3:0]   merge_generation;
  logic [63:0]  merge_word;
  logic [63:0]  stored_word;
  logic [127:0] merge_bitmap;
  logic         sweep_conflict;

  assign lookup_slot = s1_slot;

  // the list's granted offset serves the grant check; S3 takes it again from the list
  logic newest_write;
  logic older_write;

  assign newest_write = history_valid[0] && history_slot[0] == s1_slot;
  assign older_write = history_valid[1] && history_slot[1] == s1_slot;

  always_comb begin
    if (newest_write) begin
      stored_word = {history_spent[0], history_granted[0], history_fields[0]};
    end else if (older_write) begin
      stored_word = {history_spent[1], history_granted[1], history_fields[1]};
    end else begin
      stored_word = state_read_data;
    end
    if (list_lookup_hit && !newest_write) begin
      stored_word[62:0] = {list_lookup_granted, list_lookup_fields};
    end

    if (s1_match_second) begin
      merge_active = s3_active;
      merge_generation = s3_generation;
      merge_word = {stored_word[63:50], s3_received, s3_count, s3_remaining};
      merge_bitmap = s3_bitmap;
    end else begin
      merge_active = lookup_active;
      merge_generation = lookup_generation;
      merge_word = stored_word;
      if (s1_match_third) begin
        merge_bitmap = s4_bitmap;
      end else begin
        merge_bitmap = bitmap_read_data;
      end
    end
  end

  // A packet that needs a grant is taken below the granted offset once its grant is no longer waiting.
  // The waiting grants of a message are the packets just below its granted offset, so the packet must
  // lie below the offset by more than their number; the sum is ready before the memory data.
  logic [13:0]  waiting_bound;
  logic         take_stored;

  assign waiting_bound = {1'b0, s1_packet} + {10'd0, waiting_count};
  assign take_stored = waiting_bound < {1'b0, stored_word[62:50]};

  // a sweep read is dropped when an operation ahead of it or beside it names its slot
  assign sweep_conflict = (s1_valid && s1_slot == s1_sweep_slot)
                        | (s2_valid && s2_slot == s1_sweep_slot)
                        | (s3_valid && s3_slot == s1_sweep_slot)
                        | (s4_valid && s4_slot == s1_sweep_slot)
                        | (history_valid[0] && history_slot[0] == s1_sweep_slot)
                        | (history_valid[1] && history_slot[1] == s1_sweep_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_sweep_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_sweep_valid <= s1_sweep_valid & ~sweep_conflict;
    end
  end

  always_ff @(posedge clk) begin
    s2_trimmed <= s1_trimmed;
    s2_slot <= s1_slot;
    s2_packet <= s1_packet;
    s2_payload <= s1_payload;
    s2_length <= s1_length;
    s2_count <= s1_count;
    s2_granted_start <= s1_granted;
    s2_generation <= s1_generation;
    s2_length_bad <= s1_length_bad;
    s2_match_first <= s1_match_first;
    s2_opened_second <= s1_match_second & s3_opened;
    s2_unscheduled <= s1_packet < s1_granted;
    s2_taken <= take_stored;
    s2_position <= 128'd1 << s1_packet[6:0];
    s2_held_active <= merge_active;
    s2_held_generation <= merge_generation;
    s2_held_remaining <= merge_word[23:0];
    s2_held_count <= merge_word[36:24];
    s2_held_received <= merge_word[49:37];
    s2_held_granted <= merge_word[62:50];
    s2_held_spent <= merge_word[63];
    s2_held_bitmap <= merge_bitmap;
    s2_sweep_slot <= s1_sweep_slot;
    s2_sweep_word <= state_read_data;
  end

  assign next_valid = s2_valid;
  assign next_slot = s2_slot;

  // S2 merge with the previous operation
  logic         current_active;
  logic [3:0]   current_generation;
  logic [23:0]  current_remaining;
  logic [12:0]  current_count;
  logic [12:0]  current_received;
  logic [127:0] current_bitmap;

  always_comb begin
    if (s2_match_first) begin
      current_active = s3_active;
      current_generation = s3_generation;
      current_remaining = s3_remaining;
      current_count = s3_count;
      current_received = s3_received;
      current_bitmap = s3_bitmap;
    end else begin
      current_active = s2_held_active;
      current_generation = s2_held_generation;
      current_remaining = s2_held_remaining;
      current_count = s2_held_count;
      current_received = s2_held_received;
      current_bitmap = s2_held_bitmap;
    end
  end

  // checks
  logic [3:0]   generation_step;
  logic         generation_newer;
  logic         generation_ok;
  logic [12:0]  message_count;
  logic         packet_ok;
  logic         accepted;
  logic         opening;
  logic         dropped_length;
  logic         dropped_stale;

  // grant check, decided in S1; a message that an operation in S2 or S3 has just opened is not in the
  // sources that S1 reads, and no grant of it can have been picked, so it takes its packets below g0
  logic         unscheduled;
  logic         fresh_message;
  logic         granted;

  assign unscheduled = s2_unscheduled;
  assign fresh_message = s2_opened_second | (s2_match_first & s3_opened);
  assign granted = fresh_message ? s2_unscheduled : s2_taken;

  assign generation_step = s2_generation - current_generation;
  assign generation_newer = (generation_step != 4'd0) && !generation_step[3];
  assign generation_ok = current_active ? (s2_generation == current_generation) : generation_newer;
  assign message_count = current_active ? current_count : s2_count;
  assign packet_ok = s2_packet < message_count;
  assign accepted = s2_valid & ~s2_length_bad & generation_ok & packet_ok & (current_active | unscheduled);
  assign opening = accepted & ~current_active;
  assign dropped_length = s2_valid & (s2_length_bad | (generation_ok & ~packet_ok));
  assign dropped_stale = s2_valid & ~s2_length_bad & (~generation_ok | (packet_ok & ~current_active & ~unscheduled));

  // packet against the window of an open message
  logic         below;
  logic         in_window;
  logic         bit_set;
  logic         arrived;
  logic         candidate_open;
  logic         first_open;
  logic         advance_open;
  logic [12:0]  next_base;
  logic [127:0] passed;
  logic         completes;
  logic [127:0] bits_set;
  logic [127:0] kept_bitmap;
  logic [12:0]  kept_received;
  logic [23:0]  kept_remaining;

  assign below = s2_packet < current_received;
  assign in_window = ~below & ((s2_packet - current_received) < 13'd128);
  assign bit_set = |(current_bitmap & s2_position);
  assign arrived = below | (in_window & bit_set);
  assign candidate_open = ~s2_trimmed & ~arrived & in_window;
  assign first_open = candidate_open & granted;
  assign advance_open = first_open & (s2_packet == current_received);

  window_advance u_window_advance (
    .arrived      (current_bitmap),
    .base         (current_received),
    .base_position(s2_position),
    .count        (current_count),
    .next_base    (next_base),
    .passed       (passed),
    .completes    (completes)
  );

  assign bits_set = current_bitmap | s2_position;

  always_comb begin
    if (advance_open) begin
      kept_bitmap = bits_set & ~passed;
      kept_received = next_base;
    end else if (first_open) begin
      kept_bitmap = bits_set;
      kept_received = current_received;
    end else begin
      kept_bitmap = current_bitmap;
      kept_received = current_received;
    end

    if (!first_open) begin
      kept_remaining = current_remaining;
    end else if (current_remaining > 24'(s2_payload)) begin
      kept_remaining = current_remaining - 24'(s2_payload);
    end else begin
      kept_remaining = 24'd0;
    end
  end

  // the same on an empty window, for a header that opens its message
  logic         in_window_new;
  logic         first_new;
  logic         advance_new;
  logic [127:0] new_bitmap;
  logic [23:0]  new_remaining;

  assign in_window_new = (s2_packet[12:7] == 6'd0);
  assign first_new = ~s2_trimmed & in_window_new;
  assign advance_new = first_new & (s2_packet == 13'd0);
  assign new_bitmap = (first_new & ~advance_new) ? s2_position : 128'd0;

  always_comb begin
    if (!first_new) begin
      new_remaining = s2_length;
    end else if (s2_length > 24'(s2_payload)) begin
      new_remaining = s2_length - 24'(s2_payload);
    end else begin
      new_remaining = 24'd0;
    end
  end

  // result
  logic         first;
  logic         nack;
  logic         advance;
  logic         done;
  logic [127:0] next_bitmap;
  logic [12:0]  next_received;
  logic [23:0]  next_remaining;

  always_comb begin
    if (opening) begin
      first = first_new;
      nack = ~first_new;
      advance = advance_new;
      done = advance_new & (s2_count == 13'd1);
      next_bitmap = new_bitmap;
      next_received = {12'd0, advance_new};
      next_remaining = new_remaining;
    end else begin
      first = accepted & first_open;
      nack = accepted & ~arrived & (s2_trimmed | ~in_window);
      advance = accepted & advance_open;
      done = accepted & advance_open & completes;
      if (accepted) begin
        next_bitmap = kept_bitmap;
        next_received = kept_received;
        next_remaining = kept_remaining;
      end else begin
        next_bitmap = current_bitmap;
        next_received = current_received;
        next_remaining = current_remaining;
      end
    end
  end

  // The memory word that a sweep read returns misses the state writes decided from two cycles before its
  // S0 to one cycle before its S3. S1 checks the first two; these catch the rest, which an eviction of a
  // slot that the stale pick read can make.
  logic sweep_written_s2;
  logic sweep_written_s3;

  assign sweep_written_s2 = history_valid[0] && history_slot[0] == s2_sweep_slot;
  assign sweep_written_s3 = history_valid[0] && history_slot[0] == s3_sweep_slot;

  // S3 result
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_sweep_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_sweep_valid <= s2_sweep_valid & ~sweep_written_s2;
    end
  end

  always_ff @(posedge clk) begin
    s3_slot <= s2_slot;
    s3_generation <= opening ? s2_generation : current_generation;
    s3_active <= accepted ? ~done : current_active;
    s3_opened <= opening;
    s3_done <= done;
    s3_first <= first;
    s3_changed <= opening | first;
    s3_nack <= nack;
    s3_budget <= first & ~unscheduled;
    s3_duplicate <= accepted & ~opening & arrived;
    s3_dropped_length <= dropped_length;
    s3_dropped_stale <= dropped_stale | (accepted & current_active & candidate_open & ~granted);
    s3_packet <= s2_packet;
    s3_remaining <= next_remaining;
    s3_count <= message_count;
    s3_received <= next_received;
    s3_granted <= opening ? s2_granted_start : s2_held_granted;
    s3_spent <= opening ? (s2_granted_start == s2_count) : s2_held_spent;
    s3_bitmap <= next_bitmap;
    s3_write_low <= opening | (first & (advance | ~s2_packet[6]));
    s3_write_high <= opening | (first & (advance | s2_packet[6]));
    s3_sweep_slot <= s2_sweep_slot;
    s3_sweep_word <= s2_sweep_word;
  end

  // bitmap writes
  assign bitmap_write_low = s3_valid & s3_write_low & s3_active;
  assign bitmap_write_high = s3_valid & s3_write_high & s3_active;
  assign bitmap_write_slot = s3_slot;
  assign bitmap_write_data = s3_bitmap;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
    s4_bitmap <= s3_bitmap;
  end

  // state write history
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      history_valid[0] <= state_write_valid;
      history_valid[1] <= history_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    history_slot[0] <= state_write_slot;
    history_granted[0] <= state_write_word[62:50];
    history_spent[0] <= state_write_word[63];
    history_fields[0] <= state_write_word[49:0];
    history_fields[1] <= history_fields[0];
    history_slot[1] <= history_slot[0];
    history_granted[1] <= history_granted[0];
    history_spent[1] <= history_spent[0];
  end

  assign state_store_valid = history_valid[0];
  assign state_store_slot = history_slot[0];
  assign state_store_word = {history_spent[0], history_granted[0], history_fields[0]};

  // granted offset of an unranked message, newest write first
  logic [12:0] fixed_granted;
  logic        fixed_spent;

  always_comb begin
    fixed_granted = s3_granted;
    fixed_spent = s3_spent;
    if (!s3_opened) begin
      for (int i = 1; i >= 0; i--) begin
        if (history_valid[i] && history_slot[i] == s3_slot) begin
          fixed_granted = history_granted[i];
          fixed_spent = history_spent[i];
        end
      end
    end
  end

  assign op_valid = s3_valid;
  assign op_slot = s3_slot;
  assign op_generation = s3_generation;
  assign op_active = s3_active;
  assign op_opened = s3_opened;
  assign op_done = s3_done;
  assign op_first = s3_first;
  assign op_changed = s3_changed;
  assign op_word = {fixed_spent, fixed_granted, s3_received, s3_count, s3_remaining};
  assign op_packet = s3_packet;
  assign op_nack = s3_valid & s3_nack;
  assign op_budget = s3_valid & s3_budget;
  assign op_duplicate = s3_valid & s3_duplicate;
  assign op_dropped_length = s3_valid & s3_dropped_length;
  assign op_dropped_stale = s3_valid & s3_dropped_stale;

  // sweep read at S3
  assign sweep_slot = s3_sweep_slot;
  assign sweep_valid = s3_sweep_valid & ~sweep_written_s3 & sweep_active & ~sweep_ranked & ~s3_sweep_word[63];
  assign sweep_word = s3_sweep_word;

endmodule
