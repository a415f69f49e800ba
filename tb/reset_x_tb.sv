// ============================================================================
// reset_x_tb.sv -- unknown control outputs after the chip reset
// ============================================================================

`timescale 1ns / 10ps

module reset_x_tb;

  localparam int  OUTPUTS   = 12;

  // Keeps the rx_clk edges off the clk edges and off the sample points
  localparam real RX_OFFSET = 1.0;

  // ==========================================================================
  // Pins and device
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rx_clk    = 1'b0;
  logic        spi_sclk  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic [23:0] rx_data   = '0;
  wire         spi_miso;
  wire         irq;
  wire         out_clk;
  wire  [3:0]  out_data;
  wire         out_frame;
  wire         ctl_sync;
  wire         ctl_noise_on;
  wire         ctl_noise_high;
  wire         ctl_load;

  erlcorr dut (
    .clk            (clk),
    .rx_clk         (rx_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .rx_data        (rx_data),
    .spi_miso       (spi_miso),
    .irq            (irq),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_frame      (out_frame),
    .ctl_sync       (ctl_sync),
    .ctl_noise_on   (ctl_noise_on),
    .ctl_noise_high (ctl_noise_high),
    .ctl_load       (ctl_load)
  );

  wire [OUTPUTS-1:0] outputs = {ctl_sync, ctl_noise_on, ctl_noise_high, ctl_load, out_clk,
                                out_data, out_frame, spi_miso, irq};

  string names [OUTPUTS] = '{"irq", "spi_miso", "out_frame", "out_data[0]", "out_data[1]",
                             "out_data[2]", "out_data[3]", "out_clk", "ctl_load",
                             "ctl_noise_high", "ctl_noise_on", "ctl_sync"};

  // ==========================================================================
  // Clocks and receiver data
  // ==========================================================================

  always #3.75 clk = ~clk;

  initial begin
    #(RX_OFFSET);
    forever #11.25 rx_clk = ~rx_clk;
  end

  always #50 spi_sclk = ~spi_sclk;

  integer seed = 1;

  // Sign after the rising edge, magnitude after the falling edge
  always @(rx_clk) begin
    #2;
    rx_data = $random(seed);
  end

  // ==========================================================================
  // Reset and check
  // ==========================================================================

  real reset_ns;
  real window_ns;
  real release_ns = -1.0;
  real known_ns   [OUTPUTS];
  real first_ns   [OUTPUTS];
  int  errors     [OUTPUTS];
  int  samples;

  event window_end;

  // rst_n must rise while spi_sclk is low and 50 ns before its next rising
  // edge, so it is released just after a falling edge
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns) || !$value$plusargs("window_ns=%f", window_ns)) begin
      $display("RESET error: +reset_ns or +window_ns missing");
      $finish;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      known_ns[index] = -1.0;
      first_ns[index] = -1.0;
      errors[index]   = 0;
    end
    samples = 0;

    #(reset_ns - 1.0);
    @(negedge spi_sclk);
    rst_n <= 1'b1;
    release_ns = $realtime;

    #(window_ns);
    -> window_end;
    #1;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s known %0.2f errors %0d first %0.2f",
               names[index], known_ns[index], errors[index], first_ns[index]);
    end
    $display("RESET done, low %0.2f ns, window %0.2f ns, %0d samples", release_ns, window_ns, samples);
    $finish;
  end

  // One sample per clk cycle, away from every clock edge
  always @(posedge clk) begin
    #2;
    if (release_ns >= 0.0) samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(outputs[index])) begin
        known_ns[index] = -1.0;
        if (release_ns >= 0.0) begin
          errors[index]++;
          if (first_ns[index] < 0.0) first_ns[index] = $realtime;
        end
      end else if (known_ns[index] < 0.0) begin
        known_ns[index] = $realtime;
      end
    end
  end

endmodule
