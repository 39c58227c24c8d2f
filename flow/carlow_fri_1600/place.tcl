source flow/carlow_fri/place.tcl
