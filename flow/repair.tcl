# ============================================================================
# repair.tcl -- electrical and setup repair after placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
read_constraints
set_flow_dont_use
estimate_parasitics -placement

# Liberty's fanout limit binds sign-off as well
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# SRAM outputs
# ----------------------------------------------------------------------------

# The single-port SRAMs' outputs fan out to the solver and the output port,
# and the frame buffer's saw 105 fF against its 64 fF limit (r24). Each gets
# a buffer at its pin. The banks' outputs each drive one register beside the
# pin, with 0.1 ns or less of setup slack (r24), so they are left as they are.
set block [ord::get_db_block]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"] }
    }
    if {![llength $loads]} continue
    lassign [$iterm getAvgXY] found x y
    incr sram_buffers
    insert_buffer -load_pins [get_pins $loads] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name sram_out_$sram_buffers -net_name sram_out_net_$sram_buffers
  }
}
puts "REPAIR SRAM output buffers $sram_buffers"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable and test mode trees are built with both inputs free.
# Held at 0, as in operation, their nets are constants that repair_design
# leaves alone, and test_mode's pad then drove its whole net (2.4 ns of
# slew at sign-off, r22).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80

# repair_timing strings dozens of rebuffer cells in a row on some side
# paths (47 on one path of 0.12 ns each). Every rebuffer driven by another
# goes, then sizing alone repairs what is left.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
      break
    }
  }
}
puts "REPAIR chained rebuffers [llength $chained]"
if {[llength $chained]} { remove_buffers {*}[get_cells $chained] }
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80 -skip_buffering

# Repair buffers join no group by themselves
source $::env(PROJECT_ROOT)/flow/array_group.tcl
update_array_group

detailed_placement -max_displacement $::legal_window
estimate_parasitics -placement

# Legalization moves cells away from where repair sized them, and a few
# small gates then drive nets of 0.1 pF at over 1.3 ns of slew (r14, r15).
# Sizing alone left them, so this last pass may buffer, on the few
# endpoints that still fail, and the cells it adds are legalized.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80
update_array_group
detailed_placement -max_displacement $::legal_window
check_placement -verbose
estimate_parasitics -placement

# New buffers and tie cells onto the supply nets
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(REPORT_DIR)
file mkdir $reports

set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

set metrics [open $reports/metrics.txt w]
puts $metrics [format "wns_ns       %.3f" [worst_slack -max -corner slow]]
puts $metrics [format "tns_ns       %.3f" [total_negative_slack -max -corner slow]]
puts $metrics [format "hold_ns      %.3f" [worst_slack -min -corner fast]]
puts $metrics [format "cells        %d"   $cells]
puts $metrics [format "cell_area    %.0f" $cell_area]
puts $metrics [format "core_area    %.0f" $core_area]
puts $metrics [format "utilization  %.3f" $utilization]
close $metrics
puts [exec cat $reports/metrics.txt]

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

write_db $::env(OUT_DB)
