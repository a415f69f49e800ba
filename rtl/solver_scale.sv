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
  // Shift and width act one cycle after they are presented. They are held
  // with the range mask in registers, which takes the settings decode off
  // the shifter and lets the range test run beside it.
  logic [6:0]  range_low;
  logic [60:0] range_mask;
  logic [5:0]  shift_q;
  logic [1:0]  width_q;
  logic [60:0] range_mask_q;

  always_comb begin
    case (width)
      2'd0:    range_low = 7'(shift) + 7'd15;
      2'd1:    range_low = 7'(shift) + 7'd17;
      default: range_low = 7'(shift) + 7'd31;
    endcase
  end

  assign range_mask = {61{1'b1}} << range_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q      <= '0;
      width_q      <= '0;
      range_mask_q <= '0;
    end else if (clear) begin
      shift_q      <= '0;
      width_q      <= '0;
      range_mask_q <= '0;
    end else begin
      shift_q      <= shift;
      width_q      <= width;
      range_mask_q <= range_mask;
    end
  end

  // Shift and range test
  // The value fits when the bits from the lowest dropped position up are
  // all zeros or all ones. Testing both on the unshifted value keeps the
  // sign bit off a wide fanout and lets the test run beside the shifter.
  logic signed [61:0] shifted;
  logic               all_zeros;
  logic               all_ones;
  logic               fits;
  logic [31:0]        limited;

  assign shifted   = value >>> shift_q;
  assign all_zeros = !value[61] && !(|(value[60:0] & range_mask_q));
  assign all_ones  = value[61] && (&(value[60:0] | ~range_mask_q));
  assign fits      = all_zeros || all_ones;

  always_comb begin
    limited = shifted[31:0];
    if (!fits) begin
      case (width_q)
        2'd0:    limited = value[61] ? 32'hFFFF_8000 : 32'h0000_7FFF;
        2'd1:    limited = value[61] ? 32'hFFFE_0000 : 32'h0001_FFFF;
        default: limited = value[61] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      endcase
    end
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
