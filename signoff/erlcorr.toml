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
