set design fold_lane

# Signals stay on M2 to M6 so that the top can cross the lane on M7.
set signal_layers M2-M6

set scan_chains 8
set scan_chain_limit 800
