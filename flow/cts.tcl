# ============================================================================
# cts.tcl -- clock trees, trunk rule and repair on propagated clocks
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
read_constraints
set_flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters
# take at most eight sinks. The tree builder finds no layout for its dummy
# loads here (CTS-0118), so it balances without them. Each falling-edge
# group keeps its one inverter from synthesis, which the builder takes as a
# sink with a tree of its own below.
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

proc is_clock_gate {inst} { string match sg13g2_slgcp* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc is_inverter {inst} { string match sg13g2_inv_* [[$inst getMaster] getName] }
proc pin_of {iterm} { sta::find_pin [$iterm getName] }
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# The buffer-free origin of a clock net: a pad, gate or inverter
proc tree_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------------
# Leaves far from their buffer
# ----------------------------------------------------------------------------

# The builder hung u_long_acc.bank_write_en[1] on a buffer 680 um away,
# which gave it 244 ps of clock slew at the typical corner (r24). A
# register pin over 200 um from its buffer moves to the nearest leaf net
# of the same tree that has room for it and is at most half as far.
# Clock gates stay, because their branches are balanced below.
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} { set leaf 0 }
  }
  if {$leaf} { dict lappend leaf_nets [tree_root $net] [list $net [$driver getInst]] }
}

set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set root [tree_root $net]
  if {![dict exists $leaf_nets $root]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
    if {[distance $inst [$driver getInst]] > 200 * $dbu} { lappend far_sinks [list $iterm $root [$driver getInst]] }
  }
}

set moved_sinks 0
foreach entry $far_sinks {
  lassign $entry iterm root driver
  set best NULL
  set best_distance [expr {[distance [$iterm getInst] $driver] / 2}]
  foreach other [dict get $leaf_nets $root] {
    lassign $other other_net other_driver
    if {[llength [$other_net getITerms]] > 8} continue
    set gap [distance [$iterm getInst] $other_driver]
    if {$gap < $best_distance} { set best $other_net; set best_distance $gap }
  }
  if {$best eq "NULL"} continue
  puts [format "CTS %s moves from %s to %s, %.0f um from its buffer" [$iterm getName] [[$iterm getNet] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  $iterm disconnect
  $iterm connect $best
  incr moved_sinks
}
puts "CTS far sinks moved $moved_sinks"

# ----------------------------------------------------------------------------
# Fanout of the tree
# ----------------------------------------------------------------------------

# The builder gave the roots of four gated trees 16 loads, over the cells'
# fanout limit of 8 (r24). Such a net's loads are split in two groups by
# position, each behind a buffer of its own. The pins are found by their
# exact names, because get_pins reads the escaped brackets of the builder's
# buffer names as patterns and found none (r24).
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] <= 8} continue
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
    incr split_index
    insert_buffer -load_pins [lmap load $group {pin_of [lindex $load 2]}] -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name clock_split_$split_index -net_name clock_split_net_$split_index
  }
}
puts "CTS fanout split buffers $split_index"

# ----------------------------------------------------------------------------
# Legal placement of the tree
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/array_group.tcl
update_array_group
detailed_placement -max_displacement $::legal_window

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals by branch
# ----------------------------------------------------------------------------

# The clock gate or inverter above a clock pin, or NULL
proc branch_above {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_clock_gate $inst] || [is_inverter $inst]} { return $inst }
    if {![is_buffer $inst]} { return NULL }
    set iterm [$inst findITerm A]
  }
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Per clock: the median of the registers outside any branch, in ns, and
# the arrivals below each branch's input pin and at each SRAM clock pin
proc clock_branches {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ni {clk rx_clk spi_sclk}} continue
    set free {}
    set branches {}
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set arrival [expr {[dict get $corners slow] * 1e9}]
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend branches $iterm $arrival
        continue
      }
      set branch [branch_above $iterm]
      if {$branch eq "NULL"} {
        lappend free $arrival
      } else {
        set input [expr {[is_clock_gate $branch] ? [$branch findITerm CLK] : [$branch findITerm A]}]
        dict lappend branches $input $arrival
      }
    }
    dict set found $clock [list [median $free] [llength $free] $branches]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Inverted branches
# ----------------------------------------------------------------------------

# A falling-edge register's clock leaves the pad 0.66 ns later than a
# rising one's at the slow corner, because the input pads fall slower than
# they rise. With an inverter at each leaf, the six scan heads of clk came
# 0.9 ns and the falling-edge capture registers of rx_data 0.7 ns after
# the mean of the other registers (r24). Each inverter therefore moves up
# its tree to the first net early enough for its registers, with 0.15 ns
# to spare for the longer route, and the balance below makes up the rest.
# An inverter fed by the pad itself is placed beside the root buffer,
# where the pad's route ends, and a buffer beside its loads repeats the
# long route that follows.
proc fall_arrival {iterm} { get_property [pin_of $iterm] arrival_max_fall }

set retapped 0
set rooted {}
dict for {clock entry} [clock_branches] {
  lassign $entry target count branches
  dict for {input arrivals} $branches {
    set inverter [$input getInst]
    if {[[$inverter getMaster] isBlock] || ![is_inverter $inverter]} continue
    set lead [expr {[mean $arrivals] - $target + 0.15}]
    set net [$input getNet]
    set start [fall_arrival [$net getFirstOutput]]
    set tap $net
    while {$start - [fall_arrival [$tap getFirstOutput]] < $lead} {
      set driver [[$tap getFirstOutput] getInst]
      if {![is_buffer $driver]} break
      set tap [[$driver findITerm A] getNet]
    }
    puts [format "INVERT %s %s: %.3f ns late on %s, now on %s, %.3f ns earlier" $clock [$inverter getName] \
      [expr {$lead - 0.15}] [$net getName] [$tap getName] [expr {$start - [fall_arrival [$tap getFirstOutput]]}]]
    if {$tap eq $net} continue
    $input disconnect
    $input connect $tap
    $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
    incr retapped
    if {![[[[$tap getFirstOutput] getInst] getMaster] isPad]} continue
    foreach iterm [$tap getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $input} { $inverter setLocation {*}[[$iterm getInst] getLocation] }
    }
    lappend rooted $inverter
  }
}
estimate_parasitics -placement

set branch_buffers 0
foreach inverter $rooted {
  set loads [lmap iterm [[[$inverter findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]] / [llength $loads]}]
  lassign [$inverter getLocation] inverter_x inverter_y
  if {abs($x - $inverter_x) + abs($y - $inverter_y) < 200 * $dbu} continue
  incr branch_buffers
  insert_buffer -load_pins [lmap iterm $loads {pin_of $iterm}] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_branch_$branch_buffers -net_name clock_branch_net_$branch_buffers
}
puts "CTS inverted branches moved $retapped, with $branch_buffers buffers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance of branches and SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder treats each clock gate, falling-edge inverter and SRAM
# as a sink of its own, and left the shadow registers behind the gates
# 0.6 ns and the SRAM clock pins 1.2 ns ahead of the other registers (r17).
# Buffers in front of each such pin bring the mean arrival below it to the
# median of the clock's other registers. An inverter on the pad's own net
# can come no earlier, so while it is late the buffers go in front of the
# root buffer beside it instead, which delays the rising-edge branch.
set balance_index 0
proc delay_clock_pin {iterm count} {
  global balance_index dbu
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    incr balance_index
    insert_buffer -load_pins [pin_of $iterm] -buffer_cell sg13g2_buf_2 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_balance_$balance_index -net_name clock_balance_net_$balance_index
  }
}

proc clock_deficits {} {
  set deficits {}
  dict for {clock entry} [clock_branches] {
    lassign $entry target count branches
    puts [format "BALANCE %s target %.3f ns over %d registers" $clock $target $count]
    dict for {iterm arrivals} $branches {
      set deficit [expr {$target - [mean $arrivals]}]
      dict set deficits $iterm $deficit
      set net [$iterm getNet]
      if {![[[[$net getFirstOutput] getInst] getMaster] isPad] || $deficit > -0.08} continue
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && $other ne $iterm} { dict set deficits $other [expr {-$deficit}] }
      }
    }
  }
  return $deficits
}

# Every pin still more than 0.08 ns early, about half a buffer's delay,
# gets one buffer a round for every 0.25 ns it lacks. The delay of a buffer
# here depends on the pin's load, so a count from a fixed delay put one
# SRAM clock pin 0.4 ns late (r20), and one from the first buffer's gain
# left the SRAMs 0.7 ns early.
for {set round 1} {$round <= 12} {incr round} {
  set inserted 0
  dict for {iterm deficit} [clock_deficits] {
    if {$deficit < 0.08} continue
    set count [expr {max(1, int($deficit / 0.25))}]
    delay_clock_pin $iterm $count
    incr inserted $count
  }
  puts "BALANCE round $round buffers $inserted"
  if {$inserted == 0} break
  estimate_parasitics -placement
}
set left [lsort -real [dict values [clock_deficits]]]
puts [format "BALANCE remaining deficits %.3f to %.3f ns" [lindex $left 0] [lindex $left end]]
update_array_group
detailed_placement -max_displacement $::legal_window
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
detailed_placement -max_displacement $::legal_window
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
