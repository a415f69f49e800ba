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
  // The y operands are used in 6-bit thirds. For a difference y1 is
  // negated here: the upper thirds are complemented and the low third
  // becomes 64 - y1[5:0], which lies in 1 to 64 and needs a seventh bit, so
  // the thirds together give exactly -y1.
  logic signed [17:0]  x0_q;
  logic signed [17:0]  y0_q;
  logic signed [17:0]  x1_q;
  logic signed [5:0]   y1_high_q;
  logic [5:0]          y1_mid_q;
  logic [6:0]          y1_low_q;
  logic [TAG_BITS-1:0] tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_q      <= '0;
      y0_q      <= '0;
      x1_q      <= '0;
      y1_high_q <= '0;
      y1_mid_q  <= '0;
      y1_low_q  <= '0;
      tag_q     <= '0;
    end else if (clear) begin
      x0_q      <= '0;
      y0_q      <= '0;
      x1_q      <= '0;
      y1_high_q <= '0;
      y1_mid_q  <= '0;
      y1_low_q  <= '0;
      tag_q     <= '0;
    end else begin
      x0_q      <= x0;
      y0_q      <= y0;
      x1_q      <= x1;
      y1_high_q <= subtract ? ~y1[17:12] : y1[17:12];
      y1_mid_q  <= subtract ? ~y1[11:6] : y1[11:6];
      y1_low_q  <= subtract ? 7'd64 - 7'(y1[5:0]) : 7'(y1[5:0]);
      tag_q     <= tag_in;
    end
  end

  // Products
  // Thirds rather than halves of y: an 18 x 9 product missed the clock by
  // 0.37 ns after the tree (r17)
  logic signed [23:0]  product_high0;
  logic signed [23:0]  product_high1;
  logic signed [24:0]  product_mid0;
  logic signed [24:0]  product_mid1;
  logic signed [24:0]  product_low0;
  logic signed [25:0]  product_low1;
  logic [TAG_BITS-1:0] tag_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high0 <= '0;
      product_high1 <= '0;
      product_mid0  <= '0;
      product_mid1  <= '0;
      product_low0  <= '0;
      product_low1  <= '0;
      tag_p         <= '0;
    end else if (clear) begin
      product_high0 <= '0;
      product_high1 <= '0;
      product_mid0  <= '0;
      product_mid1  <= '0;
      product_low0  <= '0;
      product_low1  <= '0;
      tag_p         <= '0;
    end else begin
      product_high0 <= x0_q * $signed(y0_q[17:12]);
      product_high1 <= x1_q * y1_high_q;
      product_mid0  <= x0_q * $signed({1'b0, y0_q[11:6]});
      product_mid1  <= x1_q * $signed({1'b0, y1_mid_q});
      product_low0  <= x0_q * $signed({1'b0, y0_q[5:0]});
      product_low1  <= x1_q * $signed({1'b0, y1_low_q});
      tag_p         <= tag_q;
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
      sum <= (37'(product_high0) <<< 12)
           + (37'(product_high1) <<< 12)
           + (37'(product_mid0) <<< 6)
           + (37'(product_mid1) <<< 6)
           + 37'(product_low0)
           + 37'(product_low1);
      tag <= tag_p;
    end
  end

endmodule
