# ============================================================================
# final.tcl -- final database, netlist, DEF and parasitics
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
set block [ord::get_db_block]

global_connect
check_placement -verbose

# Sign-off holds the GDS to this database, so both are written from it
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# Netlist without the cells that have no logic
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_Filler* $name]} { lappend physical $name }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUT_NETLIST)
