# ============================================================================
# detail.tcl -- legal placement of the standard cells
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)

# Cells that global placement left over a bank or in another's channel
# go to the spine first
source $::env(PROJECT_ROOT)/flow/array_group.tcl
update_array_group

# No placement padding: the legalizer crashes checking it next to the
# array region's boundary
detailed_placement -max_displacement $::legal_window
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
