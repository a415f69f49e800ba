// ============================================================================
// gain_solver.sv -- gain solve, correction and frame assembly
// ============================================================================

module gain_solver
  import erlcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Frame completed by the long accumulator
  input  logic        swap,
  input  logic        swap_half,
  input  frame_info_t frame_info,
  input  logic        stop,
  output logic        busy,

  // Bank reads through the long accumulator, data two cycles later
  output logic        bank_read,
  output logic        bank_half,
  output logic [7:0]  bank_addr,
  input  logic [31:0] bank_sky,
  input  logic [31:0] bank_high,
  input  logic [31:0] bank_low,

  // Frame buffer writes and hand-over to the output port
  output logic        frame_write,
  output logic [7:0]  frame_addr,
  output logic [31:0] frame_wdata,
  output logic        frame_go,
  input  logic        port_busy,

  // Counters for the frame header
  input  logic [15:0] slip_count,
  input  logic [15:0] overrun_count,

  // Events and status
  output logic        overrun,
  output logic        skipped,
  output logic        stalled,
  output logic [15:0] solve_cycles,

  // Memory window on the table SRAM, read data two cycles later
  input  logic        window_req,
  input  logic        window_write,
  input  logic [7:0]  window_addr,
  input  logic [31:0] window_wdata,
  output logic [31:0] window_rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Every product carries a tag that names where its sum goes three cycles
  // after issue, so that the sequencing below only has to issue operands.
  localparam logic [2:0] KIND_NONE   = 3'd0;
  localparam logic [2:0] KIND_T_RE   = 3'd1;
  localparam logic [2:0] KIND_T_IM   = 3'd2;
  localparam logic [2:0] KIND_W_RE   = 3'd3;
  localparam logic [2:0] KIND_NUM_RE = 3'd4;
  localparam logic [2:0] KIND_NUM_IM = 3'd5;
  localparam logic [2:0] KIND_DEN    = 3'd6;
  localparam logic [2:0] KIND_WIDE   = 3'd7;

  localparam logic [2:0] WEIGHT_0  = 3'd0;
  localparam logic [2:0] WEIGHT_16 = 3'd1;
  localparam logic [2:0] WEIGHT_17 = 3'd2;
  localparam logic [2:0] WEIGHT_33 = 3'd3;
  localparam logic [2:0] WEIGHT_34 = 3'd4;

  localparam logic [1:0] WIDTH_16 = 2'd0;
  localparam logic [1:0] WIDTH_18 = 2'd1;
  localparam logic [1:0] WIDTH_32 = 2'd2;

  localparam logic [31:0] GAIN_ONE   = 32'h2000_0000;
  localparam logic [35:0] WIDE_ONE   = 36'h0_8000_0000;
  localparam logic [31:0] MARKER     = 32'h4552_4C43;
  localparam logic [7:0]  TABLE_DIFF = 8'd128;

  typedef enum logic [4:0] {
    S_IDLE,
    S_DIFF_SCAN,
    S_DIFF_WRITE,
    S_TERMS,
    S_NORM,
    S_DIVIDE,
    S_GAIN,
    S_ITER_END,
    S_SQUARE,
    S_INVERSE,
    S_PORT_WAIT,
    S_FRAME_VIS,
    S_FRAME_POWER,
    S_FRAME_GAIN,
    S_FRAME_HEAD,
    S_FINISH,
    S_FRAME_SEEK
  } state_t;

  // Baseline of a receiver pair, either order
  function automatic logic [6:0] pair_index(input logic [3:0] first, input logic [3:0] second);
    logic [3:0] low;
    logic [3:0] high;
    logic [6:0] start;
    low  = (first < second) ? first : second;
    high = (first < second) ? second : first;
    case (low)
      4'd0:    start = 7'd0;
      4'd1:    start = 7'd11;
      4'd2:    start = 7'd21;
      4'd3:    start = 7'd30;
      4'd4:    start = 7'd38;
      4'd5:    start = 7'd45;
      4'd6:    start = 7'd51;
      4'd7:    start = 7'd56;
      4'd8:    start = 7'd60;
      4'd9:    start = 7'd63;
      default: start = 7'd65;
    endcase
    pair_index = start + 7'(high) - 7'(low) - 7'd1;
  endfunction

  function automatic logic signed [17:0] signed_part(input logic [15:0] part);
    signed_part = {{2{part[15]}}, part};
  endfunction

  function automatic logic signed [17:0] unsigned_part(input logic [15:0] part);
    unsigned_part = {2'b00, part};
  endfunction

  function automatic logic [3:0] wrap_receiver(input logic [4:0] index);
    wrap_receiver = (index >= 5'd12) ? 4'(index - 5'd12) : index[3:0];
  endfunction

  function automatic logic within_floor(input logic [15:0] part);
    within_floor = ($signed(part) >= -16'sd63) && ($signed(part) <= 16'sd63);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  state_t      state;
  logic [8:0]  count;
  logic [2:0]  slot;
  logic [3:0]  period;
  logic [4:0]  iteration;
  logic [3:0]  receiver;
  logic        inverse_phase;
  logic [6:0]  base;
  logic [3:0]  pair_i;
  logic [3:0]  pair_j;
  logic [3:0]  inverse_head;

  logic        solve_half;
  frame_info_t info;
  logic        lost;
  logic        skip;
  logic        floor_reset;
  logic        keep;
  logic        hzero;
  logic        stall;
  logic [5:0]  exponent;
  logic [47:0] mag_or;
  logic        nonzero;
  logic        small_all;
  logic [15:0] cycle_count;
  logic [15:0] cycles_word;

  // Gains of the last completed solve and its header fields
  logic [11:0][31:0] gain_kept;
  logic [5:0]        kept_exponent;
  logic [15:0]       kept_count_h;
  logic [15:0]       kept_count_l;
  logic              nosolve;

  // Working gains, inverse gains in gain_b after the iterations
  logic [11:0][35:0] gain_b;
  logic [11:0][31:0] gain_c;

  // Datapath holding registers
  logic [31:0]        d_hold;
  logic [31:0]        m_hold;
  logic [16:0]        t_re_hold;
  logic [16:0]        t_im_hold;
  logic [16:0]        w_re_hold;
  logic [31:0]        v_re_hold;
  logic [31:0]        v_im_hold;
  logic [25:0]        first_hold;
  logic [25:0]        second_hold;
  logic signed [39:0] num_re;
  logic signed [39:0] num_im;
  logic [39:0]        den;
  logic signed [61:0] wide;

  // Receiver whose division runs under the next receiver's terms
  logic               pending;
  logic [3:0]         pending_receiver;
  logic [39:0]        pending_re;
  logic [39:0]        pending_im;
  logic [5:0]         pending_lead;
  logic [31:0]        gain_old;

  // Table SRAM
  logic        table_en_q;
  logic        table_we_q;
  logic [7:0]  table_addr_q;
  logic [31:0] table_wdata_q;
  logic [31:0] table_rdata_q;
  logic        table_pending;
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  // Multiplier
  logic               op_subtract;
  logic [6:0]         op_tag;
  logic signed [17:0] op_x0;
  logic signed [17:0] op_y0;
  logic signed [17:0] op_x1;
  logic signed [17:0] op_y1;
  logic signed [36:0] dot_sum;
  logic [6:0]         dot_tag;

  // Normalize, divider, scale
  logic        den_small;
  logic [5:0]  lead;
  logic [15:0] mantissa;
  logic        div_start;
  logic        div_busy;
  logic [16:0] recip;
  logic [5:0]  scale_shift;
  logic [1:0]  scale_width;
  logic [31:0] scaled;

  // ==========================================================================
  // Bank words, a bin with count 0 reads as zero
  // ==========================================================================

  logic [31:0] sky_word;
  logic [31:0] high_word;
  logic [31:0] low_word;

  assign sky_word  = (info.count_s == 16'd0) ? 32'd0 : bank_sky;
  assign high_word = (info.count_h == 16'd0) ? 32'd0 : bank_high;
  assign low_word  = (info.count_l == 16'd0) ? 32'd0 : bank_low;

  // ==========================================================================
  // Term indices
  // ==========================================================================

  // Period p reads the table for term p and runs the seven products of term
  // p - 1. The imaginary parts of t and w feed the next product straight from
  // the sum register, which fixes the slot order.
  logic [3:0] term_run;
  logic [3:0] j_read;
  logic [3:0] j_run;
  logic       conj_run;
  logic [6:0] base_read;
  logic       read_term;
  logic       run_term;

  assign term_run   = period - 4'd1;
  assign j_read    = wrap_receiver(5'(receiver) + 5'd1 + 5'(period));
  assign j_run     = wrap_receiver(5'(receiver) + 5'd1 + 5'(term_run));

  assign conj_run   = (receiver > j_run);
  assign base_read = pair_index(receiver, j_read);
  assign read_term = (period <= 4'd10);
  assign run_term  = (period >= 4'd1) && (period <= 4'd11);

  // Difference passes, word k is real part k/2 or imaginary part k/2
  logic [7:0] diff_read;
  logic [7:0] diff_done;
  logic [7:0] diff_addr;

  assign diff_read = count[8:1];
  assign diff_done = count[8:1] - 8'd5;
  assign diff_addr = diff_read[0] ? 8'd66 + {1'b0, diff_read[7:1]} : {1'b0, diff_read[7:1]};

  // ==========================================================================
  // Gain array read ports
  // ==========================================================================

  // Both working arrays shift towards entry 0, which is the only one read
  // except for entry 11 of the read array when a pending gain is stored.
  logic [31:0]        b_head;
  logic [31:0]        b_tail;
  logic [31:0]        gain_read;
  logic signed [17:0] gain_re;
  logic signed [17:0] gain_im;

  assign b_head    = {gain_b[0][33:18], gain_b[0][15:0]};
  assign b_tail    = {gain_b[11][33:18], gain_b[11][15:0]};
  assign gain_read = (iteration[0] || inverse_phase) ? gain_c[0] : b_head;
  assign gain_re   = signed_part(gain_read[31:16]);
  assign gain_im   = signed_part(gain_read[15:0]);

  // New gain, mean on even iterations
  logic [15:0]        mean_re;
  logic [15:0]        mean_im;
  logic [31:0]        gain_new;

  assign mean_re  = 16'(({first_hold[15], first_hold[15:0]} + {gain_old[31], gain_old[31:16]}) >> 1);
  assign mean_im  = 16'(({scaled[15], scaled[15:0]} + {gain_old[15], gain_old[15:0]}) >> 1);
  assign gain_new = iteration[0] ? {first_hold[15:0], scaled[15:0]} : {mean_re, mean_im};

  // ==========================================================================
  // Block exponent
  // ==========================================================================

  logic [47:0] diff_mag;
  logic [5:0]  mag_lead;
  logic [5:0]  exponent_next;

  assign diff_mag = wide[48] ? ~wide[47:0] : wide[47:0];

  always_comb begin
    mag_lead = 6'd0;
    for (int n = 0; n < 48; n++) begin
      if (mag_or[n]) mag_lead = 6'(n);
    end
  end

  assign exponent_next = (mag_lead > 6'd14) ? mag_lead - 6'd14 : 6'd0;

  // ==========================================================================
  // Header words
  // ==========================================================================

  logic [3:0]  head_word;
  logic [31:0] head_data;
  logic [15:0] cycles_now;
  logic        nosolve_flag;

  // Word 8 goes last so that it can hold the cycle count
  assign head_word    = (count[3:0] == 4'd15) ? 4'd8 : ((count[3:0] < 4'd8) ? count[3:0] : count[3:0] + 4'd1);
  assign cycles_now   = (cycle_count == 16'hFFFF) ? 16'hFFFF : cycle_count + 16'd1;
  assign nosolve_flag = skip && nosolve;

  always_comb begin
    case (head_word)
      4'd0:    head_data = MARKER;
      4'd1:    head_data = info.number;
      4'd2:    head_data = {22'd0, lost, stall, nosolve_flag, hzero, keep, floor_reset, skip,
                            info.align, info.refill, info.slip};
      4'd3:    head_data = {26'd0, exponent};
      4'd4:    head_data = {info.count_s, info.count_h};
      4'd5:    head_data = {info.count_l, info.count_m};
      4'd6:    head_data = {26'd0, skip ? kept_exponent : exponent};
      4'd7:    head_data = skip ? {kept_count_h, kept_count_l} : {info.count_h, info.count_l};
      4'd8:    head_data = {16'd0, cycles_now};
      4'd9:    head_data = {slip_count, overrun_count};
      4'd10:   head_data = {16'd0, info.frame_dumps};
      4'd11:   head_data = {16'd0, info.step};
      4'd12:   head_data = info.pattern;
      4'd13:   head_data = {20'd0, info.walsh};
      default: head_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  logic signed [17:0] recip_op;
  logic signed [17:0] d_re;
  logic signed [17:0] d_im;
  logic signed [17:0] m_re;
  logic signed [17:0] m_im;
  logic signed [17:0] t_im_now;
  logic signed [17:0] w_im_now;
  logic signed [17:0] h_i_re;
  logic signed [17:0] h_i_im;
  logic signed [17:0] h_j_re;
  logic signed [17:0] h_j_im;
  logic signed [17:0] v_re_low;
  logic signed [17:0] v_re_high;
  logic signed [17:0] v_im_low;
  logic signed [17:0] v_im_high;
  logic signed [17:0] c_re_low;
  logic signed [17:0] c_re_high;
  logic signed [17:0] c_im_low;
  logic signed [17:0] c_im_high;

  assign recip_op  = {1'b0, recip};
  assign d_re      = signed_part(d_hold[31:16]);
  assign d_im      = signed_part(d_hold[15:0]);
  assign m_re      = signed_part(m_hold[31:16]);
  assign m_im      = signed_part(m_hold[15:0]);
  assign t_im_now  = {dot_sum[32], dot_sum[32:16]};
  assign w_im_now  = {dot_sum[32], dot_sum[32:16]};
  assign h_i_re    = d_hold[17:0];
  assign h_i_im    = m_hold[17:0];
  assign h_j_re    = gain_b[0][35:18];
  assign h_j_im    = gain_b[0][17:0];
  assign v_re_low  = unsigned_part(v_re_hold[15:0]);
  assign v_re_high = signed_part(v_re_hold[31:16]);
  assign v_im_low  = unsigned_part(v_im_hold[15:0]);
  assign v_im_high = signed_part(v_im_hold[31:16]);
  assign c_re_low  = {1'b0, first_hold[16:0]};
  assign c_re_high = {{9{first_hold[25]}}, first_hold[25:17]};
  assign c_im_low  = {1'b0, second_hold[16:0]};
  assign c_im_high = {{9{second_hold[25]}}, second_hold[25:17]};

  always_comb begin
    op_subtract = 1'b0;
    op_tag      = {KIND_NONE, 1'b0, WEIGHT_0};
    op_x0       = '0;
    op_y0       = '0;
    op_x1       = '0;
    op_y1       = '0;
    case (state)
      S_DIFF_SCAN, S_DIFF_WRITE: begin
        // N_L V_H - N_H V_L in two halves of V
        op_subtract = 1'b1;
        op_x0       = {2'b00, info.count_l};
        op_x1       = {2'b00, info.count_h};
        if (!count[0] && count >= 9'd4 && count <= 9'd266) begin
          op_tag = {KIND_WIDE, 1'b1, WEIGHT_16};
          op_y0  = signed_part(v_re_hold[31:16]);
          op_y1  = signed_part(v_im_hold[31:16]);
        end else if (count[0] && count >= 9'd5 && count <= 9'd267) begin
          op_tag = {KIND_WIDE, 1'b0, WEIGHT_0};
          op_y0  = unsigned_part(v_re_hold[15:0]);
          op_y1  = unsigned_part(v_im_hold[15:0]);
        end
      end

      S_TERMS: begin
        case (slot)
          3'd0: begin
            // t real part
            op_x0  = d_re;
            op_y0  = m_re;
            op_x1  = d_im;
            op_y1  = m_im;
            op_tag = {KIND_T_RE, 1'b0, WEIGHT_0};
          end
          3'd1: begin
            // t imaginary part
            op_subtract = 1'b1;
            op_x0       = conj_run ? d_re : d_im;
            op_y0       = conj_run ? m_im : m_re;
            op_x1       = conj_run ? d_im : d_re;
            op_y1       = conj_run ? m_re : m_im;
            op_tag      = {KIND_T_IM, 1'b0, WEIGHT_0};
          end
          3'd2: begin
            // w real part
            op_subtract = !conj_run;
            op_x0       = m_re;
            op_y0       = gain_re;
            op_x1       = m_im;
            op_y1       = gain_im;
            op_tag      = {KIND_W_RE, 1'b0, WEIGHT_0};
          end
          3'd3: begin
            // w imaginary part, taken straight from the sum at slot 6
            op_subtract = conj_run;
            op_x0       = m_re;
            op_y0       = gain_im;
            op_x1       = m_im;
            op_y1       = gain_re;
          end
          3'd4: begin
            // num real part, t imaginary part straight from the sum
            op_subtract = 1'b1;
            op_x0       = {t_re_hold[16], t_re_hold};
            op_y0       = gain_re;
            op_x1       = t_im_now;
            op_y1       = gain_im;
            op_tag      = {KIND_NUM_RE, 1'b0, WEIGHT_0};
          end
          3'd5: begin
            // num imaginary part
            op_x0  = {t_re_hold[16], t_re_hold};
            op_y0  = gain_im;
            op_x1  = {t_im_hold[16], t_im_hold};
            op_y1  = gain_re;
            op_tag = {KIND_NUM_IM, 1'b0, WEIGHT_0};
          end
          default: begin
            // den
            op_x0  = {w_re_hold[16], w_re_hold};
            op_y0  = {w_re_hold[16], w_re_hold};
            op_x1  = w_im_now;
            op_y1  = w_im_now;
            op_tag = {KIND_DEN, 1'b0, WEIGHT_0};
          end
        endcase
        if (!run_term) op_tag = {KIND_NONE, 1'b0, WEIGHT_0};
      end

      S_GAIN: begin
        // num r in three pieces per part
        op_y0 = recip_op;
        case (count)
          9'd0: begin
            op_x0  = {1'b0, pending_re[16:0]};
            op_tag = {KIND_WIDE, 1'b1, WEIGHT_0};
          end
          9'd1: begin
            op_x0  = {1'b0, pending_re[33:17]};
            op_tag = {KIND_WIDE, 1'b0, WEIGHT_17};
          end
          9'd2: begin
            op_x0  = {{12{pending_re[39]}}, pending_re[39:34]};
            op_tag = {KIND_WIDE, 1'b0, WEIGHT_34};
          end
          9'd3: begin
            op_x0  = {1'b0, pending_im[16:0]};
            op_tag = {KIND_WIDE, 1'b1, WEIGHT_0};
          end
          9'd4: begin
            op_x0  = {1'b0, pending_im[33:17]};
            op_tag = {KIND_WIDE, 1'b0, WEIGHT_17};
          end
          9'd5: begin
            op_x0  = {{12{pending_im[39]}}, pending_im[39:34]};
            op_tag = {KIND_WIDE, 1'b0, WEIGHT_34};
          end
          default: begin
          end
        endcase
      end

      S_SQUARE: begin
        // |g_k|^2
        op_x0 = gain_re;
        op_y0 = gain_re;
        op_x1 = gain_im;
        op_y1 = gain_im;
        if (count == 9'd0) op_tag = {KIND_DEN, 1'b0, WEIGHT_0};
      end

      S_INVERSE: begin
        // g_k.re r, then -g_k.im r
        op_subtract = 1'b1;
        if (count == 9'd0) begin
          op_x0  = gain_re;
          op_y0  = recip_op;
          op_tag = {KIND_WIDE, 1'b1, WEIGHT_0};
        end
        if (count == 9'd1) begin
          op_x1  = gain_im;
          op_y1  = recip_op;
          op_tag = {KIND_WIDE, 1'b1, WEIGHT_0};
        end
      end

      S_FRAME_VIS: begin
        case (count)
          9'd0: begin
            // c = h_i conj(h_j)
            op_x0  = h_i_re;
            op_y0  = h_j_re;
            op_x1  = h_i_im;
            op_y1  = h_j_im;
            op_tag = {KIND_WIDE, 1'b1, WEIGHT_0};
          end
          9'd1: begin
            op_subtract = 1'b1;
            op_x0       = h_i_im;
            op_y0       = h_j_re;
            op_x1       = h_i_re;
            op_y1       = h_j_im;
            op_tag      = {KIND_WIDE, 1'b1, WEIGHT_0};
          end
          9'd7, 9'd8, 9'd9, 9'd10: begin
            // V' real part in four pieces
            op_subtract = 1'b1;
            op_x0       = count[0] ? v_re_low : v_re_high;
            op_x1       = count[0] ? v_im_low : v_im_high;
            op_y0       = (count <= 9'd8) ? c_re_low : c_re_high;
            op_y1       = (count <= 9'd8) ? c_im_low : c_im_high;
            case (count[1:0])
              2'd3:    op_tag = {KIND_WIDE, 1'b1, WEIGHT_0};
              2'd0:    op_tag = {KIND_WIDE, 1'b0, WEIGHT_16};
              2'd1:    op_tag = {KIND_WIDE, 1'b0, WEIGHT_17};
              default: op_tag = {KIND_WIDE, 1'b0, WEIGHT_33};
            endcase
          end
          9'd11, 9'd12, 9'd13, 9'd14: begin
            // V' imaginary part in four pieces
            op_x0 = count[0] ? v_re_low : v_re_high;
            op_x1 = count[0] ? v_im_low : v_im_high;
            op_y0 = (count <= 9'd12) ? c_im_low : c_im_high;
            op_y1 = (count <= 9'd12) ? c_re_low : c_re_high;
            case (count[1:0])
              2'd3:    op_tag = {KIND_WIDE, 1'b1, WEIGHT_0};
              2'd0:    op_tag = {KIND_WIDE, 1'b0, WEIGHT_16};
              2'd1:    op_tag = {KIND_WIDE, 1'b0, WEIGHT_17};
              default: op_tag = {KIND_WIDE, 1'b0, WEIGHT_33};
            endcase
          end
          default: begin
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Scale settings and divider start
  // ==========================================================================

  // The scale unit registers these settings, so they reach the shifter one
  // cycle late. Every state reads its scaled value five or more cycles after
  // entry, with the settings steady, so the lag is never seen.
  always_comb begin
    scale_shift = 6'd11;
    scale_width = WIDTH_32;
    case (state)
      S_DIFF_SCAN, S_DIFF_WRITE: begin
        scale_shift = exponent;
        scale_width = WIDTH_16;
      end
      S_GAIN: begin
        scale_shift = pending_lead + 6'd6;
        scale_width = WIDTH_16;
      end
      S_INVERSE: begin
        scale_shift = lead - 6'd8;
        scale_width = WIDTH_18;
      end
      default: begin
      end
    endcase
  end

  assign div_start = (state == S_NORM) && (count == 9'd1);

  // ==========================================================================
  // SRAM requests
  // ==========================================================================

  logic        bank_read_next;
  logic [7:0]  bank_addr_next;
  logic        table_en_next;
  logic        table_we_next;
  logic [7:0]  table_addr_next;
  logic [31:0] table_wdata_next;
  logic        frame_write_next;
  logic [7:0]  frame_addr_next;
  logic [31:0] frame_wdata_next;

  always_comb begin
    bank_read_next   = 1'b0;
    bank_addr_next   = '0;
    table_en_next    = 1'b0;
    table_we_next    = 1'b0;
    table_addr_next  = '0;
    table_wdata_next = '0;
    frame_write_next = 1'b0;
    frame_addr_next  = '0;
    frame_wdata_next = '0;
    case (state)
      S_DIFF_SCAN, S_DIFF_WRITE: begin
        if (!count[0] && count < 9'd264) begin
          bank_read_next = 1'b1;
          bank_addr_next = diff_addr;
        end
        if (state == S_DIFF_WRITE && !count[0] && count >= 9'd10 && count <= 9'd272 && diff_done[0]) begin
          table_en_next    = 1'b1;
          table_we_next    = 1'b1;
          table_addr_next  = TABLE_DIFF + {1'b0, diff_done[7:1]};
          table_wdata_next = {first_hold[15:0], scaled[15:0]};
        end
      end

      S_TERMS: begin
        if (read_term && slot == 3'd2) begin
          table_en_next   = 1'b1;
          table_addr_next = TABLE_DIFF + {1'b0, base_read};
        end
        if (read_term && slot == 3'd3) begin
          table_en_next   = 1'b1;
          table_addr_next = {1'b0, base_read};
        end
      end

      S_FRAME_VIS: begin
        if (count == 9'd0) begin
          bank_read_next = 1'b1;
          bank_addr_next = {1'b0, base};
        end
        if (count == 9'd1) begin
          bank_read_next = 1'b1;
          bank_addr_next = 8'd66 + {1'b0, base};
        end
        if (count == 9'd15) begin
          frame_write_next = 1'b1;
          frame_addr_next  = 8'd16 + {base, 1'b0};
          frame_wdata_next = scaled;
        end
        if (count == 9'd19) begin
          frame_write_next = 1'b1;
          frame_addr_next  = 8'd17 + {base, 1'b0};
          frame_wdata_next = scaled;
        end
      end

      S_FRAME_POWER: begin
        if (count < 9'd12) begin
          bank_read_next = 1'b1;
          bank_addr_next = 8'd132 + count[7:0];
        end
        if (count >= 9'd3) begin
          frame_write_next = 1'b1;
          frame_addr_next  = 8'd145 + count[7:0];
          frame_wdata_next = sky_word;
        end
      end

      S_FRAME_GAIN: begin
        frame_write_next = 1'b1;
        frame_addr_next  = 8'd160 + count[7:0];
        frame_wdata_next = gain_c[0];
      end

      S_FRAME_HEAD: begin
        frame_write_next = 1'b1;
        frame_addr_next  = {4'd0, head_word};
        frame_wdata_next = head_data;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bank_read     <= 1'b0;
      bank_half     <= 1'b0;
      bank_addr     <= '0;
      table_en_q    <= 1'b0;
      table_we_q    <= 1'b0;
      table_addr_q  <= '0;
      table_wdata_q <= '0;
      frame_write   <= 1'b0;
      frame_addr    <= '0;
      frame_wdata   <= '0;
    end else begin
      bank_read     <= bank_read_next;
      bank_half     <= solve_half;
      bank_addr     <= bank_addr_next;
      table_en_q    <= table_en_next;
      table_we_q    <= table_we_next;
      table_addr_q  <= table_addr_next;
      table_wdata_q <= table_wdata_next;
      frame_write   <= frame_write_next;
      frame_addr    <= frame_addr_next;
      frame_wdata   <= frame_wdata_next;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  solver_dot u_dot (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .subtract (op_subtract),
    .tag_in   (op_tag),
    .x0       (op_x0),
    .y0       (op_y0),
    .x1       (op_x1),
    .y1       (op_y1),
    .sum      (dot_sum),
    .tag      (dot_tag)
  );

  solver_normalize u_normalize (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .den      (den),
    .low      (den_small),
    .lead     (lead),
    .mantissa (mantissa)
  );

  solver_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .start    (div_start),
    .divisor  (mantissa),
    .busy     (div_busy),
    .quotient (recip)
  );

  solver_scale u_scale (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .value  (wide),
    .shift  (scale_shift),
    .width  (scale_width),
    .result (scaled)
  );

  // ==========================================================================
  // Table SRAM and memory window
  // ==========================================================================

  assign mem_enable = window_req || table_en_q;
  assign mem_write  = window_req ? window_write : table_we_q;
  assign mem_addr   = window_req ? window_addr : table_addr_q;
  assign mem_wdata  = window_req ? window_wdata : table_wdata_q;

  sram_1p_256x32 u_table (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .addr       (mem_addr),
    .write_data (mem_wdata),
    .read_data  (mem_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_rdata_q <= '0;
    end else begin
      table_pending <= mem_enable && !mem_write;
      if (table_pending) table_rdata_q <= mem_rdata;
    end
  end

  assign window_rdata = table_rdata_q;

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  logic [2:0]         dot_kind;
  logic signed [61:0] dot_wide;
  logic signed [61:0] acc_base;
  logic signed [61:0] acc_addend;
  logic signed [61:0] acc_result;
  logic               acc_clear;

  assign dot_kind = dot_tag[6:4];
  assign dot_wide = 62'(dot_sum);

  always_comb begin
    case (dot_kind)
      KIND_NUM_RE: acc_base = 62'(num_re);
      KIND_NUM_IM: acc_base = 62'(num_im);
      KIND_DEN:    acc_base = {22'd0, den};
      default:     acc_base = dot_tag[3] ? 62'sd0 : wide;
    endcase
    case (dot_tag[2:0])
      WEIGHT_16: acc_addend = dot_wide <<< 16;
      WEIGHT_17: acc_addend = dot_wide <<< 17;
      WEIGHT_33: acc_addend = dot_wide <<< 33;
      WEIGHT_34: acc_addend = dot_wide <<< 34;
      default:   acc_addend = dot_wide;
    endcase
  end

  assign acc_result = acc_base + acc_addend;
  assign acc_clear  = ((state == S_TERMS) && (period == 4'd0) && (slot == 3'd0))
                   || ((state == S_SQUARE) && (count == 9'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_re_hold <= '0;
      t_im_hold <= '0;
      w_re_hold <= '0;
      num_re    <= '0;
      num_im    <= '0;
      den       <= '0;
      wide      <= '0;
    end else if (clear) begin
      t_re_hold <= '0;
      t_im_hold <= '0;
      w_re_hold <= '0;
      num_re    <= '0;
      num_im    <= '0;
      den       <= '0;
      wide      <= '0;
    end else begin
      if (dot_kind == KIND_T_RE) t_re_hold <= dot_sum[32:16];
      if (dot_kind == KIND_T_IM) t_im_hold <= dot_sum[32:16];
      if (dot_kind == KIND_W_RE) w_re_hold <= dot_sum[32:16];
      if (dot_kind == KIND_WIDE) wide <= acc_result;

      if (acc_clear) begin
        num_re <= '0;
        num_im <= '0;
        den    <= '0;
      end else begin
        if (dot_kind == KIND_NUM_RE) num_re <= acc_result[39:0];
        if (dot_kind == KIND_NUM_IM) num_im <= acc_result[39:0];
        if (dot_kind == KIND_DEN)    den    <= acc_result[39:0];
      end
    end
  end

  // ==========================================================================
  // Gain stores
  // ==========================================================================

  logic        store_gain;
  logic [31:0] store_value;
  logic        store_small;

  assign store_gain  = ((state == S_NORM) && (count == 9'd0) && den_small && !inverse_phase)
                    || ((state == S_GAIN) && (count == 9'd10));
  assign store_value = (state == S_NORM) ? gain_read : gain_new;
  assign store_small = within_floor(store_value[31:16]) && within_floor(store_value[15:0]);

  // ==========================================================================
  // Working gain arrays
  // ==========================================================================

  logic        advance;
  logic        rotate_read;
  logic        inverse_store;
  logic        b_shift;
  logic [35:0] b_in;
  logic        b_fill;
  logic        c_shift;
  logic [31:0] c_in;
  logic        c_fill;
  logic        c_copy;

  // Two rotations before the terms of receiver i bring g_(i+1) to the head,
  // one for receiver 0, whose array was filled in order
  assign advance       = !stop && !swap;
  assign rotate_read   = (state == S_TERMS)
                      && ((run_term && slot == 3'd6)
                       || (period == 4'd0 && (slot == 3'd0 || (slot == 3'd1 && receiver != 4'd0))));
  assign inverse_store = ((state == S_NORM) && (count == 9'd0) && den_small && inverse_phase)
                      || ((state == S_INVERSE) && (count == 9'd6));
  assign c_copy        = !stop && swap;

  always_comb begin
    b_shift = 1'b0;
    b_in    = gain_b[0];
    b_fill  = 1'b0;
    c_shift = 1'b0;
    c_in    = gain_c[0];
    c_fill  = 1'b0;
    if (advance) begin
      if (rotate_read) begin
        if (iteration[0]) begin
          c_shift = 1'b1;
        end else begin
          b_shift = 1'b1;
        end
      end
      if (store_gain) begin
        if (iteration[0]) begin
          b_shift = 1'b1;
          b_in    = {{2{store_value[31]}}, store_value[31:16], {2{store_value[15]}}, store_value[15:0]};
        end else begin
          c_shift = 1'b1;
          c_in    = store_value;
        end
      end
      if (state == S_ITER_END && small_all) begin
        if (iteration[0]) begin
          b_fill = 1'b1;
        end else begin
          c_fill = 1'b1;
        end
      end
      if (inverse_store) begin
        c_shift = 1'b1;
        b_shift = 1'b1;
        b_in    = (state == S_NORM) ? 36'd0 : {first_hold[17:0], scaled[17:0]};
      end
      if (state == S_FRAME_SEEK || (state == S_FRAME_VIS && count == 9'd2)) b_shift = 1'b1;
      if (state == S_FRAME_GAIN) c_shift = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_b <= '0;
      gain_c <= {12{GAIN_ONE}};
    end else if (clear) begin
      gain_b <= '0;
      gain_c <= {12{GAIN_ONE}};
    end else begin
      if (b_fill) begin
        gain_b <= {12{WIDE_ONE}};
      end else if (b_shift) begin
        gain_b <= {b_in, gain_b[11:1]};
      end
      if (c_copy) begin
        gain_c <= gain_kept;
      end else if (c_fill) begin
        gain_c <= {12{GAIN_ONE}};
      end else if (c_shift) begin
        gain_c <= {c_in, gain_c[11:1]};
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= S_IDLE;
      count            <= '0;
      slot             <= '0;
      period           <= '0;
      iteration        <= 5'd1;
      receiver         <= '0;
      inverse_phase    <= 1'b0;
      base             <= '0;
      pair_i           <= '0;
      pair_j           <= '0;
      inverse_head     <= '0;
      busy             <= 1'b0;
      solve_half       <= 1'b0;
      info             <= '0;
      lost             <= 1'b0;
      skip             <= 1'b0;
      floor_reset      <= 1'b0;
      keep             <= 1'b0;
      hzero            <= 1'b0;
      stall            <= 1'b0;
      exponent         <= '0;
      mag_or           <= '0;
      nonzero          <= 1'b0;
      small_all        <= 1'b0;
      cycle_count      <= '0;
      cycles_word      <= '0;
      solve_cycles     <= '0;
      overrun          <= 1'b0;
      skipped          <= 1'b0;
      stalled          <= 1'b0;
      frame_go         <= 1'b0;
      gain_kept        <= {12{GAIN_ONE}};
      kept_exponent    <= '0;
      kept_count_h     <= '0;
      kept_count_l     <= '0;
      nosolve          <= 1'b1;
      pending          <= 1'b0;
      pending_receiver <= '0;
      pending_re       <= '0;
      pending_im       <= '0;
      pending_lead     <= '0;
      gain_old         <= '0;
      d_hold           <= '0;
      m_hold           <= '0;
      v_re_hold        <= '0;
      v_im_hold        <= '0;
      first_hold       <= '0;
      second_hold      <= '0;
    end else if (clear) begin
      state            <= S_IDLE;
      count            <= '0;
      slot             <= '0;
      period           <= '0;
      iteration        <= 5'd1;
      receiver         <= '0;
      inverse_phase    <= 1'b0;
      base             <= '0;
      pair_i           <= '0;
      pair_j           <= '0;
      inverse_head     <= '0;
      busy             <= 1'b0;
      solve_half       <= 1'b0;
      info             <= '0;
      lost             <= 1'b0;
      skip             <= 1'b0;
      floor_reset      <= 1'b0;
      keep             <= 1'b0;
      hzero            <= 1'b0;
      stall            <= 1'b0;
      exponent         <= '0;
      mag_or           <= '0;
      nonzero          <= 1'b0;
      small_all        <= 1'b0;
      cycle_count      <= '0;
      cycles_word      <= '0;
      solve_cycles     <= '0;
      overrun          <= 1'b0;
      skipped          <= 1'b0;
      stalled          <= 1'b0;
      frame_go         <= 1'b0;
      gain_kept        <= {12{GAIN_ONE}};
      kept_exponent    <= '0;
      kept_count_h     <= '0;
      kept_count_l     <= '0;
      nosolve          <= 1'b1;
      pending          <= 1'b0;
      pending_receiver <= '0;
      pending_re       <= '0;
      pending_im       <= '0;
      pending_lead     <= '0;
      gain_old         <= '0;
      d_hold           <= '0;
      m_hold           <= '0;
      v_re_hold        <= '0;
      v_im_hold        <= '0;
      first_hold       <= '0;
      second_hold      <= '0;
    end else begin
      overrun  <= 1'b0;
      skipped  <= 1'b0;
      stalled  <= 1'b0;
      frame_go <= 1'b0;

      if (busy && cycle_count != 16'hFFFF) cycle_count <= cycle_count + 16'd1;

      if (state != S_TERMS) begin
        slot   <= '0;
        period <= '0;
      end

      if (store_gain) small_all <= small_all && store_small;

      // A swap that meets stop starts no solve, so stop holds the solver idle
      if (stop) begin
        state <= S_IDLE;
        busy  <= 1'b0;
      end else if (swap) begin
        overrun       <= busy;
        lost          <= busy;
        solve_half    <= swap_half;
        info          <= frame_info;
        busy          <= 1'b1;
        state         <= S_DIFF_SCAN;
        count         <= '0;
        iteration     <= 5'd1;
        receiver      <= '0;
        inverse_phase <= 1'b0;
        skip          <= 1'b0;
        floor_reset   <= 1'b0;
        keep          <= 1'b0;
        hzero         <= 1'b0;
        stall         <= 1'b0;
        exponent      <= '0;
        mag_or        <= '0;
        nonzero       <= 1'b0;
        small_all     <= 1'b1;
        pending       <= 1'b0;
        cycle_count   <= 16'd1;
      end else begin
        case (state)
          S_DIFF_SCAN, S_DIFF_WRITE: begin
            count <= count + 9'd1;
            if (count[0] && count >= 9'd3 && count <= 9'd265) begin
              v_re_hold <= high_word;
              v_im_hold <= low_word;
            end
            if (state == S_DIFF_SCAN) begin
              if (count[0] && count >= 9'd9 && count <= 9'd271) begin
                mag_or <= mag_or | diff_mag;
                if (wide != 62'sd0) nonzero <= 1'b1;
              end
              if (count == 9'd272) begin
                count <= '0;
                if (info.count_h == 16'd0 || info.count_l == 16'd0 || !nonzero) begin
                  skip          <= 1'b1;
                  inverse_phase <= 1'b1;
                  receiver      <= '0;
                  state         <= S_SQUARE;
                end else begin
                  exponent <= exponent_next;
                  state    <= S_DIFF_WRITE;
                end
              end
            end else begin
              if (!count[0] && count >= 9'd10 && count <= 9'd272 && !diff_done[0]) first_hold <= scaled[25:0];
              if (count == 9'd272) begin
                count     <= '0;
                iteration <= 5'd1;
                receiver  <= '0;
                small_all <= 1'b1;
                state     <= S_TERMS;
              end
            end
          end

          S_TERMS: begin
            if (slot == 3'd6) begin
              slot   <= '0;
              period <= period + 4'd1;
            end else begin
              slot <= slot + 3'd1;
            end
            if (read_term && slot == 3'd5) d_hold <= table_rdata_q;
            if (read_term && slot == 3'd6) m_hold <= table_rdata_q;
            if (period == 4'd12 && slot == 3'd3) begin
              count <= '0;
              state <= pending ? S_GAIN : S_NORM;
            end
          end

          S_NORM: begin
            if (count == 9'd0) begin
              if (!den_small) begin
                count <= 9'd1;
              end else if (inverse_phase) begin
                hzero <= 1'b1;
                count <= '0;
                if (receiver == 4'd11) begin
                  state <= S_PORT_WAIT;
                end else begin
                  receiver <= receiver + 4'd1;
                  state    <= S_SQUARE;
                end
              end else begin
                keep  <= 1'b1;
                count <= '0;
                if (receiver == 4'd11) begin
                  state <= S_ITER_END;
                end else begin
                  receiver <= receiver + 4'd1;
                  state    <= S_TERMS;
                end
              end
            end else begin
              // Divider started, the next receiver's terms run meanwhile
              count <= '0;
              if (inverse_phase) begin
                state <= S_DIVIDE;
              end else begin
                pending          <= 1'b1;
                pending_receiver <= receiver;
                pending_re       <= num_re;
                pending_im       <= num_im;
                pending_lead     <= lead;
                if (receiver == 4'd11) begin
                  state <= S_DIVIDE;
                end else begin
                  receiver <= receiver + 4'd1;
                  state    <= S_TERMS;
                end
              end
            end
          end

          S_DIVIDE: begin
            if (!div_busy) begin
              count <= '0;
              state <= inverse_phase ? S_INVERSE : S_GAIN;
            end
          end

          // The old gain is registered while the arrays hold still, which
          // keeps the receiver decode off the mean adder and floor test.
          S_GAIN: begin
            count    <= count + 9'd1;
            gain_old <= (pending_receiver != 4'd11) ? (iteration[0] ? gain_c[11] : b_tail) : gain_read;
            if (count == 9'd7) first_hold <= scaled[25:0];
            if (count == 9'd10) begin
              pending <= 1'b0;
              count   <= '0;
              state   <= (pending_receiver == 4'd11) ? S_ITER_END : S_NORM;
            end
          end

          S_ITER_END: begin
            count    <= '0;
            receiver <= '0;
            if (small_all) floor_reset <= 1'b1;
            if (iteration == 5'd16) begin
              inverse_phase <= 1'b1;
              state         <= S_SQUARE;
            end else begin
              iteration <= iteration + 5'd1;
              small_all <= 1'b1;
              state     <= S_TERMS;
            end
          end

          S_SQUARE: begin
            count <= count + 9'd1;
            if (count == 9'd4) begin
              count <= '0;
              state <= S_NORM;
            end
          end

          S_INVERSE: begin
            count <= count + 9'd1;
            if (count == 9'd5) first_hold <= scaled[25:0];
            if (count == 9'd6) begin
              count <= '0;
              if (receiver == 4'd11) begin
                state <= S_PORT_WAIT;
              end else begin
                receiver <= receiver + 4'd1;
                state    <= S_SQUARE;
              end
            end
          end

          S_PORT_WAIT: begin
            if (count == 9'd0) begin
              count <= 9'd1;
              if (port_busy) begin
                stall   <= 1'b1;
                stalled <= 1'b1;
              end
            end
            if (!port_busy) begin
              count        <= '0;
              base         <= '0;
              pair_i       <= 4'd0;
              pair_j       <= 4'd1;
              inverse_head <= '0;
              state        <= S_FRAME_SEEK;
            end
          end

          // Bring h_i to the head, hold it and step on to h_j
          S_FRAME_SEEK: begin
            inverse_head <= (inverse_head == 4'd11) ? 4'd0 : inverse_head + 4'd1;
            if (inverse_head == pair_i) begin
              d_hold <= {14'd0, gain_b[0][35:18]};
              m_hold <= {14'd0, gain_b[0][17:0]};
              count  <= '0;
              state  <= S_FRAME_VIS;
            end
          end

          S_FRAME_VIS: begin
            count <= count + 9'd1;
            if (count == 9'd2) inverse_head <= (inverse_head == 4'd11) ? 4'd0 : inverse_head + 4'd1;
            if (count == 9'd3) v_re_hold <= sky_word;
            if (count == 9'd4) v_im_hold <= sky_word;
            if (count == 9'd5) first_hold <= scaled[25:0];
            if (count == 9'd6) second_hold <= scaled[25:0];
            if (count == 9'd19) begin
              count <= '0;
              if (base == 7'd65) begin
                state <= S_FRAME_POWER;
              end else begin
                base <= base + 7'd1;
                if (pair_j == 4'd11) begin
                  pair_i <= pair_i + 4'd1;
                  pair_j <= pair_i + 4'd2;
                  state  <= S_FRAME_SEEK;
                end else begin
                  pair_j <= pair_j + 4'd1;
                end
              end
            end
          end

          S_FRAME_POWER: begin
            count <= count + 9'd1;
            if (count == 9'd14) begin
              count <= '0;
              state <= S_FRAME_GAIN;
            end
          end

          S_FRAME_GAIN: begin
            count <= count + 9'd1;
            if (count == 9'd11) begin
              count <= '0;
              state <= S_FRAME_HEAD;
            end
          end

          S_FRAME_HEAD: begin
            count <= count + 9'd1;
            if (count == 9'd15) begin
              count       <= '0;
              cycles_word <= cycles_now;
              state       <= S_FINISH;
            end
          end

          S_FINISH: begin
            frame_go     <= 1'b1;
            skipped      <= skip;
            busy         <= 1'b0;
            solve_cycles <= cycles_word;
            state        <= S_IDLE;
            if (!skip) begin
              gain_kept     <= gain_c;
              kept_exponent <= exponent;
              kept_count_h  <= info.count_h;
              kept_count_l  <= info.count_l;
              nosolve       <= 1'b0;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

endmodule
