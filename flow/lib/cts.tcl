# Clock tree stage, repaired at the slow and fast corners together.
source flow/lib/common.tcl

open_stage place {SS FF}
source flow/$level/cts.tcl
check_placement -verbose

save_stage cts
report_stage cts
estimate_parasitics -placement
report_timing_summary cts
report_clock_tree cts
