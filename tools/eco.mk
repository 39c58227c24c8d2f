# FUNCTIONAL ECO
# The registers whose next state the patch changes are the points where
# the released and the patched synthesized netlists differ, compared
# register by register. The check stops at the first run that lists them
# all, so a difference is its expected outcome, and only exit 1 with a
# complete list passes. The registers go to changed/registers.txt. It runs in the ECO's real build folder on inputs
# one folder below, as the checker asks.
# $(call eco_changed_points,ECO_DIR,RELEASED_NETLIST,PATCHED_NETLIST,LEVEL)
eco_changed_points = rm -rf $(1)/changed && mkdir -p $(1)/changed/in \
	&& cp $(2) $(1)/changed/in/released.v && cp $(3) $(1)/changed/in/patched.v \
	&& cp $(foreach block,$($(4)_BLACKBOXES),$(BUILD)/$(block)/views/$(block)_ss.lib) $(1)/changed/in/ \
	&& cd $$(realpath $(1)/changed) && { status=0; $(EQUIV) in/released.v in/patched.v --top $(4) --paired --clock clk \
	  $(addprefix --lib ,$(call equiv_libs,$(4))) $(foreach block,$($(4)_BLACKBOXES),--lib in/$(block)_ss.lib) \
	  --report report.json --log detail.log --threads $(THREADS) --wall $(EQUIV_WALL) > run.log 2>&1 || status=$$?; \
	  tail -12 run.log; test $$status -eq 1; } \
	&& cd - > /dev/null && python3 tools/changed_points.py $(1)/changed/report.json -o $(1)/changed/registers.txt
