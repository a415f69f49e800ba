# ============================================================================
# eco.tcl -- timing, electrical and antenna fixes on the routed database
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

# Extraction rewrites every signal wire of the database it runs on. It drops
# the router's 92,384 patches and turns 1,837 wires into paths that the
# router reads back as diagonal (DRT-1010), so it runs in a session of its
# own on the database file, never on the one in memory (r21, r23).
proc extract_and_read {db label} {
  global platform reports
  set spef $reports/$label.spef
  set script [open $reports/extract_$label.tcl w]
  puts $script [list read_db $db]

  # Cut resistances and capacitance scaling as sign-off uses them
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
  puts $script [list write_spef $spef]
  close $script
  exec openroad -no_init -exit -threads [ord::thread_count] $reports/extract_$label.tcl \
    > $reports/extract_$label.log 2>@1

  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $reports/${label}_$corner.spef
    read_spef -corner $corner $reports/${label}_$corner.spef
  }
}

# Pins over their slew, load and fanout limits at slow, without the pads'
# bond side, which sign-off lists apart
proc count_misses {kind} {
  sta::with_output_to_variable report \
    [list report_check_types -$kind -violators -max_count 100000 -corner slow]
  set count 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} continue
    if {![string match */pad $pin]} { incr count }
  }
  return $count
}

proc report_state {label} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} { incr cells }
  }
  puts [format "ECO %s wns %.3f tns %.3f hold %.3f hold_slow %.3f slew %d cap %d fanout %d cells %d" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
    [count_misses max_slew] [count_misses max_capacitance] [count_misses max_fanout] $cells]
}

extract_and_read $::env(IN_DB) before
report_state before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells may move: the rest is locked around the
# legalization and released after it. The fill cells go first, since a
# list that held them would point at deleted instances.
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Nets the repairs touch take placement estimates, the others keep their
# extracted parasitics. Estimates from the stored global routes stopped
# repair_design on a net whose route reached one of its two pins (RSZ-0074).
set_routing_layers -clock Metal3-Metal5
global_route -start_incremental
est::set_parasitics_src placement

# The falling-edge branch of clk is tapped up its tree by one inverter for
# the six scan heads, and one head lay 540 um from it, with 208 ps of clock
# slew at typical (r27). A register more than 200 um from the buffer or
# inverter that clocks it gets a copy of that driver beside it, fed from
# the same net. A buffer there instead made that head the latest register
# of clk and the skew 0.616 ns (r28).
set dbu [$block getDbUnitsPerMicron]
set far_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 200 * $dbu} { lappend far_sinks [list $iterm [$driver getInst]] }
  }
}
set far_drivers 0
foreach entry $far_sinks {
  lassign $entry iterm driver
  incr far_drivers
  set copy [odb::dbInst_create $block [$driver getMaster] clock_far_$far_drivers]
  set net [odb::dbNet_create $block clock_far_net_$far_drivers]
  $net setSigType CLOCK
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} { [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet] }
    if {[$pin isOutputSignal]} { [$copy findITerm [[$pin getMTerm] getName]] connect $net }
  }
  $iterm disconnect
  $iterm connect $net
  $copy setLocation {*}[[$iterm getInst] getLocation]
  $copy setPlacementStatus PLACED
}
puts "ECO far clock sinks with a driver of their own $far_drivers"

# Synthesis left a gate of two tie cells in one wrapped adder, which drives
# 17 loads with 3.4 ns of slew at slow (r28). repair_design passes over such
# a constant net, so its loads are split into groups of eight behind buffers.
set constant_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_tie* [$master getName]]} continue
  set inputs 0
  set tied 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    incr inputs
    set source [[$iterm getNet] getFirstOutput]
    if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} { incr tied }
  }
  if {$inputs == 0 || $tied < $inputs || $output eq "NULL"} continue
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]] / [llength $group]}]
    incr constant_buffers
    insert_buffer -load_pins [lmap iterm $group {sta::find_pin [$iterm getName]}] -buffer_cell sg13g2_buf_2 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name constant_split_$constant_buffers -net_name constant_split_net_$constant_buffers
  }
}
puts "ECO constant nets split by $constant_buffers buffers"

# The banks' write data and read addresses are shared by two to eight
# banks, and after repair and routing a few of their pins stayed up to
# 0.076 ns over the banks' input slew limit (r30). A bank input that reads
# over 0.45 ns at slow on the extraction gets a buffer at its pin, which
# keeps it under the fast corner's lower limit too.
set bank_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set pin [sta::find_pin [$iterm getName]]
    if {[get_property $pin slew_max] <= 0.45} continue
    lassign [$iterm getAvgXY] found x y
    incr bank_buffers
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name bank_input_$bank_buffers -net_name bank_input_net_$bank_buffers
  }
}
puts "ECO bank inputs buffered $bank_buffers"

# Sign-off counts no antenna diode in a net's fanout, but the repair does.
# The diodes of the routing stage put 68 nets over the fanout of 8, and the
# 127 buffers that repair_design put on them, partly on the solver's
# operand nets, took the extracted WNS from +0.144 to -0.253 ns (r28). Such
# nets are held out of repair_design and released for the timing repair.
set diode_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr diodes } else { incr loads }
  }
  if {$diodes > 0 && $loads <= 8 && $loads + $diodes > 8} { lappend diode_nets [sta::find_net [$net getName]] }
}
puts "ECO nets over the fanout limit by their diodes alone [llength $diode_nets]"
if {[llength $diode_nets]} { set_dont_touch $diode_nets }
repair_design -slew_margin 20 -cap_margin 10
if {[llength $diode_nets]} { unset_dont_touch $diode_nets }

# No buffer removal: merging two nets' stored global routes failed to find
# a segment at a pin (GRT-0703)
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_utilization 85 -skip_buffer_removal

# The estimates on changed nets read hold 0.06 ns better than extraction,
# and a 0.05 ns margin left six array scan inputs at -0.010 ns (r26). A
# margin of 0.10 ns on every endpoint took in 726 endpoints, most of them
# between 0 and 0.10 ns, where sign-off passes them as they are, and the
# incremental routing of their 592 delay cells did not end (r41). A
# register with an endpoint under 0.05 ns gets 0.05 ns more hold
# uncertainty at its clock pin, so the repair takes it to 0.10 ns and
# leaves the endpoints above 0.05 ns alone.
set short_ends [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.05] {
  get_property $path endpoint
}]
set short_pins {}
foreach end $short_ends {
  set cell [lindex [get_cells -quiet -of_objects $end] 0]
  if {$cell eq "" || [string match RM_* [get_property $cell ref_name]]} continue
  set clock_pin [lindex [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] 0]
  if {$clock_pin eq "" || [lsearch -exact $short_pins $clock_pin] >= 0} continue
  lappend short_pins $clock_pin
  set_clock_uncertainty -hold 0.10 $clock_pin
}
puts "ECO registers under 0.05 ns of hold [llength $short_pins]"
repair_timing -hold -hold_margin 0.05 -max_utilization 85
if {[llength $short_pins]} { unset_clock_uncertainty -hold $short_pins }

# A cell sized up in place overlaps its neighbour until it is legalized,
# so resized cells stay movable with the new ones
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} continue
  dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $::legal_window
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires go on every net with a new, moved or resized cell, on every net
# whose pins changed, and on every clock trunk. Read back from the
# database, a trunk's tapers at its pins break the trunk rule, so the
# router ripped up parts of untouched trunks and, having no guides for
# them, left 293 clock nets open (r26), and still 13 with the rule lifted
# while it ran. Routed afresh with their guides, they route like the first
# time.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  dict set changed $name 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set iterms [$net getITerms]
  set same [expr {[dict exists $nets_before [$net getName]] &&
    [dict get $nets_before [$net getName]] eq [lsort [lmap iterm $iterms { $iterm getName }]]}]
  foreach iterm $iterms { if {[dict exists $changed [[$iterm getInst] getName]]} { set same 0 } }
  if {[$net getNonDefaultRule] ne "NULL"} { set same 0 }
  if {$same} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "ECO changed cells [dict size $changed] rerouted nets $rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Nothing to mend
# ----------------------------------------------------------------------------

# With no cell changed and no antenna miss the routed file passes on as it
# is. The router started afresh reads the clock trunks' tapers at their
# pins at the full trunk width and reroutes them (1,975 spacing misses on
# the unchanged r24 database), which gains nothing here.
set antenna_nets [check_antennas -report_file $reports/antenna_before.rpt]
if {[dict size $changed] == 0 && $antenna_nets == 0} {
  puts "ECO no change needed"
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  exit 0
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Decap and fill go back before the router runs, since remove_fillers took
# the decap cells too
source $::env(PROJECT_ROOT)/flow/decap.tcl

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes on the nets that the router left over the limit, then the router
# again in the same session, which routes only what changed. Jumpers are
# left out, as in the routing stage.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports/antenna_$round.rpt]} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only -ratio_margin 10
  source $::env(PROJECT_ROOT)/flow/decap.tcl
  detailed_route \
    -output_drc $reports/route_drc_$round.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

global_connect
write_db $::env(OUT_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_and_read $::env(OUT_DB) after
report_state after
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Scan-mode hold is repaired before routing only, so its state after the
# ECO is read in a session of its own with the scan constraints
set script [open $reports/scan_hold_after.tcl w]
puts $script [list source $::env(PROJECT_ROOT)/flow/views.tcl]
puts $script [list load_stage $::env(OUT_DB)]
puts $script [list read_sdc $::env(PROJECT_ROOT)/constraints/scan.sdc]
puts $script {set_propagated_clock [all_clocks]}
foreach corner {slow typ fast} {
  puts $script [list read_spef -corner $corner $reports/after_$corner.spef]
}
puts $script {puts [format "ECO scan hold fast %.3f slow %.3f" [worst_slack -min -corner fast] [worst_slack -min -corner slow]]}
puts $script [list report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/scan_hold_paths.txt]
close $script
if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] $reports/scan_hold_after.tcl \
      > $reports/scan_hold_after.log 2>@1} message]} {
  puts "ECO scan hold report failed: $message"
}
if {[catch {exec grep -h "^ECO scan hold" $reports/scan_hold_after.log} line]} {
  puts "ECO scan hold not reported"
} else {
  puts $line
}
