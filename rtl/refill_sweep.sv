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
  logic [127:0] from_pick;
  logic [127:0] after_pick;
  logic         stay_valid;
  logic [6:0]   stay_slot;
  logic         move_valid;
  logic [6:0]   move_slot;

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
  assign from_pick = spread_up(pick_position);
  assign after_pick = from_pick & ~pick_position;

  // both next picks are prepared, so the free read only steers a mux
  assign stay_valid = |candidates;
  assign stay_slot = first_from(candidates, from_pick);
  assign move_valid = |(candidates & ~pick_position);
  assign move_slot = first_from(candidates & ~pick_position, after_pick);

  assign read_valid = pick_valid & read_free;
  assign read_slot = pick_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_slot <= 7'd0;
    end else if (read_valid) begin
      pick_valid <= move_valid;
      pick_slot <= move_valid ? move_slot : pick_slot + 7'd1;
    end else begin
      pick_valid <= stay_valid;
      pick_slot <= stay_valid ? stay_slot : pick_slot;
    end
  end

endmodule
