module slice_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        range_valid,
  input  logic [6:0]  range_slot,
  input  logic [3:0]  range_generation,
  input  logic [12:0] range_first,
  input  logic [4:0]  range_count,
  input  logic        finished_valid,
  input  logic [6:0]  finished_slot,
  input  logic [3:0]  finished_generation,
  input  logic [12:0] finished_count,
  input  logic        commit_valid,
  input  logic [6:0]  commit_slot,
  input  logic [12:0] commit_packet,
  input  logic [23:0] commit_key,
  input  logic [3:0]  commit_generation,
  input  logic        returned,
  output logic        grant_credit,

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
  input  logic [6:0]  waiting_slot,
  output logic [3:0]  waiting_count,
  output logic        budget_return
);

  localparam int QueueDepth = 16;
  localparam int ReadyFree = 11;

  // retransmit requests
  logic        nack_head_valid;
  logic [28:0] nack_head;
  logic [4:0]  nack_used;
  logic [2:0]  nack_credits;
  logic        nack_send;
  logic        nack_from_queue;
  logic [28:0] nack_entry;

  assign nack_entry = {range_slot, range_generation, range_first, range_count};
  assign nack_send = (nack_credits != 3'd0) & (nack_head_valid | range_valid);
  assign nack_from_queue = nack_head_valid;

  credit_queue #(
    .WIDTH(29),
    .DEPTH(QueueDepth)
  ) u_nack_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (range_valid & (nack_head_valid | ~nack_send)),
    .push_data (nack_entry),
    .pop       (nack_send & nack_from_queue),
    .head_valid(nack_head_valid),
    .head_data (nack_head),
    .used      (nack_used)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      nack_valid <= 1'b0;
      nack_credits <= 3'd4;
    end else begin
      nack_valid <= nack_send;
      nack_credits <= nack_credits - {2'd0, nack_send} + {2'd0, nack_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (nack_send) begin
      {nack_slot, nack_generation, nack_packet, nack_count} <= nack_from_queue ? nack_head : nack_entry;
    end
  end

  // message done
  logic        done_head_valid;
  logic [23:0] done_head;
  logic [4:0]  done_used;
  logic [3:0]  done_credits;
  logic        done_send;
  logic        done_from_queue;
  logic [23:0] done_entry;

  assign done_entry = {finished_slot, finished_generation, finished_count};
  assign done_send = (done_credits != 4'd0) & (done_head_valid | finished_valid);
  assign done_from_queue = done_head_valid;

  credit_queue #(
    .WIDTH(24),
    .DEPTH(QueueDepth)
  ) u_done_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (finished_valid & (done_head_valid | ~done_send)),
    .push_data (done_entry),
    .pop       (done_send & done_from_queue),
    .head_valid(done_head_valid),
    .head_data (done_head),
    .used      (done_used)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_credits <= 4'd4;
    end else begin
      done_valid <= done_send;
      done_credits <= done_credits - {3'd0, done_send} + {3'd0, done_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (done_send) begin
      {done_slot, done_generation, done_packet} <= done_from_queue ? done_head : done_entry;
    end
  end

  // pull grants go straight to the spine's queue against its credits
  logic [3:0] grant_credits;

  assign grant_credit = (grant_credits != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_credits <= 4'd8;
    end else begin
      grant_valid <= commit_valid;
      grant_credits <= grant_credits - {3'd0, commit_valid} + {3'd0, grant_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      grant_slot <= commit_slot;
      grant_packet <= commit_packet;
      grant_key <= commit_key;
      grant_generation <= commit_generation;
    end
  end

  // slots of the grants committed and not yet popped, oldest at the head; a message's waiting grants
  // are its last granted packets, so their number tells which they are
  logic [6:0] waiting_slots [8];
  logic [2:0] waiting_head;
  logic [2:0] waiting_tail;
  logic [3:0] waiting_used;
  logic [7:0] waiting_match;

  assign waiting_used = 4'd8 - grant_credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_head <= 3'd0;
      waiting_tail <= 3'd0;
    end else begin
      waiting_head <= waiting_head + {2'd0, grant_pop};
      waiting_tail <= waiting_tail + {2'd0, commit_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      waiting_slots[waiting_tail] <= commit_slot;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      waiting_match[i] = ({1'b0, 3'(i) - waiting_head} < waiting_used)
                       & (waiting_slots[i] == waiting_slot);
    end
  end

  always_comb begin
    waiting_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      waiting_count = waiting_count + {3'd0, waiting_match[i]};
    end
  end

  // budget return and intake
  always_ff @(posedge clk) begin
    if (reset) begin
      budget_return <= 1'b0;
      intake_ready <= 1'b0;
    end else begin
      budget_return <= returned;
      intake_ready <= (nack_used <= 5'(QueueDepth - ReadyFree)) & (done_used <= 5'(QueueDepth - ReadyFree));
    end
  end

endmodule
