module slice_intake (
  input  logic        clk,
  input  logic        reset,

  input  logic        hdr_valid,
  input  logic        hdr_trimmed,
  input  logic [6:0]  hdr_slot,
  input  logic [12:0] hdr_packet,
  input  logic [11:0] hdr_payload,
  input  logic [23:0] hdr_length,
  input  logic [7:0]  hdr_unscheduled,
  input  logic [3:0]  hdr_generation,

  output logic        intake_valid,
  output logic        intake_trimmed,
  output logic [6:0]  intake_slot,
  output logic [12:0] intake_packet,
  output logic [11:0] intake_payload,
  output logic [23:0] intake_length,
  output logic [12:0] intake_count,
  output logic [12:0] intake_granted,
  output logic [3:0]  intake_generation,
  output logic        intake_length_bad
);

  logic [7:0]  unscheduled;
  logic [13:0] packets;
  logic [12:0] granted_start;

  // header register
  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    intake_trimmed <= hdr_trimmed;
    intake_slot <= hdr_slot;
    intake_packet <= hdr_packet;
    intake_payload <= hdr_payload;
    intake_length <= hdr_length;
    intake_generation <= hdr_generation;
    unscheduled <= hdr_unscheduled;
  end

  // packet count and first granted offset
  assign packets = {1'b0, intake_length[23:11]} + {13'd0, |intake_length[10:0]};
  assign intake_count = packets[12:0];
  assign intake_length_bad = (intake_length == 24'd0) | packets[13];

  always_comb begin
    if (unscheduled[7]) begin
      granted_start = 13'd128;
    end else begin
      granted_start = {6'd0, unscheduled[6:0]};
    end
    if (granted_start > intake_count) begin
      intake_granted = intake_count;
    end else begin
      intake_granted = granted_start;
    end
  end

endmodule
