module window_advance (
  input  logic [127:0] arrived,
  input  logic [12:0]  base,
  input  logic [127:0] base_position,
  input  logic [12:0]  count,
  output logic [12:0]  next_base,
  output logic [127:0] passed,
  output logic         completes
);

  // positions above and at or above the base, within one turn of the window
  logic [127:0] above_base;
  logic [127:0] from_base;
  logic [127:0] missing;
  logic [127:0] missing_above;
  logic [127:0] after_first_above;
  logic [127:0] after_first_any;
  logic [6:0]   first_above;
  logic [6:0]   first_any;
  logic         any_above;
  logic         any_missing;
  logic [5:0]   turn;

  assign missing = ~(arrived | base_position);
  assign missing_above = missing & above_base;
  assign any_above = |missing_above;
  assign any_missing = |missing;

  // prefix or in seven levels, so the search stays a log-depth tree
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

  assign from_base = spread_up(base_position);
  assign above_base = from_base & ~base_position;
  assign after_first_above = spread_up(missing_above);
  assign after_first_any = spread_up(missing);
  assign first_above = encode(after_first_above & ~(after_first_above << 1));
  assign first_any = encode(after_first_any & ~(after_first_any << 1));

  assign turn = base[12:7] + 6'd1;

  always_comb begin
    if (any_above) begin
      next_base = {base[12:7], first_above};
      passed = from_base & ~after_first_above;
    end else if (any_missing) begin
      next_base = {turn, first_any};
      passed = from_base | ~after_first_any;
    end else begin
      next_base = {turn, base[6:0]};
      passed = '1;
    end
  end

  // the message completes when nothing is missing between the base and the packet count;
  // this is found beside the search, not from its result, to keep it off the S2 loop
  logic [12:0]  span;
  logic [127:0] below_count;
  logic [127:0] between;

  assign span = count - base;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      below_count[i] = 7'(i) < count[6:0];
    end
  end

  assign between = (count[6:0] <= base[6:0]) ? (above_base | below_count) : (above_base & below_count);
  assign completes = (span <= 13'd128) & ~|(missing & between);

endmodule
