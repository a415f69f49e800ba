# ============================================================================
# bonding_list.tcl -- bond pad positions and signals for assembly
# ============================================================================

set errors 0
proc fail {message} { incr ::errors; puts "FAIL $message" }
proc stop {message} { puts "FAIL $message"; exit 1 }

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} { stop "no database: set DB" }
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} { stop "no output file: set OUT" }
set spec [expr {[info exists ::env(SPEC)] ? $::env(SPEC) : "$::env(PROJECT_ROOT)/doc/spec.rst"}]
if {![file isfile $spec]} { stop "no specification: $spec" }
read_db $::env(DB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set bond_master bondpad_70x70
set edges {west north east south}

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

proc touching {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

# ----------------------------------------------------------------------------
# Pad table of the specification
# ----------------------------------------------------------------------------

# The table under the heading "Pad ring": a site column, then one column
# per edge in clockwise order, each cell a port or a supply pad instance
set lines [split [read [set stream [open $spec]]] \n]
close $stream
set header [lsearch -regexp $lines {^Site\s+West\s.*North\s.*East\s.*South}]
if {$header < 0} { stop "$spec has no pad table (a header row Site, West, North, East, South)" }
set table [dict create]
set expected_signal [dict create]
set rules 0
foreach text [lrange $lines [expr {$header + 1}] end] {
  if {[regexp {^=+(\s+=+)+\s*$} $text]} {
    if {[incr rules] == 2} break
    continue
  }
  if {[llength $text] != 5 || ![string is integer [lindex $text 0]]} { stop "pad table row not understood: $text" }
  set site [lindex $text 0]
  foreach edge $edges entry [lrange $text 1 end] {
    if {[regexp {^u_pad_} $entry]} {
      set instance $entry
      set signal [string toupper [regsub {^u_pad_(io)?(vdd|vss)_.*$} $entry {\1\2}]]
    } else {
      set instance u_pad_[regsub {\[(\d+)\]$} $entry {_\1}]
      set signal $entry
    }
    dict set table $edge $site [list $instance $signal]
    dict set expected_signal $instance $signal
  }
}
foreach edge $edges {
  set count [expr {[dict exists $table $edge] ? [dict size [dict get $table $edge]] : 0}]
  if {$count != 16} { stop "pad table of $spec has $count sites on the $edge edge, not 16" }
}

# Supply pad cells by rail, and the pad cell of each signal direction
set supply_cells {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set signal_cells {INPUT sg13g2_IOPadIn OUTPUT sg13g2_IOPadOut16mA}

# ----------------------------------------------------------------------------
# Pad cells and bond pads
# ----------------------------------------------------------------------------

# Corners and I/O fillers are spacers, every other pad-ring cell is a pad
set pads {}
set bonds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $bond_master} {
    lappend bonds $inst
  } elseif {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
    lappend pads $inst
  }
}
puts "pad cells [llength $pads], bond pads [llength $bonds]"
if {![llength $pads]} { stop "no pad cell in the database" }

# place_bondpad abuts each bond pad to the outer edge of its pad cell
set owner [dict create]
foreach bond $bonds {
  set found [lmap pad $pads {expr {[touching [$bond getBBox] [$pad getBBox]] ? $pad : [continue]}}]
  if {[llength $found] != 1} {
    fail "bond pad [$bond getName] touches [llength $found] pad cells"
    continue
  }
  dict lappend owner [lindex $found 0] $bond
}

# ----------------------------------------------------------------------------
# Edge and site of every pad cell
# ----------------------------------------------------------------------------

# Sites count clockwise from the south-west corner, as in the pad table
set places [dict create]
foreach pad $pads {
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set distances [list $x west [expr {[$die dy] - $y}] north [expr {[$die dx] - $x}] east $y south]
  set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  set key [dict get [list west $y north $x east [expr {-$y}] south [expr {-$x}]] $edge]
  dict lappend places $edge [list $key $pad]
}

set site_of [dict create]
foreach edge $edges {
  set row [expr {[dict exists $places $edge] ? [lsort -integer -index 0 [dict get $places $edge]] : {}}]
  if {[llength $row] != 16} { fail "$edge edge holds [llength $row] pad cells, not 16" }
  set site 0
  foreach entry $row {
    set pad [lindex $entry 1]
    dict set site_of $pad [list $edge $site]
    if {[dict exists $table $edge $site]} {
      lassign [dict get $table $edge $site] instance signal
      if {![string match $instance.* [$pad getName]]} {
        fail "$edge site $site: [$pad getName] stands where the pad table places $signal ($instance)"
      }
    }
    incr site
  }
}

# ----------------------------------------------------------------------------
# One row per pad
# ----------------------------------------------------------------------------

set rows {}
foreach pad $pads {
  set name [$pad getName]
  set cell [[$pad getMaster] getName]
  lassign [dict get $site_of $pad] edge site
  if {![dict exists $owner $pad]} { fail "pad $name has no bond pad"; continue }
  set bond [dict get $owner $pad]
  if {[llength $bond] > 1} { fail "pad $name has [llength $bond] bond pads"; continue }

  set net [[lindex [$bond getITerms] 0] getNet]
  if {$net eq "NULL"} { fail "bond pad of $name carries no signal"; continue }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} { fail "bond pad of $name is on net [$net getName], which has [llength $ports] ports"; continue }
  set port [lindex $ports 0]
  set signal [$port getName]
  if {$net ni [lmap iterm [$pad getITerms] {$iterm getNet}]} { fail "bond pad of $name is on $signal, which the pad cell does not connect"; continue }

  # Signal and cell against the table entry of this instance
  set instance [lindex [split $name .] 0]
  if {![dict exists $expected_signal $instance]} { fail "pad $name is in no site of the pad table"; continue }
  set expected [dict get $expected_signal $instance]
  if {$signal ne $expected} { fail "bond pad of $name carries $signal, the pad table gives $expected"; continue }
  if {[dict exists $supply_cells $signal]} {
    set wanted [dict get $supply_cells $signal]
  } else {
    set wanted [dict get $signal_cells [$port getIoType]]
  }
  if {$cell ne $wanted} { fail "pad $name is $cell, $signal needs $wanted"; continue }

  set box [[lindex $bond 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  lappend rows [list [lsearch $edges $edge] $site $edge $name $signal $cell [um $x] [um $y]]
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

puts [format "%-6s %4s  %-32s %-14s %-20s %10s %10s" edge site instance signal cell "x (um)" "y (um)"]
foreach row $rows {
  lassign $row - site edge name signal cell x y
  puts [format "%-6s %4d  %-32s %-14s %-20s %10s %10s" $edge $site $name $signal $cell $x $y]
}

set counts [lmap edge $edges {format "%s %d" $edge [llength [lsearch -all -index 2 $rows $edge]]}]
puts "rows [llength $rows]: [join $counts {, }]"
if {[llength $rows] != 64 && !$errors} { fail "[llength $rows] complete rows, not 64" }

# A failed run leaves no list behind, so that an old one is never taken for it
if {$errors} {
  file delete -force $::env(OUT)
  puts "FAIL bonding_list: $errors failures, [llength $rows] of [llength $pads] pads complete, no list written"
  exit 1
}

set out [open $::env(OUT) w]
puts $out "edge,site,instance,signal,cell,x_um,y_um"
foreach row $rows {
  lassign $row - site edge name signal cell x y
  puts $out "$edge,$site,$name,$signal,$cell,$x,$y"
}
close $out
puts "PASS bonding_list: [llength $rows] bond pads in $::env(OUT), as in the pad table of $spec"
