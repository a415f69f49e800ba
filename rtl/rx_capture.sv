// ============================================================================
// rx_capture.sv -- DDR sample capture and sample FIFO
// ============================================================================

module rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [23:0] rx_data,

  input  logic [1:0]  slot,
  input  logic [11:0] walsh_flip,

  output logic [47:0] sample,
  output logic        sample_valid,
  output logic        slip,
  output logic        refill
);

  // --------------------------------------------------------------------------
  // Capture, rx_clk domain
  // --------------------------------------------------------------------------

  logic [23:0] sign_capture;
  logic [47:0] rx_word;
  logic [47:0] word_next;
  logic        word_valid;

  always_ff @(negedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      sign_capture <= '0;
    end else begin
      sign_capture <= rx_data;
    end
  end

  // Receiver k as {I sign, I magnitude, Q sign, Q magnitude}
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      word_next[4*k+3] = sign_capture[2*k];
      word_next[4*k+2] = rx_data[2*k];
      word_next[4*k+1] = sign_capture[2*k+1];
      word_next[4*k]   = rx_data[2*k+1];
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_word    <= '0;
      word_valid <= 1'b0;
    end else begin
      rx_word    <= word_next;
      word_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write side
  // --------------------------------------------------------------------------

  logic [48:0] fifo_word [8];
  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_rx;
  logic        overflow_pending;
  logic        fifo_full;

  sync_2ff #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  assign fifo_full      = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign write_bin_next = write_bin + 4'd1;

  // A dropped word marks the next word written
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_bin        <= '0;
      write_gray       <= '0;
      overflow_pending <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        fifo_word[i] <= '0;
      end
    end else if (word_valid) begin
      if (fifo_full) begin
        overflow_pending <= 1'b1;
      end else begin
        fifo_word[write_bin[2:0]] <= {overflow_pending, rx_word};
        write_bin                 <= write_bin_next;
        write_gray                <= write_bin_next ^ (write_bin_next >> 1);
        overflow_pending          <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // FIFO read side, clk domain
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    READ_WAIT,
    READ_RUN,
    READ_DISCARD
  } read_state_t;

  read_state_t read_state;
  logic [3:0]  write_gray_clk;
  logic [3:0]  write_bin_clk;
  logic [3:0]  read_bin;
  logic [3:0]  read_bin_next;
  logic [3:0]  fill;
  logic [48:0] head;
  logic [47:0] flip_mask;
  logic        pop;

  sync_2ff #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  assign write_bin_clk = write_gray_clk ^ (write_gray_clk >> 1) ^ (write_gray_clk >> 2) ^ (write_gray_clk >> 3);
  assign fill = write_bin_clk - read_bin;
  assign head = fifo_word[read_bin[2:0]];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      flip_mask[4*k+3] = walsh_flip[k];
      flip_mask[4*k+2] = 1'b0;
      flip_mask[4*k+1] = walsh_flip[k];
      flip_mask[4*k]   = 1'b0;
    end
  end

  // One pop per slot in cycle 2, or one per cycle while discarding
  always_comb begin
    pop = 1'b0;
    if (!clear) begin
      if (read_state == READ_DISCARD) begin
        pop = fill > 4'd4;
      end else if (slot == 2'd2) begin
        if (read_state == READ_RUN) begin
          pop = fill != 4'd0;
        end else begin
          pop = fill >= 4'd4;
        end
      end
    end
  end

  assign read_bin_next = pop ? read_bin + 4'd1 : read_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state   <= READ_WAIT;
      sample       <= '0;
      sample_valid <= 1'b0;
      slip         <= 1'b0;
      refill       <= 1'b0;
    end else if (clear) begin
      read_state   <= READ_WAIT;
      sample_valid <= 1'b0;
      slip         <= 1'b0;
      refill       <= 1'b0;
    end else begin
      slip   <= 1'b0;
      refill <= 1'b0;

      if (read_state == READ_DISCARD && !pop) begin
        read_state <= READ_WAIT;
      end

      if (slot == 2'd2) begin
        sample_valid <= 1'b0;
        refill       <= 1'b1;

        // Empty slot while running
        if (read_state == READ_RUN && !pop) begin
          slip       <= 1'b1;
          read_state <= READ_WAIT;
        end

        // Popped word, flagged after an overflow
        if (read_state != READ_DISCARD && pop) begin
          if (head[48]) begin
            slip       <= 1'b1;
            read_state <= READ_DISCARD;
          end else begin
            sample       <= head[47:0] ^ flip_mask;
            sample_valid <= 1'b1;
            refill       <= 1'b0;
            read_state   <= READ_RUN;
          end
        end
      end
    end
  end

endmodule
