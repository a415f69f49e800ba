# ============================================================================
# cts.tcl -- clock trees, trunk rule and repair on propagated clocks
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
read_constraints
set_flow_dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Falling-edge flip-flops of rx_clk and spi_sclk get an inverter each
repair_clock_inverters

# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters
# take at most eight sinks. The tree builder finds no layout for its dummy
# loads here (CTS-0118), so it balances without them.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Fanout of the tree
# ----------------------------------------------------------------------------

# The builder gave the roots of some gated trees 16 loads, over the
# cells' fanout limit of 8 (r22). Such a net's loads are split in groups of
# eight, each behind a buffer of its own.
set split_index 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {[llength $loads] <= 8} continue
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    incr split_index
    set group [lrange $loads $first [expr {$first + 7}]]
    set location [[[[ord::get_db_block] findITerm [lindex $group 0]] getInst] getLocation]
    insert_buffer -load_pins [get_pins $group] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name clock_split_$split_index -net_name clock_split_net_$split_index
  }
}
puts "CTS fanout split buffers $split_index"

# ----------------------------------------------------------------------------
# Legal placement of the tree
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/array_group.tcl
update_array_group
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance of gated branches and SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder treats each clock gate and the SRAMs as sinks of their
# own, and left the shadow registers behind the gates 0.6 ns and the SRAM
# clock pins 1.2 ns ahead of the other registers (r17). Buffers in front
# of each gate and each SRAM clock pin bring their mean arrival to the
# median of the ungated registers.
proc is_clock_gate {inst} { string match sg13g2_slgcp* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }

# The clock gate above a clock pin, or NULL
proc gate_above {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} { return $inst }
    if {![is_repeater $inst]} { return NULL }
    set iterm [$inst findITerm A]
  }
}

proc core_clock_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {![dict exists $corners slow]} continue
    dict set found [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e9}]
  }
  return $found
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Lateness needed at each gate and SRAM clock pin, in ns
proc clock_deficits {} {
  set free {}
  set gated {}
  set deficits {}
  set arrivals [core_clock_arrivals]
  dict for {iterm arrival} $arrivals {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set deficits $iterm [expr {-$arrival}]
      continue
    }
    set gate [gate_above $iterm]
    if {$gate eq "NULL"} { lappend free $arrival } else { dict lappend gated [$gate findITerm CLK] $arrival }
  }
  set target [median $free]
  dict for {iterm arrival} $deficits { dict set deficits $iterm [expr {$target + $arrival}] }
  dict for {iterm arrivals} $gated {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set deficits $iterm [expr {$target - $mean}]
  }
  puts [format "BALANCE target %.3f ns over %d ungated registers" $target [llength $free]]
  return $deficits
}

set balance_index 0
proc delay_clock_pin {iterm count} {
  global balance_index block
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    incr balance_index
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell sg13g2_buf_2 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_balance_$balance_index -net_name clock_balance_net_$balance_index
  }
}

# One buffer a round at every pin still more than 0.08 ns early, about
# half a buffer's delay. The delay of a buffer here depends on the pin's
# load, so a count from a fixed delay put one SRAM clock pin 0.4 ns late
# (r20), and one from the first buffer's gain left the SRAMs 0.7 ns early.
for {set round 1} {$round <= 12} {incr round} {
  set inserted 0
  dict for {iterm deficit} [clock_deficits] {
    if {$deficit < 0.08} continue
    delay_clock_pin $iterm 1
    incr inserted
  }
  puts "BALANCE round $round buffers $inserted"
  if {$inserted == 0} break
  estimate_parasitics -placement
}
set left [lsort -real [dict values [clock_deficits]]]
puts [format "BALANCE remaining deficits %.3f to %.3f ns" [lindex $left 0] [lindex $left end]]
update_array_group
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Twice the minimum width and spacing of each signal layer, for the
# mission's life. Leaf nets, which reach flip-flop or SRAM clock pins, keep
# the default rule.
create_ndr -name clock_trunk \
  -width   {Metal1 0.32 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
  -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set trunk_rule [$block findNonDefaultRule clock_trunk]

# Clock nets from each clock pad's core side, through repeaters and gates
proc clock_nets {} {
  set queue {}
  foreach port {clk rx_clk spi_sclk} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isPad]} continue
      lappend queue [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_repeater $inst] && !([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} continue
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
      }
    }
  }
  return [dict keys $found]
}

proc drives_clock_sink {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    if {![is_repeater $inst] && ![is_clock_gate $inst]} { return 1 }
  }
  return 0
}

set trunks 0
set leaves 0
foreach net [clock_nets] {
  $net setSigType CLOCK
  if {[drives_clock_sink $net]} {
    incr leaves
    continue
  }
  $net setNonDefaultRule $trunk_rule
  incr trunks
}
puts "CTS trunk nets $trunks leaf nets $leaves"

# ----------------------------------------------------------------------------
# Repair on propagated clocks
# ----------------------------------------------------------------------------

set_max_fanout 8 [current_design]

# Shift paths get hold repair only with the scan enable free
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 0.10 -max_utilization 80
set_case_analysis 0 [get_ports {scan_en test_mode}]

update_array_group
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(REPORT_DIR)
file mkdir $reports

set metrics [open $reports/metrics.txt w]
puts $metrics [format "wns_ns       %.3f" [worst_slack -max -corner slow]]
puts $metrics [format "tns_ns       %.3f" [total_negative_slack -max -corner slow]]
puts $metrics [format "hold_ns      %.3f" [worst_slack -min -corner fast]]
puts $metrics [format "hold_slow_ns %.3f" [worst_slack -min -corner slow]]
puts $metrics [format "trunk_nets   %d"   $trunks]
close $metrics
puts [exec cat $reports/metrics.txt]

report_clock_skew -setup -corner slow -digits 3 > $reports/skew.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

write_db $::env(OUT_DB)
