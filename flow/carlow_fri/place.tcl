# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
