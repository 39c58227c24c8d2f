# Floorplan stage: netlist to a floorplan with scan flops, pins, taps and grid.
source flow/lib/common.tcl

open_netlist
swap_scan_flops
source flow/$level/floorplan.tcl
set_layers
source flow/$level/pdn.tcl

save_stage floorplan
report_stage floorplan
