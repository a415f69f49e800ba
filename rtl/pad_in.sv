// ============================================================================
// pad_in.sv -- input pad
// ============================================================================

module pad_in (
  input  wire  pad,
  output logic p2c
);

  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (p2c)
  );

endmodule
