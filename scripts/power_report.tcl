# ============================================================================
# power_report.tcl -- chip power by rail and unit
# ============================================================================

set errors 0
proc fail {message} { incr ::errors; puts "FAIL $message" }
proc stop {message} { puts "FAIL $message"; exit 1 }

foreach variable {DB SPEF PEAK WORKLOAD OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { stop "set $variable" }
}
foreach variable {DB SPEF PEAK WORKLOAD} {
  if {![file isfile $::env($variable)]} { stop "$variable: $::env($variable) does not exist" }
}
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "unnamed run"}]

source $::env(PROJECT_ROOT)/flow/views.tcl

# ----------------------------------------------------------------------------
# Database, typical and slow corners, parasitics, constraints
# ----------------------------------------------------------------------------

read_db $::env(DB)

define_corners typ slow
set files {
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
}
# Standard cells from the platform, as sign-off reads them for power
dict for {corner names} $files {
  lassign $names cells pads sram
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
  foreach macro $macros { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram.lib }
}

# The extracted SPEF names its hierarchy with the divider it declares
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
read_spef -corner typ $::env(SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

set typ  [sta::find_scene typ]
set slow [sta::find_scene slow]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Synthesis is flat: registers, SRAMs and kept cells carry their module path
# in the name, while gates, repair buffers and arithmetic boxes do not. A
# nameless cell takes the unit that most of its loads belong to, then the
# unit of most of its drivers.
set units {
  u_array     {correlator array}
  u_long_acc  {long accumulator}
  u_solver    {gain solver}
  u_capture   {input capture}
  u_out_port  {output port}
  u_spi       {host interface}
  u_regs      {host interface}
  u_sequencer {sequencer}
}
set order {{correlator array} {long accumulator} {gain solver} {input capture} {output port}
           {host interface} {sequencer} {chip top} {clock trees} decap pads}

proc plain {name} { return [string map {\\ {}} $name] }

set block [ord::get_db_block]
set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {[string match sg13g2_decap_* [$master getName]]} {
    dict set unit_of $name decap
    continue
  }
  if {[$master getType] in {CORE_SPACER PAD_SPACER COVER COVER_BUMP} || [$master isFiller]} continue
  if {[$master isPad]} {
    dict set unit_of $name pads
  } elseif {[regexp {^([^./]+)[./]} $name -> top] && [dict exists $units $top]} {
    dict set unit_of $name [dict get $units $top]
  } elseif {[regexp {^([^./]+)[./]} $name] || [regexp {^u_} $name]} {
    dict set unit_of $name {chip top}
  } else {
    lappend open $inst
  }
}

# Clock buffers, inverters and gates: every cell whose output carries a clock
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set unit_of [plain [get_full_name [$pin instance]]] {clock trees}
  }
}
set open [lmap inst $open {expr {[dict exists $unit_of [plain [$inst getName]]] ? [continue] : $inst}}]

# Sign-off computes power with no clock defined, so that every clock pin
# keeps its simulated activity and gated or stopped clocks count as such
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} { delete_generated_clock $clock }
}
delete_clock [all_clocks]

proc neighbour_unit {inst side} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] == ($side eq "loads")} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$other isOutputSignal] == ($side eq "loads")} continue
      set name [plain [[$other getInst] getName]]
      if {![dict exists $::unit_of $name]} continue
      set unit [dict get $::unit_of $name]
      if {$unit ne "pads" && !($unit eq "clock trees" && $side eq "loads")} {
        dict incr votes $unit
      }
    }
  }
  if {![dict size $votes]} { return "" }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

foreach side {loads drivers} {
  set changed 1
  while {$changed && [llength $open]} {
    set changed 0
    set left {}
    foreach inst $open {
      set unit [neighbour_unit $inst $side]
      if {$unit eq ""} { lappend left $inst; continue }
      dict set unit_of [plain [$inst getName]] $unit
      set changed 1
    }
    set open $left
  }
}
foreach inst $open { dict set unit_of [plain [$inst getName]] {chip top} }
puts "units: [llength $open] cells without a named neighbour counted as chip top"

# ----------------------------------------------------------------------------
# Power per instance
# ----------------------------------------------------------------------------

# The activity is the one sign-off computes power with: toggle density and
# duty of every pin from the gate-level testbench run on the final netlist
proc annotate {file} {
  namespace eval ::so {}
  array unset ::so::activity
  source $file
  set pins 0
  set missing 0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      if {[lindex [get_property $pin activity] 2] ni {user constant}} { incr missing }
    }
  }
  set share [expr {$pins ? 100.0 * ($pins - $missing) / $pins : 0.0}]
  puts [format "activity %s: %d of %d pins annotated (%.1f%%)" $file [expr {$pins - $missing}] $pins $share]
  if {$share < 95.0} { fail "activity $file covers [format %.1f $share]% of the pins, under 95%" }
}

proc add {table key column value} {
  upvar $table sums
  set entry [list $key $column]
  if {![info exists sums($entry)]} { set sums($entry) 0.0 }
  set sums($entry) [expr {$sums($entry) + $value}]
}

# Columns: internal, switching, leakage and total in W at the typical corner
proc measure {table scene {leakage_only 0}} {
  upvar $table sums
  foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    if {![dict exists $::unit_of $name]} {
      if {[lindex [sta::instance_power $inst $scene] 3] > 0.0} { fail "$name has power and no unit" }
      continue
    }
    set unit [dict get $::unit_of $name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set macro [expr {[get_property $inst ref_name] in $::macros}]
    if {$leakage_only} {
      add sums $unit leakage $leakage
      continue
    }
    foreach column {internal switching leakage total} { add sums $unit $column [set $column] }
    if {$macro} { add sums $unit macro $total }
  }
}

annotate $::env(PEAK)
measure peak $typ
measure slow_leakage $slow 1

annotate $::env(WORKLOAD)
measure workload $typ

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mw {table key column} {
  upvar $table sums
  set entry [list $key $column]
  return [expr {[info exists sums($entry)] ? 1e3 * $sums($entry) : 0.0}]
}

set out [open $::env(OUT) w]
proc line {text} { puts $::out $text; puts $text }

set rule [string repeat - 92]
line "Power of $run at the typical corner (typ_1p20V_25C), leakage also at slow_1p08V_125C"
line "Peak window from $::env(PEAK)"
line "Whole workload from $::env(WORKLOAD)"
line ""
line [format "%-20s %10s %10s %10s %10s %10s %12s  %s" unit internal switching leakage peak workload \
        "leakage slow" basis]
line [format "%-20s %10s %10s %10s %10s %10s %12s" "" mW mW mW mW mW mW]
line $rule

set totals {0 0 0 0 0 0}
foreach unit $order {
  set basis ""
  if {[mw peak $unit macro] > 0.0} {
    set basis [format "SRAM model, %.2f mW peak" [mw peak $unit macro]]
  }
  if {$unit eq "pads"} { set basis "pad model" }
  set row [list [mw peak $unit internal] [mw peak $unit switching] [mw peak $unit leakage] \
           [mw peak $unit total] [mw workload $unit total] [mw slow_leakage $unit leakage]]
  line [format "%-20s %10.3f %10.3f %10.4f %10.3f %10.3f %12.4f  %s" $unit {*}$row $basis]
  set totals [lmap sum $totals value $row {expr {$sum + $value}}]
}
line $rule
line [format "%-20s %10.3f %10.3f %10.4f %10.3f %10.3f %12.4f" chip {*}$totals]
line ""

# The timer sums a pad's vdd and iovdd tables, so the core side of each pad
# (its level shifter) is booked on IOVDD, which overstates that rail
set pads_peak [mw peak pads total]
set pads_workload [mw workload pads total]
lassign $totals - - - chip_peak chip_workload
line [format "%-20s %10s %10s %s" rail peak workload basis]
line [format "%-20s %10s %10s" "" mW mW]
line [string repeat - 60]
line [format "%-20s %10.3f %10.3f %s" "VDD, 1.2 V" [expr {$chip_peak - $pads_peak}] \
        [expr {$chip_workload - $pads_workload}] "core cells and SRAMs"]
line [format "%-20s %10.3f %10.3f %s" "IOVDD, 3.3 V" $pads_peak $pads_workload "whole pads, estimate"]
line [format "%-20s %10.3f %10.3f" chip $chip_peak $chip_workload]
line ""
line [format "VDD current %.1f mA in the peak window and %.1f mA on average" \
        [expr {($chip_peak - $pads_peak) / 1.2}] [expr {($chip_workload - $pads_workload) / 1.2}]]
line [format "IOVDD current %.2f mA in the peak window and %.2f mA on average" \
        [expr {$pads_peak / 3.3}] [expr {$pads_workload / 3.3}]]
close $out

if {$errors} {
  file delete -force $::env(OUT)
  puts "FAIL power_report: $errors failures, no report written"
  exit 1
}
puts "PASS power_report: $::env(OUT)"
