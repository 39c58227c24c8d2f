set design fold_lane

# Signals stay on M2 to M6 so that the top can cross the lane on M7.
set signal_layers M2-M6

# The core is sized from the cell area after the scan swap.
set core_utilization 0.62

set scan_chains 8
set scan_chain_limit 800
