source flow/carlow_fri/eco.tcl
