// ============================================================================
// scan_retime.sv -- scan input capture on the falling edge
// ============================================================================

module scan_retime (
  input  logic clk,
  input  logic scan_in,
  output logic scan_out
);

  // Kept with no load: the scan stitching connects it to its chain
  (* keep *) logic captured;

  always_ff @(negedge clk) begin
    captured <= scan_in;
  end

  assign scan_out = captured;

endmodule
