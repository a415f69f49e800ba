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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
proc report_slack {label} {
  puts [format "ECO %s wns %.3f tns %.3f hold %.3f hold_slow %.3f" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}
report_slack before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells may move: the rest is locked around the
# legalization and released after it
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
}

remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 0.05 -max_utilization 85
set_case_analysis 0 [get_ports scan_en]

foreach inst $placed { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
detailed_placement
foreach inst $placed { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
global_route -end_incremental

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $reports/antenna.rpt

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
report_slack after
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold_paths.txt

write_db $::env(OUT_DB)
