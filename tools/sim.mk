# ==========================================================================
# sim.mk  Testbench runs in Poppy, four-state
# ==========================================================================

POPPY_DIR  = $(BENCH_DIR)/poppy
POPPY_SEED ?= 1
POPPY_SIM  = poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --cache $(POPPY_DIR)/cache

$(POPPY_DIR)/files.f: $(BENCH_SOURCES) tb/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' -DFUNCTIONAL --timescale 1ns/1ps -nospecify $(BENCH_MODELS) $(BENCH_SOURCES) > $@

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
