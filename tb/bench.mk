# ==========================================================================
# bench.mk  Testbench build and runs in Verilator
# ==========================================================================

BENCH_DIR = $(BUILD)/bench
BENCH_TOP = kiewa_dpt_tb
BENCH_OBJ = $(BENCH_DIR)/obj
BENCH_EXE = $(BENCH_OBJ)/V$(BENCH_TOP)
KIT_REF   = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# RTL, model and bench in the order of the design description, each once
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); s = []; [s.append(f) for f in d["files"] + d["bench"]["files"] if f not in s]; print(" ".join(s))')

# The clock gate probes are bound in the project's own runs. The sign-off
# bench leaves them out, since it must not reach inside the design.
BENCH_PROBES = tb/kiewa_dpt_gate_bind.sv

# The macros and the clock gate cell come from the kit's own models.
BENCH_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

BENCH_FLAGS = --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
              -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
              --build-jobs 4 --top-module $(BENCH_TOP)

# core clock period given to every run, as sign-off does
BENCH_PERIOD = +period_ns=8.70

.PHONY: bench bench-one bench-build
bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_SOURCES) $(BENCH_PROBES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_OBJ) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_PROBES) \
		> $(BENCH_DIR)/build.log 2>&1 || (grep -A3 '%Error' $(BENCH_DIR)/build.log | head -40; false)

# $(call bench_run,PLUSARGS,COMMAND,LOG_FOLDER) gives one run its log, its
# time and a verdict from its last line. Lines that start with "- " are the
# simulator's own closing report. A gate check that did not run fails here,
# because these builds always bind the probes.
define bench_run
	name=$$(echo "$(1)" | sed 's/^+//; s/ +/,/g'); \
	log=$(3)/$$name.log; \
	mkdir -p $(3); \
	start=$$(date +%s.%N); \
	$(2) $(1) $(BENCH_PERIOD) > $$log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && \
		! grep -q '^gate check not run' $$log; then \
		verdict=pass; else verdict=FAIL; fi; \
	printf '%-24s %-5s %6s s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	[ $$verdict = pass ]
endef

# the runs of the design description, one a line
BENCH_RUNS = $(BENCH_DIR)/runs.txt
.PHONY: $(BENCH_RUNS)
$(BENCH_RUNS):
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

bench: $(BENCH_EXE) $(BENCH_RUNS)
	@failed=0; \
	while read -r run; do \
		( $(call bench_run,$$run,$(BENCH_EXE),$(BENCH_DIR)/logs) ) || failed=$$((failed + 1)); \
	done < $(BENCH_RUNS); \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]

# make bench-one RUN="+test=stalls +seed=2"
RUN ?= +test=workload
bench-one: $(BENCH_EXE)
	@$(call bench_run,$(RUN),$(BENCH_EXE),$(BENCH_DIR)/logs)

-include tools/sim.mk
