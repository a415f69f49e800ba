# ============================================================================
# global_route.tcl -- global routing, repair and antenna diodes
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Tracks on the cells' pin grid
# ----------------------------------------------------------------------------

# The platform's tracks miss the 0.48 um site and 0.42 um pin grid, which
# costs the router pin access. Every signal layer gets both pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid ne "NULL"} { odb::dbTrackGrid_destroy $grid }
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal1 holds the cells' pins and rails, and Metal2 their access, so the
# lower layers keep part of their tracks free. Reductions of 0.8, 0.65 and
# 0.5 on Metal1 to Metal3 left local overflow that 50 rounds did not clear,
# and the router then took the trunk rule off clock nets (r18). These
# routed with no overflow at 19% of the capacity.
set_global_routing_layer_adjustment Metal1 0.50
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -clock Metal3-Metal5

set reports $::env(REPORT_DIR)
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "GRT before repair wns %.3f tns %.3f hold %.3f" [worst_slack -max -corner slow] \
  [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Repairs run on the routed estimates, and the incremental router then
# follows the legalized changes. Inside the incremental window every
# change is legalized on its own, which took over 15 minutes (r18).
source $::env(PROJECT_ROOT)/flow/array_group.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
# Margins of 20%: routed, the SRAM address pins and outputs and a few
# register outputs went past their limits at every corner (r22). A
# length limit of 300 um put 4,811 buffers on 2,519 nets and cost 0.26 ns.
repair_design -slew_margin 20 -cap_margin 20
update_array_group
global_route -start_incremental
detailed_placement -max_displacement $::legal_window
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80
# Routed and extracted, the hold at the frame buffer's inputs came out
# 0.17 ns below these estimates (r21). Their checks get 0.2 ns more hold
# uncertainty for this repair alone, which the sign-off constraints do not
# carry. A margin of 0.25 ns on every endpoint would have touched 9,127.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *CLK"]
set_clock_uncertainty -hold 0.25 $sram_clocks

# Placement estimates read the hold of the shadow registers behind the
# array's clock gates up to 0.28 ns better than extraction, and the global
# routes within 0.09 ns, because the estimates miss part of the gated
# branches' clock wire (r41). A register whose hold reads worse on the
# global routes than on the estimates gets the difference as extra hold
# uncertainty at its clock pin, for this repair alone.
estimate_parasitics -global_routing
set routed_slack {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.20] {
  lappend routed_slack [get_property $path endpoint] [get_property $path slack]
}
estimate_parasitics -placement
set hold_gaps {}
foreach {pin slack} $routed_slack {
  set cell [lindex [get_cells -quiet -of_objects $pin] 0]
  if {$cell eq "" || [string match RM_* [get_property $cell ref_name]] ||
      [string match *gcp* [get_property $cell ref_name]]} continue
  set clock_pin [lindex [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] 0]
  if {$clock_pin eq ""} continue
  set gap [expr {[get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack] - $slack}]
  set name [get_full_name $clock_pin]
  if {$gap > 0 && (![dict exists $hold_gaps $name] || [lindex [dict get $hold_gaps $name] 1] < $gap)} {
    dict set hold_gaps $name [list $clock_pin $gap]
  }
}
set gap_pins {}
dict for {name entry} $hold_gaps {
  lassign $entry pin gap
  lappend gap_pins $pin
  set_clock_uncertainty -hold [expr {0.05 + $gap}] $pin
}
puts [format "GRT registers with hold uncertainty from the global routes %d, largest %.3f ns" \
  [llength $gap_pins] [lindex [lsort -real [list 0 {*}[lmap entry [dict values $hold_gaps] {lindex $entry 1}]]] end]]

# On routed estimates the hold repair routes and legalizes every delay
# cell on its own, within 500 sites and 100 rows. Delay cells between two
# registers of a bank channel then found no site (DPL-0036 in r36 and
# r37), and with the channels released the legalization moved cells up to
# 189 um and left -5.27 ns of setup (r38). On placement estimates the
# repair places nothing itself: the delay cells join the channels that
# they serve, are legalized with the wide window, and the whole design is
# routed again.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.10 -max_utilization 80

# Sign-off's uncertainty again for the reports
unset_clock_uncertainty -hold $sram_clocks
if {[llength $gap_pins]} { unset_clock_uncertainty -hold $gap_pins }
set_case_analysis 0 [get_ports {scan_en test_mode}]
update_array_group
detailed_placement -max_displacement $::legal_window
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair_timing.rpt -verbose

# The delay cells join the array's full rows, and the legalization that
# makes room for them spreads the ring adders, whose nets gain up to
# 0.01 pF each: the worst setup on the global routes went from -0.020 to
# -0.508 ns (r42). Setup is repaired once more on the new routes, keeping
# every delay cell, and the changed cells are legalized and routed again.
estimate_parasitics -global_routing
puts [format "GRT after hold repair wns %.3f tns %.3f hold %.3f" [worst_slack -max -corner slow] \
  [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80 -skip_buffer_removal
set_case_analysis 0 [get_ports {scan_en test_mode}]
update_array_group
detailed_placement -max_displacement $::legal_window
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair_setup.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

remove_channel_groups
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# Decap over the array and the dump adder, fill elsewhere, before detailed
# routing so that the router sees them
source $::env(PROJECT_ROOT)/flow/decap.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set metrics [open $reports/metrics.txt w]
puts $metrics [format "wns_ns       %.3f" [worst_slack -max -corner slow]]
puts $metrics [format "tns_ns       %.3f" [total_negative_slack -max -corner slow]]
puts $metrics [format "hold_ns      %.3f" [worst_slack -min -corner fast]]
close $metrics
puts [exec cat $reports/metrics.txt]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

write_db $::env(OUT_DB)
