module grant_budget (
  input  logic        clk,
  input  logic        reset,
  input  logic        grant_picked,
  input  logic [3:0]  budget_return,
  input  logic        outstanding_write,
  input  logic [12:0] outstanding_write_data,
  input  logic [12:0] limit_next,
  output logic [12:0] outstanding,
  output logic        budget_open
);

  logic [2:0]  returns;
  logic [13:0] headroom;
  logic [13:0] kept;
  logic [13:0] kept_plus_one;
  logic [12:0] count_without_grant;
  logic [12:0] count_with_grant;
  logic        limit_open;
  logic        open_without_grant;
  logic        open_with_grant;
  logic [12:0] outstanding_next;
  logic        budget_open_next;

  // returns are counted one cycle after the slices report them
  always_ff @(posedge clk) begin
    if (reset) begin
      returns <= 3'd0;
    end else begin
      returns <= 3'(budget_return[0]) + 3'(budget_return[1]) + 3'(budget_return[2]) + 3'(budget_return[3]);
    end
  end

  // both outcomes of this cycle's pick, saturated at zero, so the late pick only selects
  assign kept = {1'b0, outstanding} - 14'(returns);
  assign kept_plus_one = kept + 14'd1;
  assign count_without_grant = kept[13] ? 13'd0 : kept[12:0];
  assign count_with_grant = kept_plus_one[13] ? 13'd0 : kept_plus_one[12:0];

  // The budget test compares the count before the returns with the limit plus the returns, which keeps the
  // subtraction off the compare. A count that saturates at 0 is below every limit but 0.
  assign headroom = {1'b0, limit_next} + 14'(returns);
  assign limit_open = limit_next != 13'd0;
  assign open_without_grant = limit_open & ({1'b0, outstanding} < headroom);
  assign open_with_grant = limit_open & ({1'b0, outstanding} + 14'd1 < headroom);

  // a ring write sets the count and wins over the changes of its cycle
  always_comb begin
    if (outstanding_write) begin
      outstanding_next = outstanding_write_data;
      budget_open_next = outstanding_write_data < limit_next;
    end else if (grant_picked) begin
      outstanding_next = count_with_grant;
      budget_open_next = open_with_grant;
    end else begin
      outstanding_next = count_without_grant;
      budget_open_next = open_without_grant;
    end
  end

  // open after reset, because the reset limit is above the reset count
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 13'd0;
      budget_open <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      budget_open <= budget_open_next;
    end
  end

endmodule
