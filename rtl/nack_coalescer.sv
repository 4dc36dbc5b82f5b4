module nack_coalescer (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  hold,

  input  logic        lost_valid,
  input  logic [6:0]  lost_slot,
  input  logic [3:0]  lost_generation,
  input  logic [12:0] lost_packet,
  input  logic        done_valid,
  input  logic [6:0]  done_slot,
  input  logic [3:0]  done_generation,

  output logic        range_valid,
  output logic [6:0]  range_slot,
  output logic [3:0]  range_generation,
  output logic [12:0] range_first,
  output logic [4:0]  range_count
);

  // open range
  logic        open_valid;
  logic [6:0]  open_slot;
  logic [3:0]  open_generation;
  logic [12:0] open_first;
  logic [4:0]  open_count;
  logic [3:0]  open_age;

  logic same_message;
  logic extend;
  logic cancel;
  logic expire;

  assign same_message = open_valid && open_slot == lost_slot && open_generation == lost_generation;
  assign extend = lost_valid && same_message && lost_packet == open_first + 13'(open_count) && open_count != 5'd16;
  assign cancel = done_valid && open_valid && open_slot == done_slot && open_generation == done_generation;
  assign expire = open_age >= hold;

  // closed range
  always_comb begin
    range_valid = 1'b0;
    range_slot = open_slot;
    range_generation = open_generation;
    range_first = open_first;
    range_count = open_count;
    if (extend) begin
      range_count = open_count + 5'd1;
      range_valid = (open_count == 5'd15);
    end else if (lost_valid) begin
      range_valid = open_valid;
    end else begin
      range_valid = open_valid & ~cancel & expire;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
    end else if (extend) begin
      open_valid <= (open_count != 5'd15);
    end else if (lost_valid) begin
      open_valid <= 1'b1;
    end else if (cancel || expire) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (extend) begin
      open_count <= open_count + 5'd1;
      open_age <= 4'd0;
    end else if (lost_valid) begin
      open_slot <= lost_slot;
      open_generation <= lost_generation;
      open_first <= lost_packet;
      open_count <= 5'd1;
      open_age <= 4'd0;
    end else if (open_age != 4'd15) begin
      open_age <= open_age + 4'd1;
    end
  end

endmodule
