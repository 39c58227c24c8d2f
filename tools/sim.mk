SIM_DIR ?= build/sim
SIM_TOP ?= carlow_fri_tb
SIM_JOBS ?= 4
SIM_PERIOD_NS ?= 0.68
SIM_SEEDS ?= 11 12 13

# Run names follow the sign-off convention: plusargs without '+', joined by commas
SIM_RUNS ?= test=workload test=random,seed=1 test=random,seed=2 test=backpressure \
            test=errors test=reload test=reset test=reset_min

SIM_LISTS ?= rtl/carlow_fri.f $(wildcard rtl/fold_lane.f)
SIM_BENCH ?= tb/carlow_fri_tb.sv
SIM_SOURCES = $(shell cat $(SIM_LISTS) | awk 'NF && !seen[$$0]++') \
              $(wildcard sim/models/*.sv) $(SIM_BENCH)

SIM_VERILATOR_BIN = $(SIM_DIR)/verilator/V$(SIM_TOP)

# A run passes when it exits cleanly, its log ends with BENCH PASS and no check or assertion failed
SIM_PASSED = grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|ERROR:' $$log

.PHONY: sim sim-build sim-run sim-states sim-states-all

# VERILATOR
sim-build: $(SIM_VERILATOR_BIN)

# The RTL's own assertions stay live in every run
$(SIM_VERILATOR_BIN): $(SIM_SOURCES) $(SIM_LISTS) tools/sim.mk
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --assert -Wno-fatal --top-module $(SIM_TOP) \
	  -j $(SIM_JOBS) --Mdir $(SIM_DIR)/verilator $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator/build.log; exit 1)

sim: $(SIM_VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  args=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  log=$(SIM_DIR)/logs/$$(echo "$$run" | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR_BIN) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$code -eq 0 ] && $(SIM_PASSED); then \
	    result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-22s %s %6.2f s  %s\n' "$$run" $$result $$seconds \
	    "$$(grep -m1 -E 'BENCH FAIL|%Error|ERROR:' $$log | cut -c1-150)"; \
	done; \
	printf 'all runs %.2f s\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	exit $$status

RUN ?= test=workload
sim-run: $(SIM_VERILATOR_BIN)
	$(SIM_VERILATOR_BIN) $$(echo "$(RUN)" | sed 's/^/+/; s/,/ +/g') +period_ns=$(SIM_PERIOD_NS)

# POPPY
# The four-state run shows that no control output is unknown once reset has acted, and the
# random-start runs start the block from random two-state contents before a minimum reset.
SIM_STATE_OPTIONS ?=
SIM_POPPY = poppy sim $(SIM_STATE_OPTIONS) $(SIM_SOURCES) --top $(SIM_TOP) --build-threads $(SIM_JOBS)

sim-states:
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	for mode in four_state $(addprefix random_,$(SIM_SEEDS)); do \
	  case $$mode in \
	    four_state) options="" ;; \
	    random_*) options="--two-state=random:$${mode#random_} --two-state-module carlow_fri" ;; \
	  esac; \
	  log=$(SIM_DIR)/poppy/reset_min_$$mode.log; \
	  $(SIM_POPPY) $$options +test=reset_min +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && $(SIM_PASSED); then \
	    result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-22s %s  %s\n' "reset_min $$mode" $$result "$$(grep -m1 -E 'BENCH FAIL|ERROR|: error' $$log | cut -c1-150)"; \
	done; \
	exit $$status

sim-states-all:
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  log=$(SIM_DIR)/poppy/$$(echo "$$run" | tr '=,' '_-').log; \
	  $(SIM_POPPY) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && $(SIM_PASSED); then \
	    result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-22s %s  %s\n' "$$run" $$result "$$(grep -m1 -E 'BENCH FAIL|ERROR|: error' $$log | cut -c1-150)"; \
	done; \
	exit $$status
