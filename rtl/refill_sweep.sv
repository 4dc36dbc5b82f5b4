module refill_sweep (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] active,
  input  logic [127:0] ranked,
  input  logic         read_free,
  output logic         read_valid,
  output logic [6:0]   read_slot
);

  logic         pick_valid;
  logic [6:0]   pick_slot;
  logic [127:0] candidates;
  logic [127:0] pick_position;
  logic [127:0] after_pick;
  logic [127:0] others;
  logic         pick_current;
  logic         any_other;
  logic [6:0]   next_slot;

  function automatic logic [127:0] spread_up(input logic [127:0] bits);
    logic [127:0] spread;
    spread = bits;
    for (int level = 0; level < 7; level++) begin
      spread = spread | (spread << (1 << level));
    end
    return spread;
  endfunction

  function automatic logic [6:0] encode(input logic [127:0] one_hot);
    logic [6:0] index;
    index = '0;
    for (int i = 0; i < 128; i++) begin
      index = index | ({7{one_hot[i]}} & 7'(i));
    end
    return index;
  endfunction

  // first candidate at or after a start position, wrapping once
  function automatic logic [6:0] first_from(input logic [127:0] bits, input logic [127:0] start_mask);
    logic [127:0] upper;
    upper = bits & start_mask;
    if (upper != '0) begin
      return encode(upper & ~(spread_up(upper) << 1));
    end
    return encode(bits & ~(spread_up(bits) << 1));
  endfunction

  assign candidates = active & ~ranked;
  assign pick_position = 128'd1 << pick_slot;
  assign after_pick = spread_up(pick_position) & ~pick_position;
  assign others = candidates & ~pick_position;
  assign pick_current = |(candidates & pick_position);
  assign any_other = |others;
  assign next_slot = any_other ? first_from(others, after_pick) : pick_slot;

  assign read_valid = pick_valid & read_free;
  assign read_slot = pick_slot;

  // a pick that went stale is still read once and dropped in S3
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_slot <= 7'd0;
    end else if (read_valid || !pick_valid || !pick_current) begin
      pick_valid <= any_other | pick_current;
      pick_slot <= next_slot;
    end
  end

endmodule
