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
      y1_q       <= y1;
      subtract_q <= subtract;
      tag_q      <= tag_in;
    end
  end

  // Products
  logic signed [35:0]  product0;
  logic signed [35:0]  product1;
  logic                subtract_p;
  logic [TAG_BITS-1:0] tag_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0   <= '0;
      product1   <= '0;
      subtract_p <= 1'b0;
      tag_p      <= '0;
    end else if (clear) begin
      product0   <= '0;
      product1   <= '0;
      subtract_p <= 1'b0;
      tag_p      <= '0;
    end else begin
      product0   <= x0_q * y0_q;
      product1   <= x1_q * y1_q;
      subtract_p <= subtract_q;
      tag_p      <= tag_q;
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
      sum <= subtract_p ? 37'(product0) - 37'(product1) : 37'(product0) + 37'(product1);
      tag <= tag_p;
    end
  end

endmodule
