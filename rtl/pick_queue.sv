module pick_queue #(
  parameter int WIDTH = 29,
  parameter int DEPTH = 4,
  parameter bit FALL_THROUGH = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             stay_valid,
  output logic [WIDTH-1:0] stay_data,
  output logic             after_valid,
  output logic [WIDTH-1:0] after_data
);

  localparam int PointerBits = $clog2(DEPTH);

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [PointerBits-1:0] read_pointer;
  logic [PointerBits-1:0] second_pointer;
  logic [PointerBits-1:0] write_pointer;
  logic [PointerBits:0]   count;
  logic                   empty;
  logic                   single;
  logic                   write;
  logic                   leave;

  assign empty = count == 0;
  assign single = count == 1;
  assign second_pointer = read_pointer + 1'b1;
  assign leave = pop & ~empty;

  // an entry that meets an empty fall-through queue and is popped at once is never stored
  assign write = push_valid & ~(FALL_THROUGH & empty & pop);

  // storage, one gated bank per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic          entry_enable;
    logic          entry_clock;
    logic [WIDTH-1:0] word;

    assign entry_enable = write & (write_pointer == e);

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_enable),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= push_data;
    end

    assign storage[e] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (leave) begin
        read_pointer <= second_pointer;
      end
      count <= count + write - leave;
    end
  end

  // head in this cycle
  assign head_valid = ~empty | (FALL_THROUGH & push_valid);
  assign head_data = (FALL_THROUGH & empty) ? push_data : storage[read_pointer];

  // head in the next cycle, without and with a pop now
  assign stay_valid = ~empty | push_valid;
  assign stay_data = empty ? push_data : storage[read_pointer];
  assign after_valid = (count > 1) | (single & push_valid);
  assign after_data = single ? push_data : storage[second_pointer];

endmodule
