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

# The standard cells' Liberty is the platform's, as in synthesis and
# sign-off. The kit's newer release read 0.17 ns slower on r24's worst
# path, so the flow repaired against other delays than sign-off judged.
# Slow corner first: it is the one repaired and reported. The typical
# corner is loaded for its slew limits, which the bank SRAMs' address pins
# missed with only slow and fast loaded (r24).
proc read_timing_views {} {
  global kit platform macros
  define_corners slow typ fast
  set files {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  dict for {corner names} $files {
    lassign $names cells pads sram
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
    foreach macro $macros { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram.lib }
  }
}

# Per-um values of the extracted r24 layout at slow, where sign-off scales
# every capacitance by 1.12. Typical and fast take 1.00 and 0.88 of nominal,
# and a session with other corners gets the slow values.
# Metal4 and Metal5 use the capacitance of the long solver nets in the bank
# channels, whose coupling at minimum spacing the chip-wide means of 0.18 and
# 0.19 fF/um miss. Placement wires include 8% of routing detour and, in
# resistance, the vias of nets over 300 um.
proc set_parasitic_estimates {} {
  set layers {
    Metal1  0.69e-3  1.70e-4
    Metal2  0.44e-3  1.90e-4
    Metal3  0.44e-3  1.97e-4
    Metal4  0.44e-3  2.10e-4
    Metal5  0.44e-3  2.10e-4
  }
  set cuts {
    Via1     20.0e-3
    Via2     20.0e-3
    Via3     20.0e-3
    Via4     20.0e-3
    TopVia1   4.0e-3
    TopVia2   2.2e-3
  }
  set wires {
    signal  1.20e-3  2.15e-4
    clock   3.06e-3  1.66e-4
  }

  set scales {slow 1.000 typ 0.893 fast 0.786}

  foreach corner [get_scenes] {
    set scale 1.000
    if {[dict exists $scales $corner]} { set scale [dict get $scales $corner] }
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $cuts {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    foreach {kind resistance capacitance} $wires {
      set_wire_rc -corner $corner -$kind -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
  }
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
# The legalizer's default search of 500 sites and 100 rows is shorter than
# a bank row, so a cell that repair dropped over a bank or into a channel
# found no site (DPL-0036, first release attempts). Cells still take the
# nearest legal site.
set legal_window {1000 600}

proc set_flow_dont_use {} {
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}
