# ============================================================================
# bad_clock_tree_narrow.tcl -- a thin trunk segment away from any pin
# ============================================================================

# clock_tree must reject this: the first routed trunk net by name with
# pins over 40 um apart gets a 5 um Metal3 jog of minimum width halfway
# between its driver and its farthest load, outside its pins' cells

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc inside_pin_cell {net x y} {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} { lappend trunks [list [$net getName] $net] }
}

set chosen NULL
foreach entry [lsort -index 0 $trunks] {
  set net [lindex $entry 1]
  set driver {}
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found driver_x driver_y; set driver 1 }
  }
  if {$driver eq {}} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set gap [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$gap > $far} { set far $gap; set load_x $x; set load_y $y }
  }
  if {$far < 40 * $dbu} continue
  set x [expr {($driver_x + $load_x) / 2}]
  set y [expr {($driver_y + $load_y) / 2}]
  if {[inside_pin_cell $net $x $y] || [inside_pin_cell $net [expr {$x + 5 * $dbu}] $y]} continue
  set chosen $net
  break
}
if {$chosen eq "NULL"} { error "no routed trunk net with pins over 40 um apart" }
puts "CASE [$chosen getName] gets a minimum-width Metal3 jog at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"

set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 5 * $dbu}] $y
$encoder end
