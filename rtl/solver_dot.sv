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
  output logic [TAG_BITS-1:0] tag_ahead
);

  // Sign offset of the Booth rows
  // Every row enters the tree with its sign bit inverted, which adds 2^k
  // for a row whose sign is at bit k. The sum of -2^k over all 18 rows,
  // plus the increment of the two top rows (bit 16), is added as one
  // constant row so that no row is sign extended.
  localparam logic [36:0] OFFSET_NONE = 37'h15_5558_0000;
  localparam logic [36:0] OFFSET_ONE  = 37'h15_5559_0000;
  localparam logic [36:0] OFFSET_TWO  = 37'h15_555A_0000;

  function automatic logic [36:0] parity(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    parity = a ^ b ^ c;
  endfunction

  function automatic logic [36:0] carry(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Booth digits
  // ==========================================================================

  // y is recoded into nine radix-4 digits in -2 to 2, each held as negate,
  // one and two flags. A difference negates the digits of y1, which gives
  // exactly -x1 y1 without an adder.
  logic [18:0] y0_window;
  logic [18:0] y1_window;
  logic [8:0]  negate0;
  logic [8:0]  one0;
  logic [8:0]  two0;
  logic [8:0]  negate1;
  logic [8:0]  one1;
  logic [8:0]  two1;

  assign y0_window = {y0, 1'b0};
  assign y1_window = {y1, 1'b0};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      negate0[i] = y0_window[2*i + 2];
      one0[i]    = y0_window[2*i + 1] ^ y0_window[2*i];
      two0[i]    = (y0_window[2*i + 2] && !y0_window[2*i + 1] && !y0_window[2*i])
                || (!y0_window[2*i + 2] && y0_window[2*i + 1] && y0_window[2*i]);
      negate1[i] = y1_window[2*i + 2] ^ subtract;
      one1[i]    = y1_window[2*i + 1] ^ y1_window[2*i];
      two1[i]    = (y1_window[2*i + 2] && !y1_window[2*i + 1] && !y1_window[2*i])
                || (!y1_window[2*i + 2] && y1_window[2*i + 1] && y1_window[2*i]);
    end
  end

  logic signed [17:0]  x0_q;
  logic signed [17:0]  x1_q;
  logic [8:0]          negate0_q;
  logic [8:0]          one0_q;
  logic [8:0]          two0_q;
  logic [8:0]          negate1_q;
  logic [8:0]          one1_q;
  logic [8:0]          two1_q;
  logic [TAG_BITS-1:0] tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_q      <= '0;
      x1_q      <= '0;
      negate0_q <= '0;
      one0_q    <= '0;
      two0_q    <= '0;
      negate1_q <= '0;
      one1_q    <= '0;
      two1_q    <= '0;
      tag_q     <= '0;
    end else if (clear) begin
      x0_q      <= '0;
      x1_q      <= '0;
      negate0_q <= '0;
      one0_q    <= '0;
      two0_q    <= '0;
      negate1_q <= '0;
      one1_q    <= '0;
      two1_q    <= '0;
      tag_q     <= '0;
    end else begin
      x0_q      <= x0;
      x1_q      <= x1;
      negate0_q <= negate0;
      one0_q    <= one0;
      two0_q    <= two0;
      negate1_q <= negate1;
      one1_q    <= one1;
      two1_q    <= two1;
      tag_q     <= tag_in;
    end
  end

  // ==========================================================================
  // Partial product rows
  // ==========================================================================

  // Row i holds the 19-bit multiple at bit 2i. The +1 of a negated row
  // rides in the free bits 2i - 2 of the next row, and for the top rows in
  // the offset row.
  logic [18:0] multiple0 [9];
  logic [18:0] multiple1 [9];
  logic [36:0] rows [19];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      multiple0[i] = '0;
      multiple1[i] = '0;
      if (one0_q[i]) multiple0[i] = {x0_q[17], x0_q};
      if (two0_q[i]) multiple0[i] = {x0_q, 1'b0};
      if (one1_q[i]) multiple1[i] = {x1_q[17], x1_q};
      if (two1_q[i]) multiple1[i] = {x1_q, 1'b0};
      if (negate0_q[i]) multiple0[i] = ~multiple0[i];
      if (negate1_q[i]) multiple1[i] = ~multiple1[i];
    end

    for (int i = 0; i < 9; i++) begin
      rows[i]     = 37'({~multiple0[i][18], multiple0[i][17:0]}) << (2 * i);
      rows[i + 9] = 37'({~multiple1[i][18], multiple1[i][17:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2*i - 2]     = negate0_q[i - 1];
        rows[i + 9][2*i - 2] = negate1_q[i - 1];
      end
    end

    case ({negate0_q[8], negate1_q[8]})
      2'b00:   rows[18] = OFFSET_NONE;
      2'b11:   rows[18] = OFFSET_TWO;
      default: rows[18] = OFFSET_ONE;
    endcase
  end

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  // Six levels of 3:2 counters reduce the 19 rows to two
  logic [36:0] level1 [13];
  logic [36:0] level2 [9];
  logic [36:0] level3 [6];
  logic [36:0] level4 [4];
  logic [36:0] level5 [3];
  logic [36:0] tree_sum;
  logic [36:0] tree_carry;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      level1[2*g]     = parity(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
      level1[2*g + 1] = carry(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
    end
    level1[12] = rows[18];

    for (int g = 0; g < 4; g++) begin
      level2[2*g]     = parity(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
      level2[2*g + 1] = carry(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    end
    level2[8] = level1[12];

    for (int g = 0; g < 3; g++) begin
      level3[2*g]     = parity(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
      level3[2*g + 1] = carry(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      level4[2*g]     = parity(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
      level4[2*g + 1] = carry(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
    end

    level5[0] = parity(level4[0], level4[1], level4[2]);
    level5[1] = carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    tree_sum   = parity(level5[0], level5[1], level5[2]);
    tree_carry = carry(level5[0], level5[1], level5[2]);
  end

  logic [36:0]         partial_sum;
  logic [36:0]         partial_carry;
  logic [TAG_BITS-1:0] tag_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum   <= '0;
      partial_carry <= '0;
      tag_p         <= '0;
    end else if (clear) begin
      partial_sum   <= '0;
      partial_carry <= '0;
      tag_p         <= '0;
    end else begin
      partial_sum   <= tree_sum;
      partial_carry <= tree_carry;
      tag_p         <= tag_q;
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  // The tag leaves one cycle ahead of its sum, for the user to decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (clear) begin
      sum <= '0;
    end else begin
      sum <= $signed(partial_sum + partial_carry);
    end
  end

  assign tag_ahead = tag_p;

endmodule
