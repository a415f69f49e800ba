# ============================================================================
# clock_fanout.tcl -- far-sink clock copies merged within the fanout limit
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

# The ECO gives each register that lies more than 200 um from its clock
# driver a copy of that driver beside it, fed from the driver's input net.
# The rx_data sign-capture registers stand beside their pads, and 12
# copies on one net of the falling-edge rx_clk tree took that net to a
# fanout of 14 against 8 (r43). On a net over the limit, a copy within
# 150 um of an earlier copy that drives fewer than eight registers hands
# its registers to that copy and is removed, so every register stays
# within 200 um of its driver.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

set_routing_layers -clock Metal3-Metal5
global_route -start_incremental
remove_fillers

set merged 0
set changed {}
foreach net [$block getNets] {
  set loads 0
  set copies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match clock_far_* [[$iterm getInst] getName]]} { lappend copies [$iterm getInst] }
  }
  if {$loads <= 8 || [llength $copies] < 2} continue

  set kept {}
  foreach copy [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies] {
    lassign [$copy getLocation] x y
    set target NULL
    foreach other $kept {
      lassign [$other getLocation] other_x other_y
      if {[input_count [output_net $other]] + [input_count [output_net $copy]] > 8} continue
      if {abs($x - $other_x) + abs($y - $other_y) <= 150 * $dbu} {
        set target $other
        break
      }
    }
    if {$target eq "NULL"} {
      lappend kept $copy
      continue
    }
    set from [output_net $copy]
    set to   [output_net $target]
    foreach iterm [$from getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $to
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $from
    dict set changed [$to getName] $to
    incr merged
  }
  dict set changed [$net getName] $net
}

# A driver whose registers all went to copies drives nothing and goes,
# and a net that drove registers and now drives only repeaters or clock
# gates is a trunk and takes the trunk rule (r43: clknet_2_3_0__21298_
# left empty, clknet_8_143_0_clk_in_regs without the rule)
proc is_clock_branch {inst} {
  regexp {^sg13g2_(buf|inv)_|^sg13g2_slgcp} [[$inst getMaster] getName]
}

set trunk_rule [$block findNonDefaultRule clock_trunk]
set empty {}
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    incr sinks
    if {![[[$iterm getInst] getMaster] isBlock] && [is_clock_branch [$iterm getInst]]} { incr branches }
  }
  if {$sinks == 0} {
    lappend empty $net
  } elseif {$branches == $sinks && [$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $trunk_rule
    dict set changed [$net getName] $net
    incr ruled
  }
}
foreach net $empty {
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} { odb::dbInst_destroy [$iterm getInst] }
  }
  odb::dbInst_destroy $driver
  dict unset changed [$net getName]
  odb::dbNet_destroy $net
  dict set changed [$input getName] $input
}
puts "CLOCK drivers without loads removed [llength $empty], nets given the trunk rule $ruled"

# Changed nets and every trunk are routed afresh, as in the ECO. Left in
# place, the trunks' tapers at their pins read as breaks of the trunk rule,
# and the router ripped up parts of them and left 343 clock nets open (r45).
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
  dict set changed [$net getName] $net
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "CLOCK copies merged $merged, nets rerouted [dict size $changed]"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/decap.tcl

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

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
