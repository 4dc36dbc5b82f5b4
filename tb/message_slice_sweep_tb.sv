module message_slice_sweep_tb;

  real period_ns = 1.12;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset = 1'b1;
  logic ring_reset = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
  end

  always #(period_ns * 0.5ns) clk = ~clk;
  always #2ns ring_clk = ~ring_clk;

  logic        hdr_valid = 1'b0;
  logic        hdr_trimmed = 1'b0;
  logic        hdr_scheduled = 1'b0;
  logic [6:0]  hdr_slot = '0;
  logic [12:0] hdr_packet = '0;
  logic [11:0] hdr_payload = '0;
  logic [23:0] hdr_length = '0;
  logic [7:0]  hdr_unscheduled = '0;
  logic [3:0]  hdr_generation = '0;
  logic        intake_ready;
  logic        nack_valid;
  logic [6:0]  nack_slot;
  logic [12:0] nack_packet;
  logic [4:0]  nack_count;
  logic [3:0]  nack_generation;
  logic        done_valid;
  logic [6:0]  done_slot;
  logic [12:0] done_packet;
  logic [3:0]  done_generation;
  logic        grant_valid;
  logic [6:0]  grant_slot;
  logic [12:0] grant_packet;
  logic [23:0] grant_key;
  logic [3:0]  grant_generation;
  logic        budget_return;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0]  scan_out;
  logic [2:0]  pop_delay = '0;

  message_slice dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .node_id         (3'd1),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .hdr_valid       (hdr_valid),
    .hdr_trimmed     (hdr_trimmed),
    .hdr_scheduled   (hdr_scheduled),
    .hdr_slot        (hdr_slot),
    .hdr_packet      (hdr_packet),
    .hdr_payload     (hdr_payload),
    .hdr_length      (hdr_length),
    .hdr_unscheduled (hdr_unscheduled),
    .hdr_generation  (hdr_generation),
    .intake_ready    (intake_ready),
    .nack_valid      (nack_valid),
    .nack_slot       (nack_slot),
    .nack_packet     (nack_packet),
    .nack_count      (nack_count),
    .nack_generation (nack_generation),
    .nack_pop        (nack_valid),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_packet     (done_packet),
    .done_generation (done_generation),
    .done_pop        (done_valid),
    .grant_valid     (grant_valid),
    .grant_slot      (grant_slot),
    .grant_packet    (grant_packet),
    .grant_key       (grant_key),
    .grant_generation(grant_generation),
    .grant_pop       (pop_delay[2]),
    .budget_return   (budget_return),
    .ring_in_valid   (1'b0),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (48'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (1'b1),
    .ring_out_data   (ring_out_data)
  );

  // spine stand-in: every grant is popped three cycles after the slice offers it
  always_ff @(posedge clk) begin
    pop_delay <= {pop_delay[1:0], grant_valid};
  end

  // no packet may be granted twice
  bit granted [128][8192];
  int errors = 0;
  int grants = 0;

  always_ff @(posedge clk) begin
    if (!core_reset && grant_valid) begin
      grants <= grants + 1;
      if (granted[grant_slot][grant_packet]) begin
        $display("BENCH FAIL: slot %0d packet %0d granted twice", grant_slot, grant_packet);
        errors <= errors + 1;
      end
      granted[grant_slot][grant_packet] = 1'b1;
    end
  end

  task automatic send(input int slot, input int packet, input int length, input int unscheduled);
    hdr_valid <= 1'b1;
    hdr_scheduled <= (packet >= unscheduled);
    hdr_slot <= 7'(slot);
    hdr_packet <= 13'(packet);
    hdr_payload <= 12'd2048;
    hdr_length <= 24'(length);
    hdr_unscheduled <= 8'(unscheduled);
    hdr_generation <= 4'd1;
    @(posedge clk);
    hdr_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    hdr_valid <= 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  // A slot that the refill sweep's one-cycle-old pick names is read just after the slot entered the
  // list, then evicted with a commit while the read is in flight. The read's memory word is older than
  // the written-back one and must not reach the reserve, or its packets are granted again.
  initial begin
    repeat (4) @(posedge clk);
    core_reset <= 1'b0;
    ring_reset <= 1'b0;
    repeat (4) @(posedge clk);

    // window-limited entries with no room, which fill the list
    for (int slot = 1; slot <= 14; slot++) begin
      send(slot, 5, 409600, 128);
    end
    send(20, 5, 129 * 2048, 128);
    send(16, 5, 413696, 128);

    // slot 30 opens above the tail and stays unranked
    send(30, 0, 414696, 2);
    idle(12);

    // its first arrival inserts it as the tail; slot 16 evicts it two cycles later
    send(30, 1, 414696, 2);
    idle(1);
    send(16, 6, 413696, 128);
    idle(22);

    // slot 20 takes its last grant and leaves room for the reserve
    send(20, 0, 129 * 2048, 128);
    idle(10);
    send(30, 1, 414696, 2);
    idle(60);

    if (grants == 0) begin
      $display("BENCH FAIL: no grant was made");
      $finish;
    end
    if (errors == 0) begin
      $display("grants %0d, none twice", grants);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
