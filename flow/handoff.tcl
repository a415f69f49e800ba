# ============================================================================
# handoff.tcl -- abstract, timing model and parasitics of one corner
# ============================================================================

# One corner a session: with several loaded, the fast model would take the
# slow corner's clock-to-output
source $::env(PROJECT_ROOT)/flow/views.tcl
set corner $::env(CORNER)
set files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $files $corner] cells pads sram

read_db $::env(IN_DB)
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram.lib }

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set out $::env(OUT_DIR)
file mkdir $out
write_spef $out/erlcorr_$corner.spef
write_timing_model -library_name erlcorr_$corner -cell_name erlcorr $out/erlcorr_$corner.lib
if {$corner eq "typ"} { write_abstract_lef $out/erlcorr.lef }
