source flow/carlow_fri/setup.tcl
