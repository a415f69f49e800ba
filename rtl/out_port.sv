// ============================================================================
// out_port.sv -- frame buffer and nibble output port
// ============================================================================

module out_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Frame buffer writes from the solver
  input  logic        frame_write,
  input  logic [7:0]  frame_addr,
  input  logic [31:0] frame_wdata,
  input  logic        frame_go,
  output logic        port_busy,
  output logic        frame_sent,

  // Memory window, read data two cycles after the request
  input  logic        window_req,
  input  logic        window_write,
  input  logic [7:0]  window_addr,
  input  logic [31:0] window_wdata,
  output logic [31:0] window_rdata,

  output logic        out_clk,
  output logic [3:0]  out_data,
  output logic        out_frame
);

  localparam logic [7:0] LAST_WORD = 8'(erlcorr_pkg::FRAME_LEN - 1);

  // --------------------------------------------------------------------------
  // Output clock divider, Johnson counter
  // --------------------------------------------------------------------------

  logic [1:0] divider;
  logic       load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 2'b00;
    end else begin
      divider <= {divider[0], ~divider[1]};
    end
  end

  assign out_clk = divider[0];

  // First cycle after the rising edge of out_clk
  assign load = divider == 2'b01;

  // --------------------------------------------------------------------------
  // Frame buffer
  // --------------------------------------------------------------------------

  logic        port_read;
  logic [7:0]  port_addr;
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        read_pending;
  logic [31:0] read_word;

  assign mem_enable = port_read || frame_write || window_req;
  assign mem_write  = !port_read && (frame_write || (window_req && window_write));
  assign mem_addr   = port_read ? port_addr : (window_req ? window_addr : frame_addr);
  assign mem_wdata  = window_req ? window_wdata : frame_wdata;

  sram_1p_256x32 u_frame_buffer (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .addr       (mem_addr),
    .write_data (mem_wdata),
    .read_data  (mem_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_word    <= '0;
    end else begin
      read_pending <= mem_enable && !mem_write;
      if (read_pending) begin
        read_word <= mem_rdata;
      end
    end
  end

  assign window_rdata = read_word;

  // --------------------------------------------------------------------------
  // Send sequence
  // --------------------------------------------------------------------------

  logic        sending;
  logic        word_ready;
  logic        last_nibble_sent;
  logic [2:0]  nibble;
  logic [7:0]  word_addr;
  logic [31:0] word_shift;
  logic [31:0] nibble_source;
  logic        send_nibble;
  logic        send_end;

  assign nibble_source = (nibble == 3'd0) ? read_word : word_shift;
  assign send_nibble   = load && sending && word_ready && !last_nibble_sent;
  assign send_end      = load && sending && last_nibble_sent;

  // Registers on the SRAM inputs take a synchronous reset only
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      port_read <= 1'b0;
      port_addr <= '0;
    end else if (frame_go && !sending) begin
      port_read <= 1'b1;
      port_addr <= '0;
    end else if (send_nibble && nibble == 3'd0 && word_addr != LAST_WORD) begin
      port_read <= 1'b1;
      port_addr <= word_addr + 8'd1;
    end else begin
      port_read <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending          <= 1'b0;
      word_ready       <= 1'b0;
      last_nibble_sent <= 1'b0;
      nibble           <= '0;
      word_addr        <= '0;
      word_shift       <= '0;
      frame_sent       <= 1'b0;
    end else if (clear) begin
      sending          <= 1'b0;
      word_ready       <= 1'b0;
      last_nibble_sent <= 1'b0;
      nibble           <= '0;
      word_addr        <= '0;
      frame_sent       <= 1'b0;
    end else begin
      frame_sent <= 1'b0;

      if (frame_go && !sending) begin
        sending          <= 1'b1;
        word_ready       <= 1'b0;
        last_nibble_sent <= 1'b0;
        nibble           <= '0;
        word_addr        <= '0;
      end

      if (sending && read_pending) begin
        word_ready <= 1'b1;
      end

      if (send_nibble) begin
        word_shift <= {nibble_source[27:0], 4'd0};
        nibble     <= nibble + 3'd1;
        if (nibble == 3'd7) begin
          word_addr <= word_addr + 8'd1;
          if (word_addr == LAST_WORD) begin
            last_nibble_sent <= 1'b1;
          end
        end
      end

      if (send_end) begin
        sending    <= 1'b0;
        frame_sent <= 1'b1;
      end
    end
  end

  assign port_busy = sending;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  // A soft reset takes effect here only at a nibble boundary, so the
  // multicycle path to the pins holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_frame <= 1'b0;
    end else if (load) begin
      if (send_nibble && !clear) begin
        out_data  <= nibble_source[31:28];
        out_frame <= 1'b1;
      end else if (clear || !sending || send_end) begin
        out_data  <= '0;
        out_frame <= 1'b0;
      end
    end
  end

  boundary_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(load) || (out_data == $past(out_data) && out_frame == $past(out_frame))
  );

endmodule
