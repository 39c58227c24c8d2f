# CLOCK LAYERS
# Clock nets keep to M5 to M7, where the tree was priced. On the lower layers
# the nets that turn round a lane in the merge column reached 400 ps of slew
# at global route, and hold at FF failed by 130 ps.
set_routing_layers -signal $signal_layers -clock M5-M7

# GLOBAL ROUTE
# M2 carries the cells' pin access as well, so it keeps more in reserve.
# Over the banks and lanes only M5 to M7 are open, and they carry no pin
# access, so they keep a tenth. With a quarter on M4 to M6 the east-west
# routes over the slot 1 row and into the foot of the merge column overflowed
# by 5,200 tracks.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Slew is repaired with a margin, because on the extracted wires 49 pins,
# most of them scan enables of bank registers, came out up to 68 ps over
# the 320 ps limit. It is repaired once more after the hold cells, which
# left 14 pins over, up to 382 ps, on SRAM read data and hold cell outputs.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
set_dont_use {HB*_ASAP7_75t_L}
detailed_placement
global_route -end_incremental

# The 3,400 hold cells and their legalization took 63 ps of setup at SS
# from the paths out of the bank read registers, so setup is repaired once
# more on the new routes, then slew, and hold again after the slew buffers
# (they took a scan input's hold at SS to -2.9 ps). Sign-off's own
# extraction read hold at FF up to 7 ps worse than these routes foretold, and
# a hold cell's output broke the slew limit, so hold is repaired to 12 ps and
# slew once more between two hold repairs.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_design -slew_margin 25 -cap_margin 10
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 12
repair_design -slew_margin 25 -cap_margin 10
repair_timing -hold -hold_margin 12
set_dont_use {HB*_ASAP7_75t_L}
detailed_placement
global_route -end_incremental

# TRIAL
# A trial stops before detailed routing, with the global routes' congestion
# and slack, so a floorplan or placement change is judged in minutes.
if {[info exists ::env(ROUTE_TRIAL)]} {
  report_timing_summary groute
  save_stage groute
  exit
}

# DETAILED ROUTE
# The time limit ends a route that does not converge, with its markers left
# in the report. A second call goes on from the wires of the first, which
# left about 50 markers on M6 over the westmost slot 1 bank.
detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 2400 -verbose 1
set handle [open $drc_report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$markers} {
  puts "route: $markers markers after the first detailed route"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 1200 -verbose 1
}

# FILL
filler_placement $fill_cells
global_connect
