module header_distributor (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             hdr_valid,
  output logic             hdr_ready,
  input  logic [1:0]       hdr_kind,
  input  logic [8:0]       hdr_slot,
  input  logic [12:0]      hdr_packet,
  input  logic [11:0]      hdr_payload,
  input  logic [23:0]      hdr_length,
  input  logic [7:0]       hdr_unscheduled,
  input  logic [3:0]       hdr_generation,
  input  logic [3:0]       intake_ready,
  output logic [3:0]       slice_valid,
  output logic [3:0]       slice_trimmed,
  output logic [3:0][6:0]  slice_slot,
  output logic [3:0][12:0] slice_packet,
  output logic [3:0][11:0] slice_payload,
  output logic [3:0][23:0] slice_length,
  output logic [3:0][7:0]  slice_unscheduled,
  output logic [3:0][3:0]  slice_generation,
  output logic             header_accepted,
  output logic             header_dropped
);

  logic        port_valid;
  logic [1:0]  port_kind;
  logic [8:0]  port_slot;
  logic [12:0] port_packet;
  logic [11:0] port_payload;
  logic [23:0] port_length;
  logic [7:0]  port_unscheduled;
  logic [3:0]  port_generation;
  logic        take;
  logic        port_clock;
  logic [3:0]  route;

  // port register
  assign take = hdr_valid & hdr_ready;

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_kind <= hdr_kind;
    port_slot <= hdr_slot;
    port_packet <= hdr_packet;
    port_payload <= hdr_payload;
    port_length <= hdr_length;
    port_unscheduled <= hdr_unscheduled;
    port_generation <= hdr_generation;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      hdr_ready <= 1'b0;
    end else begin
      port_valid <= take;
      hdr_ready <= &intake_ready;
    end
  end

  assign header_accepted = port_valid;
  assign header_dropped = port_valid & port_kind[1];

  // one register per slice, chosen by slot id bits [1:0]
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        slice_clock;
    logic        trimmed;
    logic [6:0]  slot;
    logic [12:0] packet;
    logic [11:0] payload;
    logic [23:0] length;
    logic [7:0]  unscheduled;
    logic [3:0]  generation;

    assign route[s] = port_valid & ~port_kind[1] & (port_slot[1:0] == s);

    clock_gate u_slice_gate (
      .clk      (clk),
      .enable   (route[s]),
      .scan_en  (scan_en),
      .gated_clk(slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      trimmed <= port_kind[0];
      slot <= port_slot[8:2];
      packet <= port_packet;
      payload <= port_payload;
      length <= port_length;
      unscheduled <= port_unscheduled;
      generation <= port_generation;
    end

    assign slice_trimmed[s] = trimmed;
    assign slice_slot[s] = slot;
    assign slice_packet[s] = packet;
    assign slice_payload[s] = payload;
    assign slice_length[s] = length;
    assign slice_unscheduled[s] = unscheduled;
    assign slice_generation[s] = generation;

    always_ff @(posedge clk) begin
      if (reset) begin
        slice_valid[s] <= 1'b0;
      end else begin
        slice_valid[s] <= route[s];
      end
    end
  end

endmodule
