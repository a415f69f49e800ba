# ============================================================================
# bad_floorplan.tcl -- swapped clock pads, a turned SRAM, a Metal3 strap
# ============================================================================

# check_floorplan must reject this: the clk and rx_clk pads trade places on
# the south edge, bank 0 loses its mirror, so its pins face the pads, and
# VDD gets a strap on Metal3

set block [ord::get_db_block]

set clk_pad    [$block findInst u_pad_clk.u_cell]
set rx_clk_pad [$block findInst u_pad_rx_clk.u_cell]
set clk_place    [$clk_pad getLocation]
set rx_clk_place [$rx_clk_pad getLocation]
foreach pad [list $clk_pad $rx_clk_pad] { $pad setPlacementStatus PLACED }
$clk_pad    setLocation {*}$rx_clk_place
$rx_clk_pad setLocation {*}$clk_place
foreach pad [list $clk_pad $rx_clk_pad] { $pad setPlacementStatus FIRM }

set bank [$block findInst u_long_acc.u_bank_0.u_mem]
set corner [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation {*}$corner
$bank setPlacementStatus FIRM

set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
set metal3   [[ord::get_db_tech] findLayer Metal3]
set core     [$block getCoreArea]
odb::dbSBox_create $vdd_wire $metal3 [$core xMin] [$core yMin] [expr {[$core xMin] + 2000}] [$core yMax] STRIPE
