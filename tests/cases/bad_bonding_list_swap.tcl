# ============================================================================
# bad_bonding_list_swap.tcl -- two supply pads swapped on the south edge
# ============================================================================

# bonding_list must reject this: u_pad_vdd_s0 and u_pad_vss_s0 trade
# places, each with its bond pad, so both rows keep a consistent pad, bond
# pad and rail and only the pad table shows the swap

set block [ord::get_db_block]

set moved {}
foreach name {u_pad_vdd_s0.g_pad.u_cell u_pad_vss_s0.g_pad.u_cell} {
  set pad  [$block findInst $name]
  set bond [$block findInst IO_BOND_$name]
  lappend moved [list $pad $bond [$pad getLocation] [$bond getLocation]]
}

lassign $moved first second
foreach {to from} [list $first $second $second $first] {
  lassign $to pad bond
  lassign $from - - pad_at bond_at
  foreach inst [list $pad $bond] at [list $pad_at $bond_at] {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$at
    $inst setPlacementStatus $status
  }
}
