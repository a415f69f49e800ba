# ============================================================================
# crossings.sdc -- bounds on clock crossings and asynchronous inputs
# ============================================================================

# Every crossing below ends in a synchronizer or in a holding register that
# is read only after a synchronized handshake. Each gets a data-path bound
# of one core period and no hold check, as the two clocks have no phase
# relation.

set crossing_bound 7.5

# ----------------------------------------------------------------------------
# Sample FIFO, rx_clk to clk and back
# ----------------------------------------------------------------------------

# Write pointer in Gray code into the clk-side synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_capture.write_gray*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_capture.write_gray*}] -to [get_clocks clk]

# FIFO words are read only once the synchronized write pointer has passed them
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_capture.fifo_word*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_capture.fifo_word*}] -to [get_clocks clk]

# Read pointer in Gray code into the rx_clk-side synchronizer (synthesis
# shares its top bit with the binary count)
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_capture.read_gray* u_capture.read_bin*}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_cells {u_capture.read_gray* u_capture.read_bin*}] -to [get_clocks rx_clk]

# ----------------------------------------------------------------------------
# Host interface, spi_sclk to clk and back
# ----------------------------------------------------------------------------

# Request toggles into the synchronizer, and the address and data that they
# hold still until the clk side has seen the toggle
set spi_requests [get_cells {u_spi.write_toggle* u_spi.read_toggle*
                             u_spi.write_addr* u_spi.write_data* u_spi.read_addr*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $spi_requests -to [get_clocks clk]
set_false_path -hold -from $spi_requests -to [get_clocks clk]

# Read-data holding register, loaded within 10 core cycles of the 8th
# rising edge and taken into the shift register at the 16th
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_regs.read_data*}] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_cells {u_regs.read_data*}] -to [get_clocks spi_sclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The soft reset enters the rx_clk domain through the asynchronous input of
# its reset synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_regs.clear$*}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_cells {u_regs.clear$*}] -to [get_clocks rx_clk]
