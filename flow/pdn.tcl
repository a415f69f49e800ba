# ============================================================================
# pdn.tcl -- core ring, straps, rails and SRAM supply grid
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# Ring on the top metals, fed by the 12 core supply pads. The TopMetal2
# sides stand 5 um apart, the kit's space beside lines over 5 um wide
# (TM2.bR), which its KLayout deck does not flag here.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
  -spacings {3.0 5.0} -core_offsets {6.0 6.0} -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Straps of 5 um left 1.71% of static drop on VDD at the workload's peak,
# over the 1.6% limit (r22), so they are 7 um wide
set strap_pitch 75.6
set strap_width 7.0
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 18.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 18.0 \
  -extend_to_core_ring
# The rails reach Metal5 through Metal4 stripes. Direct stacks from Metal1
# to TopMetal1 collide with the Metal5 stripes and leave whole rows open.
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch $strap_pitch -offset 37.8 \
  -extend_to_core_ring

# A rail end beyond the last Metal4 stripe is fed from one side only. In
# r24 the west ends carried the clock buffers' current at 1.36 of the
# derated limit, so every row end gets a Metal4 pair of its own.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list west [expr {[$box xMin] / double($dbu) - $core_x0}]]
  lappend row_ends [list east [expr {[$box xMax] / double($dbu) - $core_x0}]]
}

set end_width   1.2
set end_spacing 0.8
set end_inset   0.5
set end_stripes {}
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end side x
  if {$side eq "west"} {
    set end_offset [expr {$x + $end_inset + $end_width / 2}]
  } else {
    set end_offset [expr {$x - $end_inset - 2 * $end_width - $end_spacing}]
  }
  add_pdn_stripe -grid core -layer Metal4 -width $end_width -spacing $end_spacing \
    -pitch $strap_pitch -offset $end_offset -number_of_straps 1 -extend_to_core_ring
  lappend end_stripes [expr {$core_x0 + $end_offset}] \
    [expr {$core_x0 + $end_offset + $end_width + $end_spacing}]
}

# Metal5 stripes sit midway between two Metal1 rails
set row_height   3.78
set metal5_width 1.6
set metal5_space [expr {$row_height - $metal5_width}]
set metal5_shift [expr {$row_height / 2 - $metal5_width / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_space \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2 + $metal5_shift}] -extend_to_core_ring

# Halve the Metal5 pitch over the correlator array region, the densest
# logic. The first pair lies just below the region, over the rows between
# the bank block and the array, which otherwise reached Metal5 only 45 um
# higher (worst drop of r26 on both nets).
set array_region [$block findRegion array]
if {$array_region eq "NULL"} { error "the floorplan has no array region" }
set array_box [lindex [$array_region getBoundaries] 0]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set array_y0  [expr {[$array_box yMin] / double($dbu) - $core_y0}]
set array_y1  [expr {[$array_box yMax] / double($dbu) - $core_y0}]
set fine_offset [expr {floor($array_y0 / $strap_pitch) * $strap_pitch}]
set fine_count  [expr {int(floor(($array_y1 - $fine_offset) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_space \
  -pitch $strap_pitch -offset [expr {$fine_offset + $metal5_shift}] \
  -number_of_straps $fine_count -extend_to_core_ring

# Metal4 links over the rows between the bank block and the array. Those
# rows hold large clock buffers (sg13g2_buf_16 of up to 62 uW), and with one
# Metal4 stripe per net every 75.6 um their rails carried 1.65 (VDD) and
# 1.40 (VSS) of the derated limit in r26. There every stripe gets a link of
# the other net 0.8 um beside it, and a VDD and VSS pair stands midway
# between stripes, so that each net has a link about every 19 um. Links
# within 3 um of a row-end pair are left out.
set band_y0 0.0
for {set bank 0} {$bank < 8} {incr bank} {
  set sram [$block findInst u_long_acc.u_bank_$bank.u_mem]
  if {$sram eq "NULL"} { error "no bank SRAM u_long_acc.u_bank_$bank.u_mem" }
  set band_y0 [expr {max($band_y0, [[$sram getBBox] yMax] / double($dbu))}]
}
# The links end between the two rails above the first Metal5 pair
set band_y1 [expr {$core_y0 + $fine_offset + 2.5 * $row_height}]

set metal4  [[ord::get_db_tech] findLayer Metal4]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pair    [expr {$end_width + $end_spacing}]
set quarter [expr {$strap_pitch / 4}]
set links {}
for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + $strap_pitch}]} {
  lappend links VDD [expr {$x + $quarter}]
  lappend links VSS [expr {$x + $quarter + $pair}]
  lappend links VDD [expr {$x + 2 * $quarter + $pair}]
  lappend links VDD [expr {$x + 3 * $quarter}]
  lappend links VSS [expr {$x + 3 * $quarter + $pair}]
  lappend links VSS [expr {$x + 4 * $quarter + $pair}]
}

# pdngen cuts a stripe where it meets a routing obstruction, so a thin Metal4
# obstruction along each link outside the band keeps the link short. The
# obstructions are removed after pdngen.
set slot [expr {round(0.1 * $dbu)}]
set link_blocks {}
foreach {net x} $links {
  if {$x + $end_width / 2 > $core_x1} continue
  set near_end 0
  foreach end_x $end_stripes {
    if {abs($x - $end_x) < 3.0} { set near_end 1 }
  }
  if {$near_end} continue
  add_pdn_stripe -grid core -layer Metal4 -width $end_width -nets $net -pitch $strap_pitch \
    -offset [expr {$x - $core_x0}] -number_of_straps 1

  set center [expr {round($x * $dbu)}]
  foreach {y0 y1} [list $core_y0 $band_y0 $band_y1 $core_y1] {
    lappend link_blocks [odb::dbObstruction_create $block $metal4 [expr {$center - $slot}] \
      [expr {round($y0 * $dbu)}] [expr {$center + $slot}] [expr {round($y1 * $dbu)}]]
  }
}

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, VDD! below VDDARRAY! at the
# same x, so the Metal5 pitch must cross both parts.
# The core grid keeps only 5 um from the top of each SRAM. At 10 um the
# first rail above every SRAM lost half its Metal4 vias (PDN-0195), which
# gave the worst drop of r24.
define_pdn_grid -name sram -macro -cells $macros -halo {10.0 10.0 10.0 5.0} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach link_block $link_blocks { odb::dbObstruction_destroy $link_block }

# ----------------------------------------------------------------------------
# Strap ends
# ----------------------------------------------------------------------------

# With the pads connected, pdngen stops most TopMetal2 straps 2 um short of
# the west and east sides of the ring, so those pads fed the core mostly
# through the Metal5 stripe ends (1.26 of the derated limit in r24). Each
# strap is carried on to its own ring here, with a TopVia2 array, unless a
# shape of the other net lies within 3 um.
# An extension that would pass a shape of its own net closer than the
# TopMetal2 spacing (TM2.b, 2.0 um) is widened across the gap to join it.
# In r26 the VSS extension at y 407.6 um ran 0.3 um above the strap from
# the pad at the east side.
set tech      [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set clearance [expr {round(3.0 * $dbu)}]
set tm2_space [expr {round(2.0 * $dbu)}]
set strap_via [$block findVia via6_7_7000_7000_3_3_1960_1960]
if {$strap_via eq "NULL"} { error "no 7 x 7 um TopVia2 array among the grid's vias" }

# Distance between two boxes, zero where they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  return [expr {hypot($dx, $dy)}]
}

set joined 0
foreach name {VDD VSS} other {VSS VDD} {
  set net [$block findNet $name]
  set sides  {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set type  [$box getWireShapeType]
      if {$layer eq $topmetal1 && $type eq "RING" && [$box getDY] > [$box getDX]} {
        lappend sides [list [$box xMin] [$box xMax]]
      }
      if {$layer eq $topmetal2 && $type eq "STRIPE" && [$box getDX] > 1000 * $dbu} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set top_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[$via getTopLayer] eq $topmetal2} {
        lappend top_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set own {}
  set obstacles {}
  foreach shape_net [list $net [$block findNet $other]] {
    foreach swire [$shape_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $topmetal2} {
          set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$shape_net eq $net} { lappend own $shape } else { lappend obstacles $shape }
        }
      }
    }
  }

  set swire [lindex [$net getSWires] 0]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    foreach side $sides {
      lassign $side side_x0 side_x1
      if {$side_x1 < $x0} {
        set end_x0 $side_x0
        set end_x1 $x0
      } elseif {$side_x0 > $x1} {
        set end_x0 $x1
        set end_x1 $side_x1
      } else {
        continue
      }
      set end [list $end_x0 $y0 $end_x1 $y1]
      foreach shape $own {
        set gap [box_gap $end $shape]
        if {$gap == 0 || $gap >= $tm2_space} continue
        lassign $end ex0 ey0 ex1 ey1
        lassign $shape sx0 sy0 sx1 sy1
        set end [list $ex0 [expr {min($ey0, $sy1)}] $ex1 [expr {max($ey1, $sy0)}]]
      }

      set clear 1
      foreach shape $own {
        set gap [box_gap $end $shape]
        if {$gap > 0 && $gap < $tm2_space} { set clear 0 }
      }
      foreach obstacle $obstacles {
        if {[box_gap $end $obstacle] < $clearance} { set clear 0 }
      }
      if {!$clear} continue
      odb::dbSBox_create $swire $topmetal2 {*}$end STRIPE
      incr joined

      # A pad strap's via there joins the ring already
      set via_x [expr {($side_x0 + $side_x1) / 2}]
      set via_y [expr {($y0 + $y1) / 2}]
      set half  [expr {round(3.5 * $dbu)}]
      set free 1
      foreach top_via $top_vias {
        lassign $top_via vx0 vy0 vx1 vy1
        if {$vx0 < $via_x + $half && $vx1 > $via_x - $half && $vy0 < $via_y + $half && $vy1 > $via_y - $half} { set free 0 }
      }
      if {$free} { odb::dbSBox_create $swire $strap_via $via_x $via_y STRIPE }
    }
  }
}
puts "PDN strap ends joined to the ring: $joined"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin of a placed cell must be on VDD or VSS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} { incr open; puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {$open} { error "$open supply pins are not connected" }

write_db $::env(OUT_DB)
