# ============================================================================
# place.tcl -- global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
read_constraints
set_flow_dont_use

# One tie cell per load, near it. The scan chain ends stay as they are,
# since stitching finds them by name.
set chain_ends {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_scan_out_tie_* [$inst getName]]} { $inst setDoNotTouch 1; lappend chain_ends $inst }
}
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
foreach inst $chain_ends { $inst setDoNotTouch 0 }

# The fanout limit binds the repair inside timing-driven placement. No
# buffers go in before it: with the trees of repair_design -pre_placement in
# the netlist, its rebuffering aborts in the timer's required-time update
# (r24), and the trees were sized without parasitics anyway.
set_max_fanout 8 [current_design]

source $::env(PROJECT_ROOT)/flow/array_group.tcl
update_array_group

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Routability-driven as well. Timing-driven alone put its buffers in the
# east bank channels, and a global route after the repair stage (r24 power
# grid, ideal clocks) gave -3.87 ns there against -1.61 ns with both modes.
set density 0.60
global_placement -timing_driven -routability_driven -density $density \
  -pad_left 1 -pad_right 1

# New buffers and tie cells onto the supply nets
global_connect

write_db $::env(OUT_DB)
