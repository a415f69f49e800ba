// ============================================================================
// reg_file.sv -- host registers, memory window and interrupt
// ============================================================================

module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot,

  // SPI requests
  input  logic        write_toggle,
  input  logic [6:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_toggle,
  input  logic [6:0]  read_addr,
  output logic [31:0] read_data,

  // Control and settings
  output logic        clear,
  output logic        clear_next,
  output logic        run,
  output logic [15:0] frame_dumps,
  output logic [15:0] step,
  output logic [31:0] pattern,
  output logic [11:0] walsh,
  output logic [47:0] walsh_index,
  output logic        align,

  // Unit state and events
  input  logic        sequencer_busy,
  input  logic        quiet,
  input  logic        slip,
  input  logic        overrun,
  input  logic        skipped,
  input  logic        stalled,
  input  logic        frame_sent,
  input  logic [15:0] solve_cycles,
  output logic [15:0] slip_count,
  output logic [15:0] overrun_count,
  output logic        irq,

  // Memory window, read data two cycles after the request
  output logic        window_req_bank,
  output logic        window_req_table,
  output logic        window_req_frame,
  output logic        window_write,
  output logic [3:0]  window_mem,
  output logic [7:0]  window_addr,
  output logic [31:0] window_wdata,
  input  logic [31:0] bank_rdata,
  input  logic [31:0] table_rdata,
  input  logic [31:0] frame_rdata
);

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN      = 7'h03;
  localparam logic [6:0] ADDR_FRAME_DUMPS = 7'h04;
  localparam logic [6:0] ADDR_STEP        = 7'h05;
  localparam logic [6:0] ADDR_PATTERN     = 7'h06;
  localparam logic [6:0] ADDR_WALSH       = 7'h07;
  localparam logic [6:0] ADDR_WALSH_INDEX0 = 7'h08;
  localparam logic [6:0] ADDR_WALSH_INDEX1 = 7'h09;
  localparam logic [6:0] ADDR_SLIPS       = 7'h0A;
  localparam logic [6:0] ADDR_ERRORS      = 7'h0B;
  localparam logic [6:0] ADDR_FRAMES      = 7'h0C;
  localparam logic [6:0] ADDR_MEM_ADDR    = 7'h0D;
  localparam logic [6:0] ADDR_MEM_DATA    = 7'h0E;
  localparam logic [6:0] ADDR_SOLVER      = 7'h0F;

  localparam logic [31:0] CHIP_ID = 32'h45524C31;

  // --------------------------------------------------------------------------
  // Request synchronizers
  // --------------------------------------------------------------------------

  logic write_sync;
  logic read_sync;
  logic write_seen;
  logic read_seen;
  logic write_event;
  logic read_event;

  sync_2ff #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({write_toggle, read_toggle}),
    .q     ({write_sync, read_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen  <= 1'b0;
    end else begin
      write_seen <= write_sync;
      read_seen  <= read_sync;
    end
  end

  assign write_event = write_sync != write_seen;
  assign read_event  = read_sync != read_seen;

  // --------------------------------------------------------------------------
  // Soft reset
  // --------------------------------------------------------------------------

  logic       srst_pending;
  logic [4:0] clear_count;
  logic       srst_write;

  assign srst_write = write_event && write_addr == ADDR_CTRL && write_data[1];
  assign clear_next = srst_pending && slot == 2'd2;

  // Clear lasts 18 cycles from cycle 0 of a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srst_pending <= 1'b0;
      clear        <= 1'b0;
      clear_count  <= '0;
    end else begin
      if (srst_write && !clear) begin
        srst_pending <= 1'b1;
      end
      if (clear_next) begin
        srst_pending <= 1'b0;
        clear        <= 1'b1;
        clear_count  <= 5'd17;
      end else if (clear) begin
        if (clear_count == 5'd0) begin
          clear <= 1'b0;
        end else begin
          clear_count <= clear_count - 5'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status events, counters and interrupt
  // --------------------------------------------------------------------------

  logic        idle;
  logic        overrun_seen;
  logic        skipped_seen;
  logic        stalled_seen;
  logic        overrun_event;
  logic        skipped_event;
  logic        stalled_event;
  logic        window_error;
  logic [6:1]  status_bits;
  logic [6:1]  status_set;
  logic [6:1]  status_w1c;
  logic [6:1]  irq_enable;
  logic [15:0] stall_count;
  logic [31:0] frame_count;

  assign idle = !run && !sequencer_busy && quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen <= 1'b0;
      skipped_seen <= 1'b0;
      stalled_seen <= 1'b0;
    end else begin
      overrun_seen <= overrun;
      skipped_seen <= skipped;
      stalled_seen <= stalled;
    end
  end

  assign overrun_event = overrun && !overrun_seen;
  assign skipped_event = skipped && !skipped_seen;
  assign stalled_event = stalled && !stalled_seen;

  assign status_set = {frame_sent, stalled_event, window_error, skipped_event, overrun_event, slip};
  assign status_w1c = (write_event && write_addr == ADDR_STATUS) ? write_data[6:1] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_bits   <= '0;
      align         <= 1'b0;
      slip_count    <= '0;
      overrun_count <= '0;
      stall_count   <= '0;
      frame_count   <= '0;
      irq           <= 1'b0;
    end else begin
      status_bits <= (status_bits & ~status_w1c) | status_set;

      if (slip) begin
        align <= 1'b1;
      end else if (write_event && write_addr == ADDR_WALSH) begin
        align <= 1'b0;
      end

      if (slip && slip_count != 16'hFFFF) begin
        slip_count <= slip_count + 16'd1;
      end
      if (overrun_event && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (stalled_event && stall_count != 16'hFFFF) begin
        stall_count <= stall_count + 16'd1;
      end
      if (frame_sent && frame_count != 32'hFFFFFFFF) begin
        frame_count <= frame_count + 32'd1;
      end

      irq <= |(status_bits & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic [11:0] mem_addr;
  logic        window_access;
  logic        window_read;
  logic        window_open;

  assign window_access = (write_event && write_addr == ADDR_MEM_DATA) || (read_event && read_addr == ADDR_MEM_DATA);
  assign window_read   = read_event && read_addr == ADDR_MEM_DATA;
  assign window_open   = idle && mem_addr[11:8] <= 4'd9;
  assign window_error  = window_access && !idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      irq_enable  <= '0;
      frame_dumps <= 16'h002C;
      step        <= 16'h0103;
      pattern     <= 32'h84848484;
      walsh       <= 12'h010;
      walsh_index <= 48'hCBA9_87654321;
      mem_addr    <= '0;
    end else begin
      if (srst_write || srst_pending || clear) begin
        run <= 1'b0;
      end else if (write_event && write_addr == ADDR_CTRL) begin
        run <= write_data[0];
      end

      if (write_event) begin
        case (write_addr)
          ADDR_IRQ_EN:       irq_enable          <= write_data[6:1];
          ADDR_FRAME_DUMPS:  frame_dumps         <= write_data[15:0];
          ADDR_STEP:         step                <= write_data[15:0];
          ADDR_PATTERN:      pattern             <= write_data;
          ADDR_WALSH:        walsh               <= write_data[11:0];
          ADDR_WALSH_INDEX0: walsh_index[31:0]   <= write_data;
          ADDR_WALSH_INDEX1: walsh_index[47:32]  <= write_data[15:0];
          ADDR_MEM_ADDR:     mem_addr            <= write_data[11:0];
          default: ;
        endcase
      end

      if (window_access) begin
        mem_addr[7:0] <= mem_addr[7:0] + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory window requests
  // --------------------------------------------------------------------------

  // Registers on the SRAM inputs take a synchronous reset only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_req_bank  <= 1'b0;
      window_req_table <= 1'b0;
      window_req_frame <= 1'b0;
      window_write     <= 1'b0;
      window_mem       <= '0;
      window_addr      <= '0;
      window_wdata     <= '0;
    end else begin
      window_req_bank  <= window_access && window_open && !mem_addr[11];
      window_req_table <= window_access && window_open && mem_addr[11:8] == 4'd8;
      window_req_frame <= window_access && window_open && mem_addr[11:8] == 4'd9;
      if (window_access) begin
        window_write <= !window_read;
        window_mem   <= mem_addr[11:8];
        window_addr  <= mem_addr[7:0];
        window_wdata <= write_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic [2:0]  window_read_pipe;
  logic [31:0] window_rdata;

  always_comb begin
    if (window_mem[3]) begin
      window_rdata = window_mem[0] ? frame_rdata : table_rdata;
    end else begin
      window_rdata = bank_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read_pipe <= '0;
      read_data        <= '0;
    end else begin
      window_read_pipe <= {window_read_pipe[1:0], window_read && window_open};

      if (window_read_pipe[2]) begin
        read_data <= window_rdata;
      end else if (read_event) begin
        case (read_addr)
          ADDR_ID:           read_data <= CHIP_ID;
          ADDR_CTRL:         read_data <= {30'd0, srst_pending || clear, run};
          ADDR_STATUS:       read_data <= {24'd0, align, status_bits, idle};
          ADDR_IRQ_EN:       read_data <= {25'd0, irq_enable, 1'b0};
          ADDR_FRAME_DUMPS:  read_data <= {16'd0, frame_dumps};
          ADDR_STEP:         read_data <= {16'd0, step};
          ADDR_PATTERN:      read_data <= pattern;
          ADDR_WALSH:        read_data <= {20'd0, walsh};
          ADDR_WALSH_INDEX0: read_data <= walsh_index[31:0];
          ADDR_WALSH_INDEX1: read_data <= {16'd0, walsh_index[47:32]};
          ADDR_SLIPS:        read_data <= {16'd0, slip_count};
          ADDR_ERRORS:       read_data <= {stall_count, overrun_count};
          ADDR_FRAMES:       read_data <= frame_count;
          ADDR_MEM_ADDR:     read_data <= {20'd0, mem_addr};
          ADDR_SOLVER:       read_data <= {16'd0, solve_cycles};
          default:           read_data <= '0;
        endcase
      end
    end
  end

endmodule
