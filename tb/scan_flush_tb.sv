// ============================================================================
// scan_flush_tb.sv -- flush of the eight scan chains
// ============================================================================

`timescale 1ns / 10ps

module scan_flush_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int SEED_STEP  = 23'h01F35;

  // ==========================================================================
  // Pins and device
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rx_clk    = 1'b0;
  logic        spi_sclk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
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

  wire [CHAINS-1:0] scan_out = {ctl_load, ctl_noise_high, ctl_noise_on, out_frame, out_data};

  // All three clocks at 20 MHz, in phase
  always #25 begin
    clk      = ~clk;
    rx_clk   = ~rx_clk;
    spi_sclk = ~spi_sclk;
  end

  // ==========================================================================
  // Pattern and check
  // ==========================================================================

  int                length  [CHAINS];
  int                invert  [CHAINS];
  int                errors  [CHAINS];
  int                unknown [CHAINS];
  int                first   [CHAINS];
  logic [22:0]       lfsr    [CHAINS];
  logic [CHAINS-1:0] sent    [MAX_CYCLES];
  logic [CHAINS-1:0] bits;
  logic              expected;
  int                cycles;
  int                value;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FLUSH error: +cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FLUSH error: +length%0d missing", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("FLUSH error: +invert%0d missing", chain);
        $finish;
      end
      invert[chain]  = value;
      errors[chain]  = 0;
      unknown[chain] = 0;
      first[chain]   = -1;
      lfsr[chain]    = 23'h7ACE1 + chain * SEED_STEP;
    end

    // Each bit is driven after the falling edge, so that a chain led by
    // falling-edge flip-flops also delays it by exactly its length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #30;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = lfsr[chain][22];
        lfsr[chain] = {lfsr[chain][21:0], lfsr[chain][22] ^ lfsr[chain][17]};
      end
      sent[cycle]  = bits;
      rx_data[7:0] = bits;

      #15;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ (invert[chain] != 0);
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if ($isunknown(scan_out[chain])) unknown[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d checked %0d errors %0d unknown %0d first %0d",
               chain, length[chain], cycles - length[chain], errors[chain], unknown[chain], first[chain]);
    end
    $display("FLUSH done after %0d cycles", cycles);
    $finish;
  end

endmodule
