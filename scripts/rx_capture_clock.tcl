# ============================================================================
# rx_capture_clock.tcl -- receiver inputs timed from rx_clk at the capture
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  puts "FAIL no database: set DB to the routed database"
  exit 1
}
load_stage $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }
set_propagated_clock [all_clocks]

# Every path from a receiver pin into a capture register, at both delays,
# must start and end on rx_clk
set captures [get_pins -of_objects [get_cells u_capture.*] -filter "direction == input"]
set errors 0
set checked 0
foreach port [get_ports rx_data*] {
  set name [get_full_name $port]
  foreach delay {max min} {
    set paths [find_timing_paths -from $port -to $captures -path_delay $delay -group_path_count 100 -endpoint_path_count 4]
    if {![llength $paths]} {
      puts "FAIL $name: no $delay path into the capture registers"
      incr errors
      continue
    }
    foreach path $paths {
      incr checked
      set start [get_property $path startpoint_clock]
      set end   [get_property $path endpoint_clock]
      set start [expr {$start eq "" ? "none" : [get_name $start]}]
      set end   [expr {$end eq "" ? "none" : [get_name $end]}]
      if {$start ne "rx_clk" || $end ne "rx_clk"} {
        puts "FAIL $name: $delay path to [get_full_name [get_property $path endpoint]] runs from $start to $end"
        incr errors
      }
    }
  }
}

if {$errors} {
  puts "FAIL rx_capture_clock: $errors failures"
  exit 1
}
puts "PASS rx_capture_clock: $checked paths from [llength [get_ports rx_data*]] receiver pins start and end on rx_clk"
