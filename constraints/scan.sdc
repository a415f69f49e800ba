# ============================================================================
# scan.sdc -- scan shift and capture constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester pulses every clock pin at 20 MHz. The output clock divider is
# an ordinary register chain here, so no clock is generated on out_clk.
set test_period 50.0
create_clock -name clk      -period $test_period [get_ports clk]
create_clock -name rx_clk   -period $test_period [get_ports rx_clk]
create_clock -name spi_sclk -period $test_period [get_ports spi_sclk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan test selects the chain outputs at the pins and bypasses every reset
# synchronizer. scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Tester drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan inputs and outputs, 40% of the test period
# ----------------------------------------------------------------------------

set io_max [expr {0.4 * $test_period}]

set scan_inputs [get_ports {rx_data[*] scan_en}]
set_input_delay -clock clk -max $io_max $scan_inputs
set_input_delay -clock clk -min 0.0     $scan_inputs

set scan_outputs [get_ports {out_data[*] out_frame out_clk ctl_sync ctl_noise_on irq}]
set_output_delay -clock clk -max $io_max $scan_outputs
set_output_delay -clock clk -min 0.0     $scan_outputs

# The rx_clk and spi_sclk chains end on ctl_noise_high and ctl_load, which
# the tester strobes against their own clocks. Against clk, the crossing
# bounds below held a chain end that is also a holding register to 7.5 ns
# (r26: u_spi.write_data[15], -19.5 ns).
set_output_delay -clock rx_clk -max $io_max [get_ports ctl_noise_high]
set_output_delay -clock rx_clk -min 0.0     [get_ports ctl_noise_high]
set_output_delay -clock spi_sclk -max $io_max [get_ports ctl_load]
set_output_delay -clock spi_sclk -min 0.0     [get_ports ctl_load]

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max $io_max $spi_inputs
set_input_delay -clock spi_sclk -min 0.0     $spi_inputs

# spi_miso changes on the falling edge of spi_sclk, as in operation, so the
# tester strobes it against that edge
set_output_delay -clock spi_sclk -clock_fall -max $io_max [get_ports spi_miso]
set_output_delay -clock spi_sclk -clock_fall -min 0.0     [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The tester holds reset steady around every clock pulse, so the reset pin
# is bounded like a crossing and has no hold check
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] crossings.sdc]

