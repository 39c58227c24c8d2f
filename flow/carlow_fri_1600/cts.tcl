source flow/carlow_fri/cts.tcl
