# ============================================================================
# array_group.tcl -- members of the correlator array region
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
}
