// ============================================================================
// scan_tie.sv -- placeholder end of a scan chain
// ============================================================================

module scan_tie (
  output logic low
);

  (* keep *)
  sg13g2_tielo u_cell (
    .L_LO (low)
  );

endmodule
