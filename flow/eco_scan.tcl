# ============================================================================
# eco_scan.tcl -- the ECO once more, with the scan constraints
# ============================================================================

# Scan-mode hold is repaired before routing, on placement estimates. After
# routing, the scan enable reached 13 endpoints of the register file and
# the output port up to 0.057 ns inside their hold window at the fast
# corner, and two address pins of bank 5 ended over their slew limit
# (r43). The ECO script runs here again on its own result, and reads the
# scan constraints wherever it reads the functional ones. Shift paths and
# the scan enable are constant in functional mode, so what it adds for
# them leaves functional timing alone.
rename read_sdc read_sdc_file
proc read_sdc {args} {
  read_sdc_file {*}[lmap arg $args { string map {/constraints/func.sdc /constraints/scan.sdc} $arg }]
}

# The nets from the rx_data[7:0] pads to their chain heads also carry the
# receiver samples. In operation a head's scan input is held to 2.5 ns
# after the pin's input delay, and a delay cell that this pass put on the
# pad's net for the capture registers' scan-mode hold took rx_data[7] into
# u_spi.spi_miso to -0.219 ns at slow (r45). Those nets are held, so that
# the hold repair delays only the capture registers' own branches.
proc head_net {net} {
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match u_scan_head_* [$inst getName]]} {
      set found 1
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [head_net [$output getNet]]} { set found 1 }
      }
    }
  }
  if {$found} { lappend ::scan_input_stems [sta::find_net [$net getName]] }
  return $found
}

rename repair_timing repair_timing_command
proc repair_timing {args} {
  if {"-hold" ni $args} { return [repair_timing_command {*}$args] }
  set ::scan_input_stems {}
  for {set index 0} {$index < 8} {incr index} {
    set pad [[ord::get_db_block] findInst u_pad_rx_data_$index.u_cell]
    head_net [[$pad findITerm p2c] getNet]
  }
  puts "ECO scan input nets held [llength $::scan_input_stems]"
  set_dont_touch $::scan_input_stems
  repair_timing_command {*}$args
  unset_dont_touch $::scan_input_stems
}

source $::env(PROJECT_ROOT)/flow/eco.tcl
