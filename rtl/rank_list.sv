module rank_list #(
  parameter int RANK_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [6:0]  lookup_slot,
  output logic        lookup_hit,
  output logic [63:0] lookup_word,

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

  // entries, smallest key first
  logic        entry_valid [Depth];
  logic [6:0]  entry_slot [Depth];
  logic [3:0]  entry_generation [Depth];
  logic [23:0] entry_key [Depth];
  logic [12:0] entry_count [Depth];
  logic [12:0] entry_received [Depth];
  logic [12:0] entry_granted [Depth];
  logic        entry_spent [Depth];
  logic        entry_eligible [Depth];

  // reserve
  logic        reserve_valid;
  logic [6:0]  reserve_slot;
  logic [3:0]  reserve_generation;
  logic [63:0] reserve_word;

  function automatic logic [12:0] grant_cap(input logic [12:0] count, input logic [12:0] received);
    logic [13:0] window_end;
    window_end = {1'b0, received} + 14'd128;
    if (window_end > {1'b0, count}) begin
      return count;
    end
    return window_end[12:0];
  endfunction

  // S1 lookup
  always_comb begin
    lookup_hit = 1'b0;
    lookup_word = '0;
    for (int i = 0; i < Depth; i++) begin
      if (entry_valid[i] && entry_slot[i] == lookup_slot) begin
        lookup_hit = 1'b1;
        lookup_word = lookup_word | {entry_spent[i], entry_granted[i], entry_received[i], entry_count[i], entry_key[i]};
      end
    end
  end

  // S3 lookup of the operation's slot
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
      hit[i] = op_valid && entry_valid[i] && entry_slot[i] == op_slot;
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

  function automatic logic [Depth-1:0] spread_up(input logic [Depth-1:0] bits);
    logic [Depth-1:0] spread;
    spread = bits;
    for (int level = 1; level < Depth; level = level * 2) begin
      spread = spread | (spread << level);
    end
    return spread;
  endfunction

  // grant candidate and commit
  logic [Depth-1:0] eligible_mask;
  logic [Depth-1:0] candidate;
  logic [Depth-1:0] commit;
  logic [12:0]      granted_after [Depth];
  logic             spent_after [Depth];
  logic             eligible_after [Depth];

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      eligible_mask[i] = entry_valid[i] & entry_eligible[i] & ~(hit[i] & op_done);
    end
  end

  assign candidate = eligible_mask & ~spread_up(eligible_mask << 1);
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
      logic [12:0] cap;
      logic [12:0] next_granted;
      cap = grant_cap(entry_count[i], entry_received[i]);
      next_granted = entry_granted[i] + 13'd1;
      if (commit[i]) begin
        granted_after[i] = next_granted;
        spent_after[i] = (next_granted == entry_count[i]);
        eligible_after[i] = (next_granted < cap);
      end else begin
        granted_after[i] = entry_granted[i];
        spent_after[i] = entry_spent[i];
        eligible_after[i] = entry_eligible[i];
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
                     | {spent_after[i], granted_after[i], entry_received[i], entry_count[i], entry_key[i]};
        removal_slot = removal_slot | entry_slot[i];
      end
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

  // item to insert
  logic        item_valid;
  logic [6:0]  item_slot;
  logic [3:0]  item_generation;
  logic [23:0] item_key;
  logic [12:0] item_count;
  logic [12:0] item_received;
  logic [12:0] item_granted;
  logic        item_spent;
  logic        item_eligible;
  logic        hit_commit;
  logic [12:0] hit_granted_after;

  assign hit_commit = |(hit & commit);
  assign hit_granted_after = hit_granted + {12'd0, hit_commit};

  always_comb begin
    item_valid = 1'b1;
    item_slot = op_slot;
    item_generation = op_generation;
    item_key = op_word[23:0];
    item_count = op_word[36:24];
    item_received = op_word[49:37];
    item_granted = op_word[62:50];
    item_spent = op_word[63];
    if (op_hit_update) begin
      item_granted = hit_granted_after;
      item_spent = (hit_granted_after == op_word[36:24]);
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
    end else begin
      item_valid = 1'b0;
    end
    item_eligible = item_granted < grant_cap(item_count, item_received);
  end

  // one removal and one insertion per cycle
  logic [Depth-1:0] after_removal;
  logic [Depth-1:0] before_item;
  logic [Depth-1:0] stays_before;

  assign after_removal = spread_up(removal);

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      before_item[i] = entry_valid[i] && entry_key[i] <= item_key;
    end
    for (int i = 0; i < Depth; i++) begin
      if (after_removal[i]) begin
        stays_before[i] = (i + 1 < Depth) ? before_item[(i + 1) % Depth] : 1'b0;
      end else begin
        stays_before[i] = before_item[i];
      end
    end
  end

  logic        compact_valid [Depth];
  logic [6:0]  compact_slot [Depth];
  logic [3:0]  compact_generation [Depth];
  logic [23:0] compact_key [Depth];
  logic [12:0] compact_count [Depth];
  logic [12:0] compact_received [Depth];
  logic [12:0] compact_granted [Depth];
  logic        compact_spent [Depth];
  logic        compact_eligible [Depth];

  // entries below the removed one move up by one
  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      if (after_removal[i] && i + 1 < Depth) begin
        compact_valid[i] = entry_valid[(i + 1) % Depth];
        compact_slot[i] = entry_slot[(i + 1) % Depth];
        compact_generation[i] = entry_generation[(i + 1) % Depth];
        compact_key[i] = entry_key[(i + 1) % Depth];
        compact_count[i] = entry_count[(i + 1) % Depth];
        compact_received[i] = entry_received[(i + 1) % Depth];
        compact_granted[i] = granted_after[(i + 1) % Depth];
        compact_spent[i] = spent_after[(i + 1) % Depth];
        compact_eligible[i] = eligible_after[(i + 1) % Depth];
      end else begin
        compact_valid[i] = entry_valid[i] & ~after_removal[i];
        compact_slot[i] = entry_slot[i];
        compact_generation[i] = entry_generation[i];
        compact_key[i] = entry_key[i];
        compact_count[i] = entry_count[i];
        compact_received[i] = entry_received[i];
        compact_granted[i] = granted_after[i];
        compact_spent[i] = spent_after[i];
        compact_eligible[i] = eligible_after[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < Depth; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < Depth; i++) begin
        if (!item_valid || stays_before[i]) begin
          entry_valid[i] <= compact_valid[i];
        end else if (i == 0 || stays_before[(i + Depth - 1) % Depth]) begin
          entry_valid[i] <= 1'b1;
        end else begin
          entry_valid[i] <= compact_valid[(i + Depth - 1) % Depth];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Depth; i++) begin
      if (!item_valid || stays_before[i]) begin
        entry_slot[i] <= compact_slot[i];
        entry_generation[i] <= compact_generation[i];
        entry_key[i] <= compact_key[i];
        entry_count[i] <= compact_count[i];
        entry_received[i] <= compact_received[i];
        entry_granted[i] <= compact_granted[i];
        entry_spent[i] <= compact_spent[i];
        entry_eligible[i] <= compact_eligible[i];
      end else if (i == 0 || stays_before[(i + Depth - 1) % Depth]) begin
        entry_slot[i] <= item_slot;
        entry_generation[i] <= item_generation;
        entry_key[i] <= item_key;
        entry_count[i] <= item_count;
        entry_received[i] <= item_received;
        entry_granted[i] <= item_granted;
        entry_spent[i] <= item_spent;
        entry_eligible[i] <= item_eligible;
      end else begin
        entry_slot[i] <= compact_slot[(i + Depth - 1) % Depth];
        entry_generation[i] <= compact_generation[(i + Depth - 1) % Depth];
        entry_key[i] <= compact_key[(i + Depth - 1) % Depth];
        entry_count[i] <= compact_count[(i + Depth - 1) % Depth];
        entry_received[i] <= compact_received[(i + Depth - 1) % Depth];
        entry_granted[i] <= compact_granted[(i + Depth - 1) % Depth];
        entry_spent[i] <= compact_spent[(i + Depth - 1) % Depth];
        entry_eligible[i] <= compact_eligible[(i + Depth - 1) % Depth];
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

  always_ff @(posedge clk) begin
    if (sweep_take) begin
      reserve_slot <= sweep_slot;
      reserve_generation <= sweep_generation;
      reserve_word <= sweep_word;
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
  logic        checked_valid;
  logic [6:0]  checked_slot;
  logic [23:0] checked_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= item_valid;
    end
    checked_slot <= item_slot;
    checked_key <= item_key;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i + 1 < Depth; i++) begin
        assert (entry_valid[i] || !entry_valid[i + 1]);
        assert (!entry_valid[i + 1] || entry_key[i] <= entry_key[i + 1]);
        for (int j = i + 1; j < Depth; j++) begin
          assert (!entry_valid[j] || entry_slot[i] != entry_slot[j]);
        end
      end
    end
  end

  logic checked_found;

  always_comb begin
    checked_found = 1'b0;
    for (int i = 0; i < Depth; i++) begin
      if (entry_valid[i] && entry_slot[i] == checked_slot && entry_key[i] == checked_key) begin
        checked_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checked_valid) begin
      assert (checked_found);
    end
  end

endmodule
