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

# Metal5 stripes sit midway between two Metal1 rails
set row_height   3.78
set metal5_width 1.6
set metal5_space [expr {$row_height - $metal5_width}]
set metal5_shift [expr {$row_height / 2 - $metal5_width / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_space \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2 + $metal5_shift}] -extend_to_core_ring

# Halve the Metal5 pitch over the correlator array region, the densest logic
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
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
# same x, so the Metal5 pitch must cross both parts
define_pdn_grid -name sram -macro -cells $macros -halo {10.0 10.0 10.0 10.0} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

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
