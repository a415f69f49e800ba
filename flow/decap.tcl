# ============================================================================
# decap.tcl -- decap cells over the array and the dump adder
# ============================================================================

# Decap and fill cells go in after global routing and repair, before
# detailed routing, and this file takes the place of the fill step there.
# Placed after detailed routing, decap cells broke the Metal1 spacing rule
# M1.b. Note that remove_fillers deletes decap cells as well.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set array_region [$block findRegion array]
if {$array_region eq "NULL"} { error "the floorplan has no array region" }
set array_box [lindex [$array_region getBoundaries] 0]
set decap_boxes [dict create array \
  [list [$array_box xMin] [$array_box yMin] [$array_box xMax] [$array_box yMax]]]

# The spine is the row span between the bank columns
set core [$block getCoreArea]
set spine_x0 [$core xMax]
set spine_x1 [$core xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
    set spine_x0 [expr {min($spine_x0, [$box xMin])}]
    set spine_x1 [expr {max($spine_x1, [$box xMax])}]
  }
}
if {$spine_x0 >= $spine_x1} { error "the floorplan has no spine rows" }

# Dump adder: the long accumulator's cells in the spine, with a margin
set margin [expr {round(10.0 * $dbu)}]
set adder_y0 [$core yMax]
set adder_y1 [$core yMin]
foreach inst [$block getInsts] {
  if {![string match u_long_acc.* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < $spine_x0 || $x > $spine_x1} continue
  set adder_y0 [expr {min($adder_y0, [$box yMin])}]
  set adder_y1 [expr {max($adder_y1, [$box yMax])}]
}
if {$adder_y0 >= $adder_y1} { error "no long accumulator cells in the spine" }
dict set decap_boxes spine [list $spine_x0 [expr {$adder_y0 - $margin}] \
  $spine_x1 [expr {$adder_y1 + $margin}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The fill placer takes decap cells (class CORE SPACER) for fill and would
# overlap them in a second call, so one call covers every gap. Outside the
# two regions each decap cell is then replaced by fill cells of its width.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

proc inside {box inst} {
  lassign $box x0 y0 x1 y1
  set cell [$inst getBBox]
  expr {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1}
}

# Per-cell capacitance from the kit's SPICE models (typical, 1.2 V, 25 C),
# since the Liberty gives none for these cells
set decap_farads {sg13g2_decap_4 17.9e-15 sg13g2_decap_8 35.5e-15}
set decap_fill   {sg13g2_decap_4 {sg13g2_fill_4} sg13g2_decap_8 {sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}}

set db       [ord::get_db]
set count    [dict create array 0 spine 0]
set farads   [dict create array 0.0 spine 0.0]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $decap_farads $master]} continue
  set kept 0
  dict for {name box} $decap_boxes {
    if {[inside $box $inst]} {
      dict incr count $name
      dict set farads $name [expr {[dict get $farads $name] + [dict get $decap_farads $master]}]
      set kept 1
      break
    }
  }
  if {$kept} continue

  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set prefix [$inst getName]
  odb::dbInst_destroy $inst
  set part 0
  foreach fill [dict get $decap_fill $master] {
    set fill_master [$db findMaster $fill]
    set cell [odb::dbInst_create $block $fill_master ${prefix}_fill_$part]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [$fill_master getWidth]}]
    incr part
  }
  incr replaced
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

dict for {name box} $decap_boxes {
  lassign $box x0 y0 x1 y1
  puts [format "DECAP %-6s %5d cells %8.1f pF  (%.1f %.1f) to (%.1f %.1f) um" $name \
    [dict get $count $name] [expr {[dict get $farads $name] * 1e12}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "DECAP replaced by fill outside the regions: $replaced cells"
