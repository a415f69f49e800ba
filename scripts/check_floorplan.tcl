# ============================================================================
# check_floorplan.tcl -- placed design against the floorplan and scan targets
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
read_db $::env(DB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set errors 0

proc fail {message} { incr ::errors; puts "FAIL $message" }
proc um {value} { return [expr {$value / double($::dbu)}] }

set core [$block getCoreArea]
set die  [$block getDieArea]

# ----------------------------------------------------------------------------
# Die, core and utilization
# ----------------------------------------------------------------------------

if {[$die dx] != [$die dy] || [$core dx] != [$core dy]} { fail "die or core is not square" }

set flow_text [read [open $::env(PROJECT_ROOT)/flow/floorplan.tcl]]
if {![regexp {set utilization\s+0\.56\M} $flow_text]} { fail "the floorplan is not sized at 56% utilization" }

set cell_area  0.0
set macro_area 0.0
set scan_flops  0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_sdf* [$master getName]]} { incr scan_flops }
    if {[regexp {^sg13g2_df} [$master getName]]} { lappend plain_flops [$inst getName] }
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.3f (cells %.0f um2, SRAMs %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization < 0.50 || $utilization > 0.80} { fail [format "utilization %.3f outside 0.50 to 0.80" $utilization] }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

puts "scan flip-flops $scan_flops"
if {$scan_flops == 0} { fail "no scan flip-flops" }
if {[llength $plain_flops]} { fail "[llength $plain_flops] flip-flops without scan, e.g. [lindex $plain_flops 0]" }

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$signal_layers ne {Metal1 Metal5}} { fail "signal layers are $signal_layers, not Metal1 to Metal5" }
set config_text [read [open $::env(PROJECT_ROOT)/flow/config.mk]]
if {![regexp {MIN_ROUTING_LAYER\s*=\s*Metal1\M} $config_text] || ![regexp {MAX_ROUTING_LAYER\s*=\s*Metal5\M} $config_text]} {
  fail "flow/config.mk does not route signals on Metal1 to Metal5"
}
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
      fail "signal [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# SRAMs: orientation, rows, channels and keep-outs
# ----------------------------------------------------------------------------

set halo 10.0
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
  if {[$inst getOrient] ni {R0 MX}} { fail "[$inst getName] is oriented [$inst getOrient], not R0 or MX" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}
if {[llength $srams] != 10} { fail "[llength $srams] SRAMs, not 10" }

# Bank rows from the south: each pair faces one channel, lower row MX, upper R0
set banks {}
foreach inst $srams {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} { lappend banks $inst }
}
set rows [lsort -integer -unique [lmap inst $banks {[$inst getBBox] yMin}]]
if {[llength $rows] != 4} {
  fail "the eight banks stand in [llength $rows] rows, not 4"
} else {
  foreach y $rows index {0 1 2 3} {
    set in_row [lmap inst $banks {expr {[[$inst getBBox] yMin] == $y ? $inst : [continue]}}]
    if {[llength $in_row] != 2} { fail "bank row $index holds [llength $in_row] banks" }
    set want [expr {$index % 2 == 0 ? "MX" : "R0"}]
    set edges {}
    foreach inst $in_row {
      if {[$inst getOrient] ne $want} { fail "[$inst getName] in bank row $index is [$inst getOrient], not $want" }
      lappend edges [expr {abs([[$inst getBBox] xMin] - [$core xMin]) < 5 * $dbu ? "west" : \
                          (abs([$core xMax] - [[$inst getBBox] xMax]) < 5 * $dbu ? "east" : "inner")}]
    }
    if {[lsort $edges] ne {east west}} { fail "bank row $index is not against the west and east core edges" }
  }
  set height [[[lindex $banks 0] getBBox] getDY]
  foreach {lower upper} {0 1 2 3} {
    set channel [um [expr {[lindex $rows $upper] - [lindex $rows $lower] - $height}]]
    if {$channel < 80.0} { fail [format "channel between bank rows %d and %d is %.1f um, under 80" $lower $upper $channel] }
  }
  if {[lindex $rows 0] != [$core yMin]} { fail "bank row 0 is not on the south core edge" }
}

# No standard cell within the halo of an SRAM
set in_halo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo * $dbu && [$box xMin] < [$keep xMax] + $halo * $dbu &&
        [$box yMax] > [$keep yMin] - $halo * $dbu && [$box yMin] < [$keep yMax] + $halo * $dbu} {
      lappend in_halo "[$inst getName] near [$sram getName]"
    }
  }
}

if {[llength $in_halo]} { fail "[llength $in_halo] cells lie within the $halo um halo, e.g. [lrange $in_halo 0 1]" }

# ----------------------------------------------------------------------------
# Pad ring against the pad table of the specification
# ----------------------------------------------------------------------------

# Table rows: site, then the west (S to N), north (W to E), east (N to S)
# and south (E to W) entries
set expected {west {} north {} east {} south {}}
set spec [open $::env(PROJECT_ROOT)/doc/spec.rst]
set in_table 0
while {[gets $spec line] >= 0} {
  if {[string match "6.1 Pad ring*" $line]} { set in_table 1; continue }
  if {$in_table && [string match "6.2*" $line]} break
  if {$in_table && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> site w n e s]} {
    foreach side {west north east south} name [list $w $n $e $s] {
      regsub {^(\w+)\[(\d+)\]$} $name {\1_\2} name
      if {![string match u_pad_* $name]} { set name u_pad_$name }
      dict lappend expected $side $name
    }
  }
}
close $spec
foreach side {west north east south} {
  if {[llength [dict get $expected $side]] != 16} { fail "pad table of the specification has [llength [dict get $expected $side]] $side sites" }
}

set placed {west {} north {} east {} south {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || [string match *Corner* [[$inst getMaster] getName]]} continue
  if {[string match *Filler* [[$inst getMaster] getName]]} continue
  if {![regexp {^(u_pad_[A-Za-z0-9_]+?)[./]} [$inst getName] -> name]} { fail "pad [$inst getName] has no wrapper name"; continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die yMax] - $y}] north \
                      [expr {[$die xMax] - $x}] east [expr {$y - [$die yMin]}] south]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  set key [dict get [list west $y north $x east [expr {-$y}] south [expr {-$x}]] $side]
  dict lappend placed $side [list $key $name]
}
foreach side {west north east south} {
  set order [lmap item [lsort -integer -index 0 [dict get $placed $side]] {lindex $item 1}]
  if {$order ne [dict get $expected $side]} {
    fail "pads on the $side edge differ from the specification: $order"
  }
}

# Core-limited die: every pad row has filler left over
foreach side {west north east south} {
  if {[llength [dict get $placed $side]] * 80.0 >= [um [$die dx]] - 2 * (140.0 + 180.0)} {
    fail "the $side edge is pad-limited"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
if {[llength $open_supplies]} {
  fail "[llength $open_supplies] supply pins are unconnected, e.g. [lrange $open_supplies 0 3]"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} { fail "$name has no power grid" }
}

# Supply layers as the README lists them: Metal1 rails, Metal5 and the top
# metals, and the Metal4 straps that stand as a miss. Metal2 and Metal3
# carry only the cuts' landing pads of the via stacks.
set strap_width [expr {round(1.2 * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set straps 0
  set strap_length 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set where "([format %.3f [um [$box xMin]]], [format %.3f [um [$box yMin]]])"
      switch -- $layer {
        Metal1 {
          if {[$box getWireShapeType] ne "FOLLOWPIN"} { fail "$name has a Metal1 [$box getWireShapeType] shape at $where" }
        }
        Metal4 {
          if {[$box getDX] != $strap_width || [$box getDY] <= [$box getDX]} {
            fail "$name has a Metal4 shape at $where that is no upright 1.2 um strap"
          }
          incr straps
          incr strap_length [$box getDY]
        }
        Metal5 - TopMetal1 - TopMetal2 {}
        default { fail "$name has a wire on $layer at $where" }
      }
    }
  }
  puts "supply $name Metal4 straps $straps, [format %.1f [expr {[um $strap_length] / 1000.0}]] mm"
}

if {$errors} {
  puts "check_floorplan: $errors failures"
  exit 1
}
puts "check_floorplan: passed"
