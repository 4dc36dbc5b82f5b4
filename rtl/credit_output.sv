module credit_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pick_valid,
  input  logic [32:0] pick_credit,
  output logic        space,
  output logic        crd_valid,
  input  logic        crd_ready,
  output logic [63:0] crd_data,
  output logic        credit_sent
);

  logic [32:0] storage [3];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [1:0]  count;
  logic [1:0]  next_pointer;
  logic [1:0]  offer_pointer;
  logic        ready_seen;
  logic        port_was_valid;
  logic        offer_was_valid;
  logic        consumed;
  logic [1:0]  waiting;
  logic        offer_valid;
  logic [32:0] port_data;
  logic        port_load;
  logic        port_clock;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  // The buffer learns of a port load one cycle late, from the registered crd_ready, so the entry that
  // went to the port is dropped from the count in the following cycle.
  assign consumed = offer_was_valid & (~port_was_valid | ready_seen);
  assign waiting = count - 2'(consumed);
  assign next_pointer = advance(read_pointer);
  assign offer_pointer = consumed ? next_pointer : read_pointer;
  assign offer_valid = waiting != 2'd0;
  assign space = waiting != 2'd3;

  // pick register and skid entries
  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic          entry_enable;
    logic          entry_clock;
    logic [32:0] word;

    assign entry_enable = pick_valid & (write_pointer == e);

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_enable),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= pick_credit;
    end

    assign storage[e] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 2'd0;
      ready_seen <= 1'b0;
      port_was_valid <= 1'b0;
      offer_was_valid <= 1'b0;
    end else begin
      if (consumed) begin
        read_pointer <= next_pointer;
      end
      if (pick_valid) begin
        write_pointer <= advance(write_pointer);
      end
      count <= waiting + 2'(pick_valid);
      ready_seen <= crd_ready;
      port_was_valid <= crd_valid;
      offer_was_valid <= offer_valid;
    end
  end

  // port register, loaded straight from crd_ready
  assign port_load = ~crd_valid | crd_ready;

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (port_load),
    .scan_en  (scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= storage[offer_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      crd_valid <= 1'b0;
    end else if (port_load) begin
      crd_valid <= offer_valid;
    end
  end

  assign crd_data = {31'd0, port_data};
  assign credit_sent = port_was_valid & ready_seen;

endmodule
