// ============================================================================
// solver_normalize.sv -- leading one and 16-bit mantissa of den
// ============================================================================

module solver_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [39:0] den,
  output logic        low,
  output logic [5:0]  lead,
  output logic [15:0] mantissa
);

  // Leading one
  logic [5:0] lead_next;

  always_comb begin
    lead_next = 6'd0;
    for (int n = 0; n < 40; n++) begin
      if (den[n]) lead_next = 6'(n);
    end
  end

  assign low = (den[39:12] == 28'd0);

  // Mantissa one cycle after the leading one, den held constant
  logic [4:0]  shift;
  logic [15:0] scaled;

  assign shift  = 5'(lead - 6'd12);
  assign scaled = 16'({den, 3'b000} >> shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead     <= '0;
      mantissa <= '0;
    end else if (clear) begin
      lead     <= '0;
      mantissa <= '0;
    end else begin
      lead     <= lead_next;
      mantissa <= scaled;
    end
  end

endmodule
