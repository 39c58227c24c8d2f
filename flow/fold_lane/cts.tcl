# The lane's clock tree is not written yet, so this stage stops here.
error "fold_lane: the clock tree stage has no script yet"
