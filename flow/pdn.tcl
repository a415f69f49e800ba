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

# Ring on the top metals, fed by the 12 core supply pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
  -spacings {3.0 3.0} -core_offsets {6.0 6.0} -connect_to_pads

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
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end side x
  if {$side eq "west"} {
    set end_offset [expr {$x + $end_inset + $end_width / 2}]
  } else {
    set end_offset [expr {$x - $end_inset - 2 * $end_width - $end_spacing}]
  }
  add_pdn_stripe -grid core -layer Metal4 -width $end_width -spacing $end_spacing \
    -pitch $strap_pitch -offset $end_offset -number_of_straps 1 -extend_to_core_ring
}

# The rows between the east bank column and the frame buffer reach Metal4
# only through short pieces, and beside the clock buffers there their rails
# stayed at 1.015 of the derated limit with the row-end pairs alone (r24's
# grid rebuilt), so the Metal4 pitch is halved over the frame buffer's width
set frame [$block findInst u_out_port.u_frame_buffer.u_mem]
if {$frame eq "NULL"} { error "no frame buffer SRAM u_out_port.u_frame_buffer.u_mem" }
set frame_box [$frame getBBox]
set frame_x0  [expr {[$frame_box xMin] / double($dbu) - $core_x0}]
set frame_x1  [expr {[$frame_box xMax] / double($dbu) - $core_x0}]
set half_offset [expr {ceil($frame_x0 / $strap_pitch) * $strap_pitch}]
set half_count  [expr {int(floor(($frame_x1 - $half_offset) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch $strap_pitch -offset $half_offset \
  -number_of_straps $half_count -extend_to_core_ring

# Metal5 stripes sit midway between two Metal1 rails
set row_height   3.78
set metal5_width 1.6
set metal5_space [expr {$row_height - $metal5_width}]
set metal5_shift [expr {$row_height / 2 - $metal5_width / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_space \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2 + $metal5_shift}] -extend_to_core_ring

# Halve the Metal5 pitch over the correlator array region, the densest logic
set array_region [$block findRegion array]
if {$array_region eq "NULL"} { error "the floorplan has no array region" }
set array_box [lindex [$array_region getBoundaries] 0]
set array_y0  [expr {([$array_box yMin] - [$core yMin]) / double($dbu)}]
set array_y1  [expr {([$array_box yMax] - [$core yMin]) / double($dbu)}]
set fine_offset [expr {ceil($array_y0 / $strap_pitch) * $strap_pitch}]
set fine_count  [expr {int(floor(($array_y1 - $fine_offset) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_space \
  -pitch $strap_pitch -offset [expr {$fine_offset + $metal5_shift}] \
  -number_of_straps $fine_count -extend_to_core_ring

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

# ----------------------------------------------------------------------------
# Strap ends
# ----------------------------------------------------------------------------

# With the pads connected, pdngen stops most TopMetal2 straps 2 um short of
# the west and east sides of the ring, so those pads fed the core mostly
# through the Metal5 stripe ends (1.26 of the derated limit in r24). Each
# strap is carried on to its own ring here, with a TopVia2 array, unless a
# shape of the other net lies within 3 um.
set tech      [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set clearance [expr {round(3.0 * $dbu)}]
set strap_via [$block findVia via6_7_7000_7000_3_3_1960_1960]
if {$strap_via eq "NULL"} { error "no 7 x 7 um TopVia2 array among the grid's vias" }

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

  set obstacles {}
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal2} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
      set clear 1
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$ox0 < $end_x1 + $clearance && $ox1 > $end_x0 - $clearance &&
            $oy0 < $y1 + $clearance && $oy1 > $y0 - $clearance} { set clear 0 }
      }
      if {!$clear} continue
      odb::dbSBox_create $swire $topmetal2 $end_x0 $y0 $end_x1 $y1 STRIPE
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
