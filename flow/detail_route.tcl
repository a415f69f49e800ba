# ============================================================================
# detail_route.tcl -- detailed routing and antenna check
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)

set reports $::env(REPORT_DIR)
file mkdir $reports

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Diodes on the nets that the router left over the limit, then the router
# again in the same session, which routes only what changed. A router
# started afresh on the routed database took the old wires as violations
# and did not converge (r21). Jumpers are left out, because a jumper cut
# into a routed net stops the router (DRT-1010).
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports/antenna_$round.rpt]} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
  source $::env(PROJECT_ROOT)/flow/decap.tcl
  detailed_route \
    -output_drc $reports/route_drc_$round.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
check_antennas -report_file $reports/antenna.rpt
global_connect

write_db $::env(OUT_DB)
