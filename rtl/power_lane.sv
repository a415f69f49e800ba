// ============================================================================
// power_lane.sv -- total power of one receiver
// ============================================================================

module power_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Receiver sample, added once per slot
  input  logic [3:0]  component,
  input  logic        add,

  // Pre-accumulator restart and shadow copy
  input  logic        restart,
  input  logic        copy,

  // Shadow word, half of the raw value
  output logic [11:0] shadow_power
);

  // I^2 + Q^2 is 2, 10 or 18, so half of it is 1 plus 4 per magnitude bit
  logic [1:0]  magnitude_count;
  logic [3:0]  half_power;
  logic [11:0] accumulator;

  assign magnitude_count = {1'b0, component[2]} + {1'b0, component[0]};
  assign half_power      = add ? {magnitude_count, 2'b01} : 4'd0;

  // Pre-accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= (restart ? 12'd0 : accumulator) + 12'(half_power);
    end
  end

  // Dump shadow
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_power <= '0;
    end else begin
      shadow_power <= accumulator;
    end
  end

endmodule
