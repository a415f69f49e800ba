// ============================================================================
// cal_sequencer.sv -- slots, Walsh sequence, dumps, frames and controls
// ============================================================================

module cal_sequencer
  import erlcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        clear_next,

  // Run control and settings from the register file
  input  logic        run,
  input  logic        quiet,
  input  logic [15:0] frame_dumps,
  input  logic [15:0] step,
  input  logic [31:0] pattern,
  input  logic [11:0] walsh,
  input  logic [47:0] walsh_index,
  input  logic        align,

  // Capture events
  input  logic        slip,
  input  logic        refill,

  output logic [1:0]  slot,
  output logic [11:0] walsh_flip,
  output logic        busy,
  output logic        stopping,

  // Dump that has just ended, valid with dump_edge
  output logic        dump_edge,
  output logic        dump_valid,
  output logic [1:0]  dump_phase,
  output logic        dump_accumulate,
  output logic        dump_first,
  output logic        dump_last,
  output frame_info_t frame_info,

  output logic        ctl_sync,
  output logic        ctl_noise_on,
  output logic        ctl_noise_high,
  output logic        ctl_load
);

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (slot == 2'd2) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence state of the current slot
  // --------------------------------------------------------------------------

  logic        active;
  logic [7:0]  dump_slot;
  logic [15:0] frame_dump;
  logic [7:0]  step_dump;
  logic [3:0]  pattern_index;
  logic [7:0]  walsh_count;
  logic [3:0]  walsh_step;
  logic [2:0]  stop_tail;

  // Settings in effect
  logic [15:0] frame_dumps_frame;
  logic [7:0]  dumps_per_step_frame;
  logic [7:0]  blank_dumps_frame;
  logic [31:0] pattern_frame;
  logic [7:0]  walsh_step_frame;
  logic [47:0] walsh_index_frame;

  // Settings clamped for the copy
  logic [15:0] frame_dumps_clamped;
  logic [7:0]  dumps_per_step_clamped;
  logic [7:0]  blank_dumps_clamped;
  logic [7:0]  walsh_step_clamped;

  assign frame_dumps_clamped    = (frame_dumps == 16'd0) ? 16'd1 : frame_dumps;
  assign dumps_per_step_clamped = (step[7:0] == 8'd0) ? 8'd1 : step[7:0];
  assign blank_dumps_clamped    = (step[15:8] >= dumps_per_step_clamped) ? dumps_per_step_clamped - 8'd1 : step[15:8];
  assign walsh_step_clamped     = (walsh[7:0] == 8'd0) ? 8'd1 : walsh[7:0];

  // --------------------------------------------------------------------------
  // Boundary flags, valid from cycle 1 of each slot
  // --------------------------------------------------------------------------

  logic [15:0] frame_dump_count;
  logic [7:0]  step_dump_count;
  logic [7:0]  walsh_slot_count;
  logic        last_slot_of_dump;
  logic        last_dump_of_frame;
  logic        last_dump_of_step;
  logic        last_slot_of_walsh;

  assign frame_dump_count = frame_dump + 16'd1;
  assign step_dump_count  = step_dump + 8'd1;
  assign walsh_slot_count = walsh_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot_of_dump  <= 1'b0;
      last_dump_of_frame <= 1'b0;
      last_dump_of_step  <= 1'b0;
      last_slot_of_walsh <= 1'b0;
    end else begin
      last_slot_of_dump  <= dump_slot == 8'd255;
      last_dump_of_frame <= frame_dump_count >= frame_dumps_frame;
      last_dump_of_step  <= step_dump_count >= dumps_per_step_frame;
      last_slot_of_walsh <= walsh_slot_count >= walsh_step_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Decisions for the next slot, taken in cycle 1
  // --------------------------------------------------------------------------

  logic stop_request;
  logic start_now;
  logic dump_end_now;
  logic stop_now;
  logic frame_end_now;
  logic new_frame_now;

  logic start_q;
  logic dump_end_q;
  logic stop_q;
  logic frame_end_q;
  logic step_end_q;
  logic walsh_end_q;
  logic new_frame_q;

  assign stop_request  = stopping || !run;
  assign start_now     = !active && !busy && run && quiet && !clear;
  assign dump_end_now  = active && last_slot_of_dump;
  assign stop_now      = dump_end_now && stop_request;
  assign frame_end_now = dump_end_now && last_dump_of_frame;
  assign new_frame_now = start_now || (frame_end_now && !stop_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q     <= 1'b0;
      dump_end_q  <= 1'b0;
      stop_q      <= 1'b0;
      frame_end_q <= 1'b0;
      step_end_q  <= 1'b0;
      walsh_end_q <= 1'b0;
      new_frame_q <= 1'b0;
    end else if (slot == 2'd1) begin
      start_q     <= start_now;
      dump_end_q  <= dump_end_now;
      stop_q      <= stop_now;
      frame_end_q <= frame_end_now;
      step_end_q  <= dump_end_now && last_dump_of_step;
      walsh_end_q <= last_slot_of_walsh;
      new_frame_q <= new_frame_now;
    end
  end

  // --------------------------------------------------------------------------
  // Walsh sign of the next slot and its delay line
  // --------------------------------------------------------------------------

  logic [3:0]  walsh_step_next;
  logic [47:0] walsh_index_next;
  logic [11:0] walsh_sign_next;
  logic [11:0] walsh_sign_pending;
  logic [11:0] walsh_history [15];
  logic [3:0]  walsh_delay;

  assign walsh_delay = walsh[11:8];

  always_comb begin
    walsh_index_next = new_frame_now ? walsh_index : walsh_index_frame;
    if (new_frame_now) begin
      walsh_step_next = 4'd0;
    end else if (last_slot_of_walsh) begin
      walsh_step_next = walsh_step + 4'd1;
    end else begin
      walsh_step_next = walsh_step;
    end
    for (int k = 0; k < 12; k++) begin
      walsh_sign_next[k] = ((active && !stop_now) || new_frame_now) && ^(walsh_index_next[4*k +: 4] & walsh_step_next);
    end
  end

  // Sign for the sample of slot n, WALSH_DELAY slots after the sign of n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walsh_sign_pending <= '0;
      walsh_flip         <= '0;
      for (int i = 0; i < 15; i++) begin
        walsh_history[i] <= '0;
      end
    end else if (clear) begin
      walsh_sign_pending <= '0;
      walsh_flip         <= '0;
      for (int i = 0; i < 15; i++) begin
        walsh_history[i] <= '0;
      end
    end else if (slot == 2'd1) begin
      walsh_sign_pending <= walsh_sign_next;
      if (walsh_delay == 4'd0) begin
        walsh_flip <= walsh_sign_next;
      end else begin
        walsh_flip <= walsh_history[walsh_delay - 4'd1];
      end
    end else if (slot == 2'd2) begin
      walsh_history[0] <= walsh_sign_pending;
      for (int i = 1; i < 15; i++) begin
        walsh_history[i] <= walsh_history[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dump, step, pattern and frame counters
  // --------------------------------------------------------------------------

  logic [1:0]  phase;
  logic        accumulate;
  logic [15:0] count_s;
  logic [15:0] count_h;
  logic [15:0] count_l;
  logic [15:0] count_m;
  logic [15:0] count_phase;
  logic [31:0] frame_number;
  logic        frame_slip;
  logic        frame_refill;
  logic        frame_align;

  assign phase      = pattern_frame[2*pattern_index +: 2];
  assign accumulate = step_dump >= blank_dumps_frame;

  always_comb begin
    case (phase)
      PH_SKY:  count_phase = count_s;
      PH_HIGH: count_phase = count_h;
      PH_LOW:  count_phase = count_l;
      default: count_phase = count_m;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active               <= 1'b0;
      stopping             <= 1'b0;
      stop_tail            <= '0;
      dump_slot            <= '0;
      frame_dump           <= '0;
      step_dump            <= '0;
      pattern_index        <= '0;
      walsh_count          <= '0;
      walsh_step           <= '0;
      frame_number         <= '0;
      frame_dumps_frame    <= 16'd1;
      dumps_per_step_frame <= 8'd1;
      blank_dumps_frame    <= '0;
      pattern_frame        <= '0;
      walsh_step_frame     <= 8'd1;
      walsh_index_frame    <= '0;
    end else if (clear) begin
      active               <= 1'b0;
      stopping             <= 1'b0;
      stop_tail            <= '0;
      dump_slot            <= '0;
      frame_dump           <= '0;
      step_dump            <= '0;
      pattern_index        <= '0;
      walsh_count          <= '0;
      walsh_step           <= '0;
    end else begin
      if (active && !run) begin
        stopping <= 1'b1;
      end
      if (stop_tail != 3'd0) begin
        stop_tail <= stop_tail - 3'd1;
      end

      if (slot == 2'd2) begin
        if (new_frame_q) begin
          active               <= 1'b1;
          stopping             <= 1'b0;
          dump_slot            <= '0;
          frame_dump           <= '0;
          step_dump            <= '0;
          pattern_index        <= '0;
          walsh_count          <= '0;
          walsh_step           <= '0;
          frame_number         <= start_q ? 32'd0 : frame_number + 32'd1;
          frame_dumps_frame    <= frame_dumps_clamped;
          dumps_per_step_frame <= dumps_per_step_clamped;
          blank_dumps_frame    <= blank_dumps_clamped;
          pattern_frame        <= pattern;
          walsh_step_frame     <= walsh_step_clamped;
          walsh_index_frame    <= walsh_index;
        end else if (stop_q) begin
          active        <= 1'b0;
          stopping      <= 1'b0;
          stop_tail     <= 3'd7;
          dump_slot     <= '0;
          frame_dump    <= '0;
          step_dump     <= '0;
          pattern_index <= '0;
          walsh_count   <= '0;
          walsh_step    <= '0;
        end else if (active) begin
          dump_slot <= dump_slot + 8'd1;
          if (dump_end_q) begin
            frame_dump <= frame_dump_count;
            if (step_end_q) begin
              step_dump     <= '0;
              pattern_index <= pattern_index + 4'd1;
            end else begin
              step_dump <= step_dump_count;
            end
          end
          if (walsh_end_q) begin
            walsh_count <= '0;
            walsh_step  <= walsh_step + 4'd1;
          end else begin
            walsh_count <= walsh_slot_count;
          end
        end
      end
    end
  end

  // The drain of the final dump starts a few cycles after the stop
  assign busy = active || stop_tail != 3'd0;

  // --------------------------------------------------------------------------
  // Dump attributes and per-phase counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_edge       <= 1'b0;
      dump_valid      <= 1'b0;
      dump_phase      <= '0;
      dump_accumulate <= 1'b0;
      dump_first      <= 1'b0;
      dump_last       <= 1'b0;
      count_s         <= '0;
      count_h         <= '0;
      count_l         <= '0;
      count_m         <= '0;
      frame_slip      <= 1'b0;
      frame_refill    <= 1'b0;
      frame_align     <= 1'b0;
      frame_info      <= '0;
    end else if (clear) begin
      dump_edge       <= 1'b0;
      dump_valid      <= 1'b0;
      dump_accumulate <= 1'b0;
      dump_first      <= 1'b0;
      dump_last       <= 1'b0;
      count_s         <= '0;
      count_h         <= '0;
      count_l         <= '0;
      count_m         <= '0;
      frame_slip      <= 1'b0;
      frame_refill    <= 1'b0;
      frame_align     <= 1'b0;
    end else begin
      dump_edge    <= 1'b0;
      frame_slip   <= frame_slip || slip;
      frame_refill <= frame_refill || refill;
      frame_align  <= frame_align || align;

      if (slot == 2'd2 && (start_q || dump_end_q)) begin
        dump_edge       <= 1'b1;
        dump_valid      <= dump_end_q;
        dump_phase      <= phase;
        dump_accumulate <= dump_end_q && accumulate;
        dump_first      <= dump_end_q && accumulate && count_phase == 16'd0;
        dump_last       <= frame_end_q && !stop_q;

        if (frame_end_q && !stop_q) begin
          frame_info.number      <= frame_number;
          frame_info.slip        <= frame_slip;
          frame_info.refill      <= frame_refill;
          frame_info.align       <= align || frame_align || frame_slip;
          frame_info.count_s     <= count_s + 16'((phase == PH_SKY) && accumulate);
          frame_info.count_h     <= count_h + 16'((phase == PH_HIGH) && accumulate);
          frame_info.count_l     <= count_l + 16'((phase == PH_LOW) && accumulate);
          frame_info.count_m     <= count_m + 16'((phase == PH_LOAD) && accumulate);
          frame_info.frame_dumps <= frame_dumps_frame;
          frame_info.step        <= {blank_dumps_frame, dumps_per_step_frame};
          frame_info.pattern     <= pattern_frame;
          frame_info.walsh       <= {walsh_delay, walsh_step_frame};
        end

        if (new_frame_q || stop_q) begin
          count_s      <= '0;
          count_h      <= '0;
          count_l      <= '0;
          count_m      <= '0;
          frame_slip   <= 1'b0;
          frame_refill <= 1'b0;
          frame_align  <= 1'b0;
        end else if (accumulate) begin
          case (phase)
            PH_SKY:  count_s <= count_s + 16'd1;
            PH_HIGH: count_h <= count_h + 16'd1;
            PH_LOW:  count_l <= count_l + 16'd1;
            default: count_m <= count_m + 16'd1;
          endcase
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Cleared one cycle ahead of the soft reset so that they fall at its first
  // slot boundary

  logic       active_next;
  logic [3:0] pattern_index_next;
  logic [31:0] pattern_next;
  logic [1:0] phase_next;
  logic [3:0] walsh_step_apply;

  always_comb begin
    active_next = new_frame_q || (active && !stop_q);
    if (new_frame_q) begin
      pattern_index_next = 4'd0;
      pattern_next       = pattern;
      walsh_step_apply   = 4'd0;
    end else begin
      pattern_index_next = step_end_q ? pattern_index + 4'd1 : pattern_index;
      pattern_next       = pattern_frame;
      walsh_step_apply   = walsh_end_q ? walsh_step + 4'd1 : walsh_step;
    end
    phase_next = pattern_next[2*pattern_index_next +: 2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_sync       <= 1'b0;
      ctl_noise_on   <= 1'b0;
      ctl_noise_high <= 1'b0;
      ctl_load       <= 1'b0;
    end else if (clear || clear_next) begin
      ctl_sync       <= 1'b0;
      ctl_noise_on   <= 1'b0;
      ctl_noise_high <= 1'b0;
      ctl_load       <= 1'b0;
    end else if (slot == 2'd2) begin
      ctl_sync <= active_next && walsh_step_apply == 4'd0;
      if (start_q || dump_end_q) begin
        ctl_noise_on   <= active_next && (phase_next == PH_HIGH || phase_next == PH_LOW);
        ctl_noise_high <= active_next && phase_next == PH_HIGH;
        ctl_load       <= active_next && phase_next == PH_LOAD;
      end
    end
  end

endmodule
