# GLOBAL ROUTE
# M2 carries the cells' pin access as well, so it keeps more in reserve.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 6
set_dont_use {HB*_ASAP7_75t_L}
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
# The time limit ends a route that does not converge, with its markers left
# in the report.
detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 2400 -verbose 1

# FILL
filler_placement $fill_cells
global_connect
