source flow/fold_lane/eco.tcl
