source flow/fold_lane/cts.tcl
