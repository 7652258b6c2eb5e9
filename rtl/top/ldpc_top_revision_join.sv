// Mask revision bit join
module ldpc_top_revision_join (
  input  logic select,
  input  logic value,
  output logic joined
);

  AND2x2_ASAP7_75t_R u_gate (
    .A (select),
    .B (value),
    .Y (joined)
  );

endmodule
