# ============================================================================
# port_margins.tcl -- smallest setup and hold margin at each port
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

set corner $::env(CORNER)
set files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $files $corner]} { error "unknown corner $corner" }
lassign [dict get $files $corner] cells pads sram
foreach file [list $::env(DB) $::env(SPEF)] {
  if {![file isfile $file]} { error "missing $file" }
}

read_db $::env(DB)
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram.lib }
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Ports held constant or timed by a bound alone are left out
set clock_ports [get_ports {clk rx_clk spi_sclk}]
set skipped [get_ports {rst_n test_mode scan_en}]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch -exact $clock_ports $port] >= 0 || [lsearch -exact $skipped $port] >= 0} continue
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} { set side -from } else { set side -to }
  set line "PORT $corner $name"
  foreach delay {max min} {
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    set slack none
    if {[llength $paths]} { set slack [format %.3f [get_property [lindex $paths 0] slack]] }
    append line " [expr {$delay eq "max" ? "setup" : "hold"}] $slack"
  }
  puts $line
}
