// Mask revision bit
module ldpc_top_revision_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  // Take the bit from the tie of its value
  if (VALUE) begin : g_high
    assign value = high;
  end else begin : g_low
    assign value = low;
  end

endmodule
