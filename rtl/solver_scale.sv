// ============================================================================
// solver_scale.sv -- arithmetic right shift and saturation
// ============================================================================

module solver_scale (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic signed [61:0] value,
  input  logic [5:0]         shift,
  input  logic [1:0]         width,
  output logic [31:0]        result
);

  // Width codes: 0 for 16 bits, 1 for 18 bits, 2 for 32 bits
  logic signed [61:0] shifted;
  logic               fits_16;
  logic               fits_18;
  logic               fits_32;
  logic [31:0]        limited;

  assign shifted = value >>> shift;
  assign fits_16 = (&shifted[61:15]) || !(|shifted[61:15]);
  assign fits_18 = (&shifted[61:17]) || !(|shifted[61:17]);
  assign fits_32 = (&shifted[61:31]) || !(|shifted[61:31]);

  always_comb begin
    limited = shifted[31:0];
    case (width)
      2'd0: begin
        if (!fits_16) limited = shifted[61] ? 32'hFFFF_8000 : 32'h0000_7FFF;
      end
      2'd1: begin
        if (!fits_18) limited = shifted[61] ? 32'hFFFE_0000 : 32'h0001_FFFF;
      end
      default: begin
        if (!fits_32) limited = shifted[61] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (clear) begin
      result <= '0;
    end else begin
      result <= limited;
    end
  end

endmodule
