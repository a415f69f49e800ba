// ============================================================================
// spi_slave.sv -- SPI mode 0 slave with request toggles
// ============================================================================

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  // Requests to the clk domain, held from toggle to toggle
  output logic        write_toggle,
  output logic [6:0]  write_addr,
  output logic [31:0] write_data,
  output logic        read_toggle,
  output logic [6:0]  read_addr,
  input  logic [31:0] read_data
);

  logic        transfer_rst_n;
  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic [7:0]  command;
  logic [7:0]  command_next;
  logic        read_bits;
  logic        started_rst_n;
  logic        started;
  logic        armed;
  logic        accept;

  // Chip select high clears the transfer state, except in scan test
  assign transfer_rst_n = test_mode ? rst_n : (rst_n && !spi_cs_n);

  assign command_next = {shift[6:0], spi_mosi};

  // --------------------------------------------------------------------------
  // Bit counter and shift register
  // --------------------------------------------------------------------------

  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
      shift     <= '0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd15 && command[7]) begin
        shift <= read_data;
      end else begin
        shift <= {shift[30:0], spi_mosi};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transaction start after reset
  // --------------------------------------------------------------------------

  // A transaction already running when rst_n rises must have no effect, so
  // requests are armed only from the first edge of a transaction that
  // began with chip select high after the reset. started is cleared by
  // chip select alone and not by rst_n, to tell the two apart.
  assign started_rst_n = test_mode ? rst_n : !spi_cs_n;

  always_ff @(posedge spi_sclk or negedge started_rst_n) begin
    if (!started_rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!started) begin
      armed <= 1'b1;
    end
  end

  assign accept = armed || !started;

  // --------------------------------------------------------------------------
  // Command and request toggles
  // --------------------------------------------------------------------------

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      command      <= '0;
      read_toggle  <= 1'b0;
      read_addr    <= '0;
      write_toggle <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
    end else begin
      if (bit_count == 6'd7) begin
        command <= command_next;
        if (command_next[7] && accept) begin
          read_toggle <= !read_toggle;
          read_addr   <= command_next[6:0];
        end
      end
      if (bit_count == 6'd39 && !command[7] && accept) begin
        write_toggle <= !write_toggle;
        write_addr   <= command[6:0];
        write_data   <= {shift[30:0], spi_mosi};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data out
  // --------------------------------------------------------------------------

  assign read_bits = command[7] && bit_count >= 6'd16 && bit_count <= 6'd47;

  always_ff @(negedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= read_bits && shift[31];
    end
  end

endmodule
