# ============================================================================
# func.sdc -- functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 7.5   [get_ports clk]
create_clock -name rx_clk   -period 22.5  [get_ports rx_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Forwarded output clock, clk / 4 from the Johnson counter in the output
# port. It is defined on the port, after the pad, so that the data on
# out_data and out_frame counts from the edge that leaves the chip and the
# tree builder never sees a clock on the divider's own output.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 \
  [get_ports out_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Receiver samples, rx_clk
# ----------------------------------------------------------------------------

# Double data rate: the sign bit follows the rising edge and the magnitude
# bit the falling edge, each valid from 5.0 ns after its edge until 1.0 ns
# after the next one
set rx_inputs [get_ports {rx_data[*]}]
set_input_delay -clock rx_clk -max 5.0 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs
set_input_delay -clock rx_clk -clock_fall -max 5.0 -add_delay $rx_inputs
set_input_delay -clock rx_clk -clock_fall -min 1.0 -add_delay $rx_inputs

# ----------------------------------------------------------------------------
# Output port, out_clk
# ----------------------------------------------------------------------------

set port_outputs [get_ports {out_data[*] out_frame}]
set_output_delay -clock out_clk -max 13.5 $port_outputs
set_output_delay -clock out_clk -min 0.0  $port_outputs

# The boundary registers load only in the clk cycle after the rising edge of
# out_clk, so data launched there has three core cycles to the next rising
# edge, and the data held at that edge changes no sooner than one core cycle
# after it. The assertion boundary_stable in the output port checks this
# in every testbench run.
set boundary [get_cells {u_out_port.out_data* u_out_port.out_frame*}]
set_multicycle_path -setup 3 -start -from $boundary -to $port_outputs
set_multicycle_path -hold  3 -start -from $boundary -to $port_outputs

# ----------------------------------------------------------------------------
# Receiver controls and interrupt, clk
# ----------------------------------------------------------------------------

set control_outputs [get_ports {ctl_* irq}]
set_output_delay -clock clk -max -4.5 $control_outputs
set_output_delay -clock clk -min 0.0  $control_outputs

# ----------------------------------------------------------------------------
# Host interface, spi_sclk
# ----------------------------------------------------------------------------

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0  $spi_inputs

set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Mode and reset
# ----------------------------------------------------------------------------

# Operation holds test_mode and scan_en low. This takes the scan chain ends
# off the output pins and the reset bypass out of the synchronizers.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The scan data inputs keep their setup checks whatever scan_en is, so the
# scan inputs on rx_data[7:0] reach the chain heads from rx_clk. The six
# clk chains start at a falling-edge register beside each pad, which is
# read only in scan test. These paths are bounded like the other
# crossings, each from its own pin. The rx_clk chain starts at a capture
# register of another receiver pin, and a bound from every pin made the
# crossing check read that pin's own capture path as asynchronous (r46).
# The heads are found from each pad through the buffers that the flow may
# add, because the stitch picks them by placement, and the rx_clk and
# spi_sclk heads exist only once it has run.
proc scan_input_heads {index} {
  set heads {}
  set drivers [get_pins "u_pad_rx_data_$index.u_cell/p2c"]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[get_property $load lib_pin_name] eq "SCD" || [string match u_scan_head_* [get_full_name $cell]]} {
        lappend heads $load
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $heads
}
for {set index 0} {$index < 8} {incr index} {
  set scan_port [get_ports "rx_data\[$index\]"]
  set scan_heads [scan_input_heads $index]
  if {![llength $scan_heads]} continue
  set_max_delay 7.5 -ignore_clock_latency -from $scan_port -to $scan_heads
  set_false_path -hold -from $scan_port -to $scan_heads
}

# The reset has no timing relation to any clock in operation. It is bounded
# like a crossing, into the registers, and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] crossings.sdc]
