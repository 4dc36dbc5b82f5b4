module credit_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   used
);

  localparam int PointerBits = $clog2(DEPTH);

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [PointerBits-1:0] write_pointer;
  logic [PointerBits-1:0] read_pointer;
  logic                   storage_clock;

  // storage is clocked only when an entry is written
  clock_gate u_storage_gate (
    .clk      (clk),
    .enable   (push),
    .scan_en  (scan_en),
    .gated_clk(storage_clock)
  );

  always_ff @(posedge storage_clock) begin
    storage[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        used <= used + 1'b1;
      end else if (pop && !push) begin
        used <= used - 1'b1;
      end
    end
  end

  assign head_valid = (used != '0);
  assign head_data = storage[read_pointer];

endmodule
