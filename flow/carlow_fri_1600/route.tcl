source flow/carlow_fri/route.tcl
