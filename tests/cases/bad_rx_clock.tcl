# One receiver pin timed against the core clock
set_input_delay 2.0 -clock [get_clocks clk] [get_ports {rx_data[10]}]
