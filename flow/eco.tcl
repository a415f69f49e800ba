# ============================================================================
# eco.tcl -- timing and antenna fixes on the routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]
set block [ord::get_db_block]

set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extracted parasitics reach the timer only through a SPEF. Without it the
# slack read +1.069 ns where sign-off found -1.170 ns (r22).
define_process_corner -ext_model_index 0 X
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/extracted.spef
  read_spef $::env(REPORT_DIR)/extracted.spef
}
extract_and_read
proc report_slack {label} {
  puts [format "ECO %s wns %.3f tns %.3f hold %.3f hold_slow %.3f" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}
report_slack before

# ----------------------------------------------------------------------------
# Nothing to mend
# ----------------------------------------------------------------------------

# A database with no hold or antenna miss passes unchanged. The router
# started afresh on a routed database here took the old wires as
# violations (825,179 in r21) and did not reduce them, so a change is
# made only when one is needed. Setup misses are reported and left: the
# ones seen so far lie inside the solver's products and need placement or
# RTL changes, which an ECO of buffers cannot give.
set antenna_nets [check_antennas -report_file $reports/antenna_before.rpt]
if {[worst_slack -min -corner fast] >= 0 && [worst_slack -min -corner slow] >= 0 && $antenna_nets == 0} {
  puts [format "ECO no change needed, setup misses left: wns %.3f ns" [worst_slack -max -corner slow]]
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold_paths.txt

  # The routed database as it came, since extraction drops the router's
  # patches from the one in memory (8,220 Metal2 area misses in r23)
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  exit 0
}
puts "ECO repairs: antenna nets $antenna_nets"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells may move: the rest is locked around the
# legalization and released after it. The fill cells go first, since a
# list that held them would point at deleted instances.
remove_fillers
set placed {}
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 0.05 -max_utilization 85
set_case_analysis 0 [get_ports scan_en]

foreach inst $placed { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
detailed_placement
foreach inst $placed { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }

# The router keeps the old wires of a net whose pins moved, and then
# stops on them as diagonal (DRT-1010), so those nets lose their wires
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# The router also stops on its own earlier wires to SRAM and pad pins,
# which stand off the track grid and come back from the database as
# diagonal jogs (DRT-1010 on 42 SRAM nets and one pad net in r21), so
# those nets are routed again in every round. The bond side of each pad
# stays as it is: with those nets cleared too, the router started from
# 825,179 violations and did not reduce them.
proc clear_off_grid_nets {} {
  set cleared 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {[llength [$net getBTerms]]} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
puts "ECO off-grid nets cleared [clear_off_grid_nets]"
puts "ECO changed cells $changed rerouted nets [dict size $rerouted]"
global_route -end_incremental

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes on the nets that the router left over the limit, then the router
# again, as the stock flow does. Jumpers are left out: a jumper cut into a
# routed net comes back as a diagonal wire that stops the router (r21).
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports/antenna_$round.rpt]} break
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
  clear_off_grid_nets
  detailed_route \
    -output_drc $reports/route_drc_$round.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Written before extraction, which drops the router's patches
write_db $::env(OUT_DB)

extract_and_read
report_slack after
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold_paths.txt
