// ============================================================================
// erlcorr.sv -- chip top with pad ring and core
// ============================================================================

module erlcorr
  import erlcorr_pkg::*;
(
  input  wire        clk,
  input  wire        rx_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  input  wire [23:0] rx_data,
  output wire        spi_miso,
  output wire        irq,
  output wire        out_clk,
  output wire [3:0]  out_data,
  output wire        out_frame,
  output wire        ctl_sync,
  output wire        ctl_noise_on,
  output wire        ctl_noise_high,
  output wire        ctl_load
);

  // Pad to core
  logic        clk_in;
  logic        rx_clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic [23:0] rx_data_in;

  // Core to pad
  logic        spi_miso_out;
  logic        irq_out;
  logic        out_clk_out;
  logic [3:0]  out_data_out;
  logic        out_frame_out;
  logic        ctl_sync_out;
  logic        ctl_noise_on_out;
  logic        ctl_noise_high_out;
  logic        ctl_load_out;

  // ==========================================================================
  // Pad ring, clockwise from the south end of the west edge
  // ==========================================================================

  // West edge, south to north
  pad_supply #(.KIND ("vdd")) u_pad_vdd_w0 ();
  pad_supply #(.KIND ("vss")) u_pad_vss_w0 ();
  pad_in  u_pad_rx_data_0 (.pad (rx_data[0]), .p2c (rx_data_in[0]));
  pad_in  u_pad_rx_data_1 (.pad (rx_data[1]), .p2c (rx_data_in[1]));
  pad_supply #(.KIND ("vdd")) u_pad_vdd_w1 ();
  pad_supply #(.KIND ("vss")) u_pad_vss_w1 ();
  pad_in  u_pad_rx_data_2 (.pad (rx_data[2]), .p2c (rx_data_in[2]));
  pad_in  u_pad_rx_data_3 (.pad (rx_data[3]), .p2c (rx_data_in[3]));
  pad_in  u_pad_rx_data_4 (.pad (rx_data[4]), .p2c (rx_data_in[4]));
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_w ();
  pad_in  u_pad_rx_data_5 (.pad (rx_data[5]), .p2c (rx_data_in[5]));
  pad_in  u_pad_rx_data_6 (.pad (rx_data[6]), .p2c (rx_data_in[6]));
  pad_supply #(.KIND ("iovss")) u_pad_iovss_w ();
  pad_in  u_pad_rx_data_7 (.pad (rx_data[7]), .p2c (rx_data_in[7]));
  pad_in  u_pad_rx_data_8 (.pad (rx_data[8]), .p2c (rx_data_in[8]));
  pad_in  u_pad_rx_data_9 (.pad (rx_data[9]), .p2c (rx_data_in[9]));

  // North edge, west to east
  pad_in  u_pad_rx_data_10 (.pad (rx_data[10]), .p2c (rx_data_in[10]));
  pad_in  u_pad_rx_data_11 (.pad (rx_data[11]), .p2c (rx_data_in[11]));
  pad_in  u_pad_rx_data_12 (.pad (rx_data[12]), .p2c (rx_data_in[12]));
  pad_supply #(.KIND ("vdd")) u_pad_vdd_n ();
  pad_in  u_pad_rx_data_13 (.pad (rx_data[13]), .p2c (rx_data_in[13]));
  pad_in  u_pad_rx_data_14 (.pad (rx_data[14]), .p2c (rx_data_in[14]));
  pad_in  u_pad_rx_data_15 (.pad (rx_data[15]), .p2c (rx_data_in[15]));
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_n ();
  pad_supply #(.KIND ("iovss")) u_pad_iovss_n ();
  pad_in  u_pad_rx_data_16 (.pad (rx_data[16]), .p2c (rx_data_in[16]));
  pad_in  u_pad_rx_data_17 (.pad (rx_data[17]), .p2c (rx_data_in[17]));
  pad_in  u_pad_rx_data_18 (.pad (rx_data[18]), .p2c (rx_data_in[18]));
  pad_supply #(.KIND ("vss")) u_pad_vss_n ();
  pad_in  u_pad_rx_data_19 (.pad (rx_data[19]), .p2c (rx_data_in[19]));
  pad_in  u_pad_rx_data_20 (.pad (rx_data[20]), .p2c (rx_data_in[20]));
  pad_in  u_pad_rx_data_21 (.pad (rx_data[21]), .p2c (rx_data_in[21]));

  // East edge, north to south
  pad_in  u_pad_rx_data_22 (.pad (rx_data[22]), .p2c (rx_data_in[22]));
  pad_in  u_pad_rx_data_23 (.pad (rx_data[23]), .p2c (rx_data_in[23]));
  pad_supply #(.KIND ("vdd")) u_pad_vdd_e ();
  pad_out u_pad_ctl_sync (.c2p (ctl_sync_out), .pad (ctl_sync));
  pad_out u_pad_ctl_noise_on (.c2p (ctl_noise_on_out), .pad (ctl_noise_on));
  pad_out u_pad_ctl_noise_high (.c2p (ctl_noise_high_out), .pad (ctl_noise_high));
  pad_out u_pad_ctl_load (.c2p (ctl_load_out), .pad (ctl_load));
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_e ();
  pad_supply #(.KIND ("iovss")) u_pad_iovss_e ();
  pad_out u_pad_out_clk (.c2p (out_clk_out), .pad (out_clk));
  pad_out u_pad_out_frame (.c2p (out_frame_out), .pad (out_frame));
  pad_out u_pad_out_data_3 (.c2p (out_data_out[3]), .pad (out_data[3]));
  pad_out u_pad_out_data_2 (.c2p (out_data_out[2]), .pad (out_data[2]));
  pad_out u_pad_out_data_1 (.c2p (out_data_out[1]), .pad (out_data[1]));
  pad_out u_pad_out_data_0 (.c2p (out_data_out[0]), .pad (out_data[0]));
  pad_supply #(.KIND ("vss")) u_pad_vss_e ();

  // South edge, east to west
  pad_out u_pad_irq (.c2p (irq_out), .pad (irq));
  pad_out u_pad_spi_miso (.c2p (spi_miso_out), .pad (spi_miso));
  pad_in  u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_in));
  pad_in  u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_in));
  pad_in  u_pad_spi_sclk (.pad (spi_sclk), .p2c (spi_sclk_in));
  pad_supply #(.KIND ("vdd")) u_pad_vdd_s0 ();
  pad_supply #(.KIND ("vss")) u_pad_vss_s0 ();
  pad_in  u_pad_clk (.pad (clk), .p2c (clk_in));
  pad_supply #(.KIND ("vdd")) u_pad_vdd_s1 ();
  pad_supply #(.KIND ("vss")) u_pad_vss_s1 ();
  pad_in  u_pad_rx_clk (.pad (rx_clk), .p2c (rx_clk_in));
  pad_supply #(.KIND ("iovdd")) u_pad_iovdd_s ();
  pad_supply #(.KIND ("iovss")) u_pad_iovss_s ();
  pad_in  u_pad_rst_n (.pad (rst_n), .p2c (rst_n_in));
  pad_in  u_pad_test_mode (.pad (test_mode), .p2c (test_mode_in));
  pad_in  u_pad_scan_en (.pad (scan_en), .p2c (scan_en_in));
  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n_clk;
  logic rst_n_rx;
  logic rx_reset_request_n;
  logic clear;
  logic clear_next;

  reset_sync u_reset_clk (
    .clk       (clk_in),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .rst_out_n (rst_n_clk)
  );

  // The soft reset reaches the rx_clk domain through its synchronizer
  assign rx_reset_request_n = rst_n_in && !(clear && !test_mode_in);

  reset_sync u_reset_rx (
    .clk       (rx_clk_in),
    .rst_n     (rx_reset_request_n),
    .test_mode (test_mode_in),
    .rst_out_n (rst_n_rx)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  logic [1:0]  slot;
  logic [11:0] walsh_flip;
  logic [47:0] sample;
  logic        sample_valid;
  logic        slip;
  logic        refill;

  logic        run;
  logic        quiet;
  logic [15:0] frame_dumps;
  logic [15:0] step;
  logic [31:0] pattern;
  logic [11:0] walsh;
  logic [47:0] walsh_index;
  logic        align;

  logic        sequencer_busy;
  logic        sequencer_stopping;
  logic        dump_edge;
  logic        dump_valid;
  logic [1:0]  dump_phase;
  logic        dump_accumulate;
  logic        dump_first;
  logic        dump_last;
  frame_info_t frame_info;
  logic        port_data_frame;
  logic [3:0]  port_data;
  logic        noise_on;
  logic        noise_high;
  logic        load_on;

  logic [7:0]  array_addr;
  logic [13:0] array_data;

  logic        swap;
  logic        swap_half;
  logic        drain_busy;
  logic        solver_read;
  logic        solver_half;
  logic [7:0]  solver_addr;
  logic [31:0] solver_sky;
  logic [31:0] solver_high;
  logic [31:0] solver_low;

  logic        solver_busy;
  logic        solver_stop;
  logic        frame_write;
  logic [7:0]  frame_addr;
  logic [31:0] frame_wdata;
  logic        frame_go;
  logic        port_busy;
  logic        frame_sent;
  logic        overrun;
  logic        skipped;
  logic        stalled;
  logic [15:0] solve_cycles;
  logic [15:0] slip_count;
  logic [15:0] overrun_count;

  logic        write_toggle;
  logic [6:0]  write_addr;
  logic [31:0] write_data;
  logic        read_toggle;
  logic [6:0]  read_addr;
  logic [31:0] read_data;

  logic        window_req_bank;
  logic        window_req_table;
  logic        window_req_frame;
  logic        window_write;
  logic [3:0]  window_mem;
  logic [7:0]  window_addr;
  logic [31:0] window_wdata;
  logic [31:0] bank_rdata;
  logic [31:0] table_rdata;
  logic [31:0] frame_rdata;

  assign quiet       = !drain_busy && !solver_busy && !port_busy;
  assign solver_stop = sequencer_stopping || !sequencer_busy;

  rx_capture u_capture (
    .clk          (clk_in),
    .rst_n        (rst_n_clk),
    .clear        (clear),
    .rx_clk       (rx_clk_in),
    .rx_rst_n     (rst_n_rx),
    .rx_data      (rx_data_in),
    .slot         (slot),
    .walsh_flip   (walsh_flip),
    .sample       (sample),
    .sample_valid (sample_valid),
    .slip         (slip),
    .refill       (refill)
  );

  cal_sequencer u_sequencer (
    .clk             (clk_in),
    .rst_n           (rst_n_clk),
    .clear           (clear),
    .clear_next      (clear_next),
    .run             (run),
    .quiet           (quiet),
    .frame_dumps     (frame_dumps),
    .step            (step),
    .pattern         (pattern),
    .walsh           (walsh),
    .walsh_index     (walsh_index),
    .align           (align),
    .slip            (slip),
    .refill          (refill),
    .slot            (slot),
    .walsh_flip      (walsh_flip),
    .busy            (sequencer_busy),
    .stopping        (sequencer_stopping),
    .dump_edge       (dump_edge),
    .dump_valid      (dump_valid),
    .dump_phase      (dump_phase),
    .dump_accumulate (dump_accumulate),
    .dump_first      (dump_first),
    .dump_last       (dump_last),
    .frame_info      (frame_info),
    .ctl_sync        (ctl_sync_out),
    .ctl_noise_on    (noise_on),
    .ctl_noise_high  (noise_high),
    .ctl_load        (load_on)
  );

  corr_array u_array (
    .clk          (clk_in),
    .rst_n        (rst_n_clk),
    .clear        (clear),
    .scan_en      (scan_en_in),
    .slot         (slot),
    .sample       (sample),
    .sample_valid (sample_valid),
    .dump_edge    (dump_edge),
    .read_addr    (array_addr),
    .read_data    (array_data)
  );

  long_acc u_long_acc (
    .clk             (clk_in),
    .rst_n           (rst_n_clk),
    .clear           (clear),
    .dump_edge       (dump_edge),
    .dump_valid      (dump_valid),
    .dump_phase      (dump_phase),
    .dump_accumulate (dump_accumulate),
    .dump_first      (dump_first),
    .dump_last       (dump_last),
    .array_addr      (array_addr),
    .array_data      (array_data),
    .swap            (swap),
    .swap_half       (swap_half),
    .drain_busy      (drain_busy),
    .solver_read     (solver_read),
    .solver_half     (solver_half),
    .solver_addr     (solver_addr),
    .solver_sky      (solver_sky),
    .solver_high     (solver_high),
    .solver_low      (solver_low),
    .window_req      (window_req_bank),
    .window_write    (window_write),
    .window_mem      (window_mem),
    .window_addr     (window_addr),
    .window_wdata    (window_wdata),
    .window_rdata    (bank_rdata)
  );

  gain_solver u_solver (
    .clk           (clk_in),
    .rst_n         (rst_n_clk),
    .clear         (clear),
    .swap          (swap),
    .swap_half     (swap_half),
    .frame_info    (frame_info),
    .stop          (solver_stop),
    .busy          (solver_busy),
    .bank_read     (solver_read),
    .bank_half     (solver_half),
    .bank_addr     (solver_addr),
    .bank_sky      (solver_sky),
    .bank_high     (solver_high),
    .bank_low      (solver_low),
    .frame_write   (frame_write),
    .frame_addr    (frame_addr),
    .frame_wdata   (frame_wdata),
    .frame_go      (frame_go),
    .port_busy     (port_busy),
    .slip_count    (slip_count),
    .overrun_count (overrun_count),
    .overrun       (overrun),
    .skipped       (skipped),
    .stalled       (stalled),
    .solve_cycles  (solve_cycles),
    .window_req    (window_req_table),
    .window_write  (window_write),
    .window_addr   (window_addr),
    .window_wdata  (window_wdata),
    .window_rdata  (table_rdata)
  );

  out_port u_out_port (
    .clk          (clk_in),
    .rst_n        (rst_n_clk),
    .clear        (clear),
    .frame_write  (frame_write),
    .frame_addr   (frame_addr),
    .frame_wdata  (frame_wdata),
    .frame_go     (frame_go),
    .port_busy    (port_busy),
    .frame_sent   (frame_sent),
    .window_req   (window_req_frame),
    .window_write (window_write),
    .window_addr  (window_addr),
    .window_wdata (window_wdata),
    .window_rdata (frame_rdata),
    .out_clk      (out_clk_out),
    .out_data     (port_data),
    .out_frame    (port_data_frame)
  );

  spi_slave u_spi (
    .spi_sclk     (spi_sclk_in),
    .spi_cs_n     (spi_cs_n_in),
    .spi_mosi     (spi_mosi_in),
    .spi_miso     (spi_miso_out),
    .rst_n        (rst_n_in),
    .test_mode    (test_mode_in),
    .write_toggle (write_toggle),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_toggle  (read_toggle),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  reg_file u_regs (
    .clk              (clk_in),
    .rst_n            (rst_n_clk),
    .slot             (slot),
    .write_toggle     (write_toggle),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .read_toggle      (read_toggle),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .clear            (clear),
    .clear_next       (clear_next),
    .run              (run),
    .frame_dumps      (frame_dumps),
    .step             (step),
    .pattern          (pattern),
    .walsh            (walsh),
    .walsh_index      (walsh_index),
    .align            (align),
    .sequencer_busy   (sequencer_busy),
    .quiet            (quiet),
    .slip             (slip),
    .overrun          (overrun),
    .skipped          (skipped),
    .stalled          (stalled),
    .frame_sent       (frame_sent),
    .solve_cycles     (solve_cycles),
    .slip_count       (slip_count),
    .overrun_count    (overrun_count),
    .irq              (irq_out),
    .window_req_bank  (window_req_bank),
    .window_req_table (window_req_table),
    .window_req_frame (window_req_frame),
    .window_write     (window_write),
    .window_mem       (window_mem),
    .window_addr      (window_addr),
    .window_wdata     (window_wdata),
    .bank_rdata       (bank_rdata),
    .table_rdata      (table_rdata),
    .frame_rdata      (frame_rdata)
  );

  // ==========================================================================
  // Scan inputs
  // ==========================================================================

  // The tester changes the scan inputs at the clock edge on the pins, and
  // a chain head on the rising edge sees that change inside its hold window,
  // 3 ns of clock tree later. The six clk chains therefore start with a
  // register on the falling edge, which the stitching places in front of
  // the chain. The rx_clk and spi_sclk chains start with their own
  // falling-edge registers.
  logic [5:0] scan_head;

  (* keep *) scan_retime u_scan_head_0 (.clk (clk_in), .scan_in (rx_data_in[0]), .scan_out (scan_head[0]));
  (* keep *) scan_retime u_scan_head_1 (.clk (clk_in), .scan_in (rx_data_in[1]), .scan_out (scan_head[1]));
  (* keep *) scan_retime u_scan_head_2 (.clk (clk_in), .scan_in (rx_data_in[2]), .scan_out (scan_head[2]));
  (* keep *) scan_retime u_scan_head_3 (.clk (clk_in), .scan_in (rx_data_in[3]), .scan_out (scan_head[3]));
  (* keep *) scan_retime u_scan_head_4 (.clk (clk_in), .scan_in (rx_data_in[4]), .scan_out (scan_head[4]));
  (* keep *) scan_retime u_scan_head_5 (.clk (clk_in), .scan_in (rx_data_in[5]), .scan_out (scan_head[5]));

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Tie cells stand in for the chain ends until scan insertion replaces them
  logic [7:0] scan_out;

  (* keep *) scan_tie u_scan_out_tie_0 (.low (scan_out[0]));
  (* keep *) scan_tie u_scan_out_tie_1 (.low (scan_out[1]));
  (* keep *) scan_tie u_scan_out_tie_2 (.low (scan_out[2]));
  (* keep *) scan_tie u_scan_out_tie_3 (.low (scan_out[3]));
  (* keep *) scan_tie u_scan_out_tie_4 (.low (scan_out[4]));
  (* keep *) scan_tie u_scan_out_tie_5 (.low (scan_out[5]));
  (* keep *) scan_tie u_scan_out_tie_6 (.low (scan_out[6]));
  (* keep *) scan_tie u_scan_out_tie_7 (.low (scan_out[7]));

  assign out_data_out       = test_mode_in ? scan_out[3:0] : port_data;
  assign out_frame_out      = test_mode_in ? scan_out[4]   : port_data_frame;
  assign ctl_noise_on_out   = test_mode_in ? scan_out[5]   : noise_on;
  assign ctl_noise_high_out = test_mode_in ? scan_out[6]   : noise_high;
  assign ctl_load_out       = test_mode_in ? scan_out[7]   : load_on;

endmodule
