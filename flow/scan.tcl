# ============================================================================
# scan.tcl -- scan flip-flops in place of plain ones
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)

# Before the power grid, since scan_replace fails on a database with one
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match sg13g2_sdf* [$master getName]]} { incr scan } elseif {[string match sg13g2_df* [$master getName]]} { incr plain }
}
puts "SCAN scan_flops $scan plain_flops $plain"

write_db $::env(OUT_DB)
