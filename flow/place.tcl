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

# Buffer the reset and enable trees first
set_max_fanout 8 [current_design]
repair_design -pre_placement

source $::env(PROJECT_ROOT)/flow/array_group.tcl
create_channel_groups
update_array_group

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Wirelength-driven. The timing-driven mode runs once no pre-placement
# trees are in the netlist (its rebuffering aborted in the timer's
# required-time update with them, r24), but with routability-driven mode
# as well it left 2,966 gcells of overflow after three rounds of global
# routing at the repair stage, against 1,457 for this placement of the same
# netlist, and the global route of r25 did not converge.
set density 0.60
global_placement -density $density -pad_left 1 -pad_right 1

# New buffers and tie cells onto the supply nets
global_connect

write_db $::env(OUT_DB)
