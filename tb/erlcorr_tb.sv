// ============================================================================
// erlcorr_tb.sv -- self-checking top-level testbench of the chip
// ============================================================================

`timescale 1ns/1ps

module erlcorr_tb;

  import erlcorr_model_pkg::*;

  // ==========================================================================
  // Pins and device
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rx_clk    = 1'b0;
  logic        rst_n     = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic        spi_sclk  = 1'b0;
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
    .rx_data        (rx_data),
    .rx_clk         (rx_clk),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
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

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int A_ID          = 8'h00;
  localparam int A_CTRL        = 8'h01;
  localparam int A_STATUS      = 8'h02;
  localparam int A_IRQ_EN      = 8'h03;
  localparam int A_FRAME_DUMPS = 8'h04;
  localparam int A_STEP        = 8'h05;
  localparam int A_PATTERN     = 8'h06;
  localparam int A_WALSH       = 8'h07;
  localparam int A_INDEX0      = 8'h08;
  localparam int A_INDEX1      = 8'h09;
  localparam int A_SLIPS       = 8'h0A;
  localparam int A_ERRORS      = 8'h0B;
  localparam int A_FRAMES      = 8'h0C;
  localparam int A_MEM_ADDR    = 8'h0D;
  localparam int A_MEM_DATA    = 8'h0E;
  localparam int A_SOLVER      = 8'h0F;

  localparam logic [31:0] RESET_VALUE [16] = '{
    32'h4552_4C31, 32'h0, 32'h1, 32'h0, 32'h2C, 32'h103, 32'h8484_8484, 32'h10,
    32'h8765_4321, 32'hCBA9, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  localparam int ST_IDLE    = 0;
  localparam int ST_SLIP    = 1;
  localparam int ST_OVERRUN = 2;
  localparam int ST_SKIP    = 3;
  localparam int ST_WINERR  = 4;
  localparam int ST_STALL   = 5;
  localparam int ST_FRAME   = 6;
  localparam int ST_ALIGN   = 7;

  // Pattern words, entry n in bits [2n+1:2n]
  localparam logic [31:0] PAT_SKY    = 32'h0000_0000;
  localparam logic [31:0] PAT_HIGH   = 32'h5555_5555;
  localparam logic [31:0] PAT_SHSL   = 32'h8484_8484;
  localparam logic [31:0] PAT_MIXED  = 32'h9394_9394;

  localparam int SOLVE_FRAME_DUMPS = 32;
  localparam int MAX_LATENCY       = 24;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name = "workload";
  real         period_ns = 7.5;
  int          errors    = 0;
  int unsigned rng_state = 32'h1234_5678;
  bit          checks_armed = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %.1f ns %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("BENCH NOTE %.1f ns %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Core clock
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Index of the clk rising edge at a time, and its distance from it
  function automatic longint clk_edge_index(real t);
    return longint'((t - period_ns / 2.0) / period_ns);
  endfunction

  function automatic real clk_edge_offset(real t);
    return t - (period_ns / 2.0 + real'(clk_edge_index(t)) * period_ns);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  bit            run_active    = 0;
  int            dump_ordinal  = -1;
  int            frame_count   = 0;
  int            next_frame_start = 0;
  real           dump_time[int];
  int            dump_delay[int];
  bit            dump_delay_changed[int];
  bit            dump_disturbed[int];
  bit            dump_disturb_fast[int];
  int            dump_frame[int];
  longint        sync_sample[int];
  frame_settings frame_set[int];
  int            frame_first_dump[int];
  real           frame_end_time[int];
  bit            frame_align_expect[int];
  bit            frame_align_dc[int];
  bit            frame_word9_known[int];
  logic [31:0]   frame_word9[int];

  logic [31:0]   shadow[16];
  int            walsh_delay_now = 0;
  bit            disturb_active  = 0;
  bit            disturb_fast    = 0;
  bit            align_pending   = 0;
  bit            align_seen      = 0;
  bit            align_by_slip   = 0;
  bit            align_unsure    = 0;
  real           align_clear_time = -1.0e9;
  bit            word9_known     = 1;
  int            slips_expect    = 0;
  int            overruns_expect = 0;

  // The chip takes a WALSH write some cycles after the bench notes it, and a
  // slip lands anywhere in a disturbance of rx_clk. ALIGN is not checked in
  // a frame whose boundary lies that close to either.
  localparam real ALIGN_MARGIN_NS = 150.0;

  solver_model  solver;
  solver_state  state;
  solver_state  state_before_reset;
  int           latency        = -1;
  int           latency_before = -1;
  int           latency_frame  = -1;
  int           slip_frame     = -1;
  bit           relock_near    = 0;
  bit           received[int];
  frame_words   last_words[int];
  logic [31:0]  last_table_d[NBL];
  bit           stall_dc       = 0;
  int           solver_cycles_max = 0;
  int           frames_checked = 0;
  int           expect_lost_frame = -1;

  // ==========================================================================
  // Pseudo-random numbers for the receivers
  // ==========================================================================

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic real uniform();
    return real'(next_random()) / 4294967296.0;
  endfunction

  function automatic real gauss();
    return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
  endfunction

  // ==========================================================================
  // Receivers
  // ==========================================================================

  localparam int GEN_NOISE    = 0;
  localparam int GEN_CONSTANT = 1;
  localparam int GEN_DESIGN   = 2;

  real          rx_phase_ns      = 2.3;
  real          rx_jitter_ns     = 0.0;
  real          rx_phase_move_ns = 0.0;
  int           rx_stop_periods  = 0;
  int           rx_fast_periods  = 0;
  real          rx_fast_period_ns = 21.0;
  real          rx_drive_ns      = 3.0;
  longint       rx_count         = 0;
  logic [47:0]  rx_word          = '0;
  bit           rx_sync_seen     = 0;
  int           rx_walsh_count   = 0;
  int           rx_walsh_step    = 16;
  logic [47:0]  rx_walsh_index   = 48'hCBA9_8765_4321;
  int           gen_mode         = GEN_NOISE;
  real          gen_scale        = 1.0;
  real          gen_high_scale   = 1.0;
  real          rx_gain_re[NRX];
  real          rx_gain_im[NRX];
  sample_record samples;

  // Receiver k sends g_k times the common noise plus its own noise
  function automatic logic [47:0] generate_sample(int phase);
    logic [47:0] word;
    real common_re;
    real common_im;
    real amplitude;
    real value_re;
    real value_im;
    real threshold;
    if (gen_mode == GEN_CONSTANT) return {NRX{4'b0101}};
    if (gen_mode == GEN_DESIGN) return designed_sample(phase);
    case (phase)
      PHASE_HIGH: amplitude = gen_high_scale;
      PHASE_LOW:  amplitude = 0.55;
      PHASE_SKY:  amplitude = 0.3;
      default:    amplitude = 0.0;
    endcase
    amplitude *= gen_scale;
    common_re = gauss();
    common_im = gauss();
    for (int k = 0; k < NRX; k++) begin
      value_re  = amplitude * (rx_gain_re[k] * common_re - rx_gain_im[k] * common_im) + gauss();
      value_im  = amplitude * (rx_gain_re[k] * common_im + rx_gain_im[k] * common_re) + gauss();
      threshold = $sqrt(amplitude * amplitude * (rx_gain_re[k] ** 2 + rx_gain_im[k] ** 2) + 1.0);
      word[4*k+3] = value_re < 0.0;
      word[4*k+2] = (value_re > threshold) || (value_re < -threshold);
      word[4*k+1] = value_im < 0.0;
      word[4*k]   = (value_im > threshold) || (value_im < -threshold);
    end
    return word;
  endfunction

  // Sky is +3+3j on every receiver. The noise phases send Hadamard rows of
  // period 16, so only baseline (0,1) correlates, and only in noise high.
  function automatic logic [47:0] designed_sample(int phase);
    logic [47:0] word;
    int          row;
    bit          negative;
    for (int k = 0; k < NRX; k++) begin
      if (phase == PHASE_SKY) begin
        word[4*k +: 4] = 4'b0101;
      end else begin
        row = (phase == PHASE_HIGH && k == 1) ? 1 : k + 1;
        negative = ^(4'(row) & 4'(rx_count));
        word[4*k +: 4] = {negative, 1'b0, negative, 1'b0};
      end
    end
    return word;
  endfunction

  // Walsh sign from the ctl_sync that the receivers see, then a new sample.
  // The receivers take the step length from the width of the ctl_sync pulse.
  function automatic void receiver_rise();
    logic [11:0] flip;
    logic [47:0] raw;
    int          phase;
    if (ctl_sync === 1'b1 && !rx_sync_seen) begin
      rx_walsh_count = 0;
      if (run_active && dump_ordinal >= 0 && dump_frame.exists(dump_ordinal) &&
          frame_first_dump[dump_frame[dump_ordinal]] == dump_ordinal && !sync_sample.exists(dump_ordinal))
        sync_sample[dump_ordinal] = rx_count;
    end else begin
      rx_walsh_count++;
      if (ctl_sync !== 1'b1 && rx_sync_seen) rx_walsh_step = rx_walsh_count;
    end
    rx_sync_seen = (ctl_sync === 1'b1);
    if (rx_sync_seen) flip = '0;
    else flip = walsh_flip(rx_walsh_index, (rx_walsh_count / rx_walsh_step) % 16);
    if (ctl_load === 1'b1) phase = PHASE_LOAD;
    else if (ctl_noise_on === 1'b1) phase = (ctl_noise_high === 1'b1) ? PHASE_HIGH : PHASE_LOW;
    else phase = PHASE_SKY;
    raw = generate_sample(phase);
    samples.push(raw, flip);
    rx_word = raw ^ sign_mask(flip);
    rx_count++;
  endfunction

  function automatic logic [23:0] sign_bits(logic [47:0] word);
    logic [23:0] bits;
    for (int k = 0; k < NRX; k++) begin
      bits[2*k]   = word[4*k+3];
      bits[2*k+1] = word[4*k+1];
    end
    return bits;
  endfunction

  function automatic logic [23:0] magnitude_bits(logic [47:0] word);
    logic [23:0] bits;
    for (int k = 0; k < NRX; k++) begin
      bits[2*k]   = word[4*k+2];
      bits[2*k+1] = word[4*k];
    end
    return bits;
  endfunction

  function automatic real jitter();
    if (rx_jitter_ns == 0.0) return 0.0;
    return (uniform() * 2.0 - 1.0) * rx_jitter_ns;
  endfunction

  // rx_clk on a grid locked to clk / 3, rising rx_phase_ns after a clk rising edge
  initial begin : rx_clock
    real next_rise;
    real period;
    real edge_time;
    next_rise = period_ns / 2.0 + rx_phase_ns + 3.0 * period_ns;
    forever begin
      period = 3.0 * period_ns;
      if (rx_fast_periods > 0) begin
        period = rx_fast_period_ns;
        rx_fast_periods--;
      end
      edge_time = next_rise + jitter();
      if (edge_time > $realtime) #(edge_time - $realtime);
      rx_clk = 1'b1;
      receiver_rise();
      #(rx_drive_ns) rx_data = sign_bits(rx_word);
      edge_time = next_rise + period / 2.0 + jitter();
      if (edge_time > $realtime) #(edge_time - $realtime);
      rx_clk = 1'b0;
      #(rx_drive_ns) rx_data = magnitude_bits(rx_word);
      next_rise += period;
      if (rx_phase_move_ns != 0.0) begin
        next_rise += rx_phase_move_ns;
        rx_phase_move_ns = 0.0;
      end
      if (rx_stop_periods > 0) begin
        next_rise += real'(rx_stop_periods) * 3.0 * period_ns;
        rx_stop_periods = 0;
      end
    end
  end

  // Moves the rx_clk grid to a new phase after a clk rising edge
  task automatic set_rx_phase(real phase_ns);
    real move;
    move = phase_ns - rx_phase_ns;
    while (move < 0.0) move += 3.0 * period_ns;
    rx_phase_ns = phase_ns;
    rx_phase_move_ns = move;
    #(4.0 * 3.0 * period_ns);
  endtask

  // ==========================================================================
  // Dump and frame schedule seen at the control outputs
  // ==========================================================================

  function automatic void clear_schedule();
    dump_ordinal     = -1;
    frame_count      = 0;
    next_frame_start = 0;
    dump_time.delete();
    dump_delay.delete();
    dump_delay_changed.delete();
    dump_disturbed.delete();
    dump_disturb_fast.delete();
    dump_frame.delete();
    sync_sample.delete();
    frame_set.delete();
    frame_first_dump.delete();
    frame_end_time.delete();
    frame_align_expect.delete();
    frame_align_dc.delete();
    frame_word9_known.delete();
    frame_word9.delete();
    received.delete();
  endfunction

  function automatic void dump_start();
    int q;
    int f;
    dump_ordinal++;
    q = dump_ordinal;
    dump_time[q]          = $realtime;
    dump_delay[q]         = walsh_delay_now;
    dump_delay_changed[q] = 0;
    dump_disturbed[q]     = disturb_active;
    dump_disturb_fast[q]  = disturb_fast;
    if (q == next_frame_start) begin
      f = frame_count;
      if (f > 0) begin
        frame_end_time[f-1]     = $realtime;
        frame_align_expect[f-1] = align_seen;
        frame_align_dc[f-1]     = align_unsure || (disturb_active && align_by_slip);
        frame_word9_known[f-1]  = word9_known;
        frame_word9[f-1]        = {16'(slips_expect), 16'(overruns_expect)};
      end

      // STATUS.ALIGN over the new frame
      align_seen    = align_pending;
      align_by_slip = 0;
      align_unsure  = $realtime - align_clear_time < ALIGN_MARGIN_NS;
      frame_set[f] = new(shadow[A_FRAME_DUMPS], shadow[A_STEP], shadow[A_PATTERN], shadow[A_WALSH],
                         shadow[A_INDEX0], shadow[A_INDEX1]);
      frame_first_dump[f] = q;
      next_frame_start += frame_set[f].frame_dumps;
      frame_count++;
    end
    dump_frame[q] = frame_count - 1;
  endfunction

  // The first ctl_sync of a run opens dump 0, and later dumps follow every 768 cycles
  longint dump_edge = 0;

  always @(posedge ctl_sync) begin
    if (rst_n && run_active && dump_ordinal < 0) begin
      dump_edge = clk_edge_index($realtime);
      dump_start();
    end
  end

  always @(posedge clk) begin
    if (rst_n && run_active && dump_ordinal >= 0 && clk_edge_index($realtime) == dump_edge + 768) begin
      dump_edge += 768;
      dump_start();
    end
  end

  // Disturbances of rx_clk mark the dumps that they touch
  task automatic disturb_begin(bit fast);
    disturb_active = 1;
    disturb_fast   = fast;
    word9_known    = 0;
    align_by_slip  = !align_seen;
    align_pending  = 1;
    align_seen     = 1;
    if (run_active && dump_ordinal >= 0) begin
      dump_disturbed[dump_ordinal]    = 1;
      dump_disturb_fast[dump_ordinal] = fast;
    end

    // Word 9 is read as the header goes out, so a frame still in its solve may count this slip
    foreach (frame_word9_known[f])
      if (!received.exists(f)) frame_word9_known[f] = 0;
  endtask

  task automatic disturb_end();
    #(60.0 * 3.0 * period_ns);
    if (run_active && dump_ordinal >= 0) dump_disturbed[dump_ordinal] = 1;
    disturb_active = 0;
  endtask

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  real     ctl_last_change[4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  int      ctl_slot_phase     = -1;
  bit      expect_ctl_low     = 0;
  string   ctl_name[4]        = '{"ctl_sync", "ctl_noise_on", "ctl_noise_high", "ctl_load"};

  // Every change lies on the slot grid and no level lasts less than one sample
  function automatic void ctl_changed(int index);
    longint edge_index;
    if (!checks_armed) return;
    if (rst_n !== 1'b1) begin
      ctl_last_change[index] = $realtime;
      return;
    end
    if ($realtime - ctl_last_change[index] < 3.0 * period_ns - 0.01)
      fail($sformatf("%s changed %.2f ns after its previous change, less than one sample",
                     ctl_name[index], $realtime - ctl_last_change[index]));
    ctl_last_change[index] = $realtime;
    edge_index = clk_edge_index($realtime);
    if (clk_edge_offset($realtime) > 0.01 || clk_edge_offset($realtime) < -0.01)
      fail($sformatf("%s changed away from a clk rising edge", ctl_name[index]));
    if (ctl_slot_phase < 0) ctl_slot_phase = int'(edge_index % 3);
    else if (int'(edge_index % 3) != ctl_slot_phase)
      fail($sformatf("%s changed off the slot grid (edge %0d, grid phase %0d)", ctl_name[index],
                     edge_index, ctl_slot_phase));
  endfunction

  always @(ctl_sync)       ctl_changed(0);
  always @(ctl_noise_on)   ctl_changed(1);
  always @(ctl_noise_high) ctl_changed(2);
  always @(ctl_load)       ctl_changed(3);

  always @(negedge rst_n) ctl_slot_phase = -1;

  // Levels that must hold in reset and while stopped
  always @(posedge clk) begin
    if (checks_armed && rst_n !== 1'b1) begin
      if ({ctl_sync, ctl_noise_on, ctl_noise_high, ctl_load} !== 4'b0000)
        fail("a control output is not low in chip reset");
      if (out_frame !== 1'b0) fail("out_frame is not low in chip reset");
      if (spi_miso !== 1'b0) fail("spi_miso is not low in chip reset");
    end
    if (checks_armed && expect_ctl_low && {ctl_sync, ctl_noise_on, ctl_noise_high, ctl_load} !== 4'b0000)
      fail("a control output is not low while stopped");
  end

  // ==========================================================================
  // Output port
  // ==========================================================================

  real        out_clk_rise   = -1.0e9;
  real        out_clk_fall   = -1.0e9;
  real        rst_release    = 0.0;
  logic [3:0] nibbles[NFRAME*8];
  int         nibble_count   = 0;
  bit         in_frame       = 0;
  real        frame_start_time;
  real        send_end_time   = -1.0e9;
  int         frames_complete = 0;
  int         frames_cut      = 0;

  always @(posedge rst_n) rst_release = $realtime;

  always @(negedge rst_n) begin
    if (in_frame) note("frame cut by rst_n");
    in_frame = 0;
  end

  // out_clk is clk / 4, high for two cycles
  always @(posedge out_clk) begin
    if (checks_armed && rst_n === 1'b1 && out_clk_rise > rst_release + 20.0 * period_ns) begin
      if ($realtime - out_clk_rise > 4.0 * period_ns + 0.01 || $realtime - out_clk_rise < 4.0 * period_ns - 0.01)
        fail($sformatf("out_clk period %.2f ns", $realtime - out_clk_rise));
    end
    out_clk_rise = $realtime;
  end

  always @(negedge out_clk) begin
    if (checks_armed && rst_n === 1'b1 && out_clk_rise > rst_release + 20.0 * period_ns) begin
      if ($realtime - out_clk_rise > 2.0 * period_ns + 0.01 || $realtime - out_clk_rise < 2.0 * period_ns - 0.01)
        fail($sformatf("out_clk high for %.2f ns", $realtime - out_clk_rise));
    end
    out_clk_fall = $realtime;
  end

  // out_data and out_frame change only in the clk cycle after the rising edge of out_clk
  always @(out_data or out_frame) begin
    real delta;
    if (checks_armed && rst_n === 1'b1 && $realtime > rst_release) begin
      delta = $realtime - out_clk_rise;
      if (delta < period_ns - 0.01 || delta > 2.0 * period_ns - 0.01)
        fail($sformatf("out_data/out_frame changed %.2f ns after the rising edge of out_clk", delta));
    end
  end

  // Receiver of the output port
  always @(posedge out_clk) begin
    if (rst_n !== 1'b1) begin
      in_frame = 0;
    end else if (out_frame === 1'b1) begin
      if (!in_frame) begin
        in_frame         = 1;
        nibble_count     = 0;
        frame_start_time = $realtime;
      end
      if (nibble_count < NFRAME * 8) nibbles[nibble_count] = out_data;
      nibble_count++;
      if (nibble_count == NFRAME * 8 + 1) fail("out_frame high for more than 1,376 nibbles");
    end else begin
      if (checks_armed && out_data !== 4'h0) fail($sformatf("out_data %h between frames", out_data));
      if (in_frame) begin
        send_end_time = $realtime;
        frame_ended();
      end
    end
  end

  function automatic void frame_ended();
    logic [31:0] words[NFRAME];
    in_frame = 0;
    for (int w = 0; w < NFRAME; w++) begin
      words[w] = '0;
      for (int n = 0; n < 8; n++)
        words[w] = {words[w][27:0], (8*w + n < nibble_count) ? nibbles[8*w + n] : 4'h0};
    end
    if (nibble_count == NFRAME * 8) begin
      frames_complete++;
      check_frame(words, frame_start_time);
    end else begin
      frames_cut++;
      check_cut_frame(words, nibble_count / 8);
    end
  endfunction

  // ==========================================================================
  // Frame checks against the reference model
  // ==========================================================================

  // Chip sign of slot t of dump q, counted from the start of its frame, or unknown before the run
  function automatic bit chip_flip(int q, int t, output logic [11:0] flip);
    int            f;
    int            u;
    frame_settings s;
    f = dump_frame[q];
    u = (q - frame_first_dump[f]) * DUMP_SLOTS + t - dump_delay[q];
    if (u < 0) begin
      if (f == 0 || !frame_set.exists(f - 1)) return 0;
      f--;
      u += frame_set[f].frame_dumps * DUMP_SLOTS;
    end
    s = frame_set[f];
    flip = walsh_flip(s.walsh_index, (u / s.walsh_step) % 16);
    return 1;
  endfunction

  // Accumulated dumps of frame f for a latency from ctl_sync to the array
  function automatic bit frame_bins_for(int f, int lat, output frame_bins accum);
    frame_settings s;
    logic [47:0]   words[256];
    logic [11:0]   flip;
    longint        first;
    int            q;
    accum = new();
    s = frame_set[f];
    if (!sync_sample.exists(frame_first_dump[f])) return 0;
    for (int k = 0; k < s.frame_dumps; k++) begin
      q = frame_first_dump[f] + k;
      if (!dump_time.exists(q)) return 0;
      if (dump_disturbed[q]) return 0;
    end
    for (int k = 0; k < s.frame_dumps; k++) begin
      q = frame_first_dump[f] + k;
      if (s.settling(k)) continue;
      if (dump_delay_changed[q]) return 0;
      if (dump_delay_changed.exists(q - 1) && dump_delay_changed[q-1]) return 0;
      first = sync_sample[frame_first_dump[f]] + longint'(k) * DUMP_SLOTS - lat;
      if (first < 0 || first + DUMP_SLOTS > samples.size()) return 0;
      for (int t = 0; t < DUMP_SLOTS; t++) begin
        if (!chip_flip(q, t, flip)) return 0;
        words[t] = samples.effective(first + t, flip);
      end
      accum.add(s.phase_of(k), correlate(words));
    end
    return 1;
  endfunction

  function automatic int data_mismatches(frame_result r, logic [31:0] words[NFRAME], output string first);
    int          count;
    int          header;
    int          visibilities;
    int          powers;
    int          gains;
    logic [31:0] flag_mask;
    count = 0;
    header = 0;
    visibilities = 0;
    powers = 0;
    gains = 0;
    first = "";
    flag_mask = 32'h0000_00F8;
    if ((words[2] & flag_mask) != (r.words[2] & flag_mask)) begin
      count++;
      first = $sformatf("word 2 (flags 7:3) expected %h actual %h", r.words[2] & flag_mask, words[2] & flag_mask);
    end
    for (int w = 3; w < NFRAME; w++) begin
      if (w == 4 || w == 5 || (w >= 8 && w <= 15)) continue;
      if (words[w] !== r.words[w]) begin
        if (count == 0) first = $sformatf("word %0d expected %h actual %h", w, r.words[w], words[w]);
        count++;
        if (w < 16) header++;
        else if (w < 148) visibilities++;
        else if (w < 160) powers++;
        else gains++;
      end
    end
    if (count > 0)
      first = $sformatf("%s; differing words: header %0d, visibilities %0d, powers %0d, gains %0d", first, header,
                        visibilities, powers, gains);
    return count;
  endfunction

  // Adopts the received gains when the bench can't predict a frame
  function automatic void adopt_state(logic [31:0] words[NFRAME]);
    for (int k = 0; k < NRX; k++)
      state.gain[k] = cplx(longint'($signed(words[160+k][31:16])), longint'($signed(words[160+k][15:0])));
    state.solved     = !words[2][FLAG_NOSOLVE];
    state.exponent   = int'(words[6][5:0]);
    state.count_high = int'(words[7][31:16]);
    state.count_low  = int'(words[7][15:0]);
  endfunction

  // Frame words fixed by the settings and the bench's own events
  function automatic void check_header(int f, logic [31:0] words[NFRAME]);
    frame_settings s;
    frame_bins     empty;
    logic [9:0]    expect_flags;
    logic [9:0]    dc_flags;
    bit            slip;
    bit            fast;
    int            counts[4];
    s = frame_set[f];
    for (int p = 0; p < 4; p++) counts[p] = 0;
    slip = 0;
    fast = 0;
    for (int k = 0; k < s.frame_dumps; k++) begin
      if (dump_disturbed.exists(frame_first_dump[f] + k) && dump_disturbed[frame_first_dump[f] + k]) begin
        slip = 1;
        fast |= dump_disturb_fast[frame_first_dump[f] + k];
      end
      if (!s.settling(k)) counts[s.phase_of(k)]++;
    end
    if (words[4] !== {16'(counts[PHASE_SKY]), 16'(counts[PHASE_HIGH])})
      fail($sformatf("frame %0d word 4 (N_S, N_H) expected %h actual %h", f,
                     {16'(counts[PHASE_SKY]), 16'(counts[PHASE_HIGH])}, words[4]));
    if (words[5] !== {16'(counts[PHASE_LOW]), 16'(counts[PHASE_LOAD])})
      fail($sformatf("frame %0d word 5 (N_L, N_M) expected %h actual %h", f,
                     {16'(counts[PHASE_LOW]), 16'(counts[PHASE_LOAD])}, words[5]));
    if (words[10] !== s.reg_frame_dumps)
      fail($sformatf("frame %0d word 10 (FRAME_DUMPS) expected %h actual %h", f, s.reg_frame_dumps, words[10]));
    if (words[11] !== s.reg_step)
      fail($sformatf("frame %0d word 11 (STEP) expected %h actual %h", f, s.reg_step, words[11]));
    if (words[12] !== s.reg_pattern)
      fail($sformatf("frame %0d word 12 (PATTERN) expected %h actual %h", f, s.reg_pattern, words[12]));
    if (words[13][7:0] !== s.reg_walsh[7:0] || words[13][31:12] !== 0)
      fail($sformatf("frame %0d word 13 (WALSH) expected %h actual %h", f, s.reg_walsh, words[13]));
    if (words[14] !== 0 || words[15] !== 0)
      fail($sformatf("frame %0d words 14 and 15 expected 0, actual %h %h", f, words[14], words[15]));
    if (words[2][31:10] !== 0)
      fail($sformatf("frame %0d word 2 has reserved bits set: %h", f, words[2]));

    // Flags that follow from events at the pins
    expect_flags = '0;
    dc_flags     = '0;
    expect_flags[FLAG_SLIP]   = slip;
    expect_flags[FLAG_REFILL] = slip && !fast;
    dc_flags[FLAG_REFILL]     = fast;
    if (frame_align_expect.exists(f)) begin
      expect_flags[FLAG_ALIGN] = frame_align_expect[f];
      dc_flags[FLAG_ALIGN]     = frame_align_dc[f];
    end else begin
      dc_flags[FLAG_ALIGN] = 1;
    end
    dc_flags[FLAG_STALL] = stall_dc || (send_end_time > frame_end_time[f]);
    expect_flags[FLAG_LOST] = (f > 0) && !received.exists(f - 1);
    for (int b = 0; b < 10; b++) begin
      if (b >= FLAG_SKIP && b <= FLAG_NOSOLVE) continue;
      if (!dc_flags[b] && words[2][b] !== expect_flags[b])
        fail($sformatf("frame %0d word 2 flag bit %0d expected %0d actual %0d (flags %h)", f, b,
                       expect_flags[b], words[2][b], words[2]));
    end

    // Counters of word 9
    if (frame_word9_known.exists(f) && frame_word9_known[f] && words[9] !== frame_word9[f])
      fail($sformatf("frame %0d word 9 (slips, overruns) expected %h actual %h", f, frame_word9[f], words[9]));
  endfunction

  // Solver cycles from pins: end of the frame's last dump to the start of out_frame
  function automatic void check_cycles(int f, logic [31:0] words[NFRAME], real t_start);
    int pin_cycles;
    if (!frame_end_time.exists(f)) return;
    pin_cycles = int'((t_start - frame_end_time[f]) / period_ns);
    if (words[8][31:16] !== 0) fail($sformatf("frame %0d word 8 has upper bits set: %h", f, words[8]));
    if (words[8] == 0) fail($sformatf("frame %0d word 8 (solver cycles) is 0", f));
    if (!words[2][FLAG_STALL] && (pin_cycles < int'(words[8]) || pin_cycles > int'(words[8]) + 400))
      fail($sformatf("frame %0d solver cycles %0d in word 8 against %0d at the pins", f, words[8], pin_cycles));
    if (!words[2][FLAG_SKIP] && pin_cycles > solver_cycles_max) solver_cycles_max = pin_cycles;
    note($sformatf("frame %0d: word 8 %0d cycles, %0d cycles from the last dump to out_frame", f, words[8],
                   pin_cycles));
  endfunction

  function automatic void check_frame(logic [31:0] words[NFRAME], real t_start);
    int            f;
    int            match_count;
    int            best;
    int            best_count;
    int            found;
    int            low;
    int            high;
    int            count;
    bit            known;
    bit            any_known;
    string         first;
    string         best_first;
    frame_bins     accum;
    frame_result   r;
    frame_result   found_r;
    solver_state   trial;
    solver_state   found_state;
    frame_words    record;

    if (words[0] !== FRAME_MARKER) fail($sformatf("frame word 0 expected %h actual %h", FRAME_MARKER, words[0]));
    f = int'(words[1]);
    if (!frame_set.exists(f) || !frame_end_time.exists(f)) begin
      fail($sformatf("received frame number %0d, which has not ended in this run", f));
      return;
    end
    if (received.exists(f)) fail($sformatf("frame %0d received twice", f));
    check_header(f, words);
    check_cycles(f, words, t_start);

    // Latency search, or a check at the locked latency; a slip may move it by one sample
    if (slip_frame >= 0 && f > slip_frame && latency >= 0 && latency_frame <= slip_frame) begin
      latency_before = latency;
      latency = -1;
      relock_near = 1;
    end
    if (latency < 0) begin
      low  = relock_near ? latency_before - 1 : 0;
      high = relock_near ? latency_before + 1 : MAX_LATENCY;
      if (low < 0) low = 0;
    end else begin
      low  = latency;
      high = latency;
    end
    match_count    = 0;
    found      = -1;
    any_known  = 0;
    best       = -1;
    best_count = 1000;
    best_first = "";
    for (int lat = low; lat <= high; lat++) begin
      known = frame_bins_for(f, lat, accum);
      if (!known) continue;
      any_known = 1;
      trial = state.copy();
      r = solver.run(accum, trial, frame_set[f], f);
      count = data_mismatches(r, words, first);
      if (count < best_count) begin
        best_count = count;
        best = lat;
        best_first = first;
      end
      if (count == 0) begin
        match_count++;
        found       = lat;
        found_r     = r;
        found_state = trial;
      end
    end

    if (!any_known) begin
      note($sformatf("frame %0d: data not predictable (slip, refill or delay change), gains adopted", f));
      adopt_state(words);
    end else if (match_count == 1) begin
      if (latency < 0) begin
        if (relock_near || latency_before < 0 || found == latency_before)
          note($sformatf("frame %0d: latency from ctl_sync to the array is %0d samples", f, found));
        else
          note($sformatf("frame %0d: latency now %0d samples, %0d before the reset", f, found, latency_before));
        if (found > 15) fail($sformatf("latency %0d samples is beyond the range of WALSH_DELAY", found));
        latency = found;
        latency_frame = f;
        relock_near = 0;
      end
      state = found_state;
      if (!found_r.skipped) last_table_d = found_r.table_d;
      frames_checked++;
    end else if (match_count == 0) begin
      if (latency >= 0) begin
        fail($sformatf("frame %0d differs from the model at latency %0d: %s (%0d words)", f, latency, best_first,
                       best_count));
        if (frame_bins_for(f, latency, accum)) begin
          trial = new();
          r = solver.run(accum, trial, frame_set[f], f);
          if (data_mismatches(r, words, first) <= 1)
            note($sformatf("frame %0d matches the model when its solve starts from gains (8192, 0)", f));
        end
        for (int lat = 0; lat <= MAX_LATENCY; lat++) begin
          if (lat == latency || !frame_bins_for(f, lat, accum)) continue;
          trial = state.copy();
          r = solver.run(accum, trial, frame_set[f], f);
          if (data_mismatches(r, words, first) == 0)
            fail($sformatf("frame %0d matches the model at latency %0d instead of %0d", f, lat, latency));
        end
      end else begin
        fail($sformatf("frame %0d matches the model at no latency in %0d to %0d; closest %0d: %s (%0d words)", f,
                       low, high, best, best_first, best_count));
      end
      adopt_state(words);
    end else begin
      fail($sformatf("frame %0d matches the model at %0d latencies", f, match_count));
      adopt_state(words);
    end

    received[f] = 1;
    record = new();
    record.words = words;
    last_words[f] = record;
  endfunction

  // A frame cut by a soft reset: the words sent must be those of the model
  function automatic void check_cut_frame(logic [31:0] words[NFRAME], int full_words);
    int          f;
    int          first_bad_word;
    bit          any_known;
    string       first_bad;
    frame_bins   accum;
    frame_result r;
    solver_state trial;
    note($sformatf("frame cut after %0d words", full_words));
    first_bad_word = NFRAME;
    any_known = 0;
    first_bad = "";
    if (full_words < 2) return;
    if (words[0] !== FRAME_MARKER) fail($sformatf("cut frame word 0 expected %h actual %h", FRAME_MARKER, words[0]));
    f = int'(words[1]);
    if (!frame_set.exists(f) || !frame_end_time.exists(f)) begin
      fail($sformatf("cut frame has frame number %0d, which has not ended", f));
      return;
    end
    // The latency may have moved at the last reset, so any candidate may match_all
    for (int lat = 0; lat <= MAX_LATENCY; lat++) begin
      bit match_all;
      if (!frame_bins_for(f, lat, accum)) continue;
      any_known = 1;
      trial = state_before_reset.copy();
      r = solver.run(accum, trial, frame_set[f], f);
      match_all = 1;
      for (int w = 3; w < full_words; w++) begin
        if (w == 8 || w == 9 || w == 13) continue;
        if (words[w] !== r.words[w]) begin
          if (match_all && w < first_bad_word) begin
            first_bad_word = w;
            first_bad = $sformatf("word %0d expected %h actual %h", w, r.words[w], words[w]);
          end
          match_all = 0;
        end
      end
      if (match_all) return;
    end
    if (any_known) fail($sformatf("cut frame %0d matches the model at no latency: %s", f, first_bad));
  endfunction

  // ==========================================================================
  // SPI master
  // ==========================================================================

  event spi_rise;
  int   spi_rise_count = 0;
  bit   spi_hold       = 0;
  bit   spi_busy       = 0;

  // Mode 0, most significant bit first; tx[nclk-1] is sent first
  task automatic spi_transfer(input logic [95:0] tx, input int nclk, output logic [95:0] rx,
                              input real cs_hold_ns = 50.0, input real cs_gap_ns = 100.0,
                              input int write_addr = -1, input logic [31:0] write_data = 0);
    rx = '0;
    spi_busy = 1;
    spi_rise_count = 0;
    spi_cs_n = 1'b0;
    spi_mosi = tx[nclk-1];
    #(50.0);
    for (int i = 0; i < nclk; i++) begin
      while (spi_hold) #1.0;
      rx[nclk-1-i] = spi_miso;
      spi_sclk = 1'b1;
      spi_rise_count = i + 1;
      ->spi_rise;
      if (i == 39 && write_addr >= 0 && nclk >= 40) note_write(write_addr, write_data);
      #(50.0);
      spi_sclk = 1'b0;
      if (i + 1 < nclk) spi_mosi = tx[nclk-2-i];
      #(50.0);
    end
    if (cs_hold_ns > 50.0) #(cs_hold_ns - 50.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_busy = 0;
    #(1.0);
    if (checks_armed && spi_miso !== 1'b0) fail("spi_miso not low after the end of a transaction");
    #(cs_gap_ns - 1.0);
  endtask

  task automatic reg_write(input int addr, input logic [31:0] data, input real cs_hold_ns = 50.0,
                           input real cs_gap_ns = 100.0);
    logic [95:0] rx;
    spi_transfer({8'h00, 1'b0, 7'(addr), data}, 40, rx, cs_hold_ns, cs_gap_ns, addr, data);
    if (rx[39:0] !== 0) fail($sformatf("spi_miso not low during a write to %02h", addr));
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data, input real cs_hold_ns = 50.0,
                          input real cs_gap_ns = 100.0);
    logic [95:0] rx;
    spi_transfer({1'b1, 7'(addr), 8'h00, 32'h0}, 48, rx, cs_hold_ns, cs_gap_ns);
    if (rx[47:32] !== 0) fail($sformatf("spi_miso not low before the data bits of a read of %02h", addr));
    data = rx[31:0];
  endtask

  task automatic expect_reg(input int addr, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %02h expected %h actual %h (mask %h)", addr, value & mask, data & mask, mask));
  endtask

  // Bench view of a write at its 40th rising edge
  function automatic void note_write(int addr, logic [31:0] data);
    logic [31:0] old;
    if (rst_n !== 1'b1) return;
    if (addr > 15) return;
    old = shadow[addr];
    case (addr)
      A_CTRL: begin
        if (data[1]) begin
          shadow[A_CTRL] = 0;
          run_active = 0;
          state_before_reset = state.copy();
          state.clear();
          latency_before = latency;
          latency = -1;
          relock_near = 0;
          expect_ctl_low = 0;
        end else begin
          shadow[A_CTRL] = {31'd0, data[0]};
          if (data[0] && !old[0]) begin
            clear_schedule();
            run_active = 1;
            expect_ctl_low = 0;
          end else if (!data[0] && old[0]) begin
            run_active = 0;
          end
        end
      end
      A_FRAME_DUMPS: shadow[addr] = data & 32'h0000_FFFF;
      A_STEP:        shadow[addr] = data & 32'h0000_FFFF;
      A_PATTERN:     shadow[addr] = data;
      A_INDEX0:      shadow[addr] = data;
      A_INDEX1:      shadow[addr] = data & 32'h0000_FFFF;
      A_WALSH: begin
        shadow[addr] = data & 32'h0000_0FFF;
        if (run_active && dump_ordinal >= 0 && int'(data[11:8]) != walsh_delay_now)
          dump_delay_changed[dump_ordinal] = 1;
        walsh_delay_now = int'(data[11:8]);
        if (align_pending) begin
          align_clear_time = $realtime;
          if (run_active && frame_count > 0 &&
              $realtime - dump_time[frame_first_dump[frame_count-1]] < ALIGN_MARGIN_NS)
            align_unsure = 1;
        end
        align_pending = 0;
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  function automatic void bench_reset_state();
    for (int a = 0; a < 16; a++) shadow[a] = RESET_VALUE[a];
    walsh_delay_now = 0;
    run_active      = 0;
    align_pending   = 0;
    align_seen      = 0;
    align_by_slip   = 0;
    align_unsure    = 0;
    align_clear_time = -1.0e9;
    slips_expect    = 0;
    overruns_expect = 0;
    word9_known     = 1;
    expect_ctl_low  = 0;
    state.clear();
    if (latency >= 0) latency_before = latency;
    latency     = -1;
    relock_near = 0;
    clear_schedule();
  endfunction

  // rst_n rises while spi_sclk is low, 50 ns or more before its next rising edge
  task automatic release_reset();
    spi_hold = 1;
    if (spi_busy) wait (spi_sclk == 1'b0);
    #(10.0);
    rst_n = 1'b1;
    expect_ctl_low = 1;
    #(60.0);
    spi_hold = 0;
  endtask

  task automatic chip_reset(input real low_ns = 400.0);
    rst_n = 1'b0;
    bench_reset_state();
    #(low_ns);
    release_reset();
    #(100.0);
  endtask

  task automatic wait_idle(input real timeout_ns = 200000.0);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    do begin
      reg_read(A_STATUS, status);
    end while (!status[ST_IDLE] && $realtime < deadline);
    if (!status[ST_IDLE]) fail("STATUS.IDLE did not set");
    expect_ctl_low = 1;
  endtask

  task automatic wait_frames(input int count, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (received.size() < count && $realtime < deadline) #(200.0);
    if (received.size() < count)
      fail($sformatf("timed out waiting for frame %0d of the run (%0d received)", count - 1, received.size()));
  endtask

  task automatic wait_dump(input int q, input real timeout_ns = 2.0e6);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (dump_ordinal < q && $realtime < deadline) #(100.0);
    if (dump_ordinal < q) fail($sformatf("timed out waiting for dump %0d", q));
  endtask

  task automatic wait_frame_start(input int f, input real timeout_ns = 2.0e6);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (frame_count <= f && $realtime < deadline) #(100.0);
    if (frame_count <= f) fail($sformatf("timed out waiting for the start of frame %0d", f));
  endtask

  task automatic wait_out_frame(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (out_frame !== 1'b1 && $realtime < deadline) #(50.0);
    if (out_frame !== 1'b1) fail("timed out waiting for out_frame");
  endtask

  // Model table consistent with the receivers' gains
  task automatic load_model_table();
    logic [31:0] word;
    real angle;
    reg_write(A_MEM_ADDR, 32'h0000_0800);
    for (int b = 0; b < NBL; b++) begin
      angle = 0.3 * real'(baseline_first_table[b] - baseline_second_table[b]);
      word = {16'($rtoi(12000.0 * $cos(angle))), 16'($rtoi(12000.0 * $sin(angle)))};
      reg_write(A_MEM_DATA, word);
      solver.set_model(b, word);
    end
  endtask

  task automatic settings(input logic [31:0] frame_dumps, input logic [31:0] step, input logic [31:0] pattern);
    reg_write(A_FRAME_DUMPS, frame_dumps);
    reg_write(A_STEP, step);
    reg_write(A_PATTERN, pattern);
  endtask

  // One short sky frame with a skipped solve finds the latency, which becomes WALSH_DELAY
  task automatic calibrate();
    settings(2, 32'h0103, PAT_SKY);
    stall_dc = 0;
    reg_write(A_CTRL, 1);
    reg_write(A_FRAME_DUMPS, 64);
    wait_frames(1, 150000.0);
    reg_write(A_CTRL, 0);
    wait_idle();
    if (latency >= 0) reg_write(A_WALSH, 32'h10 | ((latency & 15) << 8));
    else fail("calibration frame gave no latency");
  endtask

  task automatic check_registers_reset();
    for (int a = 0; a < 16; a++) begin
      if (a == A_MEM_DATA) continue;
      expect_reg(a, RESET_VALUE[a]);
    end
  endtask

  task automatic read_slips(output int slips);
    logic [31:0] data;
    reg_read(A_SLIPS, data);
    slips = int'(data[15:0]);
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    logic [31:0] data;
    int          slips;
    real         boundary;
    real         solve_end;

    chip_reset();
    expect_reg(A_ID, CHIP_ID);
    load_model_table();
    calibrate();

    settings(44, 32'h0103, PAT_SHSL);
    reg_write(A_IRQ_EN, 32'h40);
    reg_write(A_CTRL, 1);

    // Noise held high in the frames that the solves follow
    wait_dump(3);
    reg_write(A_PATTERN, PAT_HIGH);
    wait_frame_start(1);
    wait_dump(frame_first_dump[1] + 3);
    reg_write(A_PATTERN, PAT_SHSL);
    wait_frame_start(2);
    wait_dump(frame_first_dump[2] + 3);
    reg_write(A_PATTERN, PAT_HIGH);
    wait_frames(3, 500000.0);

    read_slips(slips);
    $display("FIGURE dropped_samples %0d", slips);
    if (slips != 0) fail($sformatf("%0d slips in the sustained workload", slips));
    expect_reg(A_ERRORS, 0);
    reg_read(A_STATUS, data);
    if (data[ST_SLIP] || data[ST_OVERRUN] || data[ST_STALL] || data[ST_ALIGN] || !data[ST_FRAME])
      fail($sformatf("STATUS %h after the workload", data));
    if (irq !== 1'b1) fail("irq low with STATUS.FRAME and its enable set");
    reg_write(A_STATUS, 32'h40);
    #(200.0);
    if (irq !== 1'b0) fail("irq high after STATUS.FRAME was cleared");
    expect_reg(A_FRAMES, 4);
    reg_read(A_SOLVER, data);
    if (received.exists(2) && data[15:0] !== last_words[2].words[8][15:0])
      fail($sformatf("SOLVER %0d differs from word 8 of the last frame (%0d)", data[15:0], last_words[2].words[8][15:0]));

    $display("FIGURE solver_cycles %0d", solver_cycles_max);

    // Drain after a noise-high dump while the solve of frame 0 runs
    boundary = dump_time[frame_first_dump[1] + 2];
    solve_end = frame_end_time[0] + real'(last_words[0].words[8]) * period_ns;
    if (received.exists(0) && (last_words[0].words[2][FLAG_SKIP] || solve_end < boundary + 2000.0))
      fail("the peak window does not lie inside a solve");
    $display("FIGURE peak_from_ns %0d", longint'(boundary - 1000.0));
    $display("FIGURE peak_to_ns %0d", longint'(boundary + 2000.0));
  endtask

  // ==========================================================================
  // Test: dump counts, skips, constant inputs, exponent steps, live settings
  // ==========================================================================

  task automatic test_counts();
    logic [31:0] data;
    int          e_normal;
    int          e_weak;
    bit          table_found;
    logic [31:0] later_table_d[NBL];
    frame_bins   accum;
    frame_result result;
    solver_state trial;

    chip_reset();
    load_model_table();
    calibrate();

    // Frame 0 unequal counts, 1 only noise high, 2 constant levels, 3 normal, 4 weaker noise
    settings(SOLVE_FRAME_DUMPS, 32'h0103, PAT_MIXED);
    reg_write(A_CTRL, 1);
    wait_dump(3);
    reg_write(A_PATTERN, PAT_HIGH);
    wait_frame_start(1);
    wait_dump(frame_first_dump[1] + 3);
    reg_write(A_PATTERN, PAT_MIXED);
    reg_write(A_STEP, 32'h0203);
    wait_frame_start(2);
    gen_mode = GEN_CONSTANT;
    wait_dump(frame_first_dump[2] + 3);
    reg_write(A_STEP, 32'h0103);
    wait_frame_start(3);
    gen_mode = GEN_NOISE;
    wait_dump(frame_first_dump[3] + 3);
    reg_write(A_FRAME_DUMPS, SOLVE_FRAME_DUMPS + 3);
    wait_frame_start(4);
    gen_high_scale = 3.0;
    wait_frames(5, 600000.0);
    gen_high_scale = 1.0;

    // Expected outcomes that the model alone would not show
    if (received.exists(0)) begin
      if (last_words[0].words[4][15:0] == last_words[0].words[5][31:16]) fail("frame 0 has equal N_H and N_L");
      if (last_words[0].words[2][FLAG_SKIP] || last_words[0].words[2][FLAG_FLOOR])
        fail($sformatf("frame 0 flags %h: the solve did not converge", last_words[0].words[2]));
      for (int k = 0; k < NRX; k++)
        $display("BENCH NOTE gain %0d: %0d %0d", k, $signed(last_words[0].words[160+k][31:16]),
                 $signed(last_words[0].words[160+k][15:0]));
    end
    if (received.exists(1)) begin
      if (!last_words[1].words[2][FLAG_SKIP]) fail("frame 1 with N_L = 0 was not skipped");
      if (received.exists(0) && (last_words[1].words[6] !== last_words[0].words[3] ||
          last_words[1].words[7] !== {last_words[0].words[4][15:0], last_words[0].words[5][31:16]}))
        fail("frame 1 words 6 and 7 do not carry the solve of frame 0");
      for (int w = 16; w < 160; w++)
        if (last_words[1].words[w] !== 0) fail($sformatf("frame 1 with N_S = 0 has word %0d = %h", w, last_words[1].words[w]));
    end
    if (received.exists(2)) begin
      if (!last_words[2].words[2][FLAG_SKIP]) fail("frame 2 of constant levels was not skipped");
      if (last_words[2].words[148] !== 32'(4608 * int'(last_words[2].words[4][31:16])))
        fail($sformatf("frame 2 sky power %h for %0d dumps of full scale", last_words[2].words[148],
                       last_words[2].words[4][31:16]));
    end
    if (received.exists(3) && (last_words[3].words[2][FLAG_SKIP] || last_words[3].words[2][FLAG_FLOOR]))
      fail($sformatf("frame 3 flags %h: gains did not recover after constant levels", last_words[3].words[2]));
    if (received.exists(3) && received.exists(4)) begin
      e_normal = int'(last_words[3].words[3][5:0]);
      e_weak   = int'(last_words[4].words[3][5:0]);
      if (e_weak <= e_normal) fail($sformatf("block exponent did not step (%0d, %0d)", e_normal, e_weak));
      note($sformatf("block exponent %0d then %0d", e_normal, e_weak));
    end

    // Table D words of the last solve through the window; a solve of frame 5 may have begun before the stop
    reg_write(A_CTRL, 0);
    wait_idle();
    table_found = 0;
    if (frame_end_time.exists(5) && frame_bins_for(5, latency, accum)) begin
      trial = state.copy();
      result = solver.run(accum, trial, frame_set[5], 5);
      later_table_d = result.table_d;
      table_found = !result.skipped;
    end
    reg_write(A_MEM_ADDR, 32'h0000_0880);
    for (int b = 0; b < 8; b++) begin
      reg_read(A_MEM_DATA, data);
      if (data !== last_table_d[b] && !(table_found && data === later_table_d[b]))
        fail($sformatf("table word %0d expected %h actual %h", 128 + b, last_table_d[b], data));
    end
  endtask

  // ==========================================================================
  // Test: Walsh alignment, rx_clk phases, jitter and slips
  // ==========================================================================

  task automatic slip_frames(input bit fast);
    int slips;
    int slips_before;
    int base;
    read_slips(slips_before);
    base = frame_count;
    wait_frame_start(base);
    wait_dump(frame_first_dump[base] + 3);
    disturb_begin(fast);
    if (fast) rx_fast_periods = 100;
    else rx_stop_periods = 20;
    slip_frame = frame_count - 1;
    disturb_end();
    read_slips(slips);
    if (slips <= slips_before) fail($sformatf("SLIPS did not count the %s rx_clk (%0d)", fast ? "fast" : "stopped", slips));
    slips_expect = slips;
    word9_known = 1;
    expect_reg(A_STATUS, 32'h82, 32'h82);

    // Rewrite WALSH two frames later
    wait_frame_start(base + 2);
    wait_dump(frame_first_dump[base + 2] + 3);
    wait_frames(base + 2, 200000.0);
    if (latency >= 0) reg_write(A_WALSH, 32'h10 | ((latency & 15) << 8));
    else fail("no latency after the slip");
    reg_write(A_STATUS, 32'h02);
    wait_frame_start(base + 4);
  endtask

  task automatic test_walsh();
    real phases[3] = '{2.3, 4.4, 5.6};

    chip_reset();
    for (int p = 0; p < 3; p++) begin
      rst_n = 1'b0;
      bench_reset_state();
      set_rx_phase(phases[p]);
      rx_jitter_ns = (p == 2) ? 0.4 : 0.0;
      release_reset();
      #(100.0);
      calibrate();
      note($sformatf("rx_clk phase %.1f ns, jitter %.1f ns: latency %0d", phases[p], rx_jitter_ns, latency));
      settings(10, 32'h0103, PAT_SKY);
      reg_write(A_CTRL, 1);
      wait_frames(2, 300000.0);
      if (p < 2) begin
        reg_write(A_CTRL, 0);
        wait_idle();
      end
    end

    // Slips with jitter on: a stopped and a fast rx_clk
    slip_frames(0);
    slip_frames(1);
    wait_frames(frame_count - 1, 200000.0);
    reg_write(A_CTRL, 0);
    wait_idle();
    rx_jitter_ns = 0.0;

    align_over_frame();
  endtask

  // ALIGN held over a frame in which WALSH is rewritten after a slip
  task automatic align_over_frame();
    int  slips;
    real write_time;

    chip_reset();
    settings(44, 32'h0103, PAT_SHSL);
    load_model_table();
    reg_write(A_CTRL, 1);

    // Stopped rx_clk about 20,000 cycles before the end of frame 1
    wait_frame_start(1);
    wait_dump(frame_first_dump[1] + 18);
    disturb_begin(0);
    rx_stop_periods = 20;
    slip_frame = frame_count - 1;
    disturb_end();
    read_slips(slips);
    if (slips != 1) fail($sformatf("SLIPS expected 1 actual %0d", slips));
    slips_expect = slips;
    word9_known = 1;
    expect_reg(A_STATUS, 32'h82, 32'h82);

    // WALSH rewritten 10,000 cycles into frame 2
    wait_frame_start(2);
    write_time = dump_time[frame_first_dump[2]] + 10000.0 * period_ns;
    if (write_time > $realtime) #(write_time - $realtime);
    reg_write(A_WALSH, 32'h0000_0110);
    expect_reg(A_STATUS, 32'h0, 32'h80);

    // Flags of frames 1 to 3
    wait_frames(4, 1.0e6);
    for (int f = 1; f <= 3; f++) begin
      if (!received.exists(f)) fail($sformatf("frame %0d was not received", f));
    end
    if (received.exists(1) && last_words[1].words[2] !== 32'h007)
      fail($sformatf("frame 1 flags %03h where 007 is expected", last_words[1].words[2]));
    if (received.exists(2) && last_words[2].words[2] !== 32'h004)
      fail($sformatf("frame 2 flags %03h where 004 is expected", last_words[2].words[2]));
    if (received.exists(3) && last_words[3].words[2][FLAG_ALIGN])
      fail($sformatf("frame 3 flags %03h: ALIGN is set after the write to WALSH", last_words[3].words[2]));
  endtask

  // ==========================================================================
  // Test: stop requests and the memory window
  // ==========================================================================

  // A window access before IDLE is refused; MEM_ADDR points at table word 0
  task automatic window_refused();
    logic [31:0] data;
    reg_read(A_MEM_DATA, data);
    if (data !== 0) fail($sformatf("window read before IDLE returned %h", data));
    expect_reg(A_MEM_ADDR, 32'h0000_0801);
    reg_write(A_MEM_DATA, {solver.model[1].re[15:0], solver.model[1].im[15:0]});
    expect_reg(A_STATUS, 32'h10, 32'h10);
    expect_reg(A_MEM_ADDR, 32'h0000_0802);
  endtask

  task automatic window_works();
    logic [31:0] data;
    reg_write(A_MEM_ADDR, 32'h0000_0800);
    reg_read(A_MEM_DATA, data);
    if (data !== {solver.model[0].re[15:0], solver.model[0].im[15:0]})
      fail($sformatf("window read of table word 0 after IDLE returned %h", data));
    expect_reg(A_MEM_ADDR, 32'h0000_0801);
    reg_write(A_STATUS, 32'h10);
    expect_reg(A_STATUS, 32'h0, 32'h10);
  endtask

  task automatic test_stop();
    logic [31:0] data;
    real         boundary;

    chip_reset();
    load_model_table();
    calibrate();
    reg_write(A_MEM_ADDR, 32'h0000_0800);

    // Stop in the solve of frame 0
    settings(SOLVE_FRAME_DUMPS, 32'h0103, PAT_SHSL);
    reg_write(A_CTRL, 1);
    wait_frame_start(1);
    wait_dump(frame_first_dump[1] + 2);
    #(300.0);
    reg_write(A_CTRL, 0);
    window_refused();
    wait_idle();
    if (received.size() != 0) fail("a frame was sent after its solve was stopped");
    window_works();
    reg_write(A_MEM_ADDR, 32'h0000_0800);

    // Stop while frame 0 is sent
    reg_write(A_CTRL, 1);
    wait_out_frame(400000.0);
    #(4000.0);
    reg_write(A_CTRL, 0);
    window_refused();
    wait_idle();
    if (!received.exists(0)) fail("the frame being sent at the stop was not completed");
    if (received.size() != 1) fail("more than one frame after a stop while sending");
    window_works();
    reg_write(A_MEM_ADDR, 32'h0000_0880);
    reg_read(A_MEM_DATA, data);
    if (data !== last_table_d[0])
      fail($sformatf("table word 128 after a stop while sending expected %h actual %h", last_table_d[0], data));
    reg_write(A_MEM_ADDR, 32'h0000_0800);

    // Stop during a drain
    reg_write(A_CTRL, 1);
    wait_dump(4);
    boundary = dump_time[4] + 768.0 * period_ns;
    #(boundary + 60.0 - 3950.0 - $realtime);
    reg_write(A_CTRL, 0);
    window_refused();
    wait_idle();
    window_works();

    // Frames shorter than the solve: frame 0 overrun, frame 1 sent with LOST, with and without settling dumps
    for (int pass = 0; pass < 2; pass++) begin
      settings(4, pass ? 32'h0001 : 32'h0102, pass ? PAT_SHSL : 32'h9999_9999);
      reg_write(A_IRQ_EN, 32'h04);
      stall_dc = 1;
      word9_known = 0;
      reg_write(A_CTRL, 1);
      wait_frame_start(1);
      reg_write(A_FRAME_DUMPS, SOLVE_FRAME_DUMPS);
      wait_frame_start(2);
      #(3000.0);
      reg_read(A_ERRORS, data);
      overruns_expect = int'(data[15:0]);
      if (data !== 32'(pass + 1)) fail($sformatf("ERRORS %h after one overrun", data));
      if (irq !== 1'b1) fail("irq low with STATUS.OVERRUN and its enable set");
      expect_reg(A_STATUS, 32'h04, 32'h04);
      wait_frames(1, 400000.0);
      if (received.exists(0)) fail("frame 0 was sent although its solve was overrun");
      if (!received.exists(1)) fail("frame 1 not sent after the overrun");
      else if (last_words[1].words[9][15:0] !== 16'(pass + 1))
        fail($sformatf("frame 1 word 9 expected 1 overrun, actual %h", last_words[1].words[9]));
      reg_write(A_STATUS, 32'h04);
      #(100.0);
      if (irq !== 1'b0) fail("irq high after STATUS.OVERRUN was cleared");
      reg_write(A_CTRL, 0);
      wait_idle();
      stall_dc = 0;
    end

  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic randomize_traffic();
    logic [31:0] pattern;
    pattern = next_random();
    settings(4 + next_random() % 8, 32'h0103, pattern);
    reg_write(A_CTRL, 1);
    wait_dump(2 + next_random() % 4);
    #(real'(next_random() % 5000));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [95:0] rx;

    // Chip reset at its minimum length, then the first access allowed
    chip_reset(400.0);
    expect_reg(A_STATUS, 32'h1);
    check_registers_reset();
    expect_reg(8'h10, 0);
    expect_reg(8'h7F, 0);
    reg_write(A_MEM_ADDR, 32'h0000_0800);
    reg_write(A_MEM_DATA, 32'h1234_5678);
    solver.set_model(0, 32'h1234_5678);
    calibrate();

    // rst_n in mid-traffic: running, sending and writing over SPI
    settings(10, 32'h0103, PAT_HIGH);
    reg_write(A_CTRL, 1);
    wait_out_frame(200000.0);
    #(2000.0);
    fork
      reg_write(A_IRQ_EN, 32'h7E);
      begin
        do @(spi_rise); while (spi_rise_count != 20);
        rst_n = 1'b0;
        bench_reset_state();
        #(400.0);
        release_reset();
      end
    join
    reg_read(A_STATUS, data);
    if (data !== 32'h1) fail($sformatf("first read after rst_n: STATUS %h", data));
    expect_reg(A_IRQ_EN, 0);
    expect_reg(A_CTRL, 0);

    // A read in chip reset returns 0 and a write is ignored
    rst_n = 1'b0;
    bench_reset_state();
    reg_write(A_IRQ_EN, 32'h3E);
    reg_read(A_ID, data);
    if (data !== 0) fail($sformatf("read in chip reset returned %h", data));
    release_reset();
    #(100.0);
    expect_reg(A_IRQ_EN, 0);

    // Soft reset in mid-traffic, with a write during it
    calibrate();
    reg_write(A_IRQ_EN, 32'h40);
    settings(10, 32'h0103, PAT_HIGH);
    reg_write(A_CTRL, 1);
    wait_out_frame(200000.0);
    #(1000.0);
    reg_write(A_CTRL, 32'h2, 50.0, 100.0);
    reg_write(A_STEP, 32'h0204);
    do reg_read(A_CTRL, data); while (data[1]);
    reg_write(A_MEM_ADDR, 32'h0000_0800);
    reg_read(A_MEM_DATA, data);
    if (data !== 32'h1234_5678) fail($sformatf("first window read after SRST returned %h", data));
    expect_reg(A_STATUS, 32'h01, 32'h83);
    expect_reg(A_STEP, 32'h0204);
    expect_reg(A_FRAME_DUMPS, 10);
    expect_reg(A_IRQ_EN, 32'h40);
    expect_reg(A_SLIPS, 0);
    expect_ctl_low = 1;
    calibrate();

    // Chip select cut short: the transaction is ignored
    for (int n = 1; n < 40; n += 9) begin
      spi_transfer({8'h00, 1'b0, 7'(A_IRQ_EN), 32'h0000_0002} >> (40 - n), n, rx, 50.0, 100.0);
      expect_reg(A_IRQ_EN, 32'h40);
    end
    spi_transfer({1'b1, 7'(A_ID), 8'h00, 32'h0} >> 18, 30, rx, 50.0, 100.0);
    expect_reg(A_ID, CHIP_ID);

    // Resets at their minimum length together, from a random start
    randomize_traffic();
    fork
      reg_write(A_IRQ_EN, 32'h02);
      begin
        do @(spi_rise); while (spi_rise_count != 12);
        #(20.0);
        rst_n = 1'b0;
        bench_reset_state();
        #(400.0);
        release_reset();
      end
    join
    expect_reg(A_IRQ_EN, 0);
    expect_reg(A_STATUS, 1);
    calibrate();

    randomize_traffic();
    reg_write(A_CTRL, 32'h2);
    spi_transfer({8'h00, 1'b0, 7'(A_IRQ_EN), 32'h0000_0002} >> 10, 30, rx, 50.0, 100.0);
    do reg_read(A_CTRL, data); while (data[1]);
    expect_reg(A_IRQ_EN, 0);
    expect_reg(A_STATUS, 32'h01, 32'h01);
    expect_reg(A_SLIPS, 0);
    calibrate();

    randomize_traffic();
    reg_write(A_CTRL, 32'h2, 50.0, 100.0);
    rst_n = 1'b0;
    bench_reset_state();
    #(400.0);
    release_reset();
    #(100.0);
    expect_reg(A_CTRL, 0);
    expect_reg(A_PATTERN, RESET_VALUE[A_PATTERN]);
    calibrate();

    // rst_n just after the frame start, while the sequencer still marks the new frame
    for (int i = 0; i < 4; i++) begin
      reg_write(A_CTRL, 1);
      @(posedge ctl_sync);
      #(1.0 + 3.5 * real'(i));
      rst_n = 1'b0;
      bench_reset_state();
      #(400.0);
      release_reset();
      #(3000.0);
      expect_reg(A_STATUS, 32'h1);
      expect_reg(A_CTRL, 0);
    end

    // rst_n released at every phase of the FIFO crossing
    for (int i = 0; i < 9; i++) begin
      @(posedge rx_clk);
      #(400.0 + 2.5 * real'(i));
      rst_n = 1'b0;
      bench_reset_state();
      @(posedge rx_clk);
      #(400.0 + 2.5 * real'(i));
      release_reset();
      #(100.0);
      expect_reg(A_SLIPS, 0);
      expect_reg(A_STATUS, 32'h1);
    end
    calibrate();
    settings(10, 32'h0103, PAT_SKY);
    reg_write(A_CTRL, 1);
    wait_frames(2, 200000.0);
    reg_write(A_CTRL, 0);
    wait_idle();
    expect_reg(A_SLIPS, 0);
  endtask

  // ==========================================================================
  // Test: soft reset in each out_clk cycle while a frame is sent
  // ==========================================================================

  real srst_fall_time;
  always @(negedge ctl_noise_on) srst_fall_time = $realtime;

  task automatic test_srst_send();
    bit  covered[4];
    int  cycle;
    logic [31:0] data;

    for (int c = 0; c < 4; c++) covered[c] = 0;
    chip_reset();
    calibrate();
    for (int attempt = 0; attempt < 16 && !(covered[0] && covered[1] && covered[2] && covered[3]); attempt++) begin
      // Frame 0 is sky, the controls are held at noise high from dump 1 of frame 1
      settings(2, 32'h0103, PAT_HIGH & ~32'h3);
      reg_write(A_CTRL, 1);
      reg_write(A_FRAME_DUMPS, 64);
      reg_write(A_STEP, 32'h0001);
      wait_out_frame(200000.0);
      @(posedge clk);
      #(real'(attempt * 3 + 1) * period_ns + 500.0);
      if (ctl_noise_on !== 1'b1) fail("ctl_noise_on low before the soft reset (test timing)");
      reg_write(A_CTRL, 32'h2);
      do reg_read(A_CTRL, data); while (data[1]);
      cycle = int'((clk_edge_index(srst_fall_time) - clk_edge_index(out_clk_rise)) % 4 + 4) % 4;
      covered[cycle] = 1;
      note($sformatf("soft reset reached the controls in out_clk cycle %0d", cycle));
      if (out_frame !== 1'b0) fail("out_frame still high after the soft reset");
      expect_reg(A_STATUS, 32'h01, 32'h01);
      expect_reg(A_SLIPS, 0);
      expect_ctl_low = 1;
      #(2000.0);
    end
    for (int c = 0; c < 4; c++)
      if (!covered[c]) fail($sformatf("no soft reset landed in out_clk cycle %0d", c));
    if (frames_cut == 0) fail("no frame was cut by a soft reset");
  endtask

  // ==========================================================================
  // Test: resets around table writes through the memory window
  // ==========================================================================

  logic [31:0] window_expect[int];

  task automatic window_write(input int memory, input int word, input logic [31:0] data);
    reg_write(A_MEM_ADDR, (memory << 8) | word);
    reg_write(A_MEM_DATA, data);
    window_expect[(memory << 8) | word] = data;
  endtask

  task automatic window_read(input int memory, input int word, output logic [31:0] data);
    reg_write(A_MEM_ADDR, (memory << 8) | word);
    reg_read(A_MEM_DATA, data);
  endtask

  // The word holds the old or the new value, and the expectation follows it
  task automatic window_old_or_new(input int word, input logic [31:0] old, input logic [31:0] new_word,
                                   input string when, output bit written);
    logic [31:0] data;
    window_read(8, word, data);
    written = (data === new_word);
    if (data !== old && data !== new_word)
      fail($sformatf("table word %0d after %s: expected %h or %h, actual %h", word, when, old, new_word, data));
    window_expect[32'h800 | word] = data;
    solver.set_model(word, data);
  endtask

  task automatic test_window();
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] new_word;
    int          word;
    int          guards[10] = '{32'h842, 32'h87F, 32'h880, 32'h8C1, 32'h8C2, 32'h8FF, 32'h000, 32'h001, 32'h900,
                                32'h7FF};
    bit          written;
    int          first_written;

    chip_reset();
    load_model_table();
    for (int b = 0; b < NBL; b++) window_expect[32'h800 | b] = {solver.model[b].re[15:0], solver.model[b].im[15:0]};
    for (int g = 0; g < 10; g++) window_write(guards[g] >> 8, guards[g] & 255, 32'hA5C3_0000 | g);

    // rst_n in each clk cycle after the 40th clock of a table write
    first_written = -1;
    for (int k = 0; k <= 12; k++) begin
      word = (7 * k + 2) % NBL;
      old = window_expect[32'h800 | word];
      new_word = ~old ^ (k << 20);
      reg_write(A_MEM_ADDR, 32'h800 | word);
      fork
        reg_write(A_MEM_DATA, new_word);
        begin
          do @(spi_rise); while (spi_rise_count != 40);
          @(posedge clk);
          #(real'(k) * period_ns + 1.0);
          rst_n = 1'b0;
          bench_reset_state();
        end
      join
      #(400.0);
      release_reset();
      #(100.0);
      expect_reg(A_MEM_ADDR, 0);
      window_old_or_new(word, old, new_word, $sformatf("rst_n in cycle %0d of its write", k), written);
      if (written && first_written < 0) first_written = k;
      if (!written && first_written >= 0)
        fail($sformatf("table write lost to rst_n in cycle %0d, though kept in cycle %0d", k, first_written));
      if (!written && k >= 10) fail($sformatf("table write lost to rst_n %0d cycles after its 40th clock", k));
    end
    note($sformatf("table writes survive rst_n from cycle %0d after the 40th clock", first_written));

    // Soft reset as close to a table write as the SPI allows, before and after it
    for (int k = 0; k < 4; k++) begin
      word = (7 * k + 40) % NBL;
      old = window_expect[32'h800 | word];
      new_word = old ^ 32'h0101_0101 << k;
      reg_write(A_MEM_ADDR, 32'h800 | word);
      if (k < 2) begin
        reg_write(A_MEM_DATA, new_word, 50.0 + 2.5 * real'(k), 100.0);
        soft_reset();
      end else begin
        reg_write(A_CTRL, 32'h2, 50.0 + 2.5 * real'(k), 100.0);
        reg_write(A_MEM_DATA, new_word);
        do reg_read(A_CTRL, data); while (data[1]);
      end
      window_old_or_new(word, old, new_word, "a soft reset", written);
      if (!written) fail($sformatf("table write lost to a soft reset %s it", (k < 2) ? "after" : "before"));
    end

    // No other word changed
    reg_write(A_MEM_ADDR, 32'h800);
    for (int b = 0; b < NBL; b++) begin
      reg_read(A_MEM_DATA, data);
      if (data !== window_expect[32'h800 | b])
        fail($sformatf("table word %0d expected %h actual %h", b, window_expect[32'h800 | b], data));
    end
    for (int g = 0; g < 10; g++) begin
      window_read(guards[g] >> 8, guards[g] & 255, data);
      if (data !== window_expect[guards[g]])
        fail($sformatf("memory %0d word %0d expected %h actual %h", guards[g] >> 8, guards[g] & 255,
                       window_expect[guards[g]], data));
    end
  endtask

  // ==========================================================================
  // Test: short Walsh steps, limited settling dumps and zero settings
  // ==========================================================================

  // Pattern S M H S, so that no solve runs and every frame is ready in time
  localparam logic [31:0] PAT_SMHS = 32'h1C1C_1C1C;

  // A write whose 40th clock falls in the middle of dump q
  task automatic write_in_dump(input int q, input int addr, input logic [31:0] data);
    wait_dump(q - 1);
    #(dump_time[q - 1] + 1.5 * 768.0 * period_ns - 3950.0 - $realtime);
    reg_write(addr, data);
  endtask

  task automatic test_settings();
    logic [31:0] data;
    logic [31:0] delay;
    int          checked;
    int          first_long;
    int          overruns;
    logic [31:0] walsh_steps[6] = '{32'd1, 32'd0, 32'd3, 32'd5, 32'd40, 32'd16};
    logic [31:0] steps[6]       = '{32'h0302, 32'h0500, 32'hFF04, 32'h0202, 32'h0000, 32'h0103};

    chip_reset();
    load_model_table();
    calibrate();
    delay = shadow[A_WALSH] & 32'h0000_0F00;

    // One Walsh step and STEP setting per frame of 10 dumps
    checked = frames_checked;
    settings(10, steps[0], PAT_SMHS);
    reg_write(A_WALSH, delay | walsh_steps[0]);
    reg_write(A_CTRL, 1);
    for (int i = 1; i < 6; i++) begin
      wait_frame_start(i - 1);
      wait_dump(frame_first_dump[i - 1] + 2);
      reg_write(A_WALSH, delay | walsh_steps[i]);
      reg_write(A_STEP, steps[i]);
    end
    wait_frames(6, 600000.0);
    reg_write(A_CTRL, 0);
    wait_idle();
    for (int f = 0; f < 6; f++) begin
      if (!received.exists(f)) continue;
      note($sformatf("frame %0d: WALSH %h, STEP %h, counts %h %h", f, last_words[f].words[13],
                     last_words[f].words[11], last_words[f].words[4], last_words[f].words[5]));
    end
    if (frames_checked - checked != 6)
      fail($sformatf("%0d of 6 frames with short Walsh steps checked against the model", frames_checked - checked));

    // Frames of one dump from FRAME_DUMPS = 0, each solve overrun by the next swap
    checked = frames_checked;
    word9_known = 0;
    settings(0, 32'h0000, PAT_SKY);
    reg_write(A_CTRL, 1);
    write_in_dump(5, A_FRAME_DUMPS, 10);
    wait_frames(3, 300000.0);
    reg_write(A_CTRL, 0);
    wait_idle();

    first_long = -1;
    for (int f = frame_count - 1; f >= 0; f--)
      if (frame_set[f].frame_dumps > 1) first_long = f;
    overruns = first_long - 1;
    note($sformatf("%0d frames of one dump", first_long));
    if (first_long < 3) fail("fewer than three frames of one dump");
    for (int f = 0; f < first_long - 1; f++)
      if (received.exists(f)) fail($sformatf("frame %0d of one dump was sent, though its solve was overrun", f));
    for (int f = first_long - 1; f <= first_long + 1; f++) begin
      if (!received.exists(f)) begin
        fail($sformatf("frame %0d not sent after the frames of one dump", f));
        continue;
      end
      if (last_words[f].words[9] !== 32'(overruns))
        fail($sformatf("frame %0d word 9 expected %0d overruns, actual %h", f, overruns, last_words[f].words[9]));
    end
    if (frames_checked - checked < 3) fail("frames after the frames of one dump not checked against the model");
    expect_reg(A_ERRORS, 32'(overruns));
    expect_reg(A_STATUS, 32'h05, 32'h05);
    expect_reg(A_FRAMES, 32'(frames_complete));
    word9_known = 1;
  endtask

  // ==========================================================================
  // Test: gain floor, saturated inverse gains and large visibilities
  // ==========================================================================

  // First-iteration gains of the designed frame for a model word (m, 0) of baseline (0, 1)
  function automatic bit designed_floor(frame_settings s, int m, output logic [31:0] gain_word);
    frame_bins   accum;
    dump_data    d;
    frame_result r;
    solver_state trial;
    cplx_t       kept;
    int          p;
    accum = new();
    for (int k = 0; k < s.frame_dumps; k++) begin
      if (s.settling(k)) continue;
      p = s.phase_of(k);
      d = new();
      for (int b = 0; b < NBL; b++) begin
        d.vis_re[b] = (p == PHASE_SKY) ? 4608 : 0;
        d.vis_im[b] = 0;
      end
      if (p == PHASE_HIGH) d.vis_re[0] = 512;
      for (int k2 = 0; k2 < NRX; k2++) d.power[k2] = (p == PHASE_SKY) ? 4608 : 512;
      accum.add(p, d);
    end
    kept = solver.model[0];
    solver.model[0] = cplx(m, 0);
    erlcorr_model_pkg::iterations = 1;
    trial = new();
    r = solver.run(accum, trial, s, 0);
    erlcorr_model_pkg::iterations = ITERATIONS;
    solver.model[0] = kept;
    gain_word = r.words[160];
    return r.flags[FLAG_FLOOR];
  endfunction

  task automatic soft_reset();
    logic [31:0] data;
    reg_write(A_CTRL, 32'h2);
    do reg_read(A_CTRL, data); while (data[1]);
    if (out_frame !== 1'b0) fail("out_frame high after a soft reset");
    expect_reg(A_STATUS, 32'h01, 32'h01);
    expect_ctl_low = 1;
  endtask

  task automatic test_floor();
    frame_settings s;
    logic [31:0]   gain_word;
    logic [31:0]   flags;
    int            model_value[2];
    int            low;
    int            high;
    int            middle;
    int            checked;

    chip_reset();
    load_model_table();
    calibrate();

    // Model values of baseline (0, 1) that put the first gains at 63 and at 64
    s = new(SOLVE_FRAME_DUMPS, 32'h0103, PAT_SHSL, shadow[A_WALSH], shadow[A_INDEX0], shadow[A_INDEX1]);
    low  = 1;
    high = 32767;
    if (!designed_floor(s, low, gain_word) || designed_floor(s, high, gain_word))
      fail("designed frame does not bracket the gain floor");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (designed_floor(s, middle, gain_word)) low = middle;
      else high = middle;
    end
    void'(designed_floor(s, high, gain_word));
    if (gain_word !== {16'd64, 16'd0})
      fail($sformatf("designed frame: first gain %h at model value %0d, not 64 just above the floor", gain_word, high));
    note($sformatf("model value %0d floors the first gains, %0d gives gain 0 = %h", low, high, gain_word));
    model_value = '{low, high};

    for (int pass = 0; pass < 2; pass++) begin
      reg_write(A_MEM_ADDR, 32'h0000_0800);
      reg_write(A_MEM_DATA, {16'(model_value[pass]), 16'h0});
      solver.set_model(0, {16'(model_value[pass]), 16'h0});
      checked = frames_checked;
      gen_mode = GEN_DESIGN;
      settings(SOLVE_FRAME_DUMPS, 32'h0103, PAT_SHSL);
      reg_write(A_CTRL, 1);
      wait_frames(1, 500000.0);
      reg_write(A_CTRL, 0);
      wait_idle();
      gen_mode = GEN_NOISE;
      if (frames_checked == checked) fail($sformatf("designed frame %0d not checked against the model", pass));

      if (received.exists(0)) begin
        flags = last_words[0].words[2];
        note($sformatf("model value %0d: flags %h, gain 0 %h, gain 1 %h, V'(0,1) %0d", model_value[pass], flags,
                       last_words[0].words[160], last_words[0].words[161], $signed(last_words[0].words[16])));
        if (pass == 0 && !flags[FLAG_FLOOR]) fail("first gains within 63 did not set FLOOR");
        if (pass == 1) begin
          if (flags[FLAG_FLOOR]) fail("first gain at 64 set FLOOR");
          if (!flags[FLAG_HZERO]) fail("receivers with zero gain did not set HZERO");
          if ($signed(last_words[0].words[16]) <= 131072)
            fail($sformatf("V'(0,1) %0d with saturated inverse gains is not beyond 2^17", $signed(last_words[0].words[16])));
        end
      end

      // Soft reset brings the gains back to 1
      if (pass == 0) begin
        soft_reset();
        calibrate();
      end
    end

    // The gains of 64 are kept through a skipped solve, and 120 sky dumps take V'(0,1) past 32 bits
    checked = frames_checked;
    gen_mode = GEN_DESIGN;
    settings(121, 32'h01FF, PAT_SKY);
    reg_write(A_CTRL, 1);
    wait_frames(1, 900000.0);
    reg_write(A_CTRL, 0);
    wait_idle();
    gen_mode = GEN_NOISE;
    if (frames_checked == checked) fail("long sky frame not checked against the model");
    if (received.exists(0) && last_words[0].words[16] !== 32'h7FFF_FFFF)
      fail($sformatf("V'(0,1) of 120 sky dumps with saturated inverse gains is %h, not 7fffffff",
                     last_words[0].words[16]));
  endtask

  // ==========================================================================
  // Test: solve finished while the port sends the previous frame
  // ==========================================================================

  task automatic test_stall();
    logic [31:0] data;

    chip_reset();
    load_model_table();
    calibrate();

    // Frame 1 is sky only and skipped, and it ends while frame 0 is sent
    settings(SOLVE_FRAME_DUMPS, 32'h0103, PAT_SHSL);
    reg_write(A_IRQ_EN, 32'h20);
    reg_write(A_CTRL, 1);
    wait_dump(3);
    reg_write(A_FRAME_DUMPS, 30);
    reg_write(A_PATTERN, PAT_SKY);
    wait_frames(2, 700000.0);
    reg_write(A_CTRL, 0);
    wait_idle();

    if (received.exists(0) && last_words[0].words[2][FLAG_STALL]) fail("frame 0 has STALL with the port free");
    if (received.exists(1)) begin
      if (!last_words[1].words[2][FLAG_SKIP]) fail("sky frame 1 was not skipped");
      if (!last_words[1].words[2][FLAG_STALL]) fail("frame 1 was ready while frame 0 was sent, but has no STALL");
    end
    reg_read(A_STATUS, data);
    if (!data[ST_STALL]) fail($sformatf("STATUS %h without STALL", data));
    if (irq !== 1'b1) fail("irq low with STATUS.STALL and its enable set");
    expect_reg(A_ERRORS, 32'h0001_0000);
    reg_write(A_STATUS, 32'h20);
    #(200.0);
    if (irq !== 1'b0) fail("irq high after STATUS.STALL was cleared");
    expect_reg(A_STATUS, 32'h0, 32'h20);
    expect_reg(A_ERRORS, 32'h0001_0000);
  endtask

  // ==========================================================================
  // Test: soft resets in a drain and in a solve, stops at the swap
  // ==========================================================================

  task automatic test_midway();
    real boundary;
    int  checked;

    chip_reset();
    load_model_table();
    calibrate();

    // Soft reset in the drain of dump 4
    settings(SOLVE_FRAME_DUMPS, 32'h0103, PAT_SHSL);
    reg_write(A_CTRL, 1);
    wait_dump(4);
    boundary = dump_time[4] + 768.0 * period_ns;
    #(boundary + 300.0 - 3950.0 - $realtime);
    soft_reset();
    calibrate();

    // Soft reset in the solve of frame 0, at two depths
    for (int pass = 0; pass < 2; pass++) begin
      settings(SOLVE_FRAME_DUMPS, 32'h0103, PAT_SHSL);
      reg_write(A_CTRL, 1);
      wait_frame_start(1);
      #(pass ? 100300.0 : 60000.0);
      soft_reset();
      if (received.size() != 0) fail("a frame was sent from a solve cut by a soft reset");
      calibrate();
    end

    // Exact frames after the resets
    checked = frames_checked;
    settings(SOLVE_FRAME_DUMPS, 32'h0103, PAT_SHSL);
    reg_write(A_CTRL, 1);
    wait_frames(2, 700000.0);
    reg_write(A_CTRL, 0);
    wait_idle();
    if (frames_checked - checked < 2) fail("frames after the soft resets not checked against the model");

    // Stop with the swap of frame 0 pending, then at the swap
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(A_CTRL, 1);
      wait_dump(SOLVE_FRAME_DUMPS - 1);
      boundary = dump_time[SOLVE_FRAME_DUMPS - 1] + 768.0 * period_ns;
      #(boundary + (pass ? 1100.0 : 200.0) - 3950.0 - $realtime);
      reg_write(A_CTRL, 0);
      wait_idle();
      if (received.size() != 0) fail($sformatf("a frame was sent after a stop %s the swap", pass ? "at" : "before"));
    end

    // The kept gains start the next solve
    checked = frames_checked;
    reg_write(A_CTRL, 1);
    wait_frames(1, 500000.0);
    reg_write(A_CTRL, 0);
    wait_idle();
    if (frames_checked == checked) fail("frame after the stops not checked against the model");
  endtask

  // ==========================================================================
  // Test: SPI transactions and the request handshake
  // ==========================================================================

  // Clocks after the 40th of a write or the 48th of a read are ignored
  task automatic long_and_short_transactions();
    logic [31:0] data;
    logic [95:0] rx;
    logic [95:0] tx;
    logic [31:0] value;
    logic [47:0] tail;
    int          extra[5] = '{1, 7, 8, 40, 48};
    int          data_bits;

    for (int i = 0; i < 5; i++) begin
      value = 32'h0000_0040 >> i;
      tail  = {1'b0, 7'(A_CTRL), 32'h0000_0003, 8'hFF} ^ 48'(i);
      tx    = ({48'd0, 1'b0, 7'(A_IRQ_EN), value} << extra[i]) | 96'(tail >> (48 - extra[i]));
      spi_transfer(tx, 40 + extra[i], rx, 50.0, 100.0, A_IRQ_EN, value);
      if (rx !== 0) fail($sformatf("spi_miso not low in a write of %0d clocks", 40 + extra[i]));
      expect_reg(A_IRQ_EN, value);
      expect_reg(A_CTRL, 0);

      tail = {1'b0, 7'(A_IRQ_EN), 32'h0000_007E, 8'h00} ^ 48'(i);
      tx   = ({48'd0, 1'b1, 7'(A_ID), 8'hFF, 32'hFFFF_FFFF} << extra[i]) | 96'(tail >> (48 - extra[i]));
      spi_transfer(tx, 48 + extra[i], rx, 50.0, 100.0);
      if (rx !== ({48'd0, 16'd0, CHIP_ID} << extra[i]))
        fail($sformatf("read of ID with %0d clocks returned %h", 48 + extra[i], rx));
      expect_reg(A_IRQ_EN, value);
    end

    // MEM_ADDR counts exactly one access for a long read or write and for a read cut after its 8th clock
    reg_write(A_MEM_ADDR, 32'h0000_0F10);
    tx = {1'b0, 7'(A_MEM_DATA), 32'h1234_5678, 24'hFF_FFFF};
    spi_transfer(tx, 64, rx, 50.0, 100.0);
    expect_reg(A_MEM_ADDR, 32'h0000_0F11);
    tx = {1'b1, 7'(A_MEM_DATA), 8'h00, 32'h0, 1'b1, 7'(A_MEM_DATA), 8'h00};
    spi_transfer(tx, 64, rx, 50.0, 100.0);
    expect_reg(A_MEM_ADDR, 32'h0000_0F12);
    for (int n = 6; n <= 20; n++) begin
      reg_write(A_MEM_ADDR, 32'h0000_0F20);
      tx = {1'b1, 7'(A_ID), 8'hFF, 24'hFF_FFFF} >> (40 - n);
      spi_transfer(tx, n, rx, 50.0, 100.0);
      data_bits = (n > 16) ? n - 16 : 0;
      if ((rx & ((96'd1 << data_bits) - 1)) !== 96'(CHIP_ID >> (32 - data_bits)))
        fail($sformatf("read of ID cut after %0d clocks returned %h", n, rx));
      if ((rx >> data_bits) !== 0)
        fail($sformatf("spi_miso not low before the data bits of a read cut after %0d clocks", n));
      tx = {1'b1, 7'(A_MEM_DATA), 8'h00, 24'h0} >> (40 - n);
      spi_transfer(tx, n, rx, 50.0, 100.0);
      reg_read(A_MEM_ADDR, data);
      if (data !== ((n >= 8) ? 32'h0000_0F21 : 32'h0000_0F20))
        fail($sformatf("MEM_ADDR %h after a read of MEM_DATA cut after %0d clocks", data, n));
    end

    // A write one clock short has no effect
    spi_transfer({8'h00, 1'b0, 7'(A_MEM_ADDR), 32'h0000_0333} >> 1, 39, rx, 50.0, 100.0);
    reg_read(A_MEM_ADDR, data);
    if (data !== 32'h0000_0F21) fail($sformatf("MEM_ADDR %h after a write of 39 clocks", data));
  endtask

  task automatic test_spi();
    logic [31:0] data;
    logic [95:0] rx;
    logic [95:0] tx;
    logic [31:0] values[8] = '{32'h0000_007E, 32'h0000_0017, 32'h0000_0305, 32'h1B2C_3D4E,
                               32'h0000_0510, 32'h1357_9BDF, 32'h0000_2468, 32'h0000_0A33};
    logic [31:0] flips[8]  = '{32'h0000_002A, 32'h0000_000F, 32'h0000_0101, 32'hFFFF_FFFF,
                               32'h0000_0F18, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_0FFF};
    int          addrs[8]  = '{A_IRQ_EN, A_FRAME_DUMPS, A_STEP, A_PATTERN, A_WALSH, A_INDEX0, A_INDEX1, A_MEM_ADDR};

    chip_reset();

    // Back to back with chip select rising at the minimum and at a long delay
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 8; i++) reg_write(addrs[i], values[i] ^ (pass ? flips[i] : 32'h0), pass ? 2000.0 : 50.0, 100.0);
      for (int i = 0; i < 8; i++) begin
        reg_read(addrs[i], data, pass ? 2000.0 : 50.0, 100.0);
        if (data !== (values[i] ^ (pass ? flips[i] : 32'h0)))
          fail($sformatf("back-to-back: register %02h expected %h actual %h", addrs[i],
                         values[i] ^ (pass ? flips[i] : 32'h0), data));
      end
      expect_reg(A_CTRL, 0);
      expect_reg(A_ID, CHIP_ID);
    end
    reg_write(A_IRQ_EN, 32'h22, 50.0, 100.0);
    expect_reg(A_IRQ_EN, 32'h22, 32'hFFFF_FFFF);

    long_and_short_transactions();

    // rst_n in each cycle of the write handshake
    for (int k = 0; k < 8; k++) begin
      fork
        reg_write(A_IRQ_EN, 32'h7E);
        begin
          do @(spi_rise); while (spi_rise_count != 40);
          #(real'(k) * period_ns + 1.0);
          rst_n = 1'b0;
          bench_reset_state();
        end
      join
      #(400.0);
      release_reset();
      #(100.0);
      expect_reg(A_IRQ_EN, 0);
      expect_reg(A_CTRL, 0);
      expect_reg(A_FRAME_DUMPS, RESET_VALUE[A_FRAME_DUMPS]);
    end

    // rst_n in each cycle of the read handshake: the read returns 0
    for (int k = 0; k < 8; k++) begin
      fork
        reg_read(A_ID, data);
        begin
          do @(spi_rise); while (spi_rise_count != 8);
          #(real'(k) * period_ns + 1.0);
          rst_n = 1'b0;
          bench_reset_state();
          #(400.0);
          release_reset();
        end
      join
      if (data !== 0) fail($sformatf("read cut by rst_n in handshake cycle %0d returned %h", k, data));
      expect_reg(A_ID, CHIP_ID);
    end

    // rst_n released at every bit of a read of STEP; the trailing bits look like a write
    for (int p = 1; p <= 48; p++) begin
      tx = {1'b1, 7'(A_STEP), 8'h05, 32'hA5A5_0F0F};
      rst_n = 1'b0;
      bench_reset_state();
      #(400.0);
      fork
        spi_transfer(tx, 48, rx, 50.0, 100.0);
        begin
          do @(spi_rise); while (spi_rise_count != p);
          release_reset();
        end
      join
      if (rx[31:0] !== 0) fail($sformatf("read with rst_n released at bit %0d returned %h", p, rx[31:0]));
      expect_reg(A_STEP, RESET_VALUE[A_STEP]);
      if (p == 8 || p == 16) expect_reg(A_CTRL, 0);
    end
    check_registers_reset();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", rng_state));
    if (rng_state == 0) rng_state = 1;
    init_tables();
    samples = new();
    solver  = new();
    state   = new();
    state_before_reset = new();
    for (int k = 0; k < NRX; k++) begin
      rx_gain_re[k] = (0.8 + 0.04 * real'(k)) * $cos(0.3 * real'(k) + 0.2);
      rx_gain_im[k] = (0.8 + 0.04 * real'(k)) * $sin(0.3 * real'(k) + 0.2);
    end
    bench_reset_state();

    watchdog_ns = 4.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %.0f us", test_name, watchdog_ns / 1000.0));
        finish_bench();
      end
    join_none

    #(20.0 * period_ns);
    checks_armed = 1;
    note($sformatf("test %s", test_name));
    case (test_name)
      "workload":  test_workload();
      "counts":    test_counts();
      "walsh":     test_walsh();
      "stop":      test_stop();
      "resets":    test_resets();
      "srst_send": test_srst_send();
      "floor":     test_floor();
      "stall":     test_stall();
      "midway":    test_midway();
      "spi":       test_spi();
      "window":    test_window();
      "settings":  test_settings();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d frames checked against the model, %0d complete, %0d cut", frames_checked,
                   frames_complete, frames_cut));
    finish_bench();
  end

endmodule
