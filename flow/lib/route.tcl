# Route stage: global route, repair on its wires, detailed route and fill.
source flow/lib/common.tcl

open_stage $::env(ROUTE_STAGE) {SS FF}
set drc_report $report_dir/route_drc.rpt
source flow/$level/route.tcl
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route
report_stage route
report_routing route
set_parasitics route
report_timing_summary route
report_clock_tree route
