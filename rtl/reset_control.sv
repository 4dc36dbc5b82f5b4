module reset_control (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_reset,
  output logic [3:0] slice_core_reset,
  output logic       ring_reset,
  output logic [3:0] slice_ring_reset
);

  logic core_reset_n_sync;
  logic core_stage1;
  logic core_stage2;
  logic ring_reset_n_sync;
  logic ring_stage1;
  logic ring_stage2;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .reset_n_sync(core_reset_n_sync)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_sync(ring_reset_n_sync)
  );

  // The synchronizer output asserts without a clock, so two plain stages retime the assertion before any
  // synchronous reset sees it.
  always_ff @(posedge clk) begin
    core_stage1 <= ~core_reset_n_sync;
    core_stage2 <= core_stage1;
  end

  always_ff @(posedge ring_clk) begin
    ring_stage1 <= ~ring_reset_n_sync;
    ring_stage2 <= ring_stage1;
  end

  // core distribution, one register stage for the spine and each slice
  always_ff @(posedge clk) begin
    core_reset <= core_stage2;
    slice_core_reset <= {4{core_stage2}};
  end

  // ring distribution; the spine node takes the second stage itself
  always_ff @(posedge ring_clk) begin
    slice_ring_reset <= {4{ring_stage2}};
  end

  assign ring_reset = ring_stage2;

endmodule
