module revision_id #(
  parameter logic [7:0] VALUE = 8'd0
) (
  output logic [7:0] value
);

  // Each bit has a tie cell of each kind, and the one not chosen stays unloaded, so that a
  // metal-only change can move the bit to the other and every metal revision shows in BLOCK_ID.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    assign value[b] = VALUE[b] ? high : low;
  end

endmodule
