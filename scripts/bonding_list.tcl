# ============================================================================
# bonding_list.tcl -- bond pad positions and signals for assembly
# ============================================================================

set errors 0
proc fail {message} { incr ::errors; puts "FAIL $message" }
proc stop {message} { puts "FAIL $message"; exit 1 }

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} { stop "no database: set DB" }
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} { stop "no output file: set OUT" }
read_db $::env(DB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set bond_master bondpad_70x70

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

proc touching {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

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
# One row per pad
# ----------------------------------------------------------------------------

set rows {}
foreach pad $pads {
  set name [$pad getName]
  if {![dict exists $owner $pad]} { fail "pad $name has no bond pad"; continue }
  set bond [dict get $owner $pad]
  if {[llength $bond] > 1} { fail "pad $name has [llength $bond] bond pads"; continue }

  set net [[lindex [$bond getITerms] 0] getNet]
  if {$net eq "NULL"} { fail "bond pad of $name carries no signal"; continue }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} { fail "bond pad of $name is on net [$net getName], which has [llength $ports] ports"; continue }
  set signal [[lindex $ports 0] getName]
  if {$net ni [lmap iterm [$pad getITerms] {$iterm getNet}]} { fail "bond pad of $name is on $signal, which the pad cell does not connect"; continue }

  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set distances [list [expr {$x}] west [expr {[$die dy] - $y}] north [expr {[$die dx] - $x}] east [expr {$y}] south]
  set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]

  # Clockwise from the south-west corner, as in the pad table
  set order [dict get [list west [list 0 $y] north [list 1 $x] east [list 2 [expr {-$y}]] south [list 3 [expr {-$x}]]] $edge]
  lappend rows [list {*}$order $name $signal $edge [um $x] [um $y]]
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

puts [format "%-36s %-14s %-6s %10s %10s" pad signal edge "x (um)" "y (um)"]
foreach row $rows {
  lassign $row side position name signal edge x y
  puts [format "%-36s %-14s %-6s %10s %10s" $name $signal $edge $x $y]
}

set counts {}
foreach edge {west north east south} {
  lappend counts "$edge [llength [lsearch -all -index 4 $rows $edge]]"
}
puts "rows [llength $rows]: [join $counts {, }]"

# A failed run leaves no list behind, so that an old one is never taken for it
if {$errors} {
  file delete -force $::env(OUT)
  puts "FAIL bonding_list: $errors failures, [llength $rows] of [llength $pads] pads complete, no list written"
  exit 1
}

set out [open $::env(OUT) w]
puts $out "pad,signal,edge,x_um,y_um"
foreach row $rows {
  lassign $row side position name signal edge x y
  puts $out "$name,$signal,$edge,$x,$y"
}
close $out
puts "PASS bonding_list: [llength $rows] bond pads in $::env(OUT)"
