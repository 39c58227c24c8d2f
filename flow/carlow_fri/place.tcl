# GLOBAL PLACEMENT
# Outside the lanes and macros the top is sparse, so a low target density
# keeps unrelated logic out of the merge column and the bank channels, which
# must keep room for hold buffers on the SRAM inputs.
global_placement -timing_driven -routability_driven -density 0.55

# SCAN
stitch_scan_chains $scan_chains $scan_chain_limit

# REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
