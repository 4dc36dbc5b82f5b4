module credit_pick (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       nack_valid,
  input  logic [3:0][28:0] nack_data,
  input  logic [3:0]       done_valid,
  input  logic [3:0][23:0] done_data,
  input  logic [3:0]       grant_valid,
  input  logic [3:0][47:0] grant_data,
  input  logic [3:0][23:0] grant_stay_key,
  input  logic [3:0][23:0] grant_after_key,
  input  logic             budget_open,
  input  logic             space,
  output logic [3:0]       nack_pop,
  output logic [3:0]       done_pop,
  output logic [3:0]       grant_pop,
  output logic             pick_valid,
  output logic [32:0]      pick_credit,
  output logic             grant_picked,
  output logic [3:0]       slice_nack_pop,
  output logic [3:0]       slice_done_pop,
  output logic [3:0]       slice_grant_pop
);

  localparam logic [1:0] TypeGrant = 2'd0;
  localparam logic [1:0] TypeRetransmit = 2'd1;
  localparam logic [1:0] TypeDone = 2'd2;

  logic [1:0] nack_last;
  logic [1:0] done_last;
  logic [3:0] nack_choice;
  logic [3:0] done_choice;
  logic [3:0] grant_choice;
  logic       pick_nack;
  logic       pick_done;
  logic       pick_grant;
  logic [1:0] nack_index;
  logic [1:0] done_index;
  logic [1:0] grant_index;

  logic [28:0] nack_entry;
  logic [23:0] done_entry;
  logic [47:0] grant_entry;
  logic [95:0] stay_keys;
  logic [95:0] after_keys;

  // beats[4 * i + j], i < j: the head of queue i goes before the head of queue j
  logic [15:0] beats;
  logic [15:0] beats_next;

  function automatic logic [3:0] rotate_choice(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] choice;
    logic [1:0] index;
    choice = 4'd0;
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (request[index]) begin
        choice = 4'd1 << index;
      end
    end
    return choice;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (one_hot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // retransmit requests and done credits in rotation
  assign nack_choice = rotate_choice(nack_valid, nack_last);
  assign done_choice = rotate_choice(done_valid, done_last);

  // smallest grant key from the precomputed order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      grant_choice[i] = grant_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          grant_choice[i] = grant_choice[i] & (~grant_valid[j] | ~beats[4*j+i]);
        end else if (j > i) begin
          grant_choice[i] = grant_choice[i] & (~grant_valid[j] | beats[4*i+j]);
        end
      end
    end
  end

  // priority between credit types
  assign pick_nack = space & (|nack_valid);
  assign pick_done = space & ~(|nack_valid) & (|done_valid);
  assign pick_grant = space & ~(|nack_valid) & ~(|done_valid) & budget_open & (|grant_valid);

  assign nack_pop = pick_nack ? nack_choice : 4'd0;
  assign done_pop = pick_done ? done_choice : 4'd0;
  assign grant_pop = pick_grant ? grant_choice : 4'd0;

  assign nack_index = encode(nack_choice);
  assign done_index = encode(done_choice);
  assign grant_index = encode(grant_choice);

  assign pick_valid = pick_nack | pick_done | pick_grant;
  assign grant_picked = pick_grant;

  // credit format
  assign nack_entry = nack_data[nack_index];
  assign done_entry = done_data[done_index];
  assign grant_entry = grant_data[grant_index];

  always_comb begin
    if (|nack_valid) begin
      pick_credit = {nack_entry[3:0], nack_entry[8:4], nack_entry[21:9], nack_entry[28:22], nack_index, TypeRetransmit};
    end else if (|done_valid) begin
      pick_credit = {done_entry[3:0], 5'd0, done_entry[16:4], done_entry[23:17], done_index, TypeDone};
    end else begin
      pick_credit = {grant_entry[3:0], 5'd1, grant_entry[16:4], grant_entry[23:17], grant_index, TypeGrant};
    end
  end

  // grant order for the next cycle, compared on both possible next heads of every queue
  assign stay_keys = grant_stay_key;
  assign after_keys = grant_after_key;

  always_comb begin
    beats_next = 16'd0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 1; j < 4; j++) begin
        if (j > i) begin
          if (grant_pop[i]) begin
            beats_next[4*i+j] = after_keys[24*i +: 24] <= stay_keys[24*j +: 24];
          end else if (grant_pop[j]) begin
            beats_next[4*i+j] = stay_keys[24*i +: 24] <= after_keys[24*j +: 24];
          end else begin
            beats_next[4*i+j] = stay_keys[24*i +: 24] <= stay_keys[24*j +: 24];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    beats <= beats_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nack_last <= 2'd3;
      done_last <= 2'd3;
      slice_nack_pop <= 4'd0;
      slice_done_pop <= 4'd0;
      slice_grant_pop <= 4'd0;
    end else begin
      if (pick_nack) begin
        nack_last <= nack_index;
      end
      if (pick_done) begin
        done_last <= done_index;
      end
      slice_nack_pop <= nack_pop;
      slice_done_pop <= done_pop;
      slice_grant_pop <= grant_pop;
    end
  end

endmodule
