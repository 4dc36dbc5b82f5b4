module spine_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_error,
  input  logic        header_accepted,
  input  logic        header_dropped,
  input  logic        credit_sent,
  input  logic [12:0] grant_outstanding,
  output logic [12:0] grant_limit_next,
  output logic        outstanding_write,
  output logic [12:0] outstanding_write_data
);

  localparam logic [23:0] BlockIdentity = 24'h0C1F00;
  localparam logic [7:0] BlockRevision = 8'h05;
  localparam logic [12:0] GrantLimitReset = 13'd122;

  localparam logic [7:0] AddressBlockId = 8'h00;
  localparam logic [7:0] AddressGrantLimit = 8'h01;
  localparam logic [7:0] AddressGrantOutstanding = 8'h02;
  localparam logic [7:0] AddressHeadersIn = 8'h03;
  localparam logic [7:0] AddressCreditsOut = 8'h04;
  localparam logic [7:0] AddressHeadersDropped = 8'h05;

  logic [12:0] grant_limit;
  logic [31:0] headers_in;
  logic [31:0] credits_out;
  logic [15:0] headers_dropped;
  logic        limit_write;
  logic        limit_clock;
  logic        headers_clock;
  logic        credits_clock;
  logic        dropped_clock;
  logic [7:0]  revision;

  revision_id #(
    .VALUE(BlockRevision)
  ) u_revision (
    .value(revision)
  );

  // writes
  assign limit_write = reg_valid & reg_write & (reg_address == AddressGrantLimit);
  assign outstanding_write = reg_valid & reg_write & (reg_address == AddressGrantOutstanding);
  assign outstanding_write_data = reg_write_data[12:0];
  assign grant_limit_next = limit_write ? reg_write_data[12:0] : grant_limit;

  clock_gate u_limit_gate (
    .clk      (clk),
    .enable   (reset | limit_write),
    .scan_en  (scan_en),
    .gated_clk(limit_clock)
  );

  always_ff @(posedge limit_clock) begin
    if (reset) begin
      grant_limit <= GrantLimitReset;
    end else begin
      grant_limit <= reg_write_data[12:0];
    end
  end

  // event counters
  clock_gate u_headers_gate (
    .clk      (clk),
    .enable   (reset | header_accepted),
    .scan_en  (scan_en),
    .gated_clk(headers_clock)
  );

  always_ff @(posedge headers_clock) begin
    if (reset) begin
      headers_in <= 32'd0;
    end else begin
      headers_in <= headers_in + 32'd1;
    end
  end

  clock_gate u_credits_gate (
    .clk      (clk),
    .enable   (reset | credit_sent),
    .scan_en  (scan_en),
    .gated_clk(credits_clock)
  );

  always_ff @(posedge credits_clock) begin
    if (reset) begin
      credits_out <= 32'd0;
    end else begin
      credits_out <= credits_out + 32'd1;
    end
  end

  clock_gate u_dropped_gate (
    .clk      (clk),
    .enable   (reset | (header_dropped & ~(&headers_dropped))),
    .scan_en  (scan_en),
    .gated_clk(dropped_clock)
  );

  always_ff @(posedge dropped_clock) begin
    if (reset) begin
      headers_dropped <= 16'd0;
    end else begin
      headers_dropped <= headers_dropped + 16'd1;
    end
  end

  // answer: the value after a write, or the current value at a read
  always_comb begin
    reg_read_data = 32'd0;
    reg_error = 1'b0;
    case (reg_address)
      AddressBlockId: begin
        reg_read_data = {BlockIdentity, revision};
        reg_error = reg_write;
      end
      AddressGrantLimit: begin
        reg_read_data[12:0] = grant_limit_next;
      end
      AddressGrantOutstanding: begin
        reg_read_data[12:0] = reg_write ? reg_write_data[12:0] : grant_outstanding;
      end
      AddressHeadersIn: begin
        reg_read_data = headers_in;
        reg_error = reg_write;
      end
      AddressCreditsOut: begin
        reg_read_data = credits_out;
        reg_error = reg_write;
      end
      AddressHeadersDropped: begin
        reg_read_data[15:0] = headers_dropped;
        reg_error = reg_write;
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
