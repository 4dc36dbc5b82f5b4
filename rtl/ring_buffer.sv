module ring_buffer (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data
);

  logic        skid_full;
  logic [47:0] skid_data;
  logic        accept;
  logic        head_free;
  logic        head_load;
  logic        skid_load;
  logic        skid_full_next;
  logic        head_clock;
  logic        skid_clock;

  assign accept = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;
  assign head_load = head_free & (skid_full | accept);
  assign skid_load = accept & ~head_free;

  clock_gate u_head_gate (
    .clk      (ring_clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clock)
  );

  clock_gate u_skid_gate (
    .clk      (ring_clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= skid_full ? skid_data : in_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  always_comb begin
    skid_full_next = skid_full;
    if (skid_load) begin
      skid_full_next = 1'b1;
    end else if (head_free) begin
      skid_full_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      in_ready <= ~skid_full_next;
      skid_full <= skid_full_next;
      if (head_free) begin
        out_valid <= head_load;
      end
    end
  end

endmodule
