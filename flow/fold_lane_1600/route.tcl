source flow/fold_lane/route.tcl
