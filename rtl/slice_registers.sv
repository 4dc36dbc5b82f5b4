module slice_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_error,

  input  logic [7:0]  active_count,
  input  logic [5:0]  ranked_count,
  input  logic        dropped_length,
  input  logic        dropped_stale,
  input  logic        duplicate,
  input  logic        trimmed,
  input  logic        nack_range,
  output logic [3:0]  coalesce_hold
);

  localparam logic [7:0] AddressCoalesceHold = 8'h00;
  localparam logic [7:0] AddressMessagesActive = 8'h01;
  localparam logic [7:0] AddressMessagesRanked = 8'h02;
  localparam logic [7:0] AddressDroppedLength = 8'h03;
  localparam logic [7:0] AddressDroppedStale = 8'h04;
  localparam logic [7:0] AddressDuplicates = 8'h05;
  localparam logic [7:0] AddressTrimmed = 8'h06;
  localparam logic [7:0] AddressNackRanges = 8'h07;

  logic        hold_write;
  logic        hold_enable;
  logic        hold_clock;
  logic [4:0]  events;
  logic [15:0] counters [5];

  // configuration
  assign hold_write = reg_valid & reg_write & (reg_address == AddressCoalesceHold);
  assign hold_enable = reset | hold_write;

  clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (hold_enable),
    .scan_en  (scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (reset) begin
      coalesce_hold <= 4'd0;
    end else if (hold_write) begin
      coalesce_hold <= reg_write_data[3:0];
    end
  end

  // saturating event counters, each behind its own gate
  assign events = {nack_range, trimmed, duplicate, dropped_stale, dropped_length};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic        counter_enable;
    logic        counter_clock;
    logic [15:0] count;

    assign counter_enable = reset | (events[index] & (count != 16'hffff));

    clock_gate u_counter_gate (
      .clk      (clk),
      .enable   (counter_enable),
      .scan_en  (scan_en),
      .gated_clk(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        count <= 16'd0;
      end else if (events[index] && count != 16'hffff) begin
        count <= count + 16'd1;
      end
    end

    assign counters[index] = count;
  end

  // access
  always_comb begin
    reg_read_data = 32'd0;
    reg_error = 1'b0;
    case (reg_address)
      AddressCoalesceHold: begin
        reg_read_data = {28'd0, hold_write ? reg_write_data[3:0] : coalesce_hold};
      end
      AddressMessagesActive: begin
        reg_read_data = {24'd0, active_count};
        reg_error = reg_write;
      end
      AddressMessagesRanked: begin
        reg_read_data = {26'd0, ranked_count};
        reg_error = reg_write;
      end
      AddressDroppedLength: begin
        reg_read_data = {16'd0, counters[0]};
        reg_error = reg_write;
      end
      AddressDroppedStale: begin
        reg_read_data = {16'd0, counters[1]};
        reg_error = reg_write;
      end
      AddressDuplicates: begin
        reg_read_data = {16'd0, counters[2]};
        reg_error = reg_write;
      end
      AddressTrimmed: begin
        reg_read_data = {16'd0, counters[3]};
        reg_error = reg_write;
      end
      AddressNackRanges: begin
        reg_read_data = {16'd0, counters[4]};
        reg_error = reg_write;
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
