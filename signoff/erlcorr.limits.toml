# erlcorr.limits.toml: the specification's sign-off limits

kind = "block"
kit  = "ihp-sg13g2"

# Planned size 30,000 standard cells; ceiling at twice that
cells = 60000

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ---------------------------------------------------------------------------
# Static drop and routing layers
# ---------------------------------------------------------------------------

# 2% at 1.25 times the workload's power is 1.6% at that power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["rx_clk"]
modes          = ["func"]
period_ns      = 22.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["out_clk"]
modes          = ["func"]
period_ns      = 30.0
uncertainty_ns = [0.05, 0.225]

# Scan shift at 20 MHz on every shift clock
[[timing.clock]]
name           = ["*"]
modes          = ["scan"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.225]

# ---------------------------------------------------------------------------
# Ports, functional mode
# ---------------------------------------------------------------------------

# Receiver bus, double data rate against the forwarded clock
[[timing.port]]
name       = ["rx_data"]
modes      = ["func"]
input_ns   = [1.0, 5.0]
both_edges = true
against    = "pin"
driver     = "sg13g2_buf_4"

# Output port against its forwarded clock
[[timing.port]]
name      = ["out_data", "out_frame"]
modes     = ["func"]
output_ns = [0.0, 13.5]
against   = "pin"
load_ff   = 10000

# Control outputs: 12 ns clock-to-output at a 7.5 ns period
[[timing.port]]
name      = ["ctl_*", "irq"]
modes     = ["func"]
output_ns = [0.0, -4.5]
against   = "pin"
load_ff   = 10000

# SPI at 40% of its period
[[timing.port]]
name      = ["spi_mosi", "spi_cs_n"]
modes     = ["func"]
input_pct = [0.0, 40.0]
against   = "pin"
driver    = "sg13g2_buf_4"

[[timing.port]]
name       = ["spi_miso"]
modes      = ["func"]
output_pct = [0.0, 40.0]
against    = "pin"
load_ff    = 10000

# Drivers and loads of every other port
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10000

# ---------------------------------------------------------------------------
# Ports, scan shift mode
# ---------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["scan"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
against    = "pin"
driver     = "sg13g2_buf_4"
load_ff    = 10000

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# Samples arrive without gaps in the sustained workload
[[goal]]
figure = "bench_dropped_samples"
max    = 0

# Sixteen solver iterations plus correction
[[goal]]
figure = "bench_solver_cycles"
max    = 30000

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# Square die at 56% starting utilization of the frozen netlist: core
# 1,723.68 um (57 x 30.24 um), pad ring, bond pads and seal ring give a
# 2,510 um side
[[goal]]
figure = "die_area_um2"
max    = 6300100
