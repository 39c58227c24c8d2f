# CLOCK TREE
# LVT buffers, like the registers. The skew bound keeps every port
# register near the mean arrival that the port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -max_slew 60

# PORT BUDGETS
set clock_tree_built 1
read_constraints

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup

# HOLD REPAIR
# Hold is repaired 6 ps past 0, because the lane reads 4 to 6 ps worse in
# the top's flat timing than alone. The kit's delay cells are freed for
# this step only: each gives the delay of two or three buffers, and the
# 1,200 input ports and the scan chains need about 4,000 such cells.
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 6
set_dont_use {HB*_ASAP7_75t_L}

# LEGAL PLACEMENT
detailed_placement
