// ============================================================================
// solver_divider.sv -- restoring reciprocal divider, 2^31 / d
// ============================================================================

module solver_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        busy,
  output logic [16:0] quotient
);

  logic [16:0] remainder;
  logic [15:0] divisor_q;
  logic [4:0]  count;
  logic [17:0] doubled;
  logic [16:0] trial;
  logic        fits;

  // The first 15 quotient bits of 2^31 / d are zero for d >= 2^15, so the
  // partial remainder starts at 2^14 and 17 steps remain. A divisor of 0
  // passes every step and gives all ones.
  assign doubled = {remainder, 1'b0};
  assign trial   = doubled[16:0] - {1'b0, divisor_q};
  assign fits    = (doubled >= {2'b00, divisor_q});
  assign busy    = (count != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor_q <= '0;
      count     <= '0;
      quotient  <= '0;
    end else if (clear) begin
      remainder <= '0;
      divisor_q <= '0;
      count     <= '0;
      quotient  <= '0;
    end else if (start) begin
      remainder <= 17'd16384;
      divisor_q <= divisor;
      count     <= 5'd17;
      quotient  <= '0;
    end else if (busy) begin
      count <= count - 5'd1;
      if (fits) begin
        remainder <= trial;
        quotient  <= {quotient[15:0], 1'b1};
      end else begin
        remainder <= doubled[16:0];
        quotient  <= {quotient[15:0], 1'b0};
      end
    end
  end

endmodule
