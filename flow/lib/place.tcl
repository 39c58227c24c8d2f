# Placement stage: global placement, scan stitch, repair and legal placement.
source flow/lib/common.tcl

open_stage floorplan
source flow/$level/place.tcl
check_scan_chains $scan_chains
check_placement -verbose

save_stage place
report_stage place
estimate_parasitics -placement
report_timing_summary place
