// ============================================================================
// pad_out.sv -- 16 mA output pad
// ============================================================================

module pad_out (
  input  logic c2p,
  output wire  pad
);

  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
