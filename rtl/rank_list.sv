module rank_list #(
  parameter int RANK_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [6:0]  lookup_slot,
  output logic        lookup_hit,
  output logic [49:0] lookup_fields,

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

  // room is the grant cap less the granted offset, 0 to 128
  typedef struct packed {
    logic        valid;
    logic [6:0]  slot;
    logic [3:0]  generation;
    logic [23:0] key;
    logic [12:0] count;
    logic [12:0] received;
    logic [12:0] granted;
    logic        spent;
    logic [7:0]  room;
    logic        cap_is_count;
    logic        next_hit;
  } entry_t;

  entry_t entry [Depth];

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
    for (int i = 0; i < Depth; i++) begin
      if (entry[i].valid && entry[i].slot == lookup_slot) begin
        lookup_hit = 1'b1;
        lookup_fields = lookup_fields | {entry[i].received, entry[i].count, entry[i].key};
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
      hit[i] = op_valid & entry[i].valid & entry[i].next_hit;
      spent_mask[i] = entry[i].valid & entry[i].spent;
      if (hit[i]) begin
        hit_granted = hit_granted | entry[i].granted;
        hit_spent = hit_spent | entry[i].spent;
      end
    end
  end

  assign hit_any = |hit;
  assign full = entry[Depth-1].valid;
  assign tail_key = entry[Depth-1].key;
  assign spent_any = |spent_mask;
  assign spent_first = spent_mask & ~spread_up(spent_mask << 1);

  // grant candidate and commit
  logic [Depth-1:0] eligible;
  logic [Depth-1:0] candidate;
  logic [Depth-1:0] commit;
  entry_t           updated [Depth];

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      eligible[i] = entry[i].valid & (entry[i].room != 8'd0) & ~(hit[i] & op_done);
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
        commit_slot = commit_slot | entry[i].slot;
        commit_packet = commit_packet | entry[i].granted;
        commit_key = commit_key | entry[i].key;
        commit_generation = commit_generation | entry[i].generation;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      updated[i] = entry[i];
      updated[i].next_hit = next_valid && entry[i].slot == next_slot;
      if (commit[i]) begin
        updated[i].granted = entry[i].granted + 13'd1;
        updated[i].room = entry[i].room - 8'd1;
        updated[i].spent = entry[i].cap_is_count & (entry[i].room == 8'd1);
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
                     | {updated[i].spent, updated[i].granted, updated[i].received, updated[i].count, updated[i].key};
        removal_slot = removal_slot | entry[i].slot;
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

  // item to insert; each source's room is prepared before the select
  entry_t      item;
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
    item.valid = 1'b1;
    item.slot = op_slot;
    item.generation = op_generation;
    item.key = op_word[23:0];
    item.count = op_word[36:24];
    item.received = op_word[49:37];
    item.granted = op_word[62:50];
    item.spent = op_word[63];
    item.room = op_room;
    item.cap_is_count = op_cap_is_count;
    if (op_hit_update) begin
      // a grant committed from the entry that is reinserted in the same cycle
      item.granted = hit_granted + {12'd0, hit_commit};
      item.room = hit_room - {7'd0, hit_commit};
      item.spent = hit_commit & op_cap_is_count & (hit_room == 8'd1);
    end else if (op_insert) begin
      item.granted = op_word[62:50];
    end else if (reserve_insert) begin
      item.slot = reserve_slot;
      item.generation = reserve_generation;
      item.key = reserve_word[23:0];
      item.count = reserve_word[36:24];
      item.received = reserve_word[49:37];
      item.granted = reserve_word[62:50];
      item.spent = reserve_word[63];
      item.room = reserve_room;
      item.cap_is_count = reserve_cap_is_count;
    end else begin
      item.valid = 1'b0;
    end
    item.next_hit = next_valid && item.slot == next_slot;
  end

  // one removal and one insertion per cycle
  logic [Depth-1:0] after_removal;
  logic [Depth-1:0] before_item;
  logic [Depth-1:0] stays_before;
  entry_t           compact [Depth];

  assign after_removal = spread_up(removal);

  // both possible keys are compared before the item is chosen
  logic [Depth-1:0] before_op;
  logic [Depth-1:0] before_reserve;

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      before_op[i] = entry[i].valid && entry[i].key <= op_word[23:0];
      before_reserve[i] = entry[i].valid && entry[i].key <= reserve_word[23:0];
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
        compact[i] = updated[(i + 1) % Depth];
      end else begin
        compact[i] = updated[i];
        compact[i].valid = entry[i].valid & ~after_removal[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Depth; i++) begin
      if (!item.valid || stays_before[i]) begin
        entry[i] <= compact[i];
      end else if (i == 0 || stays_before[(i + Depth - 1) % Depth]) begin
        entry[i] <= item;
      end else begin
        entry[i] <= compact[(i + Depth - 1) % Depth];
      end
      if (reset) begin
        entry[i].valid <= 1'b0;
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
                    & ~(item.valid && item.slot == sweep_slot)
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
  assign rank_valid = item.valid;
  assign rank_slot = item.slot;
  assign unrank_valid = removal_any;
  assign unrank_slot = removal_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      ranked_count <= '0;
    end else if (item.valid && !removal_any) begin
      ranked_count <= ranked_count + 6'd1;
    end else if (removal_any && !item.valid) begin
      ranked_count <= ranked_count - 6'd1;
    end
  end

  // list checks, every cycle of every simulation
  logic        checked_valid;
  logic [6:0]  checked_slot;
  logic [23:0] checked_key;
  logic        checked_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= item.valid;
    end
    checked_slot <= item.slot;
    checked_key <= item.key;
  end

  always_comb begin
    checked_found = 1'b0;
    for (int i = 0; i < Depth; i++) begin
      if (entry[i].valid && entry[i].slot == checked_slot && entry[i].key == checked_key) begin
        checked_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i + 1 < Depth; i++) begin
        assert (entry[i].valid || !entry[i + 1].valid);
        assert (!entry[i + 1].valid || entry[i].key <= entry[i + 1].key);
        for (int j = i + 1; j < Depth; j++) begin
          assert (!entry[j].valid || entry[i].slot != entry[j].slot);
        end
      end
      if (checked_valid) begin
        assert (checked_found);
      end
    end
  end

endmodule
