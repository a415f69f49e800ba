# ============================================================================
# bad_clock_tree.tcl -- a trunk net without its rule, another with a thin jog
# ============================================================================

# clock_tree must reject this: the first trunk net by name loses its
# non-default rule, and the second gets a 10 um Metal4 jog of minimum width
# at its driver

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunks [list [$net getName] $net] }
}
lassign [lsort -index 0 $trunks] bare thin

set bare [lindex $bare 1]
$bare setNonDefaultRule NULL

set thin [lindex $thin 1]
foreach iterm [$thin getITerms] {
  if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found x y }
}
set encoder [odb::dbWireEncoder]
if {[$thin getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $thin]
} else {
  $encoder append [$thin getWire]
}
$encoder newPath [$tech findLayer Metal4] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * [$block getDbUnitsPerMicron]}]
$encoder end
