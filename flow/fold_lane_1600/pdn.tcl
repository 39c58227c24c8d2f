source flow/fold_lane/pdn.tcl
