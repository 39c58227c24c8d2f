source flow/fold_lane/place.tcl
