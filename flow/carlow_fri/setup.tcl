set design carlow_fri

# Signals use M2 to M7, and M8 and M9 carry the main power mesh.
set signal_layers M2-M7

set macros {fakeram_256x128 fakeram_256x64}
set blocks {fold_lane}

# The top's own chains. Each lane brings its eight on ports of its own.
set scan_chains 16
set scan_chain_limit 800

# The synchronizer's first stage may hold a metastable value, so a chain
# never starts or ends on it.
set scan_inner_only {u_reset_sync.meta_n*}
