# LAST NETLIST IN CI
equiv_stage_fold_lane := route
equiv_stage_carlow_fri := $(call last_stage,carlow_fri)

# A proof takes under half a minute, so the budget only stops a search that
# has lost its way. Running out of it exits 2, which fails the target.
EQUIV_WALL ?= 300

# kit files from the platform script
platform_eval = $(shell printf '%s\n' 'source flow/lib/platform.tcl' $(1) | tclsh)
equiv_libs = $(call platform_eval,'puts [kit_libs SS]' $(foreach macro,$($(1)_MACROS),'puts [macro_lib $(macro)]'))
equiv_physical = $(call platform_eval,'puts [concat $$fill_cells $$tap_cell]')

# RTL in the order synthesis reads it, each file once
equiv_sources = $(shell printf '%s\n' $($(1)_FILES) | cat - $($(1)_FILE_LISTS) | grep -v '^\s*\(\#\|//\|$$\)' | awk '!seen[$$0]++')

quoted_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]
empty :=
space := $(empty) $(empty)
comma := ,

# REFERENCE AND NETLIST
# The reference is the RTL written flat, with black boxes for the hardened
# lane. scan_out is taken off both designs, since the RTL ties it to 0 and
# the stitched chains drive it in the netlist. The job then holds scan_en at 0.
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the level's real build folder on inputs one below.
# $(call equiv_check,TARGET,TOP,SET,DIR,NETLIST) proves NETLIST, in the
# build folder DIR, equal to the RTL of the file lists of SET.
define equiv_check
.PHONY: equiv-$(1)
equiv-$(1): $(patsubst %.v,%.odb,$(5))
	rm -rf $(4)/equiv
	mkdir -p $(4)/equiv
	$(SYNTH) ref --top $(2) $$(addprefix --lib ,$$(call equiv_libs,$(3))) $(addprefix --blackbox ,$($(3)_BLACKBOXES)) \
	  --remove-port scan_out --threads $(THREADS) --findings $(4)/equiv/ref.findings \
	  -o $(4)/equiv/ref.v $$(call equiv_sources,$(3)) > $(4)/equiv/ref.log 2>&1 \
	  || { tail -20 $(4)/equiv/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(5) $(4)/equiv/net.v --top $(2) --port scan_out

	printf '%s\n' \
	  'input_paths:' \
	  "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
	  "  - ['equiv/net.v', 'equiv/ref.v.boxes']" \
	  'verilog_design1_top: $(2)' \
	  'verilog_design2_top: $(2)' \
	  "liberty_files: $$(call quoted_list,$$(call equiv_libs,$(3)))" \
	  'mode: replace' \
	  'golden_x: free' \
	  'coarse_cells: true' \
	  "clock: ['clk']" \
	  'constants: {scan_en: 0}' \
	  "hints: ['stages']" \
	  'threads: $(THREADS)' \
	  'budget_wall_s: $(EQUIV_WALL)' \
	  'report_json: equiv/report.json' \
	  'log_file: equiv/detail.log' > $(4)/equiv/job.yaml

	cd $$$$(realpath $(4)) && $(EQUIV) --config equiv/job.yaml > equiv/run.log 2>&1 \
	  || { status=$$$$?; grep -h 'Verdict' equiv/run.log || tail -20 equiv/run.log; echo "equivalence: $(1) exit $$$$status"; exit 1; }
	python3 tools/equiv_report.py $(4)/equiv/report.json $(4)/equiv/net.v \
	  --dropped $$(call equiv_physical) | tee $(4)/equiv/result.txt
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_check,$(level),$(level),$(level),$(BUILD)/$(level),$(BUILD)/$(level)/$(equiv_stage_$(level)).v)))
