module rank_list #(
  parameter int RANK_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [6:0]  lookup_slot,
  output logic        lookup_hit,
  output logic [49:0] lookup_fields,
  output logic [12:0] lookup_granted,

  input  logic        next_valid,
  input  logic [6:0]  next_slot,

  input  logic        op_valid,
  input  logic [6:0]  op_slot,
  input  logic [3:0]  op_generation,
  input  logic        op_active,
  input  logic        op_done,
  input  logic        op_first,
  input  logic        op_changed,
  input  logic [63:0] op_word,

  input  logic        sweep_valid,
  input  logic [6:0]  sweep_slot,
  input  logic [3:0]  sweep_generation,
  input  logic [63:0] sweep_word,

  input  logic        grant_credit,
  output logic        commit_valid,
  output logic [6:0]  commit_slot,
  output logic [12:0] commit_packet,
  output logic [23:0] commit_key,
  output logic [3:0]  commit_generation,

  output logic        state_write_valid,
  output logic [6:0]  state_write_slot,
  output logic [63:0] state_write_word,

  output logic        rank_valid,
  output logic [6:0]  rank_slot,
  output logic        unrank_valid,
  output logic [6:0]  unrank_slot,
  output logic [5:0]  ranked_count
);

  localparam int Depth = RANK_DEPTH;

  // entries; room is the grant cap less the granted offset, 0 to 128
  logic        entry_valid [Depth];
  logic [6:0]  entry_slot [Depth];
  logic [3:0]  entry_generation [Depth];
  logic [23:0] entry_key [Depth];
  logic [12:0] entry_count [Depth];
  logic [12:0] entry_received [Depth];
  logic [12:0] entry_granted [Depth];
  logic        entry_spent [Depth];
  logic [7:0]  entry_room [Depth];
  logic        entry_cap_is_count [Depth];
  logic        entry_next_hit [Depth];

  function automatic logic [Depth-1:0] spread_up(input logic [Depth-1:0] bits);
    logic [Depth-1:0] spread;
    spread = bits;
    for (int level = 1; level < Depth; level = level * 2) begin
      spread = spread | (spread << level);
    end
    return spread;
  endfunction

  // S1 lookup
  always_comb begin
    lookup_hit = 1'b0;
    lookup_fields = '0;
    lookup_granted = '0;
    for (int i = 0; i < Depth; i++) begin
      if (entry_valid[i] && entry_slot[i] == lookup_slot) begin
        lookup_hit = 1'b1;
        lookup_fields = lookup_fields | {entry_received[i], entry_count[i], entry_key[i]};
        lookup_granted = lookup_granted | entry_granted[i];
      end
    end
  end

  // S3 match, found one cycle early and moved with its entry
  logic [Depth-1:0] hit;
  logic             hit_any;
  logic [12:0]      hit_granted;
  logic             hit_spent;
  logic             full;
  logic [23:0]      tail_key;
  logic [Depth-1:0] spent_mask;
  logic [Depth-1:0] spent_first;
  logic             spent_any;

  always_comb begin
    hit_granted = '0;
    hit_spent = 1'b0;
    for (int i = 0; i < Depth; i++) begin
      hit[i] = op_valid & entry_valid[i] & entry_next_hit[i];
      spent_mask[i] = entry_valid[i] & entry_spent[i];
      if (hit[i]) begin
        hit_granted = hit_granted | entry_granted[i];
        hit_spent = hit_spent | entry_spent[i];
      end
    end
  end

  assign hit_any = |hit;
  assign full = entry_valid[Depth-1];
  assign tail_key = entry_key[Depth-1];
  assign spent_any = |spent_mask;
  assign spent_first = spent_mask & ~spread_up(spent_mask << 1);

  // grant candidate and commit
  logic [Depth-1:0] eligible;
  logic [Depth-1:0] candidate;
  logic [Depth-1:0] commit;
  logic        updated_valid [Depth];
  logic [6:0]  updated_slot [Depth];
  logic [3:0]  updated_generation [Depth];
  logic [23:0] updated_key [Depth];
  logic [12:0] updated_count [Depth];
  logic [12:0] updated_received [Depth];
  logic [12:0] updated_granted [Depth];
  logic        updated_spent [Depth];
  logic [7:0]  updated_room [Depth];
  logic        updated_cap_is_count [Depth];
  logic        updated_next_hit [Depth];

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      eligible[i] = entry_valid[i] & (entry_room[i] != 8'd0) & ~(hit[i] & op_done);
    end
  end

  assign candidate = eligible & ~spread_up(eligible << 1);
  assign commit = grant_credit ? candidate : '0;
  assign commit_valid = |commit;

  always_comb begin
    commit_slot = '0;
    commit_packet = '0;
    commit_key = '0;
    commit_generation = '0;
    for (int i = 0; i < Depth; i++) begin
      if (commit[i]) begin
        commit_slot = commit_slot | entry_slot[i];
        commit_packet = commit_packet | entry_granted[i];
        commit_key = commit_key | entry_key[i];
        commit_generation = commit_generation | entry_generation[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      updated_valid[i] = entry_valid[i];
      updated_slot[i] = entry_slot[i];
      updated_generation[i] = entry_generation[i];
      updated_key[i] = entry_key[i];
      updated_count[i] = entry_count[i];
      updated_received[i] = entry_received[i];
      updated_granted[i] = entry_granted[i];
      updated_spent[i] = entry_spent[i];
      updated_room[i] = entry_room[i];
      updated_cap_is_count[i] = entry_cap_is_count[i];
      updated_next_hit[i] = entry_next_hit[i];
      updated_next_hit[i] = next_valid && entry_slot[i] == next_slot;
      if (commit[i]) begin
        updated_granted[i] = entry_granted[i] + 13'd1;
        updated_room[i] = entry_room[i] - 8'd1;
        updated_spent[i] = entry_cap_is_count[i] & (entry_room[i] == 8'd1);
      end
    end
  end

  // action for the operation in S3
  logic op_hit_done;
  logic op_hit_leave;
  logic op_hit_update;
  logic op_insert;
  logic op_evict;
  logic op_own_write;
  logic reserve_blocked;
  logic reserve_insert;
  logic reserve_evict;
  logic spent_leave;
  logic room_after_op;

  // reserve
  logic        reserve_valid;
  logic [6:0]  reserve_slot;
  logic [3:0]  reserve_generation;
  logic [63:0] reserve_word;

  assign op_hit_done = hit_any & op_done;
  assign op_hit_leave = hit_any & ~op_done & hit_spent;
  assign op_hit_update = hit_any & ~op_done & ~hit_spent & op_first;
  assign op_insert = op_valid & ~hit_any & op_active & ~op_word[63]
                   & (~full | spent_any | (op_word[23:0] < tail_key));
  assign op_evict = op_insert & full;
  assign op_own_write = op_valid & ~hit_any & op_active & op_changed & ~op_insert;

  // the reserve takes a free insertion, and evicts only with a free write port
  assign reserve_blocked = op_valid && op_slot == reserve_slot;
  assign room_after_op = ~full | op_hit_done | op_hit_leave;
  assign reserve_insert = reserve_valid & ~reserve_blocked & ~op_hit_update & ~op_insert
                        & (room_after_op
                           | (~op_own_write & (spent_any | (reserve_word[23:0] < tail_key))));
  assign reserve_evict = reserve_insert & ~room_after_op;
  assign spent_leave = spent_any & ~op_hit_done & ~op_hit_leave & ~op_hit_update & ~op_insert
                     & ~op_own_write & ~reserve_evict;

  // removal, one entry at most
  logic [Depth-1:0] victim;
  logic [Depth-1:0] removal;
  logic             removal_any;
  logic [63:0]      removal_word;
  logic [6:0]       removal_slot;

  assign victim = spent_any ? spent_first : {1'b1, {(Depth-1){1'b0}}};

  always_comb begin
    if (op_hit_done | op_hit_leave | op_hit_update) begin
      removal = hit;
    end else if (op_evict | reserve_evict) begin
      removal = victim;
    end else if (spent_leave) begin
      removal = spent_first;
    end else begin
      removal = '0;
    end
  end

  assign removal_any = |removal;

  always_comb begin
    removal_word = '0;
    removal_slot = '0;
    for (int i = 0; i < Depth; i++) begin
      if (removal[i]) begin
        removal_word = removal_word
                     | {entry_spent[i], entry_granted[i], entry_received[i], entry_count[i], entry_key[i]};
        removal_slot = removal_slot | entry_slot[i];
      end
    end

    // only an evicted tail can take a grant in the cycle that it leaves, so its
    // commit is added after the select instead of ahead of it
    if (removal[Depth-1] && commit[Depth-1]) begin
      removal_word[63] = updated_spent[Depth-1];
      removal_word[62:50] = updated_granted[Depth-1];
    end
  end

  // state write port
  always_comb begin
    state_write_valid = 1'b1;
    state_write_slot = op_slot;
    state_write_word = op_word;
    if (op_own_write) begin
      state_write_word = op_word;
    end else if (op_hit_leave) begin
      state_write_word = {1'b1, hit_granted, op_word[49:0]};
    end else if (op_evict | reserve_evict | spent_leave) begin
      state_write_slot = removal_slot;
      state_write_word = removal_word;
    end else begin
      state_write_valid = 1'b0;
    end
  end

  // item to insert; each source's room is prepared before the select
  logic        item_valid;
  logic [6:0]  item_slot;
  logic [3:0]  item_generation;
  logic [23:0] item_key;
  logic [12:0] item_count;
  logic [12:0] item_received;
  logic [12:0] item_granted;
  logic        item_spent;
  logic [7:0]  item_room;
  logic        item_cap_is_count;
  logic        item_next_hit;
  logic        hit_commit;
  logic        op_cap_is_count;
  logic [12:0] op_cap;
  logic [7:0]  op_room;
  logic [7:0]  hit_room;
  logic        reserve_cap_is_count;
  logic [7:0]  reserve_room;

  assign hit_commit = |(hit & commit);
  assign op_cap_is_count = ({1'b0, op_word[49:37]} + 14'd128) >= {1'b0, op_word[36:24]};
  assign op_cap = op_cap_is_count ? op_word[36:24] : op_word[49:37] + 13'd128;
  assign op_room = 8'(op_cap - op_word[62:50]);
  assign hit_room = 8'(op_cap - hit_granted);

  always_comb begin
    item_valid = 1'b1;
    item_slot = op_slot;
    item_generation = op_generation;
    item_key = op_word[23:0];
    item_count = op_word[36:24];
    item_received = op_word[49:37];
    item_granted = op_word[62:50];
    item_spent = op_word[63];
    item_room = op_room;
    item_cap_is_count = op_cap_is_count;
    if (op_hit_update) begin
      // a grant committed from the entry that is reinserted in the same cycle
      item_granted = hit_granted + {12'd0, hit_commit};
      item_room = hit_room - {7'd0, hit_commit};
      item_spent = hit_commit & op_cap_is_count & (hit_room == 8'd1);
    end else if (op_insert) begin
      item_granted = op_word[62:50];
    end else if (reserve_insert) begin
      item_slot = reserve_slot;
      item_generation = reserve_generation;
      item_key = reserve_word[23:0];
      item_count = reserve_word[36:24];
      item_received = reserve_word[49:37];
      item_granted = reserve_word[62:50];
      item_spent = reserve_word[63];
      item_room = reserve_room;
      item_cap_is_count = reserve_cap_is_count;
    end else begin
      item_valid = 1'b0;
    end
    item_next_hit = next_valid && item_slot == next_slot;
  end

  // one removal and one insertion per cycle
  logic [Depth-1:0] after_removal;
  logic [Depth-1:0] before_item;
  logic [Depth-1:0] stays_before;
  logic        compact_valid [Depth];
  logic [6:0]  compact_slot [Depth];
  logic [3:0]  compact_generation [Depth];
  logic [23:0] compact_key [Depth];
  logic [12:0] compact_count [Depth];
  logic [12:0] compact_received [Depth];
  logic [12:0] compact_granted [Depth];
  logic        compact_spent [Depth];
  logic [7:0]  compact_room [Depth];
  logic        compact_cap_is_count [Depth];
  logic        compact_next_hit [Depth];

  assign after_removal = spread_up(removal);

  // both possible keys are compared before the item is chosen
  logic [Depth-1:0] before_op;
  logic [Depth-1:0] before_reserve;

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      before_op[i] = entry_valid[i] && entry_key[i] <= op_word[23:0];
      before_reserve[i] = entry_valid[i] && entry_key[i] <= reserve_word[23:0];
      before_item[i] = reserve_insert ? before_reserve[i] : before_op[i];
    end
    for (int i = 0; i < Depth; i++) begin
      if (after_removal[i]) begin
        stays_before[i] = (i + 1 < Depth) ? before_item[(i + 1) % Depth] : 1'b0;
      end else begin
        stays_before[i] = before_item[i];
      end
    end
  end

  // entries below the removed one move up by one
  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      if (after_removal[i] && i + 1 < Depth) begin
        compact_valid[i] = updated_valid[(i + 1) % Depth];
        compact_slot[i] = updated_slot[(i + 1) % Depth];
        compact_generation[i] = updated_generation[(i + 1) % Depth];
        compact_key[i] = updated_key[(i + 1) % Depth];
        compact_count[i] = updated_count[(i + 1) % Depth];
        compact_received[i] = updated_received[(i + 1) % Depth];
        compact_granted[i] = updated_granted[(i + 1) % Depth];
        compact_spent[i] = updated_spent[(i + 1) % Depth];
        compact_room[i] = updated_room[(i + 1) % Depth];
        compact_cap_is_count[i] = updated_cap_is_count[(i + 1) % Depth];
        compact_next_hit[i] = updated_next_hit[(i + 1) % Depth];
      end else begin
        compact_valid[i] = updated_valid[i];
        compact_slot[i] = updated_slot[i];
        compact_generation[i] = updated_generation[i];
        compact_key[i] = updated_key[i];
        compact_count[i] = updated_count[i];
        compact_received[i] = updated_received[i];
        compact_granted[i] = updated_granted[i];
        compact_spent[i] = updated_spent[i];
        compact_room[i] = updated_room[i];
        compact_cap_is_count[i] = updated_cap_is_count[i];
        compact_next_hit[i] = updated_next_hit[i];
        compact_valid[i] = entry_valid[i] & ~after_removal[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Depth; i++) begin
      if (!item_valid || stays_before[i]) begin
        entry_valid[i] <= compact_valid[i];
        entry_slot[i] <= compact_slot[i];
        entry_generation[i] <= compact_generation[i];
        entry_key[i] <= compact_key[i];
        entry_count[i] <= compact_count[i];
        entry_received[i] <= compact_received[i];
        entry_granted[i] <= compact_granted[i];
        entry_spent[i] <= compact_spent[i];
        entry_room[i] <= compact_room[i];
        entry_cap_is_count[i] <= compact_cap_is_count[i];
        entry_next_hit[i] <= compact_next_hit[i];
      end else if (i == 0 || stays_before[(i + Depth - 1) % Depth]) begin
        entry_valid[i] <= item_valid;
        entry_slot[i] <= item_slot;
        entry_generation[i] <= item_generation;
        entry_key[i] <= item_key;
        entry_count[i] <= item_count;
        entry_received[i] <= item_received;
        entry_granted[i] <= item_granted;
        entry_spent[i] <= item_spent;
        entry_room[i] <= item_room;
        entry_cap_is_count[i] <= item_cap_is_count;
        entry_next_hit[i] <= item_next_hit;
      end else begin
        entry_valid[i] <= compact_valid[(i + Depth - 1) % Depth];
        entry_slot[i] <= compact_slot[(i + Depth - 1) % Depth];
        entry_generation[i] <= compact_generation[(i + Depth - 1) % Depth];
        entry_key[i] <= compact_key[(i + Depth - 1) % Depth];
        entry_count[i] <= compact_count[(i + Depth - 1) % Depth];
        entry_received[i] <= compact_received[(i + Depth - 1) % Depth];
        entry_granted[i] <= compact_granted[(i + Depth - 1) % Depth];
        entry_spent[i] <= compact_spent[(i + Depth - 1) % Depth];
        entry_room[i] <= compact_room[(i + Depth - 1) % Depth];
        entry_cap_is_count[i] <= compact_cap_is_count[(i + Depth - 1) % Depth];
        entry_next_hit[i] <= compact_next_hit[(i + Depth - 1) % Depth];
      end
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // reserve
  logic reserve_keep;
  logic sweep_take;

  assign reserve_keep = reserve_valid & ~reserve_insert & ~reserve_blocked;
  assign sweep_take = sweep_valid
                    & ~(op_valid && op_slot == sweep_slot)
                    & ~(reserve_valid && reserve_slot == sweep_slot)
                    & ~(item_valid && item_slot == sweep_slot)
                    & (~reserve_keep | (sweep_word[23:0] < reserve_word[23:0]));

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_valid <= 1'b0;
    end else begin
      reserve_valid <= reserve_keep | sweep_take;
    end
  end

  logic        sweep_cap_is_count;
  logic [12:0] sweep_cap;

  assign sweep_cap_is_count = ({1'b0, sweep_word[49:37]} + 14'd128) >= {1'b0, sweep_word[36:24]};
  assign sweep_cap = sweep_cap_is_count ? sweep_word[36:24] : sweep_word[49:37] + 13'd128;

  always_ff @(posedge clk) begin
    if (sweep_take) begin
      reserve_slot <= sweep_slot;
      reserve_generation <= sweep_generation;
      reserve_word <= sweep_word;
      reserve_cap_is_count <= sweep_cap_is_count;
      reserve_room <= 8'(sweep_cap - sweep_word[62:50]);
    end
  end

  // ranked flags and count
  assign rank_valid = item_valid;
  assign rank_slot = item_slot;
  assign unrank_valid = removal_any;
  assign unrank_slot = removal_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      ranked_count <= '0;
    end else if (item_valid && !removal_any) begin
      ranked_count <= ranked_count + 6'd1;
    end else if (removal_any && !item_valid) begin
      ranked_count <= ranked_count - 6'd1;
    end
  end

  // list checks, every cycle of every simulation
  // The checks arm at the first cycle of this slice's own reset. Before it, the list holds the
  // simulator's start state, which at the top stays until the spine's reset reaches the slice.
  logic        checks_armed = 1'b0;
  logic        checked_valid;
  logic [6:0]  checked_slot;
  logic [23:0] checked_key;
  logic        checked_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= item_valid;
    end
    checked_slot <= item_slot;
    checked_key <= item_key;
  end

  always_comb begin
    checked_found = 1'b0;
    for (int i = 0; i < Depth; i++) begin
      if (entry_valid[i] && entry_slot[i] == checked_slot && entry_key[i] == checked_key) begin
        checked_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      for (int i = 0; i + 1 < Depth; i++) begin
        assert (entry_valid[i] || !entry_valid[i + 1]);
        assert (!entry_valid[i + 1] || entry_key[i] <= entry_key[i + 1]);
        for (int j = i + 1; j < Depth; j++) begin
          assert (!entry_valid[j] || entry_slot[i] != entry_slot[j]);
        end
      end
      if (checked_valid) begin
        assert (checked_found);
      end
    end
  end

endmodule
