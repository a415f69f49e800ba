# ============================================================================
# pg_network.tcl -- supply network and shapes of one net
# ============================================================================

# The network is the IR solver's own, written with write_pg_spice at the
# workload's peak and fed at the core supply pads. The shapes beside it
# let the current-density analysis name each wire, pin finger and via.

read_db $::env(DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $::env(NET)]
if {$net eq ""} {
  puts "FAIL no net $::env(NET)"
  exit 1
}

# Rail voltages
set core_supply 1.20
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $core_supply }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# ----------------------------------------------------------------------------
# Power per instance in the peak window
# ----------------------------------------------------------------------------

# Pad cells draw their power from the I/O supply, so they get none here.
# The solver needs a figure for every instance it joins to the network.
set watts [dict create]
set stream [open $::env(INSTANCES)]
set header [split [gets $stream] \t]
set name_at  [lsearch -exact $header instance]
set total_at [lsearch -exact $header total_w]
if {$name_at < 0 || $total_at < 0} {
  puts "FAIL $::env(INSTANCES) has no instance and total_w columns"
  exit 1
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields $name_at] [lindex $fields $total_at]
}
close $stream

set powered 0
set without 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "COVER"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0
  } elseif {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr powered
  } else {
    psm::set_inst_power $inst [sta::cmd_scene] 0
    incr without
  }
}
puts "instances with a power figure: $powered, core instances without one: $without"

# ----------------------------------------------------------------------------
# Feeds at the pads' straps
# ----------------------------------------------------------------------------

# The net's pins become plain wires, and one pin made of the feed squares
# becomes the only source. Each square is as wide as the strap under it.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net feed] }
set pin [odb::dbBPin_create $port]

set feeds 0
set text [read [open $::env(FEEDS)]]
set pattern [format {sources\.%s\s*=\s*\[((?:\s*\[[^]]*\],?)*)\s*\]} $::env(NET)]
if {![regexp $pattern $text -> body]} {
  puts "FAIL $::env(FEEDS) lists no feed of $::env(NET)"
  exit 1
}
foreach {- layer_name x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $body] {
  set layer [$tech findLayer $layer_name]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set side {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
      set width [expr {min([$box getDX], [$box getDY])}]
      if {$side eq {} || $width > $side} { set side $width }
    }
  }
  if {$side eq {}} {
    puts "FAIL feed ($x, $y) of $::env(NET) lies on no $layer_name wire of the net"
    exit 1
  }
  set half [expr {$side / 2}]
  odb::dbBox_create $pin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
  puts [format "feed %s (%.2f, %.2f), square of %.2f um" $layer_name $x $y [expr {$side / double($dbu)}]]
  incr feeds
}
if {$feeds == 0} {
  puts "FAIL no feed of $::env(NET)"
  exit 1
}
$pin setPlacementStatus FIRM

# The solver must be set up by one analysis before it writes its network
analyze_power_grid -net $::env(NET)
write_pg_spice -net $::env(NET) $::env(OUT).sp

# ----------------------------------------------------------------------------
# Shapes: grid wires, vias, pins and cell outlines, in database units
# ----------------------------------------------------------------------------

set stream [open $::env(OUT).shapes.tsv w]
puts $stream "dbu\t$dbu"
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      puts $stream [join [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
    set cuts {}
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getType] eq "CUT"} { lappend cuts $shape }
    }
    if {$cuts eq {}} {
      puts "FAIL via [$via getName] has no cut"
      exit 1
    }
    set cut [lindex $cuts 0]
    set area [expr {[$cut getDX] * [$cut getDY]}]
    puts $stream [join [list via [[$cut getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [llength $cuts] $area] \t]
  }
}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  set outline [$inst getBBox]
  puts $stream [join [list cell - [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] $name \
    [[$inst getMaster] getType]] \t]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getType] ne "ROUTING"} continue
    puts $stream [join [list pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name] \t]
  }
}
close $stream
puts "wrote $::env(OUT).sp and $::env(OUT).shapes.tsv"
