module message_slice #(
  parameter int RANK_DEPTH = 16
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        core_reset,
  input  logic        ring_reset,
  input  logic [2:0]  node_id,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        hdr_valid,
  input  logic        hdr_trimmed,
  input  logic        hdr_scheduled,
  input  logic [6:0]  hdr_slot,
  input  logic [12:0] hdr_packet,
  input  logic [11:0] hdr_payload,
  input  logic [23:0] hdr_length,
  input  logic [7:0]  hdr_unscheduled,
  input  logic [3:0]  hdr_generation,
  output logic        intake_ready,

  output logic        nack_valid,
  output logic [6:0]  nack_slot,
  output logic [12:0] nack_packet,
  output logic [4:0]  nack_count,
  output logic [3:0]  nack_generation,
  input  logic        nack_pop,
  output logic        done_valid,
  output logic [6:0]  done_slot,
  output logic [12:0] done_packet,
  output logic [3:0]  done_generation,
  input  logic        done_pop,
  output logic        grant_valid,
  output logic [6:0]  grant_slot,
  output logic [12:0] grant_packet,
  output logic [23:0] grant_key,
  output logic [3:0]  grant_generation,
  input  logic        grant_pop,
  output logic        budget_return,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data
);

  // chains are stitched after synthesis; test_mode only matters at the top
  assign scan_out = 8'd0;

  // local reset stage, one cycle behind core_reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // intake
  logic        intake_valid;
  logic        intake_trimmed;
  logic [6:0]  intake_slot;
  logic [12:0] intake_packet;
  logic [11:0] intake_payload;
  logic [23:0] intake_length;
  logic [12:0] intake_count;
  logic [12:0] intake_granted;
  logic [3:0]  intake_generation;
  logic        intake_length_bad;

  slice_intake u_intake (
    .clk              (clk),
    .reset            (reset),
    .hdr_valid        (hdr_valid),
    .hdr_trimmed      (hdr_trimmed),
    .hdr_slot         (hdr_slot),
    .hdr_packet       (hdr_packet),
    .hdr_payload      (hdr_payload),
    .hdr_length       (hdr_length),
    .hdr_unscheduled  (hdr_unscheduled),
    .hdr_generation   (hdr_generation),
    .intake_valid     (intake_valid),
    .intake_trimmed   (intake_trimmed),
    .intake_slot      (intake_slot),
    .intake_packet    (intake_packet),
    .intake_payload   (intake_payload),
    .intake_length    (intake_length),
    .intake_count     (intake_count),
    .intake_granted   (intake_granted),
    .intake_generation(intake_generation),
    .intake_length_bad(intake_length_bad)
  );

  // slot flags
  logic         intake_ranked;
  logic [6:0]   lookup_slot;
  logic         lookup_active;
  logic [3:0]   lookup_generation;
  logic [6:0]   sweep_slot;
  logic         sweep_active;
  logic         sweep_ranked;
  logic [3:0]   sweep_generation;
  logic [127:0] active;
  logic [127:0] ranked;
  logic [7:0]   active_count;

  logic         op_valid;
  logic [6:0]   op_slot;
  logic [3:0]   op_generation;
  logic         op_active;
  logic         op_opened;
  logic         op_done;
  logic         op_first;
  logic         op_changed;
  logic [63:0]  op_word;
  logic [12:0]  op_packet;
  logic         op_nack;
  logic         op_budget;
  logic         op_duplicate;
  logic         op_dropped_length;
  logic         op_dropped_stale;

  logic         rank_valid;
  logic [6:0]   rank_slot;
  logic         unrank_valid;
  logic [6:0]   unrank_slot;
  logic [5:0]   ranked_count;

  slot_flags u_slot_flags (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .open_valid       (op_valid & op_opened),
    .open_slot        (op_slot),
    .open_generation  (op_generation),
    .close_valid      (op_valid & op_done),
    .close_slot       (op_slot),
    .rank_valid       (rank_valid),
    .rank_slot        (rank_slot),
    .unrank_valid     (unrank_valid),
    .unrank_slot      (unrank_slot),
    .intake_slot      (intake_slot),
    .intake_ranked    (intake_ranked),
    .lookup_slot      (lookup_slot),
    .lookup_active    (lookup_active),
    .lookup_generation(lookup_generation),
    .sweep_slot       (sweep_slot),
    .sweep_active     (sweep_active),
    .sweep_ranked     (sweep_ranked),
    .sweep_generation (sweep_generation),
    .active           (active),
    .ranked           (ranked),
    .active_count     (active_count)
  );

  // a header for a ranked slot leaves the state read to the sweep
  logic header_reads_state;
  logic sweep_read_valid;
  logic [6:0] sweep_read_slot;

  assign header_reads_state = intake_valid & ~intake_ranked;

  refill_sweep u_refill_sweep (
    .clk       (clk),
    .reset     (reset),
    .active    (active),
    .ranked    (ranked),
    .read_free (~header_reads_state),
    .read_valid(sweep_read_valid),
    .read_slot (sweep_read_slot)
  );

  // memories
  logic [127:0] bitmap_read_data;
  logic [63:0]  state_read_data;
  logic         bitmap_write_low;
  logic         bitmap_write_high;
  logic [6:0]   bitmap_write_slot;
  logic [127:0] bitmap_write_data;
  logic         state_write_valid;
  logic [6:0]   state_write_slot;
  logic [63:0]  state_write_word;
  logic         state_store_valid;
  logic [6:0]   state_store_slot;
  logic [63:0]  state_store_word;

  sram_2p_128x64 u_bitmap_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (intake_valid),
    .read_address (intake_slot),
    .read_data    (bitmap_read_data[63:0]),
    .write_enable (bitmap_write_low),
    .write_address(bitmap_write_slot),
    .write_data   (bitmap_write_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  sram_2p_128x64 u_bitmap_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (intake_valid),
    .read_address (intake_slot),
    .read_data    (bitmap_read_data[127:64]),
    .write_enable (bitmap_write_high),
    .write_address(bitmap_write_slot),
    .write_data   (bitmap_write_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  sram_2p_128x64 u_state (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (header_reads_state | sweep_read_valid),
    .read_address (header_reads_state ? intake_slot : sweep_read_slot),
    .read_data    (state_read_data),
    .write_enable (state_store_valid),
    .write_address(state_store_slot),
    .write_data   (state_store_word),
    .write_mask   ({64{1'b1}})
  );

  // update engine
  logic        list_lookup_hit;
  logic [49:0] list_lookup_fields;
  logic [12:0] list_lookup_granted;
  logic [3:0]  waiting_count;
  logic        next_valid;
  logic [6:0]  next_slot;
  logic        sweep_valid;
  logic [63:0] sweep_word;

  update_engine u_update_engine (
    .clk              (clk),
    .reset            (reset),
    .intake_valid     (intake_valid),
    .intake_trimmed   (intake_trimmed),
    .intake_slot      (intake_slot),
    .intake_packet    (intake_packet),
    .intake_payload   (intake_payload),
    .intake_length    (intake_length),
    .intake_count     (intake_count),
    .intake_granted   (intake_granted),
    .intake_generation(intake_generation),
    .intake_length_bad(intake_length_bad),
    .sweep_read_valid (sweep_read_valid),
    .sweep_read_slot  (sweep_read_slot),
    .bitmap_read_data (bitmap_read_data),
    .state_read_data  (state_read_data),
    .lookup_slot      (lookup_slot),
    .lookup_active    (lookup_active),
    .lookup_generation(lookup_generation),
    .list_lookup_hit  (list_lookup_hit),
    .list_lookup_fields(list_lookup_fields),
    .list_lookup_granted(list_lookup_granted),
    .waiting_count    (waiting_count),
    .next_valid       (next_valid),
    .next_slot        (next_slot),
    .state_write_valid(state_write_valid),
    .state_write_slot (state_write_slot),
    .state_write_word (state_write_word),
    .state_store_valid(state_store_valid),
    .state_store_slot (state_store_slot),
    .state_store_word (state_store_word),
    .bitmap_write_low (bitmap_write_low),
    .bitmap_write_high(bitmap_write_high),
    .bitmap_write_slot(bitmap_write_slot),
    .bitmap_write_data(bitmap_write_data),
    .op_valid         (op_valid),
    .op_slot          (op_slot),
    .op_generation    (op_generation),
    .op_active        (op_active),
    .op_opened        (op_opened),
    .op_done          (op_done),
    .op_first         (op_first),
    .op_changed       (op_changed),
    .op_word          (op_word),
    .op_packet        (op_packet),
    .op_nack          (op_nack),
    .op_budget        (op_budget),
    .op_duplicate     (op_duplicate),
    .op_dropped_length(op_dropped_length),
    .op_dropped_stale (op_dropped_stale),
    .sweep_slot       (sweep_slot),
    .sweep_active     (sweep_active),
    .sweep_ranked     (sweep_ranked),
    .sweep_valid      (sweep_valid),
    .sweep_word       (sweep_word)
  );

  // ranked list and grant commit
  logic        grant_credit;
  logic        commit_valid;
  logic [6:0]  commit_slot;
  logic [12:0] commit_packet;
  logic [23:0] commit_key;
  logic [3:0]  commit_generation;

  rank_list #(
    .RANK_DEPTH(RANK_DEPTH)
  ) u_rank_list (
    .clk              (clk),
    .reset            (reset),
    .lookup_slot      (lookup_slot),
    .lookup_hit       (list_lookup_hit),
    .lookup_fields    (list_lookup_fields),
    .lookup_granted   (list_lookup_granted),
    .next_valid       (next_valid),
    .next_slot        (next_slot),
    .op_valid         (op_valid),
    .op_slot          (op_slot),
    .op_generation    (op_generation),
    .op_active        (op_active),
    .op_done          (op_done),
    .op_first         (op_first),
    .op_changed       (op_changed),
    .op_word          (op_word),
    .sweep_valid      (sweep_valid),
    .sweep_slot       (sweep_slot),
    .sweep_generation (sweep_generation),
    .sweep_word       (sweep_word),
    .grant_credit     (grant_credit),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_packet    (commit_packet),
    .commit_key       (commit_key),
    .commit_generation(commit_generation),
    .state_write_valid(state_write_valid),
    .state_write_slot (state_write_slot),
    .state_write_word (state_write_word),
    .rank_valid       (rank_valid),
    .rank_slot        (rank_slot),
    .unrank_valid     (unrank_valid),
    .unrank_slot      (unrank_slot),
    .ranked_count     (ranked_count)
  );

  // retransmit ranges
  logic [3:0]  coalesce_hold;
  logic        range_valid;
  logic [6:0]  range_slot;
  logic [3:0]  range_generation;
  logic [12:0] range_first;
  logic [4:0]  range_count;

  nack_coalescer u_nack_coalescer (
    .clk             (clk),
    .reset           (reset),
    .hold            (coalesce_hold),
    .lost_valid      (op_nack),
    .lost_slot       (op_slot),
    .lost_generation (op_generation),
    .lost_packet     (op_packet),
    .done_valid      (op_valid & op_done),
    .done_slot       (op_slot),
    .done_generation (op_generation),
    .range_valid     (range_valid),
    .range_slot      (range_slot),
    .range_generation(range_generation),
    .range_first     (range_first),
    .range_count     (range_count)
  );

  // queues and credits toward the spine
  slice_output u_output (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .range_valid        (range_valid),
    .range_slot         (range_slot),
    .range_generation   (range_generation),
    .range_first        (range_first),
    .range_count        (range_count),
    .finished_valid     (op_valid & op_done),
    .finished_slot      (op_slot),
    .finished_generation(op_generation),
    .finished_count     (op_word[36:24]),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .commit_packet      (commit_packet),
    .commit_key         (commit_key),
    .commit_generation  (commit_generation),
    .returned           (op_budget),
    .grant_credit       (grant_credit),
    .intake_ready       (intake_ready),
    .nack_valid         (nack_valid),
    .nack_slot          (nack_slot),
    .nack_packet        (nack_packet),
    .nack_count         (nack_count),
    .nack_generation    (nack_generation),
    .nack_pop           (nack_pop),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_packet        (done_packet),
    .done_generation    (done_generation),
    .done_pop           (done_pop),
    .grant_valid        (grant_valid),
    .grant_slot         (grant_slot),
    .grant_packet       (grant_packet),
    .grant_key          (grant_key),
    .grant_generation   (grant_generation),
    .grant_pop          (grant_pop),
    .waiting_slot       (lookup_slot),
    .waiting_count      (waiting_count),
    .budget_return      (budget_return)
  );

  // ring node and registers
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_error;

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .clk           (clk),
    .core_reset    (core_reset),
    .node_id       (node_id),
    .scan_en       (scan_en),
    .in_valid      (ring_in_valid),
    .in_ready      (ring_in_ready),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_ready     (ring_out_ready),
    .out_data      (ring_out_data),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data),
    .reg_error     (reg_error)
  );

  slice_registers u_registers (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data),
    .reg_error     (reg_error),
    .active_count  (active_count),
    .ranked_count  (ranked_count),
    .dropped_length(op_dropped_length),
    .dropped_stale (op_dropped_stale),
    .duplicate     (op_duplicate),
    .trimmed       (op_nack),
    .nack_range    (range_valid),
    .coalesce_hold (coalesce_hold)
  );

endmodule
