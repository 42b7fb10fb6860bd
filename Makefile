# ==========================================================================
# Makefile  Build, test and sign-off entry points
# ==========================================================================

BUILD ?= build
NPROC ?= 4

.PHONY: all help
all: help

help:
	@echo "targets: bench synth place route signoff ci"

-include tools/tools.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/kiewa_dpt.mk
-include tools/checks.mk
-include flow/handoff.mk
-include flow/reports.mk
-include flow/paths.mk
-include flow/eco.mk
-include tests/formal.mk
-include flow/grade.mk

# ==========================================================================
# Continuous integration
# ==========================================================================
# Each step writes its own result line, and the summary fails on any miss.
CI_DIR = $(BUILD)/ci
SIGNOFF = signoff

.PHONY: ci ci-function ci-eco-function ci-lane-function ci-early-lane ci-early-top
# The ECO's function run goes side by side with the rest, since the two
# function runs in turn would pass the 20 minutes that CI aims at.
CI_STEPS = 7
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@( $(MAKE) --no-print-directory ci-eco-function > $(CI_DIR)/eco-function.log 2>&1 \
		&& echo "eco-function pass" >> $(CI_DIR)/results || echo "eco-function fail" >> $(CI_DIR)/results ) & \
	$(MAKE) --no-print-directory ci-function     && echo "function pass" >> $(CI_DIR)/results || echo "function fail" >> $(CI_DIR)/results; \
	$(MAKE) --no-print-directory ci-lane-function && echo "lane-function pass" >> $(CI_DIR)/results || echo "lane-function fail" >> $(CI_DIR)/results; \
	$(MAKE) --no-print-directory ci-lane          && echo "lane-flow pass" >> $(CI_DIR)/results || echo "lane-flow fail" >> $(CI_DIR)/results; \
	$(MAKE) --no-print-directory equivalence      && echo "lane-equivalence pass" >> $(CI_DIR)/results || echo "lane-equivalence fail" >> $(CI_DIR)/results; \
	$(MAKE) --no-print-directory ci-early-lane    && echo "lane-early pass" >> $(CI_DIR)/results || echo "lane-early fail" >> $(CI_DIR)/results; \
	$(MAKE) --no-print-directory ci-early-top     && echo "top-early pass" >> $(CI_DIR)/results || echo "top-early fail" >> $(CI_DIR)/results; \
	wait; \
	cat $(CI_DIR)/eco-function.log
	@python3 scripts/ci_summary.py $(CI_DIR)/results $(CI_STEPS)

ci-function:
	$(SIGNOFF) run signoff/kiewa_dpt.toml --only lock,design,bench,coverage,mutants -j $(NPROC) --out $(CI_DIR)/kiewa_dpt-function

# Release 1.1's patched sources in their copy
ci-eco-function: eco-source
	$(SIGNOFF) run signoff/kiewa_dpt_eco.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/kiewa_dpt_eco-function

ci-lane-function:
	$(SIGNOFF) run signoff/dpt_lane.toml --only lock,design,bench -j $(NPROC) --out $(CI_DIR)/dpt_lane-function

ci-early-lane:
	$(SIGNOFF) run signoff/dpt_lane.toml --early $(BUILD)/dpt_lane/3_3_place.def -j $(NPROC) --out $(CI_DIR)/dpt_lane-early

ci-early-top: synth-top
	$(SIGNOFF) run signoff/kiewa_dpt.toml --early $(BUILD)/synth/kiewa_dpt.v -j $(NPROC) --out $(CI_DIR)/kiewa_dpt-early
