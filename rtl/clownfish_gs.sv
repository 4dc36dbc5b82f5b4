module clownfish_gs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,
  output logic         crd_valid,
  input  logic         crd_ready,
  output logic [63:0]  crd_data,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // resets
  logic       core_reset;
  logic [3:0] slice_core_reset;
  logic       ring_reset;
  logic [3:0] slice_ring_reset;

  reset_control u_reset_control (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .core_reset      (core_reset),
    .slice_core_reset(slice_core_reset),
    .ring_reset      (ring_reset),
    .slice_ring_reset(slice_ring_reset)
  );

  // header distributor
  logic [3:0]       intake_ready;
  logic [3:0]       slice_hdr_valid;
  logic [3:0]       slice_hdr_trimmed;
  logic [3:0][6:0]  slice_hdr_slot;
  logic [3:0][12:0] slice_hdr_packet;
  logic [3:0][11:0] slice_hdr_payload;
  logic [3:0][23:0] slice_hdr_length;
  logic [3:0][7:0]  slice_hdr_unscheduled;
  logic [3:0][3:0]  slice_hdr_generation;
  logic             header_accepted;
  logic             header_dropped;

  header_distributor u_header_distributor (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_kind         (hdr_data[1:0]),
    .hdr_slot         (hdr_data[12:4]),
    .hdr_packet       (hdr_data[25:13]),
    .hdr_payload      (hdr_data[37:26]),
    .hdr_length       (hdr_data[61:38]),
    .hdr_unscheduled  (hdr_data[69:62]),
    .hdr_generation   (hdr_data[73:70]),
    .intake_ready     (intake_ready),
    .slice_valid      (slice_hdr_valid),
    .slice_trimmed    (slice_hdr_trimmed),
    .slice_slot       (slice_hdr_slot),
    .slice_packet     (slice_hdr_packet),
    .slice_payload    (slice_hdr_payload),
    .slice_length     (slice_hdr_length),
    .slice_unscheduled(slice_hdr_unscheduled),
    .slice_generation (slice_hdr_generation),
    .header_accepted  (header_accepted),
    .header_dropped   (header_dropped)
  );

  // slice outputs
  logic [3:0]       slice_nack_valid;
  logic [3:0][6:0]  slice_nack_slot;
  logic [3:0][12:0] slice_nack_packet;
  logic [3:0][4:0]  slice_nack_count;
  logic [3:0][3:0]  slice_nack_generation;
  logic [3:0]       slice_done_valid;
  logic [3:0][6:0]  slice_done_slot;
  logic [3:0][12:0] slice_done_packet;
  logic [3:0][3:0]  slice_done_generation;
  logic [3:0]       slice_grant_valid;
  logic [3:0][6:0]  slice_grant_slot;
  logic [3:0][12:0] slice_grant_packet;
  logic [3:0][23:0] slice_grant_key;
  logic [3:0][3:0]  slice_grant_generation;
  logic [3:0]       budget_return;
  logic [3:0]       slice_nack_pop;
  logic [3:0]       slice_done_pop;
  logic [3:0]       slice_grant_pop;

  // queues in front of the pick
  logic [3:0]       nack_valid;
  logic [3:0][28:0] nack_data;
  logic [3:0]       nack_pop;
  logic [3:0]       done_valid;
  logic [3:0][23:0] done_data;
  logic [3:0]       done_pop;
  logic [3:0]       grant_valid;
  logic [3:0][47:0] grant_data;
  logic [3:0][47:0] grant_stay_data;
  logic [3:0][47:0] grant_after_data;
  logic [3:0][23:0] grant_stay_key;
  logic [3:0][23:0] grant_after_key;
  logic [3:0]       grant_pop;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    pick_queue #(
      .WIDTH       (29),
      .DEPTH       (4),
      .FALL_THROUGH(1'b1)
    ) u_nack_queue (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .push_valid (slice_nack_valid[s]),
      .push_data  ({slice_nack_slot[s], slice_nack_packet[s], slice_nack_count[s], slice_nack_generation[s]}),
      .pop        (nack_pop[s]),
      .head_valid (nack_valid[s]),
      .head_data  (nack_data[s]),
      .stay_valid (),
      .stay_data  (),
      .after_valid(),
      .after_data ()
    );

    pick_queue #(
      .WIDTH       (24),
      .DEPTH       (4),
      .FALL_THROUGH(1'b1)
    ) u_done_queue (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .push_valid (slice_done_valid[s]),
      .push_data  ({slice_done_slot[s], slice_done_packet[s], slice_done_generation[s]}),
      .pop        (done_pop[s]),
      .head_valid (done_valid[s]),
      .head_data  (done_data[s]),
      .stay_valid (),
      .stay_data  (),
      .after_valid(),
      .after_data ()
    );

    pick_queue #(
      .WIDTH       (48),
      .DEPTH       (8),
      .FALL_THROUGH(1'b0)
    ) u_grant_queue (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .push_valid (slice_grant_valid[s]),
      .push_data  ({slice_grant_key[s], slice_grant_slot[s], slice_grant_packet[s], slice_grant_generation[s]}),
      .pop        (grant_pop[s]),
      .head_valid (grant_valid[s]),
      .head_data  (grant_data[s]),
      .stay_valid (),
      .stay_data  (grant_stay_data[s]),
      .after_valid(),
      .after_data (grant_after_data[s])
    );

    assign grant_stay_key[s] = grant_stay_data[s][47:24];
    assign grant_after_key[s] = grant_after_data[s][47:24];
  end

  // credit pick
  logic        budget_open;
  logic        credit_space;
  logic        pick_valid;
  logic [32:0] pick_credit;
  logic        grant_picked;

  credit_pick u_credit_pick (
    .clk              (clk),
    .reset            (core_reset),
    .nack_valid       (nack_valid),
    .nack_data        (nack_data),
    .done_valid       (done_valid),
    .done_data        (done_data),
    .grant_valid      (grant_valid),
    .grant_data       (grant_data),
    .grant_stay_key   (grant_stay_key),
    .grant_after_key  (grant_after_key),
    .budget_open      (budget_open),
    .space            (credit_space),
    .nack_pop         (nack_pop),
    .done_pop         (done_pop),
    .grant_pop        (grant_pop),
    .pick_valid       (pick_valid),
    .pick_credit      (pick_credit),
    .grant_picked     (grant_picked),
    .slice_nack_pop   (slice_nack_pop),
    .slice_done_pop   (slice_done_pop),
    .slice_grant_pop  (slice_grant_pop)
  );

  // grant budget
  logic [12:0] grant_outstanding;
  logic [12:0] grant_limit_next;
  logic        outstanding_write;
  logic [12:0] outstanding_write_data;

  grant_budget u_grant_budget (
    .clk                   (clk),
    .reset                 (core_reset),
    .grant_picked          (grant_picked),
    .budget_return         (budget_return),
    .outstanding_write     (outstanding_write),
    .outstanding_write_data(outstanding_write_data),
    .limit_next            (grant_limit_next),
    .outstanding           (grant_outstanding),
    .budget_open           (budget_open)
  );

  // credit output
  logic credit_sent;

  credit_output u_credit_output (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .pick_valid (pick_valid),
    .pick_credit(pick_credit),
    .space      (credit_space),
    .crd_valid  (crd_valid),
    .crd_ready  (crd_ready),
    .crd_data   (crd_data),
    .credit_sent(credit_sent)
  );

  // ring controller
  logic [4:0]       ring_valid;
  logic [4:0]       ring_ready;
  logic [4:0][47:0] ring_data;
  logic             reg_valid;
  logic             reg_write;
  logic [7:0]       reg_address;
  logic [31:0]      reg_write_data;
  logic [31:0]      reg_read_data;
  logic             reg_error;

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .clk           (clk),
    .core_reset    (core_reset),
    .node_id       (3'd0),
    .scan_en       (scan_en),
    .in_valid      (ring_in_valid),
    .in_ready      (ring_in_ready),
    .in_data       (ring_in_data),
    .out_valid     (ring_valid[0]),
    .out_ready     (ring_ready[0]),
    .out_data      (ring_data[0]),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data),
    .reg_error     (reg_error)
  );

  spine_registers u_spine_registers (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (reg_read_data),
    .reg_error             (reg_error),
    .header_accepted       (header_accepted),
    .header_dropped        (header_dropped),
    .credit_sent           (credit_sent),
    .grant_outstanding     (grant_outstanding),
    .grant_limit_next      (grant_limit_next),
    .outstanding_write     (outstanding_write),
    .outstanding_write_data(outstanding_write_data)
  );

  // ring port stage after slice 3
  ring_buffer u_ring_port (
    .ring_clk  (ring_clk),
    .ring_reset(ring_reset),
    .scan_en   (scan_en),
    .in_valid  (ring_valid[4]),
    .in_ready  (ring_ready[4]),
    .in_data   (ring_data[4]),
    .out_valid (ring_out_valid),
    .out_ready (ring_out_ready),
    .out_data  (ring_out_data)
  );

  // slices: 0 south-east, 1 north-east, 2 south-west, 3 north-west
  message_slice u_slice0 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (slice_core_reset[0]),
    .ring_reset      (slice_ring_reset[0]),
    .node_id         (3'd1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .hdr_valid       (slice_hdr_valid[0]),
    .hdr_trimmed     (slice_hdr_trimmed[0]),
    .hdr_scheduled   (1'b0),
    .hdr_slot        (slice_hdr_slot[0]),
    .hdr_packet      (slice_hdr_packet[0]),
    .hdr_payload     (slice_hdr_payload[0]),
    .hdr_length      (slice_hdr_length[0]),
    .hdr_unscheduled (slice_hdr_unscheduled[0]),
    .hdr_generation  (slice_hdr_generation[0]),
    .intake_ready    (intake_ready[0]),
    .nack_valid      (slice_nack_valid[0]),
    .nack_slot       (slice_nack_slot[0]),
    .nack_packet     (slice_nack_packet[0]),
    .nack_count      (slice_nack_count[0]),
    .nack_generation (slice_nack_generation[0]),
    .nack_pop        (slice_nack_pop[0]),
    .done_valid      (slice_done_valid[0]),
    .done_slot       (slice_done_slot[0]),
    .done_packet     (slice_done_packet[0]),
    .done_generation (slice_done_generation[0]),
    .done_pop        (slice_done_pop[0]),
    .grant_valid     (slice_grant_valid[0]),
    .grant_slot      (slice_grant_slot[0]),
    .grant_packet    (slice_grant_packet[0]),
    .grant_key       (slice_grant_key[0]),
    .grant_generation(slice_grant_generation[0]),
    .grant_pop       (slice_grant_pop[0]),
    .budget_return   (budget_return[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_ready   (ring_ready[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_ready  (ring_ready[1]),
    .ring_out_data   (ring_data[1])
  );

  message_slice u_slice1 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (slice_core_reset[1]),
    .ring_reset      (slice_ring_reset[1]),
    .node_id         (3'd2),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .hdr_valid       (slice_hdr_valid[1]),
    .hdr_trimmed     (slice_hdr_trimmed[1]),
    .hdr_scheduled   (1'b0),
    .hdr_slot        (slice_hdr_slot[1]),
    .hdr_packet      (slice_hdr_packet[1]),
    .hdr_payload     (slice_hdr_payload[1]),
    .hdr_length      (slice_hdr_length[1]),
    .hdr_unscheduled (slice_hdr_unscheduled[1]),
    .hdr_generation  (slice_hdr_generation[1]),
    .intake_ready    (intake_ready[1]),
    .nack_valid      (slice_nack_valid[1]),
    .nack_slot       (slice_nack_slot[1]),
    .nack_packet     (slice_nack_packet[1]),
    .nack_count      (slice_nack_count[1]),
    .nack_generation (slice_nack_generation[1]),
    .nack_pop        (slice_nack_pop[1]),
    .done_valid      (slice_done_valid[1]),
    .done_slot       (slice_done_slot[1]),
    .done_packet     (slice_done_packet[1]),
    .done_generation (slice_done_generation[1]),
    .done_pop        (slice_done_pop[1]),
    .grant_valid     (slice_grant_valid[1]),
    .grant_slot      (slice_grant_slot[1]),
    .grant_packet    (slice_grant_packet[1]),
    .grant_key       (slice_grant_key[1]),
    .grant_generation(slice_grant_generation[1]),
    .grant_pop       (slice_grant_pop[1]),
    .budget_return   (budget_return[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_ready   (ring_ready[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_ready  (ring_ready[2]),
    .ring_out_data   (ring_data[2])
  );

  message_slice u_slice2 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (slice_core_reset[2]),
    .ring_reset      (slice_ring_reset[2]),
    .node_id         (3'd3),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .hdr_valid       (slice_hdr_valid[2]),
    .hdr_trimmed     (slice_hdr_trimmed[2]),
    .hdr_scheduled   (1'b0),
    .hdr_slot        (slice_hdr_slot[2]),
    .hdr_packet      (slice_hdr_packet[2]),
    .hdr_payload     (slice_hdr_payload[2]),
    .hdr_length      (slice_hdr_length[2]),
    .hdr_unscheduled (slice_hdr_unscheduled[2]),
    .hdr_generation  (slice_hdr_generation[2]),
    .intake_ready    (intake_ready[2]),
    .nack_valid      (slice_nack_valid[2]),
    .nack_slot       (slice_nack_slot[2]),
    .nack_packet     (slice_nack_packet[2]),
    .nack_count      (slice_nack_count[2]),
    .nack_generation (slice_nack_generation[2]),
    .nack_pop        (slice_nack_pop[2]),
    .done_valid      (slice_done_valid[2]),
    .done_slot       (slice_done_slot[2]),
    .done_packet     (slice_done_packet[2]),
    .done_generation (slice_done_generation[2]),
    .done_pop        (slice_done_pop[2]),
    .grant_valid     (slice_grant_valid[2]),
    .grant_slot      (slice_grant_slot[2]),
    .grant_packet    (slice_grant_packet[2]),
    .grant_key       (slice_grant_key[2]),
    .grant_generation(slice_grant_generation[2]),
    .grant_pop       (slice_grant_pop[2]),
    .budget_return   (budget_return[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_ready   (ring_ready[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_ready  (ring_ready[3]),
    .ring_out_data   (ring_data[3])
  );

  message_slice u_slice3 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (slice_core_reset[3]),
    .ring_reset      (slice_ring_reset[3]),
    .node_id         (3'd4),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .hdr_valid       (slice_hdr_valid[3]),
    .hdr_trimmed     (slice_hdr_trimmed[3]),
    .hdr_scheduled   (1'b0),
    .hdr_slot        (slice_hdr_slot[3]),
    .hdr_packet      (slice_hdr_packet[3]),
    .hdr_payload     (slice_hdr_payload[3]),
    .hdr_length      (slice_hdr_length[3]),
    .hdr_unscheduled (slice_hdr_unscheduled[3]),
    .hdr_generation  (slice_hdr_generation[3]),
    .intake_ready    (intake_ready[3]),
    .nack_valid      (slice_nack_valid[3]),
    .nack_slot       (slice_nack_slot[3]),
    .nack_packet     (slice_nack_packet[3]),
    .nack_count      (slice_nack_count[3]),
    .nack_generation (slice_nack_generation[3]),
    .nack_pop        (slice_nack_pop[3]),
    .done_valid      (slice_done_valid[3]),
    .done_slot       (slice_done_slot[3]),
    .done_packet     (slice_done_packet[3]),
    .done_generation (slice_done_generation[3]),
    .done_pop        (slice_done_pop[3]),
    .grant_valid     (slice_grant_valid[3]),
    .grant_slot      (slice_grant_slot[3]),
    .grant_packet    (slice_grant_packet[3]),
    .grant_key       (slice_grant_key[3]),
    .grant_generation(slice_grant_generation[3]),
    .grant_pop       (slice_grant_pop[3]),
    .budget_return   (budget_return[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_ready   (ring_ready[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_ready  (ring_ready[4]),
    .ring_out_data   (ring_data[4])
  );

  // the spine's own chains are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

endmodule
