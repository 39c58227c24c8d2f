SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

# SPEED GRADES
# GRADE names a speed grade with constraints, layout scripts and sign-off
# configurations of its own (constraints/LEVEL_GRADE.sdc, flow/LEVEL_GRADE,
# signoff/LEVEL_GRADE.toml), built in a folder of its own. Left empty, it
# gives the released grade at 680 ps.
GRADE ?=
GRADES := 1600
level_name = $(1)$(if $(GRADE),_$(GRADE))

BUILD ?= build$(if $(GRADE),/$(GRADE))
LEVELS := fold_lane carlow_fri

include tools/tools.mk

.DEFAULT_GOAL := help

# ============================================================ MODEL
-include model/model.mk

# ============================================================ SIMULATION
-include tools/sim.mk

# ============================================================ LEVELS
# The lane's list leaves out the shared clock gate wrapper.
fold_lane_FILE_LISTS := rtl/fold_lane.f
fold_lane_FILES := rtl/clock_gate.sv
fold_lane_BLACKBOXES :=
fold_lane_MACROS :=

# The top reads the lane's sources only to see its ports. The lane stays a
# black box and is placed as a hardened block.
carlow_fri_FILE_LISTS := rtl/fold_lane.f rtl/carlow_fri.f
carlow_fri_BLACKBOXES := fold_lane
carlow_fri_MACROS := fakeram_256x128 fakeram_256x64

# GRADE SOURCES
# A speed grade implements the function of release 1.2, the released RTL
# with ECO 1's patches, takes ECO 4's patches of the RTL's checks and the
# testbench after them, and then its own, from eco/gradeGRADE. They apply
# to a copy under the grade's build folder.
ECO4_PATCHES := $(sort $(wildcard eco/eco4/*.patch))

ifneq ($(GRADE),)
GRADE_SRC := $(BUILD)/src
GRADE_APPLIED := $(GRADE_SRC)/applied
GRADE_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(ECO4_PATCHES) $(sort $(wildcard eco/grade$(GRADE)/*.patch))

$(GRADE_APPLIED): $(GRADE_PATCHES) $(wildcard rtl/* tb/*.sv tests/cases/* model/*.py model/*.mk)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tests
	cp -r rtl tb model $(GRADE_SRC)/
	cp -r tests/cases $(GRADE_SRC)/tests/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	for list in $(GRADE_SRC)/rtl/*.f; do sed -i 's|^rtl/|$(GRADE_SRC)/rtl/|' $$list; done
	printf '%s\n' $(GRADE_PATCHES) > $@

fold_lane_FILE_LISTS := $(GRADE_SRC)/rtl/fold_lane.f
fold_lane_FILES := $(GRADE_SRC)/rtl/clock_gate.sv
carlow_fri_FILE_LISTS := $(GRADE_SRC)/rtl/fold_lane.f $(GRADE_SRC)/rtl/carlow_fri.f
endif

# ============================================================ CONTENT STAMPS
# A stage reruns only when the content of its inputs changed. Each stage
# has a stamp file of input hashes that is rewritten only when it differs.
FORCE:
.PHONY: FORCE

define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(TOOL_VERSIONS) $(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

sources_of = $($(1)_FILES) $(foreach list,$($(1)_FILE_LISTS),$(list) $(shell grep -v '^\s*\(#\|//\|$$\)' $(list) 2>/dev/null))

FLOW_LIB := flow/lib/platform.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/scan_order.tcl

# ============================================================ SYNTHESIS
$(BUILD)/%/synth.stamp: $(GRADE_APPLIED) FORCE
	$(call stamp,tools/synth.tcl flow/lib/platform.tcl constraints/$(call level_name,$*).sdc $(call sources_of,$*),$($*_BLACKBOXES) $($*_MACROS))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synth_run,$*,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log || true

# ============================================================ LAYOUT STAGES
# Stages of a level: floorplan (outline, scan swap, pins, taps, grid),
# place (global placement, scan stitch, repair, legal placement), cts.
# Each reads the previous stage's database and writes <stage>.odb, .def, .v.
# A grade's script may source the released level's script of its stage, so
# both count.
level_files = flow/$(call level_name,$(1))/setup.tcl flow/$(call level_name,$(1))/$(2).tcl \
	$(if $(GRADE),flow/$(1)/setup.tcl flow/$(1)/$(2).tcl)

.SECONDEXPANSION:
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v $$(block_views_$$*) FORCE
	$(call stamp,$(BUILD)/$*/synth.v constraints/$(call level_name,$*).sdc $(FLOW_LIB) flow/lib/floorplan.tcl $(call level_files,$*,floorplan) flow/$(call level_name,$*)/pdn.tcl $(if $(GRADE),flow/$*/pdn.tcl) $(wildcard flow/$(call level_name,$*)/pins.tcl) $(block_files_$*))

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$(BUILD)/$*/floorplan.odb constraints/$(call level_name,$*).sdc $(FLOW_LIB) flow/lib/place.tcl $(call level_files,$*,place) $(grade_block_files_$*))

$(BUILD)/%/cts.stamp: $(BUILD)/%/place.odb FORCE
	$(call stamp,$(BUILD)/$*/place.odb constraints/$(call level_name,$*).sdc $(FLOW_LIB) flow/lib/cts.tcl $(call level_files,$*,cts) $(grade_block_files_$*))

# ECO
# The lane's ECO works on its clock tree stage, the top's on its routed
# layout. A level whose ECO works on the routed layout ends on it, so its
# GDS, DEF, netlist and SPEF come from the ECO's database. With nothing to
# repair, its DEF and netlist equal the routed ones.
fold_lane_ECO_STAGE := cts
carlow_fri_ECO_STAGE := route
eco_stage = $(or $(ECO_STAGE),$($(1)_ECO_STAGE))
last_stage = $(if $(filter route,$($(1)_ECO_STAGE)),eco,route)

$(BUILD)/%/eco.stamp: $(BUILD)/%/$$(call eco_stage,$$*).odb FORCE
	$(call stamp,$(BUILD)/$*/$(call eco_stage,$*).odb constraints/$(call level_name,$*).sdc $(FLOW_LIB) flow/lib/eco.tcl $(call level_files,$*,eco) $(grade_block_files_$*),$(call eco_stage,$*))

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.stamp
	ECO_STAGE=$(call eco_stage,$*) $(call pnr_run,$*,eco,$(@D)) > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@cat $(@D)/reports/eco_change.rpt

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call pnr_run,$*,floorplan,$(@D)) > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call pnr_run,$*,place,$(@D)) > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	@cat $(@D)/reports/place_slack.rpt

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call pnr_run,$*,cts,$(@D)) > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }

# Routing reads the clock tree stage, or an ECO made on it.
ROUTE_STAGE ?= cts

$(BUILD)/%/route.stamp: $(BUILD)/%/$(ROUTE_STAGE).odb FORCE
	$(call stamp,$(BUILD)/$*/$(ROUTE_STAGE).odb constraints/$(call level_name,$*).sdc $(FLOW_LIB) flow/lib/route.tcl $(call level_files,$*,route) $(grade_block_files_$*),$(ROUTE_STAGE))

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	ROUTE_STAGE=$(ROUTE_STAGE) $(call pnr_run,$*,route,$(@D)) > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	@cat $(@D)/reports/route_slack.rpt

# FINAL LAYOUT
# The routed DEF merged with the kit's drawn cells and, at the top, the
# hardened blocks' own GDS, and a picture of the layout for the documents.
# The kit's SRAM models ship without a layout, so their cells may stay empty.
# KLayout looks for a relative LEF path beside the DEF, and without the
# block's LEF it placed a mirrored lane one lane width west of its place, so
# the block's abstract is named by its full path.
kit = $(shell echo 'source flow/lib/platform.tcl; puts [set $(1)]' | tclsh)
layout_lefs = $(call kit,tech_lef) $(call kit,cell_lefs) $(foreach macro,$($(1)_MACROS),$(call kit,lef_dir)/$(macro).lef) \
	$(foreach block,$($(1)_BLACKBOXES),$(abspath $(BUILD)/$(block)/views/$(block).lef))
layout_gds = $(call kit,cell_gds) $(foreach block,$($(1)_BLACKBOXES),$(BUILD)/$(block)/final.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/$$(call last_stage,$$*).odb flow/lib/merge_gds.py $$(foreach block,$$($$*_BLACKBOXES),$$(BUILD)/$$(block)/final.gds)
	klayout -zz -r flow/lib/merge_gds.py -rd design=$* -rd def_file=$(@D)/$(call last_stage,$*).def -rd out=$@ \
	  -rd technology=$(call kit,layer_map) -rd lefs="$(call layout_lefs,$*)" -rd gds_files="$(call layout_gds,$*)" \
	  -rd allow_empty="$($*_MACROS)" > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	@tail -1 $(@D)/final.log

doc/images/%.png: $(BUILD)/%/$$(call last_stage,$$*).odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(call layout_lefs,$*)" DEF=$(BUILD)/$*/$(call last_stage,$*).def IMAGE=$@ \
	  openroad -exit -no_init flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

# A floorplan picture: grid and wires hidden, macros and blocks outlined
# and named, cells shown. The viewer returns 0 even after an error, so the
# image must have been written anew.
# $(call floorplan_picture,IMAGE,DEF,LEFS,LOG,OPTIONS)
floorplan_picture = rm -f $(1:.png=.new.png) && mkdir -p $(dir $(1)) && QT_QPA_PLATFORM=offscreen LEFS="$(3)" DEF=$(2) \
	  IMAGE=$(1:.png=.new.png) $(5) timeout 300 openroad -gui -no_init flow/lib/picture_floorplan.tcl > $(4) 2>&1; \
	  test -s $(1:.png=.new.png) || { tail -20 $(4); echo "FAIL  $(1) not written"; exit 1; }; mv $(1:.png=.new.png) $(1)

# A grade's pictures carry its name. Its top is drawn as a floorplan, since
# its grid hides the blocks.
ifneq ($(GRADE),)
doc/images/%_$(GRADE).png: $(BUILD)/%/$$(call last_stage,$$*).odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(call layout_lefs,$*)" DEF=$(BUILD)/$*/$(call last_stage,$*).def IMAGE=$@ \
	  openroad -exit -no_init flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

doc/images/carlow_fri_$(GRADE).png: $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).odb flow/lib/picture_floorplan.tcl
	$(call floorplan_picture,$@,$(BUILD)/carlow_fri/$(call last_stage,carlow_fri).def,$(call layout_lefs,carlow_fri),$(BUILD)/carlow_fri/picture.log)
endif

# Picture of a placed level, for a level that is not routed yet.
doc/images/%_placed.png: $(BUILD)/%/place.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(call layout_lefs,$*)" DEF=$(BUILD)/$*/place.def IMAGE=$@ \
	  openroad -exit -no_init flow/lib/picture.tcl > $(BUILD)/$*/picture_placed.log 2>&1 || { tail -20 $(BUILD)/$*/picture_placed.log; exit 1; }

# BLOCK VIEWS
# A hardened level's abstract and timing views, from its routed layout.
VIEW_STAGE ?= route
CORNERS := SS TT FF

$(BUILD)/%/views.stamp: $(BUILD)/%/$(VIEW_STAGE).odb FORCE
	$(call stamp,$(BUILD)/$*/$(VIEW_STAGE).odb constraints/$(call level_name,$*).sdc $(FLOW_LIB) flow/lib/views.tcl,$(VIEW_STAGE))

$(BUILD)/%/views.log: $(BUILD)/%/views.stamp
	for corner in $(CORNERS); do \
	  CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) $(call pnr_run,$*,views,$(@D)) > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/views_$$corner.log; exit 1; }; \
	done
	cat $(@D)/views_*.log > $@

# The top places the lane as a hardened block from its abstract and views.
# In a grade every stage of the top also follows the lane's timing views,
# which leave the floorplan's database unchanged when only the lane's
# timing moves.
block_views_carlow_fri := $(BUILD)/fold_lane/views.log
block_files_carlow_fri := $(BUILD)/fold_lane/views/fold_lane.lef $(foreach corner,ss tt ff,$(BUILD)/fold_lane/views/fold_lane_$(corner).lib)
grade_block_files_carlow_fri := $(if $(GRADE),$(block_files_carlow_fri))

# ============================================================ TARGETS BY LEVEL
define level_targets
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) eco-$(1) route-$(1) final-$(1) views-$(1) check-floorplan-$(1) early-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
views-$(1): $(BUILD)/$(1)/views.log
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
route-$(1): $(BUILD)/$(1)/route.odb
final-$(1): $(BUILD)/$(1)/final.gds doc/images/$(call level_name,$(1)).png

check-floorplan-$(1): $(BUILD)/$(1)/place.odb
	LEVEL=$(call level_name,$(1)) DEF=$(BUILD)/$(1)/place.def BUILD_DIR=$(BUILD)/$(1) \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.log 2>&1 \
	  || { cat $(BUILD)/$(1)/check_floorplan.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/check_floorplan.log

early-$(1): $(BUILD)/$(1)/place.odb
	signoff run signoff/$(call level_name,$(1)).toml -j $$(SIGNOFF_CORES) --early $(BUILD)/$(1)/place.def --out $(BUILD)/signoff/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# ============================================================ ECO 1
# The released RTL, testbench, cases and model stay as they are. ECO 1's
# changes are patches in eco/eco1 that apply to a copy of them under
# build/eco1/src, with the file lists rewritten to that copy.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE := $(wildcard rtl/* tb/*.sv tests/cases/* model/*.py model/*.mk)

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(ECO1_BASE)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	for list in $(ECO1_SRC)/rtl/*.f; do sed -i 's|^rtl/|$(ECO1_SRC)/rtl/|' $$list; done
	printf '%s\n' $(ECO1_PATCHES) > $@

# SYNTHESIS OF THE PATCHED TOP
# The same script and constraints as the released top, on the patched copy.
eco1_FILE_LISTS := $(ECO1_SRC)/rtl/fold_lane.f $(ECO1_SRC)/rtl/carlow_fri.f
eco1_FILES :=
eco1_BLACKBOXES := $(carlow_fri_BLACKBOXES)
eco1_MACROS := $(carlow_fri_MACROS)

$(ECO1)/synth.stamp: $(ECO1_SRC)/applied FORCE
	$(call stamp,tools/synth.tcl flow/lib/platform.tcl constraints/carlow_fri.sdc $(call sources_of,eco1),$(eco1_BLACKBOXES) $(eco1_MACROS))

$(ECO1)/synth.v: $(ECO1)/synth.stamp
	$(call synth_run,carlow_fri,$(@D),eco1) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# PATCH AND LAYOUT
# The registers whose next state differs between the released and the
# patched synthesis get the patched netlist's cones, built from the
# released layout's own nets wherever one has the same structure. The ECO
# stage applies that patch to the released top's last database (its ECO
# stage), places and routes only what changed, and repairs only where the
# timing misses. The lanes are untouched.
ECO1_START := $(BUILD)/carlow_fri/$(call last_stage,carlow_fri)

$(ECO1)/changed/registers.txt: $(ECO1)/synth.v $(BUILD)/carlow_fri/synth.v $(BUILD)/fold_lane/views.log
	$(call eco_changed_points,$(ECO1),$(BUILD)/carlow_fri/synth.v,$(ECO1)/synth.v,carlow_fri)

$(ECO1)/patch.tcl: $(ECO1)/changed/registers.txt $(ECO1_START).odb flow/lib/eco_cones.py
	python3 flow/lib/eco_cones.py --start $(ECO1_START).v --new $(ECO1)/synth.v --changed $(ECO1)/changed/registers.txt \
	  --lef $(call layout_lefs,carlow_fri) --tcl $@ --report $(ECO1)/patch.json --prefix eco1

$(ECO1)/eco1.stamp: $(ECO1)/patch.tcl FORCE
	$(call stamp,$(ECO1)/patch.tcl $(ECO1_START).odb constraints/carlow_fri.sdc $(FLOW_LIB) flow/lib/functional_eco.tcl flow/carlow_fri/setup.tcl)

$(ECO1)/eco1.odb: $(ECO1)/eco1.stamp
	ECO_NAME=eco1 START=$(ECO1_START).odb PATCH=$(ECO1)/patch.tcl $(call pnr_run,carlow_fri,functional_eco,$(ECO1)) \
	  > $(@D)/eco1.log 2>&1 || { tail -30 $(@D)/eco1.log; exit 1; }
	@cat $(@D)/reports/eco1_change.rpt

$(ECO1)/final.gds: $(ECO1)/eco1.odb flow/lib/merge_gds.py $(BUILD)/fold_lane/final.gds
	klayout -zz -r flow/lib/merge_gds.py -rd design=carlow_fri -rd def_file=$(@D)/eco1.def -rd out=$@ \
	  -rd technology=$(call kit,layer_map) -rd lefs="$(call layout_lefs,carlow_fri)" -rd gds_files="$(call layout_gds,carlow_fri)" \
	  -rd allow_empty="$(carlow_fri_MACROS)" > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	@tail -1 $(@D)/final.log

doc/images/carlow_fri_eco1.png: $(ECO1)/eco1.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(call layout_lefs,carlow_fri)" DEF=$(ECO1)/eco1.def IMAGE=$@ \
	  openroad -exit -no_init flow/lib/picture.tcl > $(ECO1)/picture.log 2>&1 || { tail -20 $(ECO1)/picture.log; exit 1; }

# ECO 1's new cells (first highlight colour) and changed registers (second)
# on the whole die and in a window round the parser.
ECO1_PICTURES := doc/images/carlow_fri_eco1_cells.png doc/images/carlow_fri_eco1_parser.png
.PHONY: eco1-pictures
eco1-pictures: $(ECO1)/eco1.odb flow/lib/picture_eco.tcl
	rm -f $(ECO1_PICTURES)
	QT_QPA_PLATFORM=offscreen LEFS="$(call layout_lefs,carlow_fri)" DEF=$(ECO1)/eco1.def ECO_NAME=eco1 \
	  REGISTERS="u_outbound.status_error* u_parser.g_slot*state* u_parser.drop_pulse*" WINDOW="0 60 40 110" \
	  IMAGE_DIE=$(word 1,$(ECO1_PICTURES)) IMAGE_WINDOW=$(word 2,$(ECO1_PICTURES)) \
	  openroad -gui -no_init flow/lib/picture_eco.tcl > $(ECO1)/picture_eco.log 2>&1 || { tail -20 $(ECO1)/picture_eco.log; exit 1; }
	@for image in $(ECO1_PICTURES); do test -s $$image || { echo "FAIL  eco1-pictures: $$image not written"; exit 1; }; done

.PHONY: eco1-src eco1-sim eco1-sim-states eco1-synth eco1-patch eco1-layout eco1
eco1-src: $(ECO1_SRC)/applied
eco1-synth: $(ECO1)/synth.v
eco1-patch: $(ECO1)/patch.tcl
eco1-layout: $(ECO1)/eco1.odb
eco1: $(ECO1)/final.gds doc/images/carlow_fri_eco1.png

# The patched testbench on the patched RTL, with the 1.0 runs and ECO 1's own
ECO1_SIM = SIM_DIR=$(ECO1)/sim SIM_LISTS="$(ECO1_SRC)/rtl/carlow_fri.f $(ECO1_SRC)/rtl/fold_lane.f" \
	SIM_BENCH=$(ECO1_SRC)/tb/carlow_fri_tb.sv
ECO1_RUNS := $(shell python3 -c 'import json; print(" ".join(",".join(a.lstrip("+") for a in run.split()) for run in json.load(open("designs/carlow_fri_eco1.json"))["bench"]["plusargs"]))')

eco1-sim: $(ECO1_SRC)/applied
	$(MAKE) sim $(ECO1_SIM) SIM_RUNS="$(ECO1_RUNS)"

eco1-sim-states: $(ECO1_SRC)/applied
	$(MAKE) sim-states $(ECO1_SIM)

# ============================================================ CHECKS
include tools/equiv.mk
include tools/eco.mk
scan_shift_stage_carlow_fri := $(call last_stage,carlow_fri)
include scripts/scan_shift.mk
include tools/flat_timing.mk
include tools/lane_budgets.mk
include tools/power_figures.mk

# ECO 1 CHECKS
# The project's own checks on the ECO's layout: equivalence of its netlist
# to the patched RTL, slack and router markers, scan shift through every
# chain with both lanes, flat timing, utilization and SLVT, the floorplan
# and scan targets, and sign-off's early check on its DEF.
$(eval $(call equiv_check,eco1,carlow_fri,eco1,$(ECO1),$(ECO1)/eco1.v))

.PHONY: eco1-results scan-shift-eco1 flat-timing-eco1 check-usage-eco1 check-floorplan-eco1 early-eco1
eco1-results: $(ECO1)/eco1.odb
	python3 scripts/check_results.py eco1 eco1 --build $(BUILD)
	grep -qx 'router_violations 0' $(ECO1)/reports/eco1_wire.rpt \
	  || { echo "FAIL  eco1: router markers left, see $(ECO1)/reports/eco1_wire.rpt"; exit 1; }

scan-shift-eco1: $(scan_shift_lane).odb $(ECO1)/eco1.odb
	@mkdir -p $(ECO1)/scan_shift
	python3 scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIM)" --lane $(scan_shift_lane).v --top $(ECO1)/eco1.v \
	  --out $(ECO1)/scan_shift | tee $(ECO1)/scan_shift/result.txt

flat-timing-eco1: $(ECO1)/eco1.odb
	$(flat_timing_run) --build $(BUILD) --out $(ECO1)/flat_timing --top-netlist $(ECO1)/eco1.v --top-spef $(ECO1)/eco1.spef

check-usage-eco1: $(ECO1)/eco1.odb
	python3 scripts/check_usage.py --build $(BUILD) --def carlow_fri=$(ECO1)/eco1.def

# The floorplan's utilization comes from the released top's floorplan
# stage, which the ECO leaves as it is; the rest is read on the ECO's DEF.
check-floorplan-eco1: $(ECO1)/eco1.odb
	LEVEL=carlow_fri DEF=$(ECO1)/eco1.def BUILD_DIR=$(BUILD)/carlow_fri \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(ECO1)/check_floorplan.log 2>&1 \
	  || { cat $(ECO1)/check_floorplan.log; exit 1; }
	@tail -3 $(ECO1)/check_floorplan.log

early-eco1: $(ECO1)/eco1.odb
	signoff run signoff/carlow_fri_eco1.toml -j $(SIGNOFF_CORES) --early $(ECO1)/eco1.def --out $(BUILD)/signoff/carlow_fri_eco1.early

# ============================================================ ECO 2
# Release 1.2 takes out of the lane the hold cells and SLVT cells that its
# minimum input delay of 0 put there. The lane's constraints of ECO 2 are a
# patch in eco/eco2 that applies to a copy of constraints/ under
# build/eco2/src. The ECO stage works on the released lane's last
# database, and the top of 1.2 is ECO 1's layout with the ECO 2 lane's
# views and GDS. The lane's folder sits beside the top's, where the top's
# stages look for a hardened block's views.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_LANE := $(ECO2)/fold_lane
ECO2_TOP := $(ECO2)/carlow_fri
ECO2_SDC := $(ECO2_SRC)/constraints/fold_lane.sdc
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_START := $(BUILD)/fold_lane/$(call last_stage,fold_lane)

$(ECO2_SRC)/applied: $(ECO2_PATCHES) $(wildcard constraints/*.sdc)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r constraints $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	printf '%s\n' $(ECO2_PATCHES) > $@

# LANE STAGE
# The synthesis stages go beside the ECO's netlist for the equivalence
# check.
$(ECO2_LANE)/eco2.stamp: $(ECO2_SRC)/applied $(ECO2_START).odb FORCE
	$(call stamp,$(ECO2_START).odb $(ECO2_START).spef $(ECO2_SDC) $(FLOW_LIB) flow/lib/recovery_eco.tcl flow/fold_lane/setup.tcl)

$(ECO2_LANE)/eco2.odb: $(ECO2_LANE)/eco2.stamp
	rm -rf $(@D)/stages && cp -r $(BUILD)/fold_lane/stages $(@D)/
	ECO_NAME=eco2 START=$(ECO2_START).odb SDC=$(ECO2_SDC) $(call pnr_run,fold_lane,recovery_eco,$(ECO2_LANE)) \
	  > $(@D)/eco2.log 2>&1 || { tail -30 $(@D)/eco2.log; exit 1; }
	@cat $(@D)/reports/eco2_change.rpt

# The timing views are written from the released constraints, since a
# timing model's arcs do not depend on the input delays that ECO 2 changes.
$(ECO2_LANE)/views.log: $(ECO2_LANE)/eco2.odb flow/lib/views.tcl $(FLOW_LIB) constraints/fold_lane.sdc
	for corner in $(CORNERS); do \
	  CORNER=$$corner VIEW_STAGE=eco2 $(call pnr_run,fold_lane,views,$(ECO2_LANE)) > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/views_$$corner.log; exit 1; }; \
	done
	cat $(@D)/views_*.log > $@

$(ECO2_LANE)/final.gds: $(ECO2_LANE)/eco2.odb flow/lib/merge_gds.py
	klayout -zz -r flow/lib/merge_gds.py -rd design=fold_lane -rd def_file=$(@D)/eco2.def -rd out=$@ \
	  -rd technology=$(call kit,layer_map) -rd lefs="$(call layout_lefs,fold_lane)" -rd gds_files="$(call layout_gds,fold_lane)" \
	  -rd allow_empty="" > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	@tail -1 $(@D)/final.log

# TOP OF RELEASE 1.2
# ECO 1's database, DEF and parasitics unchanged, linked into the top's
# folder so that its views and hand-off find the ECO 2 lane beside it.
eco2_top_lefs = $(call kit,tech_lef) $(call kit,cell_lefs) $(foreach macro,$(carlow_fri_MACROS),$(call kit,lef_dir)/$(macro).lef) \
	$(abspath $(ECO2_LANE)/views/fold_lane.lef)

$(ECO2_TOP)/eco1.odb: $(ECO1)/eco1.odb
	mkdir -p $(@D)
	for suffix in odb def v spef; do ln -sfn $(abspath $(ECO1))/eco1.$$suffix $(@D)/eco1.$$suffix; done

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/eco1.odb $(ECO2_LANE)/final.gds $(ECO2_LANE)/views.log flow/lib/merge_gds.py
	klayout -zz -r flow/lib/merge_gds.py -rd design=carlow_fri -rd def_file=$(ECO1)/eco1.def -rd out=$@ \
	  -rd technology=$(call kit,layer_map) -rd lefs="$(eco2_top_lefs)" -rd gds_files="$(call kit,cell_gds) $(ECO2_LANE)/final.gds" \
	  -rd allow_empty="$(carlow_fri_MACROS)" > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	@tail -1 $(@D)/final.log

doc/images/fold_lane_eco2.png: $(ECO2_LANE)/eco2.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(call layout_lefs,fold_lane)" DEF=$(ECO2_LANE)/eco2.def IMAGE=$@ \
	  openroad -exit -no_init flow/lib/picture.tcl > $(ECO2_LANE)/picture.log 2>&1 || { tail -20 $(ECO2_LANE)/picture.log; exit 1; }

.PHONY: eco2-src eco2-layout eco2-views eco2
eco2-src: $(ECO2_SRC)/applied
eco2-layout: $(ECO2_LANE)/eco2.odb
eco2-views: $(ECO2_LANE)/views.log
eco2: $(ECO2_LANE)/final.gds $(ECO2_LANE)/views.log $(ECO2_TOP)/final.gds doc/images/fold_lane_eco2.png

# ECO 2 CHECKS
# The project's own checks on the ECO 2 layouts: equivalence of the lane's
# netlist to its RTL, slack and router markers of the stage, the budget
# check on the top's arrivals, scan shift through all 32 chains, flat
# timing, utilization and SLVT, the floorplan and scan targets, and
# sign-off's early check on both DEFs.
$(eval $(call equiv_check,eco2,fold_lane,fold_lane,$(ECO2_LANE),$(ECO2_LANE)/eco2.v))

.PHONY: eco2-results check-budgets lane-arrivals scan-shift-eco2 flat-timing-eco2 check-usage-eco2 check-floorplan-eco2 early-eco2 eco2-figures
eco2-results: $(ECO2_LANE)/eco2.odb
	python3 scripts/check_results.py eco2/fold_lane eco2 --build $(BUILD)
	grep -qx 'router_violations 0' $(ECO2_LANE)/reports/eco2_wire.rpt \
	  || { echo "FAIL  eco2: router markers left, see $(ECO2_LANE)/reports/eco2_wire.rpt"; exit 1; }
	grep -qx 'new wires within the spacing rule of a clock net 0' $(ECO2_LANE)/reports/eco2_change.rpt \
	  || { echo "FAIL  eco2: new wires within a clock net's spacing rule, see $(ECO2_LANE)/reports/eco2_clock_neighbours.txt"; exit 1; }
	grep -qx 'hold cells removed [0-9]*, still removable 0, .*' $(ECO2_LANE)/reports/eco2_change.rpt \
	  || { echo "FAIL  eco2: hold cells left that the stage's rule removes, see $(ECO2_LANE)/reports/eco2_change.rpt"; exit 1; }
	python3 scripts/frozen_except.py $(ECO2_LANE)/reports/eco2_removed.txt signoff/fold_lane_eco2.toml --check

# The top of 1.2 is ECO 1's layout: its DEF, netlist and parasitics are
# ECO 1's files, and the lane it places has the released abstract, pins,
# outline and obstructions alike.
.PHONY: check-eco2-top
check-eco2-top: $(ECO2_TOP)/eco1.odb $(ECO2_LANE)/views.log
	for suffix in def v spef; do cmp $(ECO2_TOP)/eco1.$$suffix $(ECO1)/eco1.$$suffix \
	  || { echo "FAIL  eco2 top: eco1.$$suffix differs from ECO 1's"; exit 1; }; done
	cmp $(ECO2_LANE)/views/fold_lane.lef $(BUILD)/fold_lane/views/fold_lane.lef \
	  || { echo "FAIL  eco2 top: the lane's abstract differs from the released one"; exit 1; }
	@echo "PASS  eco2 top: ECO 1's DEF, netlist and SPEF, and the released lane abstract"

# The top's earliest arrival at every lane input, against the budgets of
# the ECO 2 constraints, in both modes at FF
check-budgets: $(ECO2_LANE)/eco2.odb $(ECO1)/eco1.odb
	$(lane_budgets_run) check --build $(BUILD) --out $(ECO2)/budgets --lane-sdc $(ECO2_SDC) \
	  --top-netlist $(ECO1)/eco1.v --top-spef $(ECO1)/eco1.spef --lane-netlist $(ECO2_LANE)/eco2.v --lane-spef $(ECO2_LANE)/eco2.spef

# The arrivals that the budgets come from: release 1.1's top and lane, at
# SS, TT and FF in both modes
lane-arrivals: $(ECO1)/eco1.odb $(BUILD)/fold_lane/route.odb
	$(lane_budgets_run) measure --build $(BUILD) --out $(ECO2)/arrivals \
	  --top-netlist $(ECO1)/eco1.v --top-spef $(ECO1)/eco1.spef --lane-netlist $(BUILD)/fold_lane/route.v --lane-spef $(BUILD)/fold_lane/route.spef

scan-shift-eco2: $(ECO2_LANE)/eco2.odb $(ECO1)/eco1.odb
	@mkdir -p $(ECO2)/scan_shift
	python3 scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIM)" --lane $(ECO2_LANE)/eco2.v --top $(ECO1)/eco1.v \
	  --out $(ECO2)/scan_shift | tee $(ECO2)/scan_shift/result.txt

flat-timing-eco2: $(ECO2_LANE)/eco2.odb $(ECO1)/eco1.odb
	$(flat_timing_run) --build $(BUILD) --out $(ECO2)/flat_timing --top-netlist $(ECO1)/eco1.v --top-spef $(ECO1)/eco1.spef \
	  --lane-netlist $(ECO2_LANE)/eco2.v --lane-spef $(ECO2_LANE)/eco2.spef

check-usage-eco2: $(ECO2_LANE)/eco2.odb $(ECO1)/eco1.odb
	python3 scripts/check_usage.py --build $(BUILD) --def fold_lane=$(ECO2_LANE)/eco2.def --def carlow_fri=$(ECO1)/eco1.def

# The lane's floorplan utilization comes from its released floorplan stage,
# which the ECO leaves as it is; the rest is read on the ECO's DEF.
check-floorplan-eco2: $(ECO2_LANE)/eco2.odb
	LEVEL=fold_lane DEF=$(ECO2_LANE)/eco2.def BUILD_DIR=$(BUILD)/fold_lane \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(ECO2_LANE)/check_floorplan.log 2>&1 \
	  || { cat $(ECO2_LANE)/check_floorplan.log; exit 1; }
	@tail -3 $(ECO2_LANE)/check_floorplan.log

early-eco2: $(ECO2_LANE)/eco2.odb $(ECO2_TOP)/final.gds
	signoff run signoff/fold_lane_eco2.toml -j $(SIGNOFF_CORES) --early $(ECO2_LANE)/eco2.def --out $(BUILD)/signoff/fold_lane_eco2.early
	signoff run signoff/carlow_fri_eco2.toml -j $(SIGNOFF_CORES) --early $(ECO1)/eco1.def --out $(BUILD)/signoff/carlow_fri_eco2.early

# Hold cells by the paths that they serve, and leakage and cell figures at
# TT and SS, of release 1.1 against release 1.2
eco2-figures: $(ECO2_LANE)/eco2.odb $(ECO1)/eco1.odb
	@mkdir -p $(ECO2)/figures/1.1 $(ECO2)/figures/1.2
	python3 scripts/hold_cells.py --netlist $(BUILD)/fold_lane/route.v --netlist $(ECO2_LANE)/eco2.v \
	  --csv $(ECO2)/figures/hold_cells.csv | tee $(ECO2)/figures/hold_cells.txt
	$(power_figures_run) --build $(BUILD) --out $(ECO2)/figures/1.1 --corners TT SS \
	  --top-netlist $(ECO1)/eco1.v --top-def $(ECO1)/eco1.def --top-spef $(ECO1)/eco1.spef \
	  --lane-netlist $(BUILD)/fold_lane/route.v --lane-def $(BUILD)/fold_lane/route.def --lane-spef $(BUILD)/fold_lane/route.spef
	$(power_figures_run) --build $(BUILD) --out $(ECO2)/figures/1.2 --corners TT SS \
	  --top-netlist $(ECO1)/eco1.v --top-def $(ECO1)/eco1.def --top-spef $(ECO1)/eco1.spef \
	  --lane-netlist $(ECO2_LANE)/eco2.v --lane-def $(ECO2_LANE)/eco2.def --lane-spef $(ECO2_LANE)/eco2.spef

# What ECO 2 recovers: the plan's estimates from release 1.1's own figures
# and the stage's lists, and the check of the measured figures of both
# releases against them
.PHONY: eco2-estimate check-recovery
eco2-estimate: $(ECO2_LANE)/eco2.odb
	@mkdir -p $(ECO2)/recovery
	python3 scripts/check_recovery.py --build $(BUILD) estimate --out $(ECO2)/recovery/estimate.txt | tee $(ECO2)/recovery/estimate.log

check-recovery:
	python3 scripts/check_recovery.py --build $(BUILD) check

# ============================================================ SPARE CELLS AND ECO 3
# Release 1.4 adds spare cells to release 1.2's top as a placement ECO,
# the tapeout base, and then drops packets whose header is marked in bits
# 15:7 by a change in metal alone (ECO 3). ECO 3's patches apply after
# ECO 1's to a copy under build/eco3/src, and ECO 4's after them. Both
# stages work in build/eco3/carlow_fri, beside a link to the ECO 2 lane,
# where the top's stages look for the lane's views.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_TOP := $(ECO3)/carlow_fri
ECO3_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco3/*.patch)) $(ECO4_PATCHES)

$(ECO3_SRC)/applied: $(ECO3_PATCHES) $(ECO1_BASE)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)/tests
	cp -r rtl tb model $(ECO3_SRC)/
	cp -r tests/cases $(ECO3_SRC)/tests/
	for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	for list in $(ECO3_SRC)/rtl/*.f; do sed -i 's|^rtl/|$(ECO3_SRC)/rtl/|' $$list; done
	printf '%s\n' $(ECO3_PATCHES) > $@

# The patched testbench on the patched RTL, with every run of the
# configuration's bench
ECO3_SIM = SIM_DIR=$(ECO3)/sim SIM_LISTS="$(ECO3_SRC)/rtl/carlow_fri.f $(ECO3_SRC)/rtl/fold_lane.f" \
	SIM_BENCH=$(ECO3_SRC)/tb/carlow_fri_tb.sv
ECO3_RUNS := $(shell python3 -c 'import json; print(" ".join(",".join(a.lstrip("+") for a in run.split()) for run in json.load(open("designs/carlow_fri_eco3.json"))["bench"]["plusargs"]))')

.PHONY: eco3-src eco3-sim eco3-sim-states eco3-model eco3-proofs
eco3-src: $(ECO3_SRC)/applied

eco3-sim: $(ECO3_SRC)/applied
	$(MAKE) sim $(ECO3_SIM) SIM_RUNS="$(ECO3_RUNS)"

eco3-sim-states: $(ECO3_SRC)/applied
	$(MAKE) sim-states $(ECO3_SIM) SIM_STATE_OPTIONS="+cases=$(ECO3_SRC)/tests/cases/"

# The patched model's checks, and its cases against the patched ones
eco3-model: $(ECO3_SRC)/applied
	python3 $(ECO3_SRC)/model/checks.py
	python3 $(ECO3_SRC)/model/generate.py --compare $(ECO3_SRC)/tests/cases

eco3-proofs: $(ECO3_SRC)/applied
	rm -rf $(ECO3_SRC)/sim && mkdir -p $(ECO3_SRC)/sim && cp -r sim/models $(ECO3_SRC)/sim/
	PROOF_DIR=$(abspath $(ECO3))/proofs $(ECO3_SRC)/tb/proofs/run.sh

# SPARES STAGE
# On ECO 1's routed database, timed with the ECO 2 lane's views.
$(ECO3)/fold_lane/views.log: $(ECO2_LANE)/views.log
	mkdir -p $(ECO3)
	ln -sfn ../eco2/fold_lane $(ECO3)/fold_lane

$(ECO3_TOP)/spares.stamp: $(ECO1)/eco1.odb $(ECO3)/fold_lane/views.log FORCE
	$(call stamp,$(ECO1)/eco1.odb $(ECO1)/eco1.spef $(ECO2_LANE)/views/fold_lane.lef $(wildcard $(ECO2_LANE)/views/fold_lane_*.lib) \
	  constraints/carlow_fri.sdc $(FLOW_LIB) flow/lib/held_route.tcl flow/lib/spare_cells.tcl flow/carlow_fri/setup.tcl)

$(ECO3_TOP)/spares.odb: $(ECO3_TOP)/spares.stamp
	START=$(ECO1)/eco1.odb $(call pnr_run,carlow_fri,spare_cells,$(ECO3_TOP)) > $(@D)/spares.log 2>&1 || { tail -30 $(@D)/spares.log; exit 1; }
	@cat $(@D)/reports/spares_change.rpt

# The top's GDS of a stage, with the ECO 2 lane's GDS
eco3_gds = klayout -zz -r flow/lib/merge_gds.py -rd design=carlow_fri -rd def_file=$(1) -rd out=$(2) \
	  -rd technology=$(call kit,layer_map) -rd lefs="$(eco2_top_lefs)" -rd gds_files="$(call kit,cell_gds) $(ECO2_LANE)/final.gds" \
	  -rd allow_empty="$(carlow_fri_MACROS)" > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

$(ECO3_TOP)/spares.gds: $(ECO3_TOP)/spares.odb $(ECO2_LANE)/final.gds flow/lib/merge_gds.py
	$(call eco3_gds,$(ECO3_TOP)/spares.def,$@)
	@tail -1 $@.log

.PHONY: spares-layout spares
spares-layout: $(ECO3_TOP)/spares.odb
spares: $(ECO3_TOP)/spares.gds

# SYNTHESIS OF THE PATCHED TOP
# For the equivalence checks: the same script and constraints as the
# released top, on ECO 3's patched copy.
eco3_FILE_LISTS := $(ECO3_SRC)/rtl/fold_lane.f $(ECO3_SRC)/rtl/carlow_fri.f
eco3_FILES :=
eco3_BLACKBOXES := $(carlow_fri_BLACKBOXES)
eco3_MACROS := $(carlow_fri_MACROS)

$(ECO3)/synth.stamp: $(ECO3_SRC)/applied FORCE
	$(call stamp,tools/synth.tcl flow/lib/platform.tcl constraints/carlow_fri.sdc $(call sources_of,eco3),$(eco3_BLACKBOXES) $(eco3_MACROS))

$(ECO3)/synth.v: $(ECO3)/synth.stamp
	$(call synth_run,carlow_fri,$(@D),eco3) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ECO 3 STAGE
# On the tapeout base: spares joined in metal, only the changed nets routed.
$(ECO3_TOP)/eco3.stamp: $(ECO3_TOP)/spares.odb FORCE
	$(call stamp,$(ECO3_TOP)/spares.odb $(ECO3_TOP)/spares.spef constraints/carlow_fri.sdc $(FLOW_LIB) flow/lib/held_route.tcl \
	  flow/lib/metal_eco.tcl flow/carlow_fri/setup.tcl)

$(ECO3_TOP)/eco3.odb: $(ECO3_TOP)/eco3.stamp
	START=$(ECO3_TOP)/spares.odb $(call pnr_run,carlow_fri,metal_eco,$(ECO3_TOP)) > $(@D)/eco3.log 2>&1 || { tail -30 $(@D)/eco3.log; exit 1; }
	@cat $(@D)/reports/eco3_change.rpt

$(ECO3_TOP)/final.gds: $(ECO3_TOP)/eco3.odb $(ECO2_LANE)/final.gds flow/lib/merge_gds.py
	$(call eco3_gds,$(ECO3_TOP)/eco3.def,$@)
	@tail -1 $@.log

.PHONY: eco3-synth eco3-layout eco3
eco3-synth: $(ECO3)/synth.v
eco3-layout: $(ECO3_TOP)/eco3.odb
eco3: $(ECO3_TOP)/final.gds $(ECO3)/synth.v

# PICTURES
# The tapeout base with every spare and tie cell highlighted, and ECO 3's
# change at the parser: the spares (the joined ones among them) and the new
# nets. The README shows the tapeout base.
ECO3_PICTURES := doc/images/carlow_fri_spares.png doc/images/carlow_fri_eco3.png
.PHONY: eco3-pictures
eco3-pictures: $(ECO3_PICTURES)

doc/images/carlow_fri_spares.png: $(ECO3_TOP)/spares.odb flow/lib/picture_floorplan.tcl
	$(call floorplan_picture,$@,$(ECO3_TOP)/spares.def,$(eco2_top_lefs),$(ECO3_TOP)/picture_spares.log,HIGHLIGHT="spare_*")

doc/images/carlow_fri_eco3.png: $(ECO3_TOP)/eco3.odb flow/lib/picture_floorplan.tcl
	$(call floorplan_picture,$@,$(ECO3_TOP)/eco3.def,$(eco2_top_lefs),$(ECO3_TOP)/picture_eco3.log,HIGHLIGHT="spare_*" HIGHLIGHT_NETS="eco3_*" WINDOW="0 88 24 128")

# CHECKS OF BOTH STAGES
# The project's own checks on each layout: slack and router markers,
# equivalence with its RTL, scan shift through all 32 chains, flat timing,
# utilization and SLVT, the floorplan and scan targets, the lane input
# budgets and sign-off's early check. The floorplan's utilization comes
# from the released top's floorplan stage, which neither stage changes.
$(eval $(call equiv_check,spares,carlow_fri,eco1,$(ECO3)/spares,$(ECO3_TOP)/spares.v))
$(eval $(call equiv_check,eco3,carlow_fri,eco3,$(ECO3_TOP),$(ECO3_TOP)/eco3.v))

# Each proof reads its synthesis' stages as hints, beside the netlist.
equiv-spares: $(ECO3)/spares/stages
equiv-eco3: $(ECO3_TOP)/stages

$(ECO3)/spares/stages: $(ECO1)/synth.v
	rm -rf $@ && mkdir -p $(@D) && cp -r $(ECO1)/stages $@

$(ECO3_TOP)/stages: $(ECO3)/synth.v
	rm -rf $@ && mkdir -p $(@D) && cp -r $(ECO3)/stages $@

define eco3_stage_checks
.PHONY: $(1)-results scan-shift-$(1) flat-timing-$(1) check-usage-$(1) check-floorplan-$(1) budgets-$(1) early-$(1) $(1)-checks
$(1)-results: $(ECO3_TOP)/$(1).odb
	python3 scripts/check_results.py eco3/carlow_fri $(1) --build $(BUILD) --name carlow_fri_$(1)
	grep -qx 'router_violations 0' $(ECO3_TOP)/reports/$(1)_wire.rpt \
	  || { echo "FAIL  $(1): router markers left, see $(ECO3_TOP)/reports/$(1)_wire.rpt"; exit 1; }
	grep -qx 'new wires within the spacing rule of a clock net 0' $(ECO3_TOP)/reports/$(1)_change.rpt \
	  || { echo "FAIL  $(1): new wires within a clock net's spacing rule, see $(ECO3_TOP)/reports/$(1)_change.rpt"; exit 1; }

scan-shift-$(1): $(ECO2_LANE)/eco2.odb $(ECO3_TOP)/$(1).odb
	@mkdir -p $(ECO3)/$(1)/scan_shift
	python3 scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIM)" --lane $(ECO2_LANE)/eco2.v --top $(ECO3_TOP)/$(1).v \
	  --out $(ECO3)/$(1)/scan_shift | tee $(ECO3)/$(1)/scan_shift/result.txt

flat-timing-$(1): $(ECO2_LANE)/eco2.odb $(ECO3_TOP)/$(1).odb
	$(flat_timing_run) --build $(BUILD) --out $(ECO3)/$(1)/flat_timing --top-netlist $(ECO3_TOP)/$(1).v --top-spef $(ECO3_TOP)/$(1).spef \
	  --lane-netlist $(ECO2_LANE)/eco2.v --lane-spef $(ECO2_LANE)/eco2.spef

check-usage-$(1): $(ECO2_LANE)/eco2.odb $(ECO3_TOP)/$(1).odb
	python3 scripts/check_usage.py --build $(BUILD) --def fold_lane=$(ECO2_LANE)/eco2.def --def carlow_fri=$(ECO3_TOP)/$(1).def

check-floorplan-$(1): $(ECO3_TOP)/$(1).odb
	@mkdir -p $(ECO3)/$(1)
	LEVEL=carlow_fri DEF=$(ECO3_TOP)/$(1).def BUILD_DIR=$(BUILD)/carlow_fri \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(ECO3)/$(1)/check_floorplan.log 2>&1 \
	  || { cat $(ECO3)/$(1)/check_floorplan.log; exit 1; }
	@tail -3 $(ECO3)/$(1)/check_floorplan.log

budgets-$(1): $(ECO2_LANE)/eco2.odb $(ECO3_TOP)/$(1).odb
	$(lane_budgets_run) check --build $(BUILD) --out $(ECO3)/$(1)/budgets --lane-sdc $(ECO2_SDC) \
	  --top-netlist $(ECO3_TOP)/$(1).v --top-spef $(ECO3_TOP)/$(1).spef --lane-netlist $(ECO2_LANE)/eco2.v --lane-spef $(ECO2_LANE)/eco2.spef

early-$(1): $(ECO3_TOP)/$(1).odb $(ECO2_LANE)/views.log
	signoff run signoff/carlow_fri_$(1).toml -j $$(SIGNOFF_CORES) --early $(ECO3_TOP)/$(1).def --out $(BUILD)/signoff/carlow_fri_$(1).early

$(1)-checks: $(1)-results equiv-$(1) scan-shift-$(1) flat-timing-$(1) check-usage-$(1) check-floorplan-$(1) budgets-$(1)
endef
$(foreach stage,spares eco3,$(eval $(call eco3_stage_checks,$(stage))))

# FLAT TIMING
# The top with both lanes' netlists and parasitics, func and shift at SS and
# FF, one session each. It reads the routed stages as they stand, and never
# starts a route. The -dev target runs without the top's SPEF and says so.
.PHONY: flat-timing flat-timing-dev
flat-timing:
	$(flat_timing_run) --build $(BUILD) --top-netlist $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).v \
	  --top-spef $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).spef --top-sdc constraints/$(call level_name,carlow_fri).sdc

flat-timing-dev:
	$(flat_timing_run) --build $(BUILD) --no-top-spef

.PHONY: help synth ci ci-flow ci-signoff
help:
	@echo "model, cases                      reference model checks and test cases"
	@echo "sim, sim-states, sim-states-all   testbench runs"
	@echo "synth-LEVEL, synth                synthesis of one level or of both"
	@echo "floorplan-LEVEL, place-LEVEL      layout stages, with the stages before them"
	@echo "cts-LEVEL, eco-LEVEL, views-LEVEL clock tree, ECO, block abstract and timing views"
	@echo "route-LEVEL, final-LEVEL          routing and fill, merged GDS and layout picture"
	@echo "check-floorplan-LEVEL             floorplan and scan targets on the placed design"
	@echo "early-LEVEL                       early sign-off on the placed design"
	@echo "scan-shift-LEVEL                  scan shift simulation through every chain of the laid-out netlist"
	@echo "check-usage                       utilization of the L and SLVT share of both levels"
	@echo "flat-timing, flat-timing-dev      flat timing of the top and both lanes; -dev without the top's SPEF"
	@echo "handoff                           GDS, abstract, SS and FF timing views, netlists, SPEF and SDC"
	@echo "ci-flow                           both levels through their last stage, then the checks"
	@echo "ci                                the 1600 grade's flow and checks, the released configurations' lock to bench checks, model, proofs"
	@echo "proofs                            formal properties of the RTL behind the surviving mutants"
	@echo "eco1-proofs                       the same properties on ECO 1's patched RTL"
	@echo "eco1-pictures                     ECO 1's cells and changed registers on the die and at the parser"
	@echo "eco1-sim, eco1-sim-states         ECO 1's patched testbench on the patched RTL"
	@echo "eco2-layout, eco2                 ECO 2's lane stage; with its views, both GDS and the picture"
	@echo "lane-arrivals, check-budgets      the top's arrivals at the lane inputs, and the check against ECO 2's budgets"
	@echo "eco2-figures, eco2-estimate       hold cells, leakage and cell figures of 1.1 and 1.2; the plan's estimates"
	@echo "check-recovery                    ECO 2's measured recovery against the estimates"
	@echo "ci-flow-eco2, ci-layout-eco2      ECO 2's part of CI"
	@echo "eco1-patch, eco1-layout, eco1     ECO 1's patch, its layout stage, its GDS and picture"
	@echo "ci-flow-eco1, ci-signoff-eco1     ECO 1's part of CI"
	@echo "spares-layout, spares             the spares stage on ECO 1's top (tapeout base); with its GDS"
	@echo "eco3-src, eco3-sim, eco3-model    the copy with ECO 3 and 4, its testbench runs, the patched model's checks"
	@echo "eco3-sim-states, eco3-proofs      four-state runs and formal properties of ECO 3's RTL"
	@echo "eco3-layout, eco3, eco3-pictures  ECO 3's metal stage on the tapeout base; its GDS and synthesis; pictures"
	@echo "STAGE-checks (STAGE spares, eco3) a 1.4 stage's own checks; STAGE-results, equiv-STAGE and the rest alone"
	@echo "signoff                           every level, ECO, 1.4 stage and grade from RTL with sign-off and own checks"
	@echo "GRADE=1600 TARGET                 any level target above for speed grade 1600, in build/1600"
	@echo "1600-flow, 1600-checks            the grade's levels to GDS and views; its own checks"
	@echo "1600-ci, 1600-ci-signoff          the grade's part of CI"
	@echo "1600-signoff                      the grade's whole sign-off with --record and its own checks"
	@echo "1600-handoff, 1600-check-handoff  the grade's hand-off views, read back"
	@echo "1600-compare-models               the grade's models against the top's own timing"
	@echo "1600-budgets, 1600-arrivals       the top's arrivals at the lane inputs against the grade's budgets"
	@echo "1600-proofs, 1600-sim-states      the formal properties and the four-state runs on the grade's RTL"
	@echo "1600-lane-pins                    the grade lane's pin commands from the released lane's floorplan"
	@echo "1600-figures                      the grade's leakage and cell figures at TT and SS"
	@echo "LEVEL is one of: $(LEVELS)"

synth: $(foreach level,$(LEVELS),synth-$(level))

# CONTINUOUS INTEGRATION
# CI runs the two levels side by side, CI_JOBS recipes at a time. Every
# layout run keeps THREADS, so a layout is the same as in a serial run, and
# every sign-off run is held to a core count of its own. The top waits only
# for the lane's views and GDS, so the lane's sign-off checks overlap the
# top's flow.
CI_JOBS ?= 6
SIGNOFF_CORES ?= 3

# A layout check times each mode and corner in a session of one core, and
# the lane's two SS sessions take about 24 minutes each. At 3 cores the
# shift session waited for the mission-mode one and the lane's check took
# 55 minutes, against 28 at 6 cores.
SIGNOFF_LAYOUT_CORES ?= 6

# The results script counts router markers at the route stage only, so the
# markers that an ECO's route left are counted here.
eco_markers = grep -qx 'router_violations 0' $(BUILD)/$(1)/reports/eco_wire.rpt \
	|| { echo "FAIL  $(1) eco: router markers left, see $(BUILD)/$(1)/reports/eco_wire.rpt"; exit 1; }

define ci_level
.PHONY: ci-signoff-$(1) ci-flow-$(1) ci-layout-$(1)

# Sign-off's lock, design, bench, coverage and mutant checks, which read no
# layout
ci-signoff-$(1):
	signoff run signoff/$(call level_name,$(1)).toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(1).ci

# The level at full size through its last stage, the early sign-off run and
# the floorplan check on the placed design, and the equivalence check on the
# netlist. The last stage must show no negative slack and no router marker
# that signoff/pending does not list.
ci-flow-$(1): $(BUILD)/$(1)/$(call last_stage,$(1)).odb early-$(1) check-floorplan-$(1) equiv-$(1)
	python3 scripts/check_results.py $(1) $(call last_stage,$(1)) --build $(BUILD) --name $(call level_name,$(1))
	$(if $(filter eco,$(call last_stage,$(1))),$(call eco_markers,$(1)))

# Sign-off's checks of the routed layout that CI must not pass with a fault:
# an unconstrained endpoint, an exception that matches nothing, an illegal
# macro, an unconnected supply, an unrouted net or a router marker. They
# read the level's DEF, not its GDS, so they start before the merge. A
# hardened block is named with its GDS.
ci-layout-$(1): $(BUILD)/$(1)/$(call last_stage,$(1)).odb $(foreach block,$($(1)_BLACKBOXES),$(BUILD)/$(block)/final.gds)
	signoff run signoff/$(call level_name,$(1)).toml -j $(SIGNOFF_LAYOUT_CORES) --only constrained,exceptions,macros,grid,routing --out $(BUILD)/signoff_layout/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

# Across the levels: the scan shift of the top with both lanes, the
# utilization and SLVT count, and the flat timing
.PHONY: ci-joint ci-layout
ci-joint: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(call last_stage,$(level)).odb)
	$(MAKE) check-usage
	$(MAKE) flat-timing

ci-layout: $(foreach level,$(LEVELS),ci-layout-$(level))

# ECO 1 in CI: its flow on the released top's last database, the early
# check, the floorplan and scan check, equivalence to the patched RTL, the
# slack and marker check, and sign-off's layout checks with [frozen], beside
# its lock, design, bench, coverage and mutant checks.
.PHONY: ci-flow-eco1 ci-layout-eco1 ci-signoff-eco1
ci-flow-eco1: $(ECO1)/eco1.odb early-eco1 check-floorplan-eco1 equiv-eco1 eco1-results

ci-layout-eco1: $(ECO1)/eco1.odb $(BUILD)/fold_lane/final.gds
	signoff run signoff/carlow_fri_eco1.toml -j $(SIGNOFF_LAYOUT_CORES) --only constrained,exceptions,macros,grid,routing,frozen \
	  --out $(BUILD)/signoff_layout/carlow_fri_eco1

ci-signoff-eco1: $(ECO1_SRC)/applied
	signoff run signoff/carlow_fri_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/carlow_fri_eco1.ci

# ECO 2 in CI: the lane's stage on the released lane's last database, its
# slack, marker and clock-neighbour check, equivalence to the lane's RTL,
# the budget check, the early check and the floorplan and scan check, and
# sign-off's layout checks with [frozen] at both levels. Its design and
# bench are the lane's and ECO 1's, which their own configurations run, so
# only the lock and design checks run again here.
.PHONY: ci-flow-eco2 ci-layout-eco2 ci-signoff-eco2
ci-flow-eco2: $(ECO2_LANE)/eco2.odb eco2-results equiv-eco2 check-budgets early-eco2 check-floorplan-eco2 check-eco2-top

ci-layout-eco2: $(ECO2_LANE)/eco2.odb $(ECO2_TOP)/final.gds
	signoff run signoff/fold_lane_eco2.toml -j $(SIGNOFF_LAYOUT_CORES) --only constrained,exceptions,grid,routing,frozen \
	  --out $(BUILD)/signoff_layout/fold_lane_eco2
	signoff run signoff/carlow_fri_eco2.toml -j $(SIGNOFF_LAYOUT_CORES) --only constrained,exceptions,macros,grid,routing \
	  --out $(BUILD)/signoff_layout/carlow_fri_eco2

ci-signoff-eco2: $(ECO2_SRC)/applied
	signoff run signoff/fold_lane_eco2.toml -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff/fold_lane_eco2.ci
	signoff run signoff/carlow_fri_eco2.toml -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff/carlow_fri_eco2.ci

ci-flow: $(foreach level,$(LEVELS),ci-flow-$(level) $(BUILD)/$(level)/final.gds) ci-layout scan-shift-carlow_fri ci-joint \
	ci-flow-eco1 ci-layout-eco1 ci-flow-eco2 ci-layout-eco2

ci-signoff: $(foreach level,$(LEVELS),ci-signoff-$(level)) ci-signoff-eco1 ci-signoff-eco2

# RELEASED CONFIGURATIONS IN CI
# The released levels and their ECO stages no longer change, so their
# layouts, stages and layout checks run in make signoff alone, and CI keeps
# the lock, design and bench checks of their configurations.
.PHONY: ci-released
ci-released: $(ECO1_SRC)/applied $(ECO2_SRC)/applied
	signoff run signoff/fold_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/fold_lane.ci
	signoff run signoff/carlow_fri.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/carlow_fri.ci
	signoff run signoff/carlow_fri_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/carlow_fri_eco1.ci
	signoff run signoff/fold_lane_eco2.toml -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff/fold_lane_eco2.ci
	signoff run signoff/carlow_fri_eco2.toml -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff/carlow_fri_eco2.ci

# RELEASE 1.4 IN CI
# The tapeout base and ECO 3 build on the released top, so like the
# released layouts their stages run in make signoff alone, and CI keeps
# the lock, design and bench checks of both configurations and the
# patched model's checks.
.PHONY: ci-release-1.4
ci-release-1.4: $(ECO1_SRC)/applied $(ECO3_SRC)/applied
	signoff run signoff/carlow_fri_spares.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/carlow_fri_spares.ci
	signoff run signoff/carlow_fri_eco3.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/carlow_fri_eco3.ci
	$(MAKE) eco3-model

# CI builds the 1600 grade's two levels through detailed routing with their
# checks, and runs sign-off's lock to mutant checks on both grade
# configurations. Each target's output is printed whole once it ends.
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target 1600-ci 1600-ci-signoff ci-released ci-release-1.4 model proofs 1600-proofs

# FORMAL PROOFS
# Properties of the RTL that stand for the mutants that no port can tell
# apart (doc/design_review.rst, Surviving mutants)
.PHONY: proofs eco1-proofs
proofs:
	PROOF_DIR=$(abspath $(BUILD))/proofs tb/proofs/run.sh

# The same properties on ECO 1's patched RTL, since two of them read the
# whole top, parser and outbound port included.
eco1-proofs: $(ECO1_SRC)/applied
	rm -rf $(ECO1_SRC)/sim && mkdir -p $(ECO1_SRC)/sim && cp -r sim/models $(ECO1_SRC)/sim/
	PROOF_DIR=$(abspath $(ECO1))/proofs $(ECO1_SRC)/tb/proofs/run.sh

# WHOLE SIGN-OFF
# Every level and ECO from its RTL to GDS, sign-off with --record on each,
# and the project's own checks. It runs outside CI. The released chain,
# the speed grades and the stages of release 1.4 run side by side,
# SIGNOFF_JOBS recipes at a time, each in one make graph so that no file is
# built twice. Sign-off writes runs/signoff.csv under a file lock, so runs
# that end together keep each other's rows.
.PHONY: signoff signoff-all
SIGNOFF_JOBS ?= 3
SIGNOFF_RUN_CORES ?= 5
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_RUN_CORES) --record --out $(BUILD)/signoff/$(1)

signoff:
	$(MAKE) -j $(SIGNOFF_JOBS) signoff-all

signoff-all: signoff-released signoff-1.4 signoff-grades

# RELEASED CHAIN
# The lane, the 1.0 top, ECO 1 and ECO 2, each with its own checks. A
# top's sign-off reads its lane's sign-off report.
.PHONY: signoff-released signoff-fold_lane signoff-carlow_fri signoff-carlow_fri_eco1 signoff-fold_lane_eco2 \
	signoff-carlow_fri_eco2 checks-released checks-eco1 checks-eco2
signoff-fold_lane: final-fold_lane views-fold_lane
	$(call signoff_run,fold_lane)
	python3 scripts/check_results.py fold_lane route --build $(BUILD)

signoff-carlow_fri: signoff-fold_lane final-carlow_fri
	$(call signoff_run,carlow_fri)
	python3 scripts/check_results.py carlow_fri $(call last_stage,carlow_fri) --build $(BUILD)

# Flat timing and the utilization check have no prerequisites of their own.
checks-released: final-fold_lane final-carlow_fri scan-shift-fold_lane scan-shift-carlow_fri
	$(MAKE) check-usage flat-timing

signoff-carlow_fri_eco1: signoff-fold_lane eco1
	$(call signoff_run,carlow_fri_eco1)

checks-eco1: eco1-results scan-shift-eco1 check-usage-eco1 flat-timing-eco1 check-floorplan-eco1 equiv-eco1 eco1-proofs

signoff-fold_lane_eco2: eco2
	$(call signoff_run,fold_lane_eco2)

signoff-carlow_fri_eco2: signoff-fold_lane_eco2 eco2
	$(call signoff_run,carlow_fri_eco2)

checks-eco2: eco2-results check-budgets scan-shift-eco2 check-usage-eco2 flat-timing-eco2 check-floorplan-eco2 \
	check-floorplan-eco1 check-eco2-top equiv-eco2 eco2-figures

# The recovery check reads the figures and the sign-off reports of ECO 1
# and both ECO 2 configurations.
.PHONY: signoff-recovery
signoff-recovery: checks-eco2 signoff-carlow_fri_eco1 signoff-fold_lane_eco2 signoff-carlow_fri_eco2
	$(MAKE) check-recovery

signoff-released: signoff-carlow_fri checks-released signoff-carlow_fri_eco1 checks-eco1 signoff-carlow_fri_eco2 checks-eco2 \
	signoff-recovery

# RELEASE 1.4
# The tapeout base and ECO 3 on it, each with its own checks, the patched
# RTL's proofs and four-state runs, and the pictures of both stages. Both
# tops read the ECO 2 lane's sign-off report.
.PHONY: signoff-1.4 signoff-carlow_fri_spares signoff-carlow_fri_eco3 checks-1.4
signoff-carlow_fri_spares: signoff-fold_lane_eco2 spares
	$(call signoff_run,carlow_fri_spares)

signoff-carlow_fri_eco3: signoff-fold_lane_eco2 eco3
	$(call signoff_run,carlow_fri_eco3)

checks-1.4: spares-checks eco3-checks eco3-proofs eco1-sim-states eco3-sim-states eco3-pictures

signoff-1.4: signoff-carlow_fri_spares signoff-carlow_fri_eco3 checks-1.4

# SPEED GRADES
.PHONY: signoff-grades
signoff-grades: $(foreach grade,$(GRADES),$(grade)-signoff)

# ============================================================ SPEED GRADE 1600
# The grade's targets run in a make of their own with GRADE set, on the
# grade's build folder below this one. Inside it, grade-flow builds both
# levels to GDS with the lane's views, grade-checks runs the project's own
# checks, grade-ci what CI runs and grade-signoff the whole sign-off of
# both levels with the own checks after it.
ifeq ($(GRADE),)
GRADE_MAKE = $(MAKE) GRADE=$(1) BUILD=$(BUILD)/$(1)
GRADE_TARGETS := flow checks ci ci-signoff signoff proofs sim-states handoff check-handoff compare-models budgets arrivals figures

# The grade's sources are copied once, ahead of the grade's makes, which
# run side by side in CI.
define grade_wrappers
.PHONY: $(1)-src $(foreach target,$(GRADE_TARGETS),$(1)-$(target))
$(1)-src:
	$$(call GRADE_MAKE,$(1)) grade-src

$(foreach target,$(GRADE_TARGETS),$(1)-$(target)): $(1)-src
	$$(call GRADE_MAKE,$(1)) grade-$$(patsubst $(1)-%,%,$$@)
endef
$(foreach grade,$(GRADES),$(eval $(call grade_wrappers,$(grade))))

# The grade's lane keeps the released lane's pins. Their commands are
# written from the released lane's floorplan and committed.
.PHONY: 1600-lane-pins
1600-lane-pins: $(BUILD)/fold_lane/floorplan.odb
	python3 scripts/lane_pins.py $(BUILD)/fold_lane/floorplan.def flow/fold_lane_1600/pins.tcl
else
.PHONY: grade-src grade-flow grade-results grade-proofs grade-sim-states grade-checks grade-ci grade-ci-signoff grade-signoff
grade-src: $(GRADE_APPLIED)

grade-flow: final-fold_lane views-fold_lane final-carlow_fri

grade-results: $(BUILD)/fold_lane/route.odb $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).odb
	python3 scripts/check_results.py fold_lane route --build $(BUILD) --name $(call level_name,fold_lane)
	python3 scripts/check_results.py carlow_fri $(call last_stage,carlow_fri) --build $(BUILD) --name $(call level_name,carlow_fri)
	$(call eco_markers,carlow_fri)

# The eight formal properties on the grade's RTL
grade-proofs: $(GRADE_APPLIED)
	rm -rf $(GRADE_SRC)/sim && mkdir -p $(GRADE_SRC)/sim && cp -r sim/models $(GRADE_SRC)/sim/
	PROOF_DIR=$(abspath $(BUILD))/proofs $(GRADE_SRC)/tb/proofs/run.sh

# The four-state run and the random-start runs of the grade's bench
grade-sim-states: $(GRADE_APPLIED)
	$(MAKE) sim-states SIM_DIR=$(BUILD)/sim SIM_LISTS="$(GRADE_SRC)/rtl/carlow_fri.f $(GRADE_SRC)/rtl/fold_lane.f" \
	  SIM_BENCH=$(GRADE_SRC)/tb/carlow_fri_tb.sv SIM_PERIOD_NS=0.625 SIM_STATE_OPTIONS="+cases=$(GRADE_SRC)/tests/cases/"

# The top's arrivals at every lane input against the lane's input budgets,
# earliest at FF in both modes and latest at SS in func, and the arrivals
# that the budgets come from
.PHONY: grade-budgets grade-arrivals
grade_budget_files = --build $(BUILD) --top-netlist $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).v \
	--top-spef $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).spef --top-sdc constraints/$(call level_name,carlow_fri).sdc \
	--lane-netlist $(BUILD)/fold_lane/route.v --lane-spef $(BUILD)/fold_lane/route.spef --lane-sdc constraints/$(call level_name,fold_lane).sdc

grade-budgets: $(BUILD)/fold_lane/route.odb $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).odb
	$(lane_budgets_run) check --latest --jobs 4 --out $(BUILD)/budgets $(grade_budget_files)

grade-arrivals: $(BUILD)/fold_lane/route.odb $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).odb
	$(lane_budgets_run) measure --latest --jobs 4 --out $(BUILD)/arrivals $(grade_budget_files)

# Leakage and cell figures of the grade at TT and SS, beside release 1.2's
.PHONY: grade-figures
grade-figures: $(BUILD)/fold_lane/route.odb $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).odb
	$(power_figures_run) --build $(BUILD) --out $(BUILD)/figures --corners TT SS \
	  --top-netlist $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).v --top-def $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).def \
	  --top-spef $(BUILD)/carlow_fri/$(call last_stage,carlow_fri).spef --lane-netlist $(BUILD)/fold_lane/route.v \
	  --lane-def $(BUILD)/fold_lane/route.def --lane-spef $(BUILD)/fold_lane/route.spef

# Own checks on the grade's layouts, after the flow
grade-checks: grade-flow
	$(MAKE) grade-results scan-shift-fold_lane scan-shift-carlow_fri check-usage flat-timing \
	  check-floorplan-fold_lane check-floorplan-carlow_fri equiv-fold_lane equiv-carlow_fri grade-budgets

grade-ci-signoff: $(GRADE_APPLIED) ci-signoff-fold_lane ci-signoff-carlow_fri

grade-ci: $(GRADE_APPLIED)
	$(MAKE) ci-flow-fold_lane ci-flow-carlow_fri $(BUILD)/fold_lane/final.gds $(BUILD)/carlow_fri/final.gds ci-layout \
	  scan-shift-carlow_fri ci-joint grade-budgets grade-sim-states

.PHONY: grade-handoff grade-check-handoff grade-compare-models
grade-handoff: handoff
grade-check-handoff: check-handoff
grade-compare-models: compare-models

grade-signoff: grade-flow
	signoff run signoff/$(call level_name,fold_lane).toml -j $(SIGNOFF_RUN_CORES) --record --out $(BUILD)/signoff/$(call level_name,fold_lane)
	signoff run signoff/$(call level_name,carlow_fri).toml -j $(SIGNOFF_RUN_CORES) --record --out $(BUILD)/signoff/$(call level_name,carlow_fri)
	$(MAKE) grade-checks grade-proofs grade-sim-states
endif

# HAND-OFF VIEWS
# What an integration team takes of the chip: both levels' GDS, the top's
# abstract and its timing views at SS, TT and FF, the lane's abstract and
# views that the top's netlist and SPEF need, both levels' netlists with and
# without physical cells, their SPEF and the top's SDC of each mode.
# The top's views come from its last stage, each corner in a session of its
# own, into the hand-off folder. The kit's extraction rules have one corner,
# so one SPEF a level serves SS, TT and FF.
# Release 1.4 hands off the top from ECO 3's layout on the tapeout base,
# with the ECO 2 lane (HANDOFF_FROM=eco3, the default). HANDOFF_FROM=eco2
# gives release 1.2 (ECO 1's layout with the ECO 2 lane), eco1 release 1.1
# and release the 1.0 top, both with the released lane. The top's views
# read the lane's views from the folder beside the top's. A speed grade
# hands off its own levels (make GRADE=1600 handoff, or make
# 1600-handoff), in its own build folder.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_FROM ?= $(if $(GRADE),release,eco3)
handoff_dir := $(or $(if $(filter eco3,$(HANDOFF_FROM)),$(ECO3_TOP)),$(if $(filter eco2,$(HANDOFF_FROM)),$(ECO2_TOP)),$(if $(filter eco1,$(HANDOFF_FROM)),$(ECO1)),$(BUILD)/carlow_fri)
handoff_stage := $(if $(filter eco3,$(HANDOFF_FROM)),eco3,$(if $(filter eco1 eco2,$(HANDOFF_FROM)),eco1,$(call last_stage,carlow_fri)))
handoff_lane := $(if $(filter eco2 eco3,$(HANDOFF_FROM)),$(ECO2_LANE)/eco2,$(BUILD)/fold_lane/$(call last_stage,fold_lane))
handoff_lane_dir := $(patsubst %/,%,$(dir $(handoff_lane)))
handoff_modes := func shift
physical_cells = $(call kit,fill_cells) $(call kit,tap_cell)

$(HANDOFF)/logs/views.log: $(handoff_dir)/$(handoff_stage).odb $(handoff_lane_dir)/views.log \
    flow/lib/views.tcl $(FLOW_LIB) constraints/carlow_fri.sdc
	@mkdir -p $(@D)
	for corner in $(CORNERS); do \
	  CORNER=$$corner VIEW_STAGE=$(handoff_stage) VIEW_DIR=$(HANDOFF) $(call pnr_run,carlow_fri,views,$(handoff_dir)) \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -30 $(@D)/views_$$corner.log; exit 1; }; \
	done
	cat $(@D)/views_*.log > $@

$(HANDOFF)/carlow_fri_logic.v: $(handoff_dir)/$(handoff_stage).odb scripts/logic_netlist.py
	@mkdir -p $(@D)
	python3 scripts/logic_netlist.py $(handoff_dir)/$(handoff_stage).v $@ --cells $(physical_cells)

$(HANDOFF)/fold_lane_logic.v: $(handoff_lane).odb scripts/logic_netlist.py
	@mkdir -p $(@D)
	python3 scripts/logic_netlist.py $(handoff_lane).v $@ --cells $(physical_cells)

# Each mode's constraints resolved on the routed top, since the port budgets
# count from its clock tree.
$(HANDOFF)/carlow_fri_%.sdc: $(HANDOFF)/carlow_fri_logic.v $(handoff_lane_dir)/views.log constraints/$(call level_name,carlow_fri).sdc scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/logs
	LEVEL=$(call level_name,carlow_fri) MODE=$* NETLIST=$< SPEF=$(handoff_dir)/$(handoff_stage).spef BLOCK_VIEWS=$(handoff_lane_dir)/views OUT=$@ \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/sdc_$*.log; exit 1; }

# The models are compared at the grade's period.
GRADE_PERIOD_1600 := 625
MODEL_PERIOD := $(if $(GRADE),$(GRADE_PERIOD_$(GRADE)),680)

.PHONY: handoff check-handoff compare-models
handoff: $(handoff_dir)/final.gds $(handoff_lane_dir)/final.gds $(HANDOFF)/logs/views.log \
    $(foreach level,$(LEVELS),$(HANDOFF)/$(level)_logic.v) $(foreach mode,$(handoff_modes),$(HANDOFF)/carlow_fri_$(mode).sdc)
	cp $(handoff_dir)/final.gds $(HANDOFF)/carlow_fri.gds
	cp $(handoff_lane_dir)/final.gds $(HANDOFF)/fold_lane.gds
	cp $(handoff_lane_dir)/views/fold_lane.lef $(handoff_lane_dir)/views/fold_lane_*.lib $(HANDOFF)/
	cp $(handoff_dir)/$(handoff_stage).v $(HANDOFF)/carlow_fri.v
	cp $(handoff_lane).v $(HANDOFF)/fold_lane.v
	cp $(handoff_dir)/$(handoff_stage).spef $(HANDOFF)/carlow_fri.spef
	cp $(handoff_lane).spef $(HANDOFF)/fold_lane.spef
	@ls -l $(HANDOFF)

# Every view read back in a session of its own, as an integrator reads it.
check-handoff:
	python3 scripts/check_handoff.py --handoff $(HANDOFF) --threads $(THREADS)

# The top's timing models against its own timing on the routed netlist and
# SPEF, port by port, at SS and FF.
compare-models:
	python3 scripts/compare_models.py --handoff $(HANDOFF) --threads $(THREADS) --period $(MODEL_PERIOD)

# UTILIZATION AND SLVT SHARE
# Both levels' last DEFs, the lane counted once for each copy.
USAGE_STAGES ?= carlow_fri=$(call last_stage,carlow_fri)

.PHONY: check-usage
check-usage:
	python3 scripts/check_usage.py --build $(BUILD) $(foreach item,$(USAGE_STAGES),--stage $(item))
