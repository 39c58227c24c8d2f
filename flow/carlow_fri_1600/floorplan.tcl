source flow/carlow_fri/floorplan.tcl
