# ECO stage: the level's change script on its latest database.
source flow/lib/common.tcl

open_stage $::env(ECO_STAGE)
source flow/$level/eco.tcl
check_placement -verbose

save_stage eco
report_stage eco
estimate_parasitics -placement
report_timing_summary eco
