set design fold_lane

# Signals stay on M2 to M6 so that the top can cross the lane on M7.
set signal_layers M2-M6

# The core is sized from the cell area after the scan swap. It is 1.3 times
# as tall as it is wide, so that two lanes and the merge column fit the west
# leg of the top between its two bank rows.
set core_utilization 0.62
set core_aspect 1.3

set scan_chains 8
set scan_chain_limit 800
