# ============================================================================
# bad_bonding_list.tcl -- a missing bond pad and an unconnected one
# ============================================================================

# bonding_list must reject this: the bond pad of rx_clk is removed, and the
# bond pad of spi_sclk is taken off its net

set block [ord::get_db_block]

foreach {port action} {rx_clk remove spi_sclk disconnect} {
  foreach iterm [[$block findNet $port] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    if {$action eq "remove"} {
      odb::dbInst_destroy $inst
    } else {
      $iterm disconnect
    }
  }
}
