// ============================================================================
// corr_cell.sv -- correlator cell for three baselines
// ============================================================================

module corr_cell
  import erlcorr_pkg::*;
#(
  parameter int CELL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Slot grid and sample
  input  logic [2:0]       slot_hot,
  input  logic [47:0]      sample,
  input  logic             sample_valid,

  // Pre-accumulator restart and shadow copy
  input  logic             flush,
  input  logic             copy,

  // Shadow words, half of the raw value
  output logic [2:0][12:0] shadow_real,
  output logic [2:0][12:0] shadow_imag
);

  // Receiver pairs of baselines 3m, 3m + 1 and 3m + 2
  localparam int I0 = int'(base_i(P * CELL));
  localparam int J0 = int'(base_j(P * CELL));
  localparam int I1 = int'(base_i(P * CELL + 1));
  localparam int J1 = int'(base_j(P * CELL + 1));
  localparam int I2 = int'(base_i(P * CELL + 2));
  localparam int J2 = int'(base_j(P * CELL + 2));

  // Half of s_a m_a + s_b m_b as sign and magnitude, where each product
  // magnitude m is 1, 3 or 9 for 0, 1 or 2 magnitude bits set
  function automatic logic [4:0] half_sum(input logic       sign_a,
                                          input logic [1:0] bits_a,
                                          input logic       sign_b,
                                          input logic [1:0] bits_b);
    logic [1:0] count_a;
    logic [1:0] count_b;
    logic [3:0] magnitude;
    logic       sign;
    count_a = {bits_a[1] & bits_a[0], bits_a[1] ^ bits_a[0]};
    count_b = {bits_b[1] & bits_b[0], bits_b[1] ^ bits_b[0]};
    sign    = sign_a;
    case ({sign_a ^ sign_b, count_a, count_b})
      5'b0_00_00: magnitude = 4'd1;
      5'b0_00_01: magnitude = 4'd2;
      5'b0_01_00: magnitude = 4'd2;
      5'b0_01_01: magnitude = 4'd3;
      5'b0_00_10: magnitude = 4'd5;
      5'b0_10_00: magnitude = 4'd5;
      5'b0_01_10: magnitude = 4'd6;
      5'b0_10_01: magnitude = 4'd6;
      5'b0_10_10: magnitude = 4'd9;
      5'b1_01_00: magnitude = 4'd1;
      5'b1_10_00: magnitude = 4'd4;
      5'b1_10_01: magnitude = 4'd3;
      5'b1_00_01: begin
        magnitude = 4'd1;
        sign      = sign_b;
      end
      5'b1_00_10: begin
        magnitude = 4'd4;
        sign      = sign_b;
      end
      5'b1_01_10: begin
        magnitude = 4'd3;
        sign      = sign_b;
      end
      default:    magnitude = 4'd0;
    endcase
    return {sign, magnitude};
  endfunction

  // Pair of this cycle
  logic [3:0] rx_i;
  logic [3:0] rx_j;

  assign rx_i = ({4{slot_hot[0]}} & sample[4*I0 +: 4])
              | ({4{slot_hot[1]}} & sample[4*I1 +: 4])
              | ({4{slot_hot[2]}} & sample[4*I2 +: 4]);
  assign rx_j = ({4{slot_hot[0]}} & sample[4*J0 +: 4])
              | ({4{slot_hot[1]}} & sample[4*J1 +: 4])
              | ({4{slot_hot[2]}} & sample[4*J2 +: 4]);

  // Cross product x_i conj(x_j)
  // Real I_i I_j + Q_i Q_j, imaginary Q_i I_j - I_i Q_j. Both parts are sums
  // of two odd products, so bit 0 is always 0 and is not stored. Every
  // register below holds half of the raw value.
  logic [4:0] product_real;
  logic [4:0] product_imag;

  assign product_real = half_sum(rx_i[3] ^ rx_j[3], {rx_i[2], rx_j[2]},
                                 rx_i[1] ^ rx_j[1], {rx_i[0], rx_j[0]});
  assign product_imag = half_sum(rx_i[1] ^ rx_j[3], {rx_i[0], rx_j[2]},
                                 !(rx_i[3] ^ rx_j[1]), {rx_i[2], rx_j[0]});

  logic [4:0] half_real;
  logic [4:0] half_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_real <= '0;
      half_imag <= '0;
    end else if (!sample_valid) begin
      half_real <= '0;
      half_imag <= '0;
    end else begin
      half_real <= product_real;
      half_imag <= product_imag;
    end
  end

  // Pre-accumulators
  // The three baselines rotate through a three-stage ring, so one adder per
  // part serves all of them. Stage 2 always holds the baseline of the product
  // that is being added.
  logic signed [2:0][12:0] ring_real;
  logic signed [2:0][12:0] ring_imag;
  logic signed [12:0]      sum_real;
  logic signed [12:0]      sum_imag;

  // The product is held as sign and magnitude. A negative one is added as
  // its complement with a carry in.
  logic signed [12:0] addend_real;
  logic signed [12:0] addend_imag;

  assign addend_real = {{9{half_real[4]}}, half_real[3:0] ^ {4{half_real[4]}}};
  assign addend_imag = {{9{half_imag[4]}}, half_imag[3:0] ^ {4{half_imag[4]}}};

  assign sum_real = (flush ? 13'sd0 : ring_real[2]) + addend_real + 13'(half_real[4]);
  assign sum_imag = (flush ? 13'sd0 : ring_imag[2]) + addend_imag + 13'(half_imag[4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_real <= '0;
      ring_imag <= '0;
    end else begin
      ring_real <= {ring_real[1], ring_real[0], sum_real};
      ring_imag <= {ring_imag[1], ring_imag[0], sum_imag};
    end
  end

  // Dump shadows
  // In the cycle of the copy the ring holds baselines 2, 1 and 0 in stages
  // 0, 1 and 2.
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_real <= '0;
      shadow_imag <= '0;
    end else begin
      shadow_real <= {ring_real[0], ring_real[1], ring_real[2]};
      shadow_imag <= {ring_imag[0], ring_imag[1], ring_imag[2]};
    end
  end

endmodule
