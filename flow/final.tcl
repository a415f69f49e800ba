# ============================================================================
# final.tcl -- final database, netlist, DEF and parasitics
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
set block [ord::get_db_block]

global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5, ports included. Each signal port's pin
# is therefore drawn on its pad cell's own Metal5 pin, where the cell meets
# its bond pad, in place of the bond pad's TopMetal2. The bond pads stay,
# and the bonding list gives their centres.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pin NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} { set pin $iterm }
  }
  if {$pin eq "NULL"} { error "port [$bterm getName] reaches no pad cell" }
  set has_metal5 0
  foreach mpin [[$pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $metal5} { set has_metal5 1 }
    }
  }
  if {!$has_metal5} { error "pad pin of [$bterm getName] has no Metal5 shape" }

  # The pad pin is the same rectangle on every layer
  set rect [$pin getBBox]
  set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 {*}$shape
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "FINAL signal ports on Metal5 $moved"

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
