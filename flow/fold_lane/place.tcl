# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70

# SCAN
stitch_scan_chains $scan_chains $scan_chain_limit

# REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
