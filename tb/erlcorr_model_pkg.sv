// ============================================================================
// erlcorr_model_pkg.sv -- bit-exact reference model of the chip
// ============================================================================

`timescale 1ns/1ps

package erlcorr_model_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          NRX          = 12;
  localparam int          NBL          = 66;
  localparam int          NFRAME       = 172;
  localparam int          DUMP_SLOTS   = 256;
  localparam int          ITERATIONS   = 16;
  localparam logic [31:0] FRAME_MARKER = 32'h4552_4C43;
  localparam logic [31:0] CHIP_ID      = 32'h4552_4C31;

  // Loop bounds held in variables, so that Verilator keeps the loops rolled
  int receivers  = NRX;
  int baselines  = NBL;
  int iterations = ITERATIONS;
  int slots      = DUMP_SLOTS;

  localparam int PHASE_SKY  = 0;
  localparam int PHASE_HIGH = 1;
  localparam int PHASE_LOW  = 2;
  localparam int PHASE_LOAD = 3;

  localparam int FLAG_SLIP    = 0;
  localparam int FLAG_REFILL  = 1;
  localparam int FLAG_ALIGN   = 2;
  localparam int FLAG_SKIP    = 3;
  localparam int FLAG_FLOOR   = 4;
  localparam int FLAG_KEEP    = 5;
  localparam int FLAG_HZERO   = 6;
  localparam int FLAG_NOSOLVE = 7;
  localparam int FLAG_STALL   = 8;
  localparam int FLAG_LOST    = 9;

  typedef struct {
    longint re;
    longint im;
  } cplx_t;

  // --------------------------------------------------------------------------
  // Integer helpers
  // --------------------------------------------------------------------------

  function automatic cplx_t cplx(longint re, longint im);
    cplx_t z;
    z.re = re;
    z.im = im;
    return z;
  endfunction

  function automatic cplx_t cmul(cplx_t a, cplx_t b);
    return cplx(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
  endfunction

  function automatic cplx_t conj(cplx_t a);
    return cplx(a.re, -a.im);
  endfunction

  function automatic cplx_t cshift(cplx_t a, int n);
    return cplx(a.re >>> n, a.im >>> n);
  endfunction

  function automatic longint sat(longint x, int bits);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (bits - 1)) - 1;
    lo = -(longint'(1) <<< (bits - 1));
    if (x > hi) return hi;
    if (x < lo) return lo;
    return x;
  endfunction

  function automatic longint sext(longint x, int bits);
    longint m;
    m = (longint'(1) <<< bits) - 1;
    x = x & m;
    if (x[bits-1]) x = x - (longint'(1) <<< bits);
    return x;
  endfunction

  function automatic int leading_one(longint x);
    for (int s = 62; s >= 0; s--)
      if (x[s]) return s;
    return -1;
  endfunction

  // Normalised divisor and reciprocal of the solver's divider
  function automatic longint reciprocal(longint value, output int s);
    longint d;
    s = leading_one(value);
    if (s > 15) d = value >>> (s - 15);
    else d = value <<< (15 - s);
    if (d == 0) return (longint'(1) <<< 17) - 1;
    return (longint'(1) <<< 31) / d;
  endfunction

  // --------------------------------------------------------------------------
  // Baselines
  // --------------------------------------------------------------------------

  function automatic int baseline(int i, int j);
    int b;
    int lo;
    int hi;
    lo = (i < j) ? i : j;
    hi = (i < j) ? j : i;
    b = 0;
    for (int a = 0; a < lo; a++) b += NRX - 1 - a;
    return b + hi - lo - 1;
  endfunction

  function automatic int baseline_first(int b);
    for (int i = 0; i < receivers; i++)
      for (int j = i + 1; j < receivers; j++)
        if (baseline(i, j) == b) return i;
    return -1;
  endfunction

  function automatic int baseline_second(int b);
    for (int i = 0; i < receivers; i++)
      for (int j = i + 1; j < receivers; j++)
        if (baseline(i, j) == b) return j;
    return -1;
  endfunction

  int baseline_first_table[NBL];
  int baseline_second_table[NBL];

  function automatic void init_tables();
    for (int b = 0; b < baselines; b++) begin
      baseline_first_table[b]  = baseline_first(b);
      baseline_second_table[b] = baseline_second(b);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Samples and Walsh signs
  // --------------------------------------------------------------------------

  // Receiver k in bits [4k+3:4k] as {I sign, I magnitude, Q sign, Q magnitude}
  function automatic int component(bit sign, bit magnitude);
    int v;
    v = magnitude ? 3 : 1;
    return sign ? -v : v;
  endfunction

  function automatic logic [47:0] sign_mask(logic [11:0] flip);
    logic [47:0] m;
    m = '0;
    for (int k = 0; k < receivers; k++) begin
      m[4*k+3] = flip[k];
      m[4*k+1] = flip[k];
    end
    return m;
  endfunction

  function automatic logic [11:0] walsh_flip(logic [47:0] walsh_index, int step);
    logic [11:0] f;
    logic [3:0] s;
    s = step[3:0];
    for (int k = 0; k < receivers; k++)
      f[k] = ^(walsh_index[4*k +: 4] & s);
    return f;
  endfunction

  // --------------------------------------------------------------------------
  // Settings copied at a frame boundary
  // --------------------------------------------------------------------------

  // The reg_ fields hold the settings in effect as frame words 10 to 13 report
  // them, with zero settings read as 1 and BLANK_DUMPS limited.

  class frame_settings;
    logic [31:0] reg_frame_dumps;
    logic [31:0] reg_step;
    logic [31:0] reg_pattern;
    logic [31:0] reg_walsh;
    logic [31:0] reg_index0;
    logic [31:0] reg_index1;
    int          frame_dumps;
    int          dumps_per_step;
    int          blank_dumps;
    int          walsh_step;
    logic [47:0] walsh_index;

    function new(logic [31:0] fd, logic [31:0] st, logic [31:0] pat, logic [31:0] wal,
                 logic [31:0] wi0, logic [31:0] wi1);
      frame_dumps     = (fd[15:0] == 0) ? 1 : int'(fd[15:0]);
      dumps_per_step  = (st[7:0] == 0) ? 1 : int'(st[7:0]);
      blank_dumps     = int'(st[15:8]);
      if (blank_dumps > dumps_per_step - 1) blank_dumps = dumps_per_step - 1;
      walsh_step      = (wal[7:0] == 0) ? 1 : int'(wal[7:0]);
      reg_frame_dumps = 32'(frame_dumps);
      reg_step        = {16'd0, 8'(blank_dumps), 8'(dumps_per_step)};
      reg_pattern     = pat;
      reg_walsh       = {20'd0, wal[11:8], 8'(walsh_step)};
      reg_index0      = wi0;
      reg_index1      = wi1 & 32'h0000_FFFF;
      walsh_index     = {reg_index1[15:0], reg_index0};
    endfunction

    function int phase_of(int dump);
      int entry;
      entry = (dump / dumps_per_step) % 16;
      return int'(reg_pattern[2*entry +: 2]);
    endfunction

    function bit settling(int dump);
      return (dump % dumps_per_step) < blank_dumps;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // One dump of the array
  // --------------------------------------------------------------------------

  class dump_data;
    longint vis_re[NBL];
    longint vis_im[NBL];
    longint power[NRX];
  endclass

  // Pre-accumulation over one dump of effective samples
  function automatic dump_data correlate(logic [47:0] words[256]);
    dump_data d;
    int ival[NRX];
    int qval[NRX];
    int i;
    int j;
    d = new();
    for (int b = 0; b < baselines; b++) begin
      d.vis_re[b] = 0;
      d.vis_im[b] = 0;
    end
    for (int k = 0; k < receivers; k++) d.power[k] = 0;
    for (int t = 0; t < slots; t++) begin
      for (int k = 0; k < receivers; k++) begin
        ival[k] = component(words[t][4*k+3], words[t][4*k+2]);
        qval[k] = component(words[t][4*k+1], words[t][4*k]);
        d.power[k] += ival[k] * ival[k] + qval[k] * qval[k];
      end
      for (int b = 0; b < baselines; b++) begin
        i = baseline_first_table[b];
        j = baseline_second_table[b];
        d.vis_re[b] += ival[i] * ival[j] + qval[i] * qval[j];
        d.vis_im[b] += qval[i] * ival[j] - ival[i] * qval[j];
      end
    end

    // 14-bit signed and 13-bit unsigned pre-accumulators
    for (int b = 0; b < baselines; b++) begin
      d.vis_re[b] = sext(d.vis_re[b], 14);
      d.vis_im[b] = sext(d.vis_im[b], 14);
    end
    for (int k = 0; k < receivers; k++) d.power[k] = d.power[k] & 64'h1FFF;
    return d;
  endfunction

  // --------------------------------------------------------------------------
  // Long accumulation of one frame
  // --------------------------------------------------------------------------

  class frame_bins;
    longint vis_re[4][NBL];
    longint vis_im[4][NBL];
    longint power[4][NRX];
    int     count[4];

    function new();
      for (int p = 0; p < 4; p++) begin
        count[p] = 0;
        for (int b = 0; b < baselines; b++) begin
          vis_re[p][b] = 0;
          vis_im[p][b] = 0;
        end
        for (int k = 0; k < receivers; k++) power[p][k] = 0;
      end
    endfunction

    // Visibilities sign-extended, powers zero-extended into 32-bit words
    function void add(int phase, dump_data d);
      for (int b = 0; b < baselines; b++) begin
        vis_re[phase][b] = sext(((count[phase] == 0) ? 0 : vis_re[phase][b]) + d.vis_re[b], 32);
        vis_im[phase][b] = sext(((count[phase] == 0) ? 0 : vis_im[phase][b]) + d.vis_im[b], 32);
      end
      for (int k = 0; k < receivers; k++)
        power[phase][k] = (((count[phase] == 0) ? 0 : power[phase][k]) + d.power[k]) & 64'hFFFF_FFFF;
      count[phase]++;
    endfunction

    function cplx_t vis(int phase, int b);
      if (count[phase] == 0) return cplx(0, 0);
      return cplx(vis_re[phase][b], vis_im[phase][b]);
    endfunction

    function longint pow(int phase, int k);
      if (count[phase] == 0) return 0;
      return power[phase][k];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Solver state kept between frames
  // --------------------------------------------------------------------------

  class solver_state;
    cplx_t gain[NRX];
    int    exponent;
    int    count_high;
    int    count_low;
    bit    solved;

    function new();
      clear();
    endfunction

    function void clear();
      for (int k = 0; k < receivers; k++) gain[k] = cplx(8192, 0);
      exponent   = 0;
      count_high = 0;
      count_low  = 0;
      solved     = 0;
    endfunction

    function solver_state copy();
      solver_state c;
      c = new();
      c.gain       = gain;
      c.exponent   = exponent;
      c.count_high = count_high;
      c.count_low  = count_low;
      c.solved     = solved;
      return c;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Solve, correction and frame
  // --------------------------------------------------------------------------

  class frame_words;
    logic [31:0] words[NFRAME];
  endclass

  class frame_result;
    logic [31:0] words[NFRAME];
    logic [31:0] table_d[NBL];
    bit          skipped;
    int          exponent;
    logic [9:0]  flags;
  endclass

  class solver_model;
    cplx_t model[NBL];

    function new();
      for (int b = 0; b < baselines; b++) model[b] = cplx(0, 0);
    endfunction

    function void set_model(int b, logic [31:0] word);
      model[b] = cplx(longint'($signed(word[31:16])), longint'($signed(word[15:0])));
    endfunction

    // Runs the solve of one frame on a state that the caller owns
    function frame_result run(frame_bins accum, solver_state st, frame_settings set,
                              longint frame_number);
      frame_result r;
      cplx_t       dfull[NBL];
      cplx_t       dt[NBL];
      cplx_t       g[NRX];
      cplx_t       gnew[NRX];
      cplx_t       h[NRX];
      cplx_t       dij;
      cplx_t       mij;
      cplx_t       t;
      cplx_t       w;
      cplx_t       num;
      cplx_t       c;
      cplx_t       v;
      longint      den;
      longint      q;
      longint      r_div;
      longint      lim;
      int          s;
      int          nh;
      int          nl;
      int          e;
      bit          any;
      bit          fits;
      bit          below_floor;
      bit          flag_floor;
      bit          flag_keep;
      bit          flag_hzero;

      r = new();
      nh = accum.count[PHASE_HIGH];
      nl = accum.count[PHASE_LOW];
      flag_floor = 0;
      flag_keep  = 0;
      flag_hzero = 0;

      // Difference and block exponent
      any = 0;
      for (int b = 0; b < baselines; b++) begin
        dfull[b] = cplx(longint'(nl) * accum.vis(PHASE_HIGH, b).re - longint'(nh) * accum.vis(PHASE_LOW, b).re,
                        longint'(nl) * accum.vis(PHASE_HIGH, b).im - longint'(nh) * accum.vis(PHASE_LOW, b).im);
        if (dfull[b].re != 0 || dfull[b].im != 0) any = 1;
      end
      r.skipped = (nh == 0) || (nl == 0) || !any;
      e = 0;
      if (!r.skipped) begin
        do begin
          fits = 1;
          for (int b = 0; b < baselines; b++) begin
            if ((dfull[b].re >>> e) > 32767 || (dfull[b].re >>> e) < -32768) fits = 0;
            if ((dfull[b].im >>> e) > 32767 || (dfull[b].im >>> e) < -32768) fits = 0;
          end
          if (!fits) e++;
        end while (!fits);
        for (int b = 0; b < baselines; b++) begin
          dt[b] = cshift(dfull[b], e);
          r.table_d[b] = {dt[b].re[15:0], dt[b].im[15:0]};
        end
      end
      r.exponent = e;

      // Iterations
      if (!r.skipped) begin
        g = st.gain;
        for (int n = 1; n <= iterations; n++) begin
          for (int i = 0; i < receivers; i++) begin
            num = cplx(0, 0);
            den = 0;
            for (int j = 0; j < receivers; j++) begin
              if (j == i) continue;
              dij = dt[baseline(i, j)];
              mij = model[baseline(i, j)];
              if (i > j) begin
                dij = conj(dij);
                mij = conj(mij);
              end
              t   = cshift(cmul(dij, conj(mij)), 16);
              num = cplx(num.re + cmul(t, g[j]).re, num.im + cmul(t, g[j]).im);
              w   = cshift(cmul(mij, g[j]), 16);
              den += w.re * w.re + w.im * w.im;
            end
            if (den < 4096) begin
              gnew[i] = g[i];
              flag_keep = 1;
            end else begin
              r_div = reciprocal(den, s);
              gnew[i] = cplx(sat((num.re * r_div) >>> (s + 6), 16), sat((num.im * r_div) >>> (s + 6), 16));
              if (n % 2 == 0) gnew[i] = cplx((gnew[i].re + g[i].re) >>> 1, (gnew[i].im + g[i].im) >>> 1);
            end
          end
          g = gnew;
          below_floor = 1;
          for (int k = 0; k < receivers; k++)
            if (g[k].re > 63 || g[k].re < -63 || g[k].im > 63 || g[k].im < -63) below_floor = 0;
          if (below_floor) begin
            for (int k = 0; k < receivers; k++) g[k] = cplx(8192, 0);
            flag_floor = 1;
          end
        end
        st.gain       = g;
        st.exponent   = e;
        st.count_high = nh;
        st.count_low  = nl;
        st.solved     = 1;
      end

      // Inverse gains
      for (int k = 0; k < receivers; k++) begin
        q = st.gain[k].re * st.gain[k].re + st.gain[k].im * st.gain[k].im;
        if (q < 4096) begin
          h[k] = cplx(0, 0);
          flag_hzero = 1;
        end else begin
          r_div = reciprocal(q, s);
          h[k] = cplx(sat((st.gain[k].re * r_div) >>> (s - 8), 18), sat((-st.gain[k].im * r_div) >>> (s - 8), 18));
        end
      end

      // Corrected visibilities
      for (int b = 0; b < baselines; b++) begin
        c = cshift(cmul(h[baseline_first_table[b]], conj(h[baseline_second_table[b]])), 11);
        v = cmul(accum.vis(PHASE_SKY, b), c);
        r.words[16 + 2*b] = sat(v.re >>> 11, 32);
        r.words[17 + 2*b] = sat(v.im >>> 11, 32);
      end

      // Header and tail
      r.flags = '0;
      r.flags[FLAG_SKIP]    = r.skipped;
      r.flags[FLAG_FLOOR]   = flag_floor;
      r.flags[FLAG_KEEP]    = flag_keep;
      r.flags[FLAG_HZERO]   = flag_hzero;
      r.flags[FLAG_NOSOLVE] = !st.solved;
      r.words[0]  = FRAME_MARKER;
      r.words[1]  = frame_number[31:0];
      r.words[2]  = {22'd0, r.flags};
      r.words[3]  = r.skipped ? 32'd0 : 32'(e);
      r.words[4]  = {16'(accum.count[PHASE_SKY]), 16'(nh)};
      r.words[5]  = {16'(nl), 16'(accum.count[PHASE_LOAD])};
      r.words[6]  = st.solved ? 32'(st.exponent) : 32'd0;
      r.words[7]  = st.solved ? {16'(st.count_high), 16'(st.count_low)} : 32'd0;
      r.words[8]  = 0;
      r.words[9]  = 0;
      r.words[10] = set.reg_frame_dumps;
      r.words[11] = set.reg_step;
      r.words[12] = set.reg_pattern;
      r.words[13] = set.reg_walsh;
      r.words[14] = 0;
      r.words[15] = 0;
      for (int k = 0; k < receivers; k++) begin
        r.words[148 + k] = accum.pow(PHASE_SKY, k);
        r.words[160 + k] = {st.gain[k].re[15:0], st.gain[k].im[15:0]};
      end
      return r;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Receiver sample record and dump assembly
  // --------------------------------------------------------------------------

  class sample_record;
    logic [47:0] raw[$];
    logic [11:0] flip[$];

    function void push(logic [47:0] word, logic [11:0] receiver_flip);
      raw.push_back(word);
      flip.push_back(receiver_flip);
    endfunction

    function longint size();
      return raw.size();
    endfunction

    // Sample in the array after the chip's own sign removal
    function logic [47:0] effective(longint m, logic [11:0] chip_flip);
      return raw[m] ^ sign_mask(flip[m] ^ chip_flip);
    endfunction
  endclass

endpackage
