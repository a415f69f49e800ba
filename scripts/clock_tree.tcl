# ============================================================================
# clock_tree.tcl -- insertion delay, skew and trunk rule of the clock trees
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

set errors 0
proc fail {message} { incr ::errors; puts "FAIL $message" }
proc stop {message} { puts "FAIL $message"; exit 1 }
proc ns {value} { return [format %.3f $value] }

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} { stop "no database: set DB to the routed database" }
read_db $::env(DB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Targets of the core clock
set skew_limit      0.6
set insertion_limit 3.5

# ----------------------------------------------------------------------------
# Slow corner, propagated clocks, parasitics
# ----------------------------------------------------------------------------

# Standard cells from the platform, as in the flow and sign-off
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros { read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_constraints
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} { stop "SPEF $::env(SPEF) does not exist" }
  read_spef $::env(SPEF)
  set parasitics "extracted, read from $::env(SPEF)"
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
puts "database    $::env(DB)"
puts "corner      slow_1p08V_125C, propagated clocks, 5% derates of the constraints"
puts "parasitics  $parasitics"

# ----------------------------------------------------------------------------
# Clock networks from the pads
# ----------------------------------------------------------------------------

# Cells pass the clock on where an input has a combinational arc to an
# output: buffers, inverters, clock gates and the pad itself
proc passed {pin} {
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    foreach arc [$edge timing_arcs] {
      if {[$arc role] eq "combinational"} { lappend outputs [$edge to_pin]; break }
    }
  }
  return $outputs
}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {![llength [passed $pin]]} { dict set sinks [get_full_name $pin] $pin }
}

# Walk from the pad cell's output through every cell that passes the clock.
# The bond side of the pad is not routed, and the bond pad has no timing
# view, so the walk starts inside the pad.
proc follow {output result} {
  upvar $result found
  set net [get_nets -of_objects $output]
  if {$net eq ""} { return {} }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set leaf 0
  foreach load $loads {
    if {[dict exists $::sinks [get_full_name $load]]} { set leaf 1 }
  }
  dict lappend found nets [list $net $leaf]
  return $loads
}

proc walk {port} {
  set result [dict create sinks {} nets {} buffers 0 inverters 0 others {} loose {}]
  set queue {}
  set bond_net [[$::block findBTerm $port] getNet]
  foreach bond_pin [$bond_net getITerms] {
    foreach output [[$bond_pin getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] in [list NULL $bond_net]} continue
      dict set result source [get_pins [$bond_pin getName]]
      lappend queue {*}[follow [get_pins [$output getName]] result]
    }
  }
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[dict exists $::sinks $name]} {
      dict lappend result sinks $pin
      continue
    }
    set carried [passed $pin]
    if {![llength $carried]} {
      dict lappend result loose $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $library_cell is_buffer]} {
      dict incr result buffers
    } elseif {[get_property $library_cell is_inverter]} {
      dict incr result inverters
    } else {
      dict lappend result others [get_full_name $cell]
    }
    foreach output $carried { lappend queue {*}[follow $output result] }
  }
  return $result
}

set clocks {clk rx_clk spi_sclk}
set networks [dict create]
set treeless {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} { stop "clock $clock is not defined by the constraints" }
  set network [walk $clock]
  if {![dict exists $network source]} { stop "no pad cell drives the net of port $clock" }
  dict set networks $clock $network
  if {[llength [dict get $network sinks]] == 0} { stop "$clock reaches no register clock pin" }
  if {[dict get $network buffers] + [dict get $network inverters] == 0} {
    lappend treeless "$clock ([llength [dict get $network sinks]] register clock pins)"
  }
}
if {[llength $treeless]} {
  stop "no clock tree: [join $treeless {, }] reached through no buffer or inverter"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# The edge that a cell's clock pin acts on, from its setup and clock-to-output arcs
proc active_edge {pin} {
  set key [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]/[get_property $pin lib_pin_name]
  if {[dict exists $::active_edges $key]} { return [dict get $::active_edges $key] }
  set edges {}
  foreach edge [get_timing_edges -from $pin] {
    foreach arc [$edge timing_arcs] {
      if {[$arc role] in {setup "Reg Clk to Q"}} { lappend edges [$arc from_edge_name] }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} { stop "clock pin $key acts on edges {$edges}" }
  dict set ::active_edges $key [lindex $edges 0]
  return [lindex $edges 0]
}
set active_edges [dict create]

# Arrivals include the source edge. A pin's active transition comes from
# the rising source edge when it arrives before the opposite transition,
# because the two differ by half a period plus a small rise-fall difference.
puts ""
puts [format "%-9s %6s %9s %8s %10s %6s %6s %10s %10s %8s" \
  clock sinks inverted buffers inverters others trunks "min (ns)" "max (ns)" "skew (ns)"]
set summary {}
foreach clock $clocks {
  set network [dict get $networks $clock]
  set source [dict get $network source]
  set source_rise [get_property $source arrival_max_rise]
  set source_fall [get_property $source arrival_max_fall]
  set delays {}
  set inverted 0
  set blocked 0
  foreach pin [dict get $network sinks] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} { incr blocked; continue }
    set edge [active_edge $pin]
    set other [expr {$edge eq "rise" ? "fall" : "rise"}]
    set arrival  [get_property $pin arrival_max_$edge]
    set opposite [get_property $pin arrival_max_$other]
    if {$arrival eq "" || $opposite eq ""} { stop "no clock arrival at [get_full_name $pin]" }
    if {$arrival < $opposite} {
      set delay [expr {$arrival - $source_rise}]
    } else {
      set delay [expr {$arrival - $source_fall}]
    }
    if {$edge eq "rise" && $arrival >= $opposite || $edge eq "fall" && $arrival < $opposite} { incr inverted }
    lappend delays [list $delay [get_full_name $pin]]
  }
  if {![llength $delays]} { stop "$clock: every register clock pin is blocked" }
  set delays [lsort -real -index 0 $delays]
  lassign [lindex $delays 0] earliest earliest_pin
  lassign [lindex $delays end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set trunks [llength [lmap entry [dict get $network nets] {expr {[lindex $entry 1] ? [continue] : 1}}]]
  puts [format "%-9s %6d %9d %8d %10d %6d %6d %10s %10s %8s" $clock [llength $delays] $inverted \
    [dict get $network buffers] [dict get $network inverters] [llength [dict get $network others]] \
    $trunks [ns $earliest] [ns $latest] [ns $skew]]
  dict set summary $clock [list $earliest $earliest_pin $latest $latest_pin $skew $blocked]
}

puts ""
foreach clock $clocks {
  lassign [dict get $summary $clock] earliest earliest_pin latest latest_pin skew blocked
  puts "$clock earliest $earliest_pin [ns $earliest] ns, latest $latest_pin [ns $latest] ns"
  if {$blocked} { puts "$clock: $blocked register clock pins see another clock and are left out" }
  set loose [dict get $networks $clock loose]
  if {[llength $loose]} { puts "$clock also reaches [llength $loose] pins that are not clock pins, e.g. [lrange $loose 0 2]" }
}
puts "out_clk is generated on port out_clk and clocks no register"

puts ""
lassign [dict get $summary clk] earliest earliest_pin latest latest_pin skew
if {[ns $skew] > $skew_limit} { fail "clk skew [ns $skew] ns, above $skew_limit ns" }
if {[ns $latest] > $insertion_limit} { fail "clk insertion delay [ns $latest] ns, above $insertion_limit ns" }
puts "clk limits: skew $skew_limit ns, insertion delay $insertion_limit ns"
puts "rx_clk and spi_sclk: reported only, the skew and insertion targets apply to the core clock"

# ----------------------------------------------------------------------------
# Trunk rule and wire widths
# ----------------------------------------------------------------------------

# Layers that carry signals, from the flow's routing range
lassign $signal_layers lowest highest
set lowest  [[$tech findLayer $lowest] getRoutingLevel]
set highest [[$tech findLayer $highest] getRoutingLevel]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  lappend routing $layer
}

# A rule passes when every signal layer has twice the minimum width and spacing
set rules [dict create]
proc judge_rule {rule} {
  if {[dict exists $::rules $rule]} { return [dict get $::rules $rule] }
  set good 1
  puts ""
  puts "rule [$rule getName]"
  puts [format "  %-10s %10s %10s %12s %12s" layer "min width" "rule width" "min spacing" "rule spacing"]
  foreach layer $::routing {
    set layer_rule [$rule getLayerRule $layer]
    set width [expr {[$layer getWidth] / double($::dbu)}]
    set spacing [expr {[$layer getSpacing] / double($::dbu)}]
    if {$layer_rule eq "NULL"} {
      puts [format "  %-10s %10.3f %10s %12.3f %12s" [$layer getName] $width none $spacing none]
      fail "rule [$rule getName] has no width or spacing on [$layer getName]"
      set good 0
      continue
    }
    set rule_width [expr {[$layer_rule getWidth] / double($::dbu)}]
    set rule_spacing [expr {[$layer_rule getSpacing] / double($::dbu)}]
    puts [format "  %-10s %10.3f %10.3f %12.3f %12.3f" [$layer getName] $width $rule_width $spacing $rule_spacing]
    if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      fail "rule [$rule getName] on [$layer getName] is under twice the minimum width or spacing"
      set good 0
    }
  }
  dict set ::rules $rule $good
  return $good
}

# Width and both ends of every path segment: the rule's width for its
# layer, else the layer's default. Patches and virtual wires are counted,
# not judged.
proc segments {net} {
  set found {}
  set patches 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer NULL
  set rule NULL
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set rule NULL
        set last {}
      } \
      $odb::dbWireDecoder_VWIRE {
        set layer NULL
        set last {}
      } \
      $odb::dbWireDecoder_RULE {
        set layer_rule [$decoder getRule]
        set width [$layer_rule getWidth]
        set rule [$layer_rule getNonDefaultRule]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        set width [$layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} { set width [[$rule getLayerRule $layer] getWidth] }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$layer ne "NULL" && $last ne {} && $point ne $last} { lappend found [list $width $layer {*}$last {*}$point] }
        set last $point
      } \
      $odb::dbWireDecoder_RECT {
        incr patches
      }
  }
  return [list $found $patches]
}

# The cell of one of the net's pins that holds the whole segment, or NULL
proc pin_cell {net x1 y1 x2 y2} {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {min($x1, $x2) >= [$box xMin] && max($x1, $x2) <= [$box xMax] &&
        min($y1, $y2) >= [$box yMin] && max($y1, $y2) <= [$box yMax]} { return [$iterm getInst] }
  }
  return NULL
}

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

set trunk_nets {}
foreach clock $clocks {
  foreach entry [dict get $networks $clock nets] {
    lassign $entry net leaf
    if {!$leaf} { lappend trunk_nets [list $clock [sta::sta_to_db_net $net]] }
  }
}

set unruled {}
set unrouted {}
set narrowed {}
set outside {}
set access 0
set longest {0 none}
set patches 0
set lines {}
foreach entry $trunk_nets {
  lassign $entry clock net
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  if {$rule eq "NULL" || ![judge_rule $rule]} { lappend unruled $name }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
    lappend lines [format "%-40s %-9s %-14s %8s %18s %18s" $name $clock $rule_name - unrouted -]
    continue
  }
  lassign [segments $net] found count
  incr patches $count
  if {![llength $found]} {
    lappend unrouted $name
    lappend lines [format "%-40s %-9s %-14s %8d %18s %18s" $name $clock $rule_name 0 "no segment" -]
    continue
  }
  set found [lsort -integer -index 0 $found]
  lassign [lindex $found 0] least least_layer
  lassign [lindex $found end] most most_layer
  foreach segment $found {
    lassign $segment width layer x1 y1 x2 y2
    if {$layer in $routing && $width >= 2 * [$layer getWidth]} continue
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set cell [pin_cell $net $x1 $y1 $x2 $y2]
    set text [format "%s %s um on %s from (%s, %s) to (%s, %s)" $name [um $width] [$layer getName] \
      [um $x1] [um $y1] [um $x2] [um $y2]]
    if {$cell eq "NULL"} {
      lappend outside $text
      set place outside
    } else {
      incr access
      if {$length > [lindex $longest 0]} { set longest [list $length $text] }
      set place "in [$cell getName]"
    }
    lappend narrowed [format "%-40s %-7s %6s %10s %10s %10s %10s %8s  %s" $name [$layer getName] [um $width] \
      [um $x1] [um $y1] [um $x2] [um $y2] [um $length] $place]
  }
  lappend lines [format "%-40s %-9s %-14s %8d %9.3f %-8s %9.3f %-8s" $name $clock $rule_name [llength $found] \
    [expr {$most / double($dbu)}] [$most_layer getName] [expr {$least / double($dbu)}] [$least_layer getName]]
}

puts ""
puts [format "%-40s %-9s %-14s %8s %18s %18s" "trunk net" clock rule segments "widest (um)" "narrowest (um)"]
foreach line $lines { puts $line }

# A pin is narrower than the trunk rule, so the segment that reaches it
# may narrow inside the pin's own cell. Anywhere else it fails.
puts ""
puts "narrowed trunk segments, under twice the minimum width"
puts [format "%-40s %-7s %6s %10s %10s %10s %10s %8s  %s" "trunk net" layer width "x1 (um)" "y1 (um)" \
  "x2 (um)" "y2 (um)" "length" place]
foreach line $narrowed { puts $line }
puts ""
puts "trunk nets [llength $trunk_nets], patches counted but not judged $patches"
puts "narrowed trunk segments [llength $narrowed]: $access for pin access inside the pin's cell, [llength $outside] outside"
if {$access} { puts "longest pin access segment [um [lindex $longest 0]] um: [lindex $longest 1]" }

if {![llength $trunk_nets]} { fail "no trunk net found" }
if {[llength $unruled]} { fail "trunk nets without a rule of twice the minimum width and spacing: [llength $unruled] ([lrange $unruled 0 2])" }
if {[llength $unrouted]} { fail "trunk nets without a routed wire: [llength $unrouted] ([lrange $unrouted 0 2])" }
if {[llength $outside]} { fail "trunk nets with segments under twice the minimum width: [llength $outside] outside a pin's cell ([join [lrange $outside 0 2] {, }])" }

if {$errors} {
  puts "FAIL clock_tree: $errors failures"
  exit 1
}
puts "PASS clock_tree: clk skew [ns $skew] ns, insertion delay [ns $latest] ns, [llength $trunk_nets] trunk nets at twice the minimum width outside the pins' cells"
