module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic [2:0]  node_id,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  // ring side
  logic        ready_q;
  logic        send_q;
  logic        head_full;
  logic        head_pending;
  logic [47:0] head_data;
  logic        skid_full;
  logic [47:0] skid_data;
  logic        request;
  logic        ack_sync;
  logic        core_in_reset;

  // core side
  logic        req_sync;
  logic        armed;
  logic        ack;
  logic [31:0] answer_data;
  logic        answer_error;

  logic        accept;
  logic        pop;
  logic        head_free;
  logic        head_load;
  logic        skid_load;
  logic [47:0] next_word;
  logic        next_own;
  logic        served;
  logic        answer;
  logic [47:0] response;
  logic        head_clock_enable;
  logic        head_clock;
  logic        skid_clock;
  logic        answer_clock;
  logic        skid_full_next;
  logic        head_pending_next;

  sync_bit u_core_reset_sync (
    .clk(ring_clk),
    .d  (core_reset),
    .q  (core_in_reset)
  );

  sync_bit u_ack_sync (
    .clk(ring_clk),
    .d  (ack),
    .q  (ack_sync)
  );

  sync_bit u_req_sync (
    .clk(clk),
    .d  (request),
    .q  (req_sync)
  );

  // buffer moves
  assign accept = in_valid & ready_q;
  assign pop = send_q & out_ready;
  assign head_free = ~head_full | pop;
  assign head_load = head_free & (skid_full | accept);
  assign skid_load = accept & ~head_free;
  assign next_word = skid_full ? skid_data : in_data;
  assign next_own = ~next_word[44] & (next_word[42:40] == node_id);

  // own request answered
  assign served = request & ack_sync;
  assign answer = head_pending & (served | core_in_reset);
  assign response[47:46] = head_data[47:46];
  assign response[45] = served ? answer_error : 1'b1;
  assign response[44] = 1'b1;
  assign response[43:32] = head_data[43:32];
  assign response[31:0] = served ? answer_data : 32'd0;

  assign head_clock_enable = head_load | answer;

  clock_gate u_head_gate (
    .clk      (ring_clk),
    .enable   (head_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(head_clock)
  );

  clock_gate u_skid_gate (
    .clk      (ring_clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clock)
  );

  // the request word stays in the head register until its answer replaces it
  always_ff @(posedge head_clock) begin
    head_data <= answer ? response : next_word;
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

  always_comb begin
    head_pending_next = head_pending;
    if (answer) begin
      head_pending_next = 1'b0;
    end else if (head_free) begin
      head_pending_next = head_load & next_own;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ready_q <= 1'b0;
      send_q <= 1'b0;
      head_full <= 1'b0;
      head_pending <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      ready_q <= ~skid_full_next & ~head_pending_next;
      skid_full <= skid_full_next;
      head_pending <= head_pending_next;
      if (answer) begin
        send_q <= 1'b1;
      end else if (head_free) begin
        send_q <= head_load & ~next_own;
        head_full <= head_load;
      end
    end
  end

  // request rises only after the previous acknowledge has fallen
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (answer) begin
      request <= 1'b0;
    end else if (head_pending & ~ack_sync & ~core_in_reset) begin
      request <= 1'b1;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = send_q;
  assign out_data = head_data;

  // core side access
  assign reg_valid = armed & req_sync & ~ack & ~core_reset;
  assign reg_write = head_data[43];
  assign reg_address = head_data[39:32];
  assign reg_write_data = head_data[31:0];

  clock_gate u_answer_gate (
    .clk      (clk),
    .enable   (reg_valid),
    .scan_en  (scan_en),
    .gated_clk(answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_data <= reg_error ? 32'd0 : reg_read_data;
    answer_error <= reg_error;
  end

  // a request still high from before a core reset is not served: the side rearms only after it falls
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack <= 1'b0;
      armed <= ~req_sync;
    end else if (reg_valid) begin
      ack <= 1'b1;
      armed <= 1'b0;
    end else if (~req_sync) begin
      ack <= 1'b0;
      armed <= 1'b1;
    end
  end

endmodule
