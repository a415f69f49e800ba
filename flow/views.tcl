# ============================================================================
# views.tcl -- kit views and corners for every stage
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Signals stay below the top metals, which carry the supply
set signal_layers {Metal1 Metal5}

proc read_physical_views {} {
  global kit platform macros
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
}

# Slow corner first: it is the one repaired and reported. The typical
# corner is loaded for its slew limits, which the bank SRAMs' address pins
# missed with only slow and fast loaded (r24).
proc read_timing_views {} {
  global kit macros
  define_corners slow typ fast
  set files {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  dict for {corner names} $files {
    lassign $names cells pads sram
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
    foreach macro $macros { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram.lib }
  }
}

proc set_parasitic_estimates {} {
  global platform
  source $platform/setRC.tcl
}

proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
}

proc load_stage {db} {
  global signal_layers
  read_db $db
  read_timing_views
  set_routing_layers -signal [join $signal_layers -]
  set_parasitic_estimates
}

# Pads, clock gates kept for the RTL, and cells the platform bars
proc set_flow_dont_use {} {
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}
