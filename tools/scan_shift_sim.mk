# SCAN SHIFT SIMULATION
# The check appends its file list to this command. Without specify blocks
# every cell of the kit's models has zero delay.
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_SIM = $(SIM) sim -nospecify --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) --top scan_shift_tb -f
