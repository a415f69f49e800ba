# ============================================================================
# erlcorr.toml -- sign-off configuration of the chip
# ============================================================================

include = ["signoff/erlcorr.limits.toml", "signoff/erlcorr.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/erlcorr/base/1_synth.v"
odb   = "build/stages/final.odb"
gds   = "build/stages/final.gds"

# Pad cells' Liberty beside the standard cells at each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

# The board's 10 pF lies above the output pads' own Liberty limit (2.1 pF,
# 1.2 ns slew at slow) and inside their tables (up to 15 pF)
[[timing.macro_pin]]
name   = ["u_pad_ctl_sync.u_cell/pad", "u_pad_ctl_noise_on.u_cell/pad",
          "u_pad_ctl_noise_high.u_cell/pad", "u_pad_ctl_load.u_cell/pad",
          "u_pad_out_clk.u_cell/pad", "u_pad_out_frame.u_cell/pad",
          "u_pad_out_data_0.u_cell/pad", "u_pad_out_data_1.u_cell/pad",
          "u_pad_out_data_2.u_cell/pad", "u_pad_out_data_3.u_cell/pad",
          "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad"]
reason = "board load of 10 pF, inside the pad's tables but above its Liberty limit"

# ----------------------------------------------------------------------------
# Power at the peak of the workload
# ----------------------------------------------------------------------------

# All receivers active, correlated noise high, the solver running and a
# drain in progress. The feed points at the core supply pads are in
# signoff/erlcorr.power.toml, rebuilt from the database on every run.
[power]
workload = "test=workload"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"

[[rebuilt]]
committed = "signoff/erlcorr.power.toml"
built     = "build/reports/power_sources.toml"

# ----------------------------------------------------------------------------
# Scan insertion
# ----------------------------------------------------------------------------

# The chains are stitched after synthesis. In operation both test inputs
# are low, and the outputs then carry the functional signals.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Scan test: the reset bypasses its synchronizers, and the tester holds it
# steady around every clock pulse
[[crossing]]
scheme = "other"
modes  = ["scan"]
from   = ["rst_n"]
reason = "in scan test every reset follows rst_n directly, and the tester changes it only between clock pulses"

# Scan test: the receiver inputs are driven by the tester against clk.
# The rx_clk and spi_sclk chain ends are strobed against their own clocks
# (scan.sdc), so they cross no clock.
[[crossing]]
scheme = "other"
modes  = ["scan"]
from   = ["rx_data"]
reason = "in scan test the tester drives rx_data, clk and rx_clk from one 20 MHz timing set"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.write_gray", "u_capture.read_gray", "u_capture.read_bin[3]",
          "u_spi.write_toggle", "u_spi.read_toggle"]
reason = "Gray pointers of the sample FIFO and the SPI request toggles, each into a two-stage synchronizer"

# The SPI domain has no free-running clock, so rst_n clears it directly
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi.*"]
reason = "spi_sclk runs only in a transaction; the interface requires rst_n to rise while spi_sclk is low, at least 50 ns before its next rising edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_regs.clear"]
reason = "the pad reset and the soft reset are released through reset synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.fifo_word"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_spi.write_addr", "u_spi.write_data", "u_spi.read_addr"]
reason = "request address and data are held from the toggle until the clk side has synchronized it"

[[crossing]]
scheme = "other"
from   = ["u_regs.read_data"]
to     = ["u_spi.shift"]
reason = "the read data is loaded within 10 core cycles (75 ns) of the 8th SPI clock and taken at the 16th, 800 ns later"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rx_data"]
to     = ["u_scan_head_*"]
reason = "rx_data[5:0] feed the falling-edge scan input registers at the heads of the six clk chains, which are read only in scan test"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules take over an hour on this die; a release of over
# 10,000 cells leaves them out as well
[decks]
extra_rules = false
