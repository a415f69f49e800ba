# ============================================================================
# array_group.tcl -- members of the array and bank channel regions
# ============================================================================

# A gate joins when every load of its outputs is a member already, so the
# array's adders and buffers come along and shared logic stays outside.

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master isCore] && ![$master isSequential] && [$inst getPlacementStatus] ne "FIRM"}
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
    }
  }
  return $drivers
}

proc loads_inside {inst members} {
  upvar $members inside
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![info exists inside([[$other getInst] getId])]} { return 0 }
    }
  }
  return 1
}

# The gates that join a group of the given members
proc grow_group {members} {
  foreach inst $members { set inside([$inst getId]) 1 }
  set pending {}
  foreach inst $members { lappend pending {*}[input_drivers $inst] }
  set joined {}
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      if {[info exists inside([$inst getId])] || ![is_logic $inst]} continue
      if {![loads_inside $inst inside]} continue
      set inside([$inst getId]) 1
      lappend joined $inst
      lappend next {*}[input_drivers $inst]
    }
    set pending $next
  }
  return $joined
}

# New buffers and gates whose loads lie in the array group join it
proc update_array_group {} {
  set group [[ord::get_db_block] findGroup array]
  if {$group eq "NULL"} { error "the floorplan has no array group" }
  set joined [grow_group [$group getInsts]]
  foreach inst $joined { $group addInst $inst }
  puts "ARRAY group [llength [$group getInsts]] cells, [llength $joined] joined"
  if {[[ord::get_db_block] findGroup channel_west_a] ne "NULL"} { update_channel_groups }
}

# ----------------------------------------------------------------------------
# Bank channels
# ----------------------------------------------------------------------------

# Over the banks only Metal5 runs, east-west, so a cell in a channel
# reaches the rest of the core only round the end of its bank row. Placed
# there, solver, sequencer and buffer cells of other nets took detours of
# up to 1 mm (r26), so each channel holds only the cells that serve its banks.

# Bank 4h+p faces channel a (p = 0, 1) or b (p = 2, 3) of column h
proc bank_channel {inst} {
  if {![regexp {^u_long_acc\.u_bank_([0-7])\.u_mem$} [$inst getName] -> index]} { return "" }
  set column [expr {$index / 4 == 0 ? "west" : "east"}]
  set row    [expr {$index % 4 < 2 ? "a" : "b"}]
  return channel_${column}_$row
}

proc channel_of_group {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || ![string match channel_* [$group getName]]} { return "" }
  return [$group getName]
}

# The channel whose banks or members take every load of the cell, or
# whose bank outputs the cell registers, else nothing
proc served_channel {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    set others [$net getITerms]
    if {[llength $others] > 8} continue
    foreach other $others {
      if {[$other isOutputSignal] && [set bank [bank_channel [$other getInst]]] ne ""} { return $bank }
    }
  }
  set channel ""
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]]} { return "" }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set load [$other getInst]
      set here [bank_channel $load]
      if {$here eq ""} { set here [channel_of_group $load] }
      if {$here eq "" || ($channel ne "" && $here ne $channel)} { return "" }
      set channel $here
      incr loads
    }
  }
  if {$loads == 0} { return "" }
  return $channel
}

# The cells on the other side of an instance's signal nets, leaving out
# ties and clocks shared by the whole chip
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set others [$net getITerms]
    if {[$iterm isOutputSignal] && [llength $others] <= 8} {
      foreach other $others { if {[$other isInputSignal]} { lappend found [$other getInst] } }
    } elseif {[$iterm isInputSignal] && [llength $others] <= 64} {
      foreach other $others { if {[$other isOutputSignal]} { lappend found [$other getInst] } }
    }
  }
  return $found
}

# A member placed outside its channel is moved to the nearest point in it,
# since the legalizer searches only 100 rows around a cell
proc move_into {box inst} {
  if {[$inst getPlacementStatus] ne "PLACED"} return
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}

# Cells join outwards from the banks and the members, since a buffer
# joins only once its loads have
proc update_channel_groups {} {
  set block [ord::get_db_block]
  set pending {}
  for {set index 0} {$index < 8} {incr index} {
    lappend pending {*}[neighbours [$block findInst u_long_acc.u_bank_$index.u_mem]]
  }
  foreach group [$block getGroups] {
    if {![string match channel_* [$group getName]]} continue
    foreach inst [$group getInsts] { lappend pending {*}[neighbours $inst] }
  }
  set joined 0
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "FIRM"} continue
      set channel [served_channel $inst]
      if {$channel eq ""} continue
      set group [$block findGroup $channel]
      $group addInst $inst
      move_into [lindex [[$group getRegion] getBoundaries] 0] $inst
      incr joined
      lappend next {*}[neighbours $inst]
    }
    set pending $next
  }

  # Other cells that repair placed in a channel or over a bank go to the
  # spine beside it, since the legalizer searches only 500 sites and 100
  # rows around a cell and would have to pass a whole bank row
  set columns {}
  foreach first {0 4} {
    set box [[$block findInst u_long_acc.u_bank_$first.u_mem] getBBox]
    set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set index [expr {$first + 1}]} {$index < $first + 4} {incr index} {
      set box [[$block findInst u_long_acc.u_bank_$index.u_mem] getBBox]
      lset column 1 [expr {min([lindex $column 1], [$box yMin])}]
      lset column 3 [expr {max([lindex $column 3], [$box yMax])}]
    }
    lappend columns $column
  }
  set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} continue
    lassign [$inst getLocation] x y
    foreach column $columns {
      lassign $column x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
      set x [expr {$x1 < $core_middle ? $x1 : $x0 - [[$inst getMaster] getWidth]}]
      $inst setLocation $x $y
      incr moved
    }
  }

  set members 0
  foreach group [$block getGroups] {
    if {[string match channel_* [$group getName]]} { incr members [llength [$group getInsts]] }
  }
  puts "CHANNEL groups $members cells, $joined joined, $moved others moved out"
}

# One exclusive region a channel, between the pin edges of its two banks
proc create_channel_groups {} {
  set block [ord::get_db_block]
  foreach channel {channel_west_a channel_west_b channel_east_a channel_east_b} {
    set edges {}
    foreach inst [$block getInsts] {
      if {[bank_channel $inst] ne $channel} continue
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $edges] != 2} { error "$channel has [llength $edges] banks" }
    lassign [lsort -integer -index 1 $edges] lower upper
    set region [odb::dbRegion_create $block $channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]
    odb::dbGroup_create $region $channel
  }
  update_channel_groups
}

# The regions end before antenna repair, whose diodes are legalized inside
# the command with no chance to join a group
proc remove_channel_groups {} {
  set block [ord::get_db_block]
  foreach channel {channel_west_a channel_west_b channel_east_a channel_east_b} {
    set group [$block findGroup $channel]
    if {$group eq "NULL"} continue
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  puts "CHANNEL groups removed"
}
