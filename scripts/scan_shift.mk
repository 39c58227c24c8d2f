# SCAN SHIFT
include tools/scan_shift_sim.mk

# Each level's latest netlist is its route stage.
scan_shift_stage_fold_lane ?= route
scan_shift_stage_carlow_fri ?= route
scan_shift_lane = $(BUILD)/fold_lane/$(scan_shift_stage_fold_lane)
scan_shift_top = $(BUILD)/carlow_fri/$(scan_shift_stage_carlow_fri)

.PHONY: scan-shift-fold_lane scan-shift-carlow_fri

# The lane alone, its eight chains from its own ports
scan-shift-fold_lane: $(scan_shift_lane).odb
	@mkdir -p $(BUILD)/fold_lane/scan_shift
	python3 scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIM)" --lane $(scan_shift_lane).v \
	  --out $(BUILD)/fold_lane/scan_shift | tee $(BUILD)/fold_lane/scan_shift/result.txt

# The top with both lanes linked in, every chain from the top's ports
scan-shift-carlow_fri: $(scan_shift_lane).odb $(scan_shift_top).odb
	@mkdir -p $(BUILD)/carlow_fri/scan_shift
	python3 scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIM)" --lane $(scan_shift_lane).v --top $(scan_shift_top).v \
	  --out $(BUILD)/carlow_fri/scan_shift | tee $(BUILD)/carlow_fri/scan_shift/result.txt
