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
  // For a difference y1 is negated here in 9-bit halves. The high half is
  // complemented and the low half becomes 512 - y1[8:0], which lies in 1 to
  // 512 and needs the tenth bit, so the halves together give exactly -y1.
  logic signed [17:0]  x0_q;
  logic signed [17:0]  y0_q;
  logic signed [17:0]  x1_q;
  logic signed [8:0]   y1_high_q;
  logic [9:0]          y1_low_q;
  logic [TAG_BITS-1:0] tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_q      <= '0;
      y0_q      <= '0;
      x1_q      <= '0;
      y1_high_q <= '0;
      y1_low_q  <= '0;
      tag_q     <= '0;
    end else if (clear) begin
      x0_q      <= '0;
      y0_q      <= '0;
      x1_q      <= '0;
      y1_high_q <= '0;
      y1_low_q  <= '0;
      tag_q     <= '0;
    end else begin
      x0_q      <= x0;
      y0_q      <= y0;
      x1_q      <= x1;
      y1_high_q <= subtract ? ~y1[17:9] : y1[17:9];
      y1_low_q  <= subtract ? 10'd512 - 10'(y1[8:0]) : 10'(y1[8:0]);
      tag_q     <= tag_in;
    end
  end

  // Products
  logic signed [26:0]  product_high0;
  logic signed [26:0]  product_high1;
  logic signed [27:0]  product_low0;
  logic signed [28:0]  product_low1;
  logic [TAG_BITS-1:0] tag_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high0 <= '0;
      product_high1 <= '0;
      product_low0  <= '0;
      product_low1  <= '0;
      tag_p         <= '0;
    end else if (clear) begin
      product_high0 <= '0;
      product_high1 <= '0;
      product_low0  <= '0;
      product_low1  <= '0;
      tag_p         <= '0;
    end else begin
      product_high0 <= x0_q * $signed(y0_q[17:9]);
      product_high1 <= x1_q * y1_high_q;
      product_low0  <= x0_q * $signed({1'b0, y0_q[8:0]});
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
      sum <= (37'(product_high0) <<< 9)
           + (37'(product_high1) <<< 9)
           + 37'(product_low0)
           + 37'(product_low1);
      tag <= tag_p;
    end
  end

endmodule
