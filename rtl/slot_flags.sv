module slot_flags (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         open_valid,
  input  logic [6:0]   open_slot,
  input  logic [3:0]   open_generation,
  input  logic         close_valid,
  input  logic [6:0]   close_slot,
  input  logic         rank_valid,
  input  logic [6:0]   rank_slot,
  input  logic         unrank_valid,
  input  logic [6:0]   unrank_slot,

  input  logic [6:0]   intake_slot,
  output logic         intake_ranked,
  input  logic [6:0]   lookup_slot,
  output logic         lookup_active,
  output logic [3:0]   lookup_generation,
  input  logic [6:0]   sweep_slot,
  output logic         sweep_active,
  output logic         sweep_ranked,
  output logic [3:0]   sweep_generation,

  output logic [127:0] active,
  output logic [127:0] ranked,
  output logic [7:0]   active_count
);

  logic [3:0] generation [128];

  // eight slots per clock gate
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic flags_enable;
    logic flags_clock;
    logic ranked_enable;
    logic ranked_clock;

    assign flags_enable = reset
                        | (open_valid & (open_slot[6:3] == 4'(group)))
                        | (close_valid & (close_slot[6:3] == 4'(group)));
    assign ranked_enable = reset
                         | (rank_valid & (rank_slot[6:3] == 4'(group)))
                         | (unrank_valid & (unrank_slot[6:3] == 4'(group)));

    clock_gate u_flags_gate (
      .clk      (clk),
      .enable   (flags_enable),
      .scan_en  (scan_en),
      .gated_clk(flags_clock)
    );

    clock_gate u_ranked_gate (
      .clk      (clk),
      .enable   (ranked_enable),
      .scan_en  (scan_en),
      .gated_clk(ranked_clock)
    );

    logic [7:0] group_active;
    logic [7:0] group_ranked;
    logic [3:0] group_generation [8];

    for (genvar index = 0; index < 8; index++) begin : g_slot
      localparam int Slot = group * 8 + index;

      always_ff @(posedge flags_clock) begin
        if (reset) begin
          group_active[index] <= 1'b0;
          group_generation[index] <= 4'd0;
        end else begin
          // a one-packet message opens and finishes in one operation
          if (open_valid && open_slot == 7'(Slot)) begin
            group_active[index] <= 1'b1;
            group_generation[index] <= open_generation;
          end
          if (close_valid && close_slot == 7'(Slot)) begin
            group_active[index] <= 1'b0;
          end
        end
      end

      // a reinsertion removes and ranks one slot in the same cycle
      always_ff @(posedge ranked_clock) begin
        if (reset) begin
          group_ranked[index] <= 1'b0;
        end else if (rank_valid && rank_slot == 7'(Slot)) begin
          group_ranked[index] <= 1'b1;
        end else if (unrank_valid && unrank_slot == 7'(Slot)) begin
          group_ranked[index] <= 1'b0;
        end
      end

      assign generation[Slot] = group_generation[index];
    end

    assign active[group*8 +: 8] = group_active;
    assign ranked[group*8 +: 8] = group_ranked;
  end

  // active slot count
  always_ff @(posedge clk) begin
    if (reset) begin
      active_count <= 8'd0;
    end else if (open_valid && !close_valid) begin
      active_count <= active_count + 8'd1;
    end else if (close_valid && !open_valid) begin
      active_count <= active_count - 8'd1;
    end
  end

  // read ports
  assign intake_ranked = ranked[intake_slot];
  assign lookup_active = active[lookup_slot];
  assign lookup_generation = generation[lookup_slot];
  assign sweep_active = active[sweep_slot];
  assign sweep_ranked = ranked[sweep_slot];
  assign sweep_generation = generation[sweep_slot];

endmodule
