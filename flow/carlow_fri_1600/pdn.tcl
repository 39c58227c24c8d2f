source flow/carlow_fri/pdn.tcl
