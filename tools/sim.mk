# ==========================================================================
# sim.mk  Testbench runs in Poppy, four-state
# ==========================================================================

POPPY_DIR  = $(BENCH_DIR)/poppy
POPPY_SEED ?= 1
POPPY_SIM  = poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --cache $(POPPY_DIR)/cache

$(POPPY_DIR)/files.f: $(BENCH_SOURCES) $(BENCH_PROBES) tb/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' -DFUNCTIONAL --timescale 1ns/1ps -nospecify $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_PROBES) > $@

.PHONY: bench-poppy bench-poppy-one
bench-poppy: $(POPPY_DIR)/files.f $(BENCH_RUNS)
	@failed=0; \
	while read -r run; do \
		( $(call bench_run,$$run,$(POPPY_SIM),$(POPPY_DIR)/logs) ) || failed=$$((failed + 1)); \
	done < $(BENCH_RUNS); \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]

bench-poppy-one: $(POPPY_DIR)/files.f
	@$(call bench_run,$(RUN),$(POPPY_SIM),$(POPPY_DIR)/logs)

# --------------------------------------------------------------------------
# Reset runs from random start states
# --------------------------------------------------------------------------

# Each seed draws the start state of every register and memory in the
# design, two-state. Each run starts once with the resets applied before the
# first clock edge and once after 16 core cycles on the drawn state.
RANDOM_SEEDS  = 11 12 13 14 15
RANDOM_STARTS = 0 16
RANDOM_RUNS   = "+test=reset_core" "+test=reset_ring" \
                "+test=reset_sweep +transfer=config" "+test=reset_sweep +transfer=status"
RANDOM_SIM    = poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --cache $(POPPY_DIR)/cache \
                --two-state-module kiewa_dpt

.PHONY: bench-random
bench-random: $(POPPY_DIR)/files.f
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
		for run in $(RANDOM_RUNS); do \
			for clocked in $(RANDOM_STARTS); do \
				( $(call bench_run,$$run +clocked_start=$$clocked,$(RANDOM_SIM) --seed $$seed --two-state=random:$$seed,$(POPPY_DIR)/random/seed$$seed) ) || \
					failed=$$((failed + 1)); \
			done; \
		done; \
	done; \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]

# --------------------------------------------------------------------------
# Gate check on the netlists
# --------------------------------------------------------------------------

# The synthesized and the routed netlists of both levels run together with
# the kit's cell models, in the runs that judge the lane clock gates. The
# netlists are read from LAYOUT_DIR, and a missing one fails the run.
NETLIST_RUNS   = "+test=tail" "+test=stalls +seed=1" "+test=stalls +seed=2"
LAYOUT_DIR    ?= build
NETLIST_SYNTH  = $(LAYOUT_DIR)/dpt_lane/synth.v $(LAYOUT_DIR)/synth/kiewa_dpt.v
NETLIST_FINAL  = $(LAYOUT_DIR)/dpt_lane/final.v $(LAYOUT_DIR)/kiewa_dpt/final.v

.PHONY: bench-netlist
bench-netlist:
	@mkdir -p $(POPPY_DIR)/netlist
	@failed=0; \
	for stage in synth final; do \
		if [ $$stage = synth ]; then nets="$(NETLIST_SYNTH)"; else nets="$(NETLIST_FINAL)"; fi; \
		printf '%s\n' -DFUNCTIONAL --timescale 1ns/1ps -nospecify $(BENCH_MODELS) rtl/dpt_pkg.sv $$nets \
			$(filter-out $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(BENCH_SOURCES)) \
			$(BENCH_PROBES) > $(POPPY_DIR)/netlist/$$stage.f; \
		for run in $(NETLIST_RUNS); do \
			( $(call bench_run,$$run,poppy sim -f $(POPPY_DIR)/netlist/$$stage.f --top $(BENCH_TOP) --seed 1 --cache $(POPPY_DIR)/netlist/cache-$$stage,$(POPPY_DIR)/netlist/$$stage) ) || \
				failed=$$((failed + 1)); \
		done; \
	done; \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]

# --------------------------------------------------------------------------
# Backtrack read profile
# --------------------------------------------------------------------------

# The workload run with a probe in every backtracker that counts read steps,
# reads of each macro and the lag at each step. READ_PROFILE_FLAGS takes
# -DREAD_PROFILE_UNGATED for a release without read gating. The summary
# fails if the run fails or prints no profile.
READ_PROFILE_DIR   = $(BUILD)/read_profile
READ_PROFILE_FLAGS ?=

.PHONY: bench-read-profile
bench-read-profile:
	@rm -rf $(READ_PROFILE_DIR) && mkdir -p $(READ_PROFILE_DIR)
	@printf '%s\n' -DFUNCTIONAL $(READ_PROFILE_FLAGS) --timescale 1ns/1ps -nospecify $(BENCH_MODELS) $(BENCH_SOURCES) \
		tests/power/read_profile.sv > $(READ_PROFILE_DIR)/files.f
	@timeout 1200 poppy sim -f $(READ_PROFILE_DIR)/files.f --top $(BENCH_TOP) --seed 1 --cache $(READ_PROFILE_DIR)/cache \
		+test=workload +period_ns=8.00 > $(READ_PROFILE_DIR)/workload.log 2>&1; echo $$? > $(READ_PROFILE_DIR)/status
	@python3 tests/power/read_profile.py $(READ_PROFILE_DIR)/workload.log $(READ_PROFILE_DIR)/status \
		> $(READ_PROFILE_DIR)/profile.txt; status=$$?; cat $(READ_PROFILE_DIR)/profile.txt; exit $$status
