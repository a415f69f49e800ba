# ============================================================================
# stitch.tcl -- scan chains ordered by placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)
read_constraints

set block [ord::get_db_block]

proc pad_core_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} continue
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getName] eq "p2c"} { return [$other getNet] }
    }
  }
  error "no input pad on port $port"
}

# ----------------------------------------------------------------------------
# Flip-flops of each clock and edge
# ----------------------------------------------------------------------------

proc registers {args} {
  set found {}
  foreach cell [all_registers -edge_triggered -cells {*}$args] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}
set clk_flops    [registers -rise_clock clk]
set clk_heads    [registers -fall_clock clk]
set rx_falling   [registers -fall_clock rx_clk]
set rx_rising    [registers -rise_clock rx_clk]
set spi_falling  [registers -fall_clock spi_sclk]
set spi_rising   [registers -rise_clock spi_sclk]
set total [expr {[llength $clk_flops] + [llength $clk_heads] + [llength $rx_falling] + [llength $rx_rising] +
                 [llength $spi_falling] + [llength $spi_rising]}]
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr all_scan }
}
if {$total != $all_scan} { error "$all_scan scan flip-flops, but $total found on the clocks" }

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Rows of 40 um, run alternately east and west
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / 40000}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Six chains share the clk flip-flops. Falling-edge flip-flops lead their
# chain, so that no bit passes two stages in one shift cycle. Each clk
# chain starts with its scan input's falling-edge register.
set clk_order [serpentine $clk_flops]
set share [expr {int(ceil([llength $clk_order] / 6.0))}]
set chains {}
for {set index 0} {$index < 6} {incr index} {
  lappend chains [lrange $clk_order [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
}
lappend chains [concat [serpentine $rx_falling] [serpentine $rx_rising]]
lappend chains [concat [serpentine $spi_falling] [serpentine $spi_rising]]

# A chain never ends on the first stage of a synchronizer
proc end_clear {chain} {
  set last [lindex $chain end]
  if {![string match *stage1* [$last getName]]} { return $chain }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $chain $index] getName]]} {
      set other [lindex $chain $index]
      return [lreplace [lreplace $chain $index $index $last] end end $other]
    }
  }
  error "chain of synchronizer stages only"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# A clk chain starts at the flip-flop nearest its scan input pad, because
# the scan input is bounded like a crossing
proc pad_location {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} { return [$inst getLocation] }
  }
}

proc start_near {chain port} {
  lassign [pad_location $port] pad_x pad_y
  set best 0
  set best_distance inf
  foreach inst $chain index [lsearch -all $chain *] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$distance < $best_distance} { set best $index; set best_distance $distance }
  }
  return [concat [lrange $chain $best end] [lrange $chain 0 [expr {$best - 1}]]]
}

proc scan_head {index} {
  foreach inst $::clk_heads {
    if {[string match "u_scan_head_$index.*" [$inst getName]]} { return $inst }
  }
  error "no falling-edge scan input register u_scan_head_$index"
}
if {[llength $clk_heads] != 6} { error "[llength $clk_heads] falling-edge clk registers, not the 6 scan heads" }

set enable [pad_core_net scan_en]
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  if {$index < 6} { set chain [concat [scan_head $index] [start_near $chain "rx_data\[$index\]"]] }
  set chain [end_clear $chain]
  set previous [pad_core_net "rx_data\[$index\]"]
  foreach inst $chain {
    connect $inst SCE $enable
    connect $inst SCD $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
  }

  # The chain end replaces its placeholder tie cell
  set tie [$block findInst u_scan_out_tie_${index}.u_cell]
  if {$tie eq "NULL"} { error "no placeholder u_scan_out_tie_$index" }
  set out_net [[$tie findITerm L_LO] getNet]
  odb::dbInst_destroy $tie
  set last [lindex $chain end]
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  odb::dbNet_destroy $out_net
  puts "CHAIN $index length [llength $chain] from rx_data\[$index\] end [$last getName]"
}

write_db $::env(OUT_DB)
