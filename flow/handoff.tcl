# ============================================================================
# handoff.tcl -- timing, parasitic and physical views of one corner
# ============================================================================

# One corner a session: with several loaded, the fast model would take the
# slow corner's clock-to-output
source $::env(PROJECT_ROOT)/flow/views.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $files $corner] cells pads sram

read_db $::env(IN_DB)
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram.lib }

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set out $::env(OUT_DIR)
file mkdir $out

# The constraints resolved to the final netlist, free of the project's
# helper procedures
if {$corner eq "typ"} { write_sdc -digits 4 $out/erlcorr_$mode.sdc }
if {$mode ne "func"} exit

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

# Each corner's SPEF is the one sign-off timed that corner with, with its
# own capacitance scaling and cut resistances
set spef $::env(SPEF)
if {![file isfile $spef]} { error "no sign-off parasitics for corner $corner: $spef" }
file copy -force $spef $out/erlcorr_$corner.spef
read_spef $out/erlcorr_$corner.spef
write_timing_model -library_name erlcorr_$corner -cell_name erlcorr $out/erlcorr_$corner.lib
if {$corner ne "typ"} exit

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap, tap and antenna cells carry no logic
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match sg13g2_decap_* [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "HANDOFF physical cells [join $physical {, }]"
write_verilog -remove_cells $physical $out/erlcorr.v
write_verilog -include_pwr_gnd $out/erlcorr_physical.v

# ----------------------------------------------------------------------------
# Abstract with the bond pads as pins
# ----------------------------------------------------------------------------

# The database draws signal ports on the pad cells' Metal5 and the core
# supplies on their straps. Assembly needs the bond pads, so every port is
# redrawn here on the top metal of its bond pads, in this session only.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set bond_pins 0
foreach bterm [$block getBTerms] {
  set bonds {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} { lappend bonds [[$iterm getInst] getBBox] }
  }
  if {![llength $bonds]} { error "port [$bterm getName] has no bond pad" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  foreach box $bonds {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr bond_pins
  }
}
puts "HANDOFF ports [llength [$block getBTerms]], bond pads as pins $bond_pins"
write_abstract_lef $out/erlcorr.lef
