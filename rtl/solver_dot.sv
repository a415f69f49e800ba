// ============================================================================
// solver_dot.sv -- pipelined sum or difference of two products
// ============================================================================

module solver_dot #(
  parameter int TAG_BITS = 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  input  logic                subtract,
  input  logic [TAG_BITS-1:0] tag_in,
  input  logic signed [17:0]  x0,
  input  logic signed [17:0]  y0,
  input  logic signed [17:0]  x1,
  input  logic signed [17:0]  y1,

  output logic signed [36:0]  sum,
  output logic [TAG_BITS-1:0] tag
);

  // Operand registers
  logic signed [17:0]  x0_q;
  logic signed [17:0]  y0_q;
  logic signed [17:0]  x1_q;
  logic signed [17:0]  y1_q;
  logic                subtract_q;
  logic [TAG_BITS-1:0] tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_q       <= '0;
      y0_q       <= '0;
      x1_q       <= '0;
      y1_q       <= '0;
      subtract_q <= 1'b0;
      tag_q      <= '0;
    end else if (clear) begin
      x0_q       <= '0;
      y0_q       <= '0;
      x1_q       <= '0;
      y1_q       <= '0;
      subtract_q <= 1'b0;
      tag_q      <= '0;
    end else begin
      x0_q       <= x0;
      y0_q       <= y0;
      x1_q       <= x1;
      y1_q       <= subtract ? ~y1 : y1;
      subtract_q <= subtract;
      tag_q      <= tag_in;
    end
  end

  // Partial sums
  // Each y is split into 9-bit halves and both products are summed per half.
  // For a difference y1 is complemented at the operand register, and adding
  // x1 once per half restores the exact negative product.
  logic signed [17:0]  x1_correction;
  logic signed [28:0]  high_sum;
  logic signed [28:0]  low_sum;
  logic [TAG_BITS-1:0] tag_p;

  assign x1_correction = subtract_q ? x1_q : 18'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum <= '0;
      low_sum  <= '0;
      tag_p    <= '0;
    end else if (clear) begin
      high_sum <= '0;
      low_sum  <= '0;
      tag_p    <= '0;
    end else begin
      high_sum <= x0_q * $signed(y0_q[17:9]) + x1_q * $signed(y1_q[17:9]) + 29'(x1_correction);
      low_sum  <= x0_q * $signed({1'b0, y0_q[8:0]}) + x1_q * $signed({subtract_q, y1_q[8:0]}) + 29'(x1_correction);
      tag_p    <= tag_q;
    end
  end

  // Sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      tag <= '0;
    end else if (clear) begin
      sum <= '0;
      tag <= '0;
    end else begin
      sum <= (37'(high_sum) <<< 9) + 37'(low_sum);
      tag <= tag_p;
    end
  end

endmodule
