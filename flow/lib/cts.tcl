# Clock tree stage.
source flow/lib/common.tcl

open_stage place
source flow/$level/cts.tcl
check_placement -verbose

save_stage cts
report_stage cts
estimate_parasitics -placement
report_timing_summary cts
