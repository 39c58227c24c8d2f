# No ECO is defined for the lane, so this stage stops here.
error "fold_lane: no ECO is defined"
