# ============================================================================
# eco_scan.tcl -- the ECO once more, with the scan constraints
# ============================================================================

# Scan-mode hold is repaired before routing, on placement estimates. After
# routing, the scan enable reached eight registers of the register file
# and the output port up to 0.057 ns inside their hold window at the fast
# corner, and two address pins of bank 5 ended over their slew limit
# (r43). The ECO script runs here again on its own result, and reads the
# scan constraints wherever it reads the functional ones. Shift paths and
# the scan enable are constant in functional mode, so what it adds for
# them leaves functional timing alone.
rename read_sdc read_sdc_file
proc read_sdc {args} {
  read_sdc_file {*}[lmap arg $args { string map {/constraints/func.sdc /constraints/scan.sdc} $arg }]
}
source $::env(PROJECT_ROOT)/flow/eco.tcl
