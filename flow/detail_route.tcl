# ============================================================================
# detail_route.tcl -- detailed routing and antenna check
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
load_stage $::env(IN_DB)

set reports $::env(REPORT_DIR)
file mkdir $reports

detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $reports/antenna.rpt
global_connect

write_db $::env(OUT_DB)
