# Tool commands of the flow. Every other file calls these through the
# variables below, so a change of tools stays in this folder.

THREADS ?= 6

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesis of one level, with the constraints of the speed grade in GRADE:
# $(call synth_run,LEVEL,OUT), or of a patched copy
# of it whose file lists stand in PREFIX_FILE_LISTS: $(call synth_run,LEVEL,OUT,PREFIX)
synth_set = $(or $(3),$(1))
synth_run = DESIGN=$(1) FILE_LISTS="$($(synth_set)_FILE_LISTS)" FILES="$($(synth_set)_FILES)" \
	BLACKBOXES="$($(synth_set)_BLACKBOXES)" MACROS="$($(synth_set)_MACROS)" SDC=constraints/$(call level_name,$(1)).sdc OUT=$(2) \
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# one layout stage of one level, with the level's scripts of the speed
# grade in GRADE: $(call pnr_run,LEVEL,STAGE,OUT)
pnr_run = LEVEL=$(call level_name,$(1)) BUILD_DIR=$(3) THREADS=$(THREADS) $(PNR) -exit flow/lib/$(2).tcl

# versions that go into the content stamps
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)
