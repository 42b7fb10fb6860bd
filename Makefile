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
-include tests/compare/compare.mk
-include flow/grade.mk
-include tools/grade.mk
-include flow/r2p1.mk
-include flow/r2p2.mk
-include flow/r3p0.mk
-include flow/r4p0.mk
-include tools/area.mk
-include tools/correlation.mk
-include tests/mutants.mk
-include tests/formal/spare_file.mk
-include tests/formal/crossing_resets.mk

# ==========================================================================
# Continuous integration
# ==========================================================================
# Each step writes its own result line, and the summary fails on any miss.
CI_DIR = $(BUILD)/ci
SIGNOFF = signoff

# The commit that reports and published views name, marked where the
# checkout holds changes that are not committed
GIT_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- 2>/dev/null || echo -dirty)

.PHONY: ci ci-function ci-eco-function ci-lane-function ci-early-lane ci-early-top ci-grade ci-r2p1 ci-r2p2 ci-r2p2-function ci-r2p1-lane-function
# CI covers release 4.0: its function checks with mutants and coverage, the
# cycle-by-cycle comparison with release 2.2, its lane through placement
# with the floorplan and scan checks, the placed lane against its RTL and
# the early checks of both levels. Release 2.2's function checks, mutants
# included, run beside it. The flow steps of release 3.0 and older stay as
# make targets and run in make signoff, since all of them with release
# 4.0's would pass the 20 minutes that CI aims at.
CI_STEPS = 7
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory r2p2-source r4p0-source > $(CI_DIR)/sources.log 2>&1 || true
	@( $(MAKE) --no-print-directory ci-r2p2-function > $(CI_DIR)/r2p2.log 2>&1 ) & \
	( $(MAKE) --no-print-directory ci-r4p0-function > $(CI_DIR)/r4p0-function.log 2>&1 ) & \
	{ $(MAKE) --no-print-directory ci-r4p0 > $(CI_DIR)/r4p0.log 2>&1; \
	  $(MAKE) --no-print-directory ci-r4p0-compare > $(CI_DIR)/r4p0-compare.log 2>&1; }; \
	wait; \
	cat $(CI_DIR)/r4p0.log $(CI_DIR)/r4p0-compare.log $(CI_DIR)/r4p0-function.log $(CI_DIR)/r2p2.log
	@python3 scripts/ci_summary.py $(CI_DIR)/results $(CI_STEPS)

# Release 2.1's lane, which release 2.2 keeps, through the sign-off
# command's design and bench checks
ci-r2p1-lane-function:
	$(SIGNOFF) run signoff/dpt_lane_2p1.toml --only lock,design,bench -j 2 --out $(CI_DIR)/dpt_lane_2p1-function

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

# The grade's lane through placement with the floorplan and scan checks,
# its placed netlist against its RTL, and the early checks of both grade
# configurations, each with its own result line
ci-grade:
	@$(MAKE) --no-print-directory grade-source || true
	@$(GRADE_MAKE) ci-lane && echo "grade-lane-flow pass" >> $(CI_DIR)/results || echo "grade-lane-flow fail" >> $(CI_DIR)/results
	@$(GRADE_MAKE) equivalence && echo "grade-lane-equivalence pass" >> $(CI_DIR)/results || echo "grade-lane-equivalence fail" >> $(CI_DIR)/results
	@$(SIGNOFF) run signoff/dpt_lane_125.toml --early $(GRADE_OUT)/dpt_lane/3_3_place.def -j 4 --out $(CI_DIR)/dpt_lane_125-early \
		&& echo "grade-lane-early pass" >> $(CI_DIR)/results || echo "grade-lane-early fail" >> $(CI_DIR)/results
	@$(GRADE_MAKE) synth-top && $(SIGNOFF) run signoff/kiewa_dpt_125.toml --early $(GRADE_OUT)/synth/kiewa_dpt.v -j 4 --out $(CI_DIR)/kiewa_dpt_125-early \
		&& echo "grade-top-early pass" >> $(CI_DIR)/results || echo "grade-top-early fail" >> $(CI_DIR)/results

# Release 2.1's lane through placement with the floorplan and scan checks,
# spare cells included, its placed netlist against its RTL, and the early
# checks of both release 2.1 configurations
ci-r2p1:
	@$(MAKE) --no-print-directory r2p1-source || true
	@$(R21_MAKE) ci-lane && echo "r2p1-lane-flow pass" >> $(CI_DIR)/results || echo "r2p1-lane-flow fail" >> $(CI_DIR)/results
	@$(R21_MAKE) equivalence && echo "r2p1-lane-equivalence pass" >> $(CI_DIR)/results || echo "r2p1-lane-equivalence fail" >> $(CI_DIR)/results
	@$(SIGNOFF) run signoff/dpt_lane_2p1.toml --early $(R21_OUT)/dpt_lane/3_3_place.def -j 4 --out $(CI_DIR)/dpt_lane_2p1-early \
		&& echo "r2p1-lane-early pass" >> $(CI_DIR)/results || echo "r2p1-lane-early fail" >> $(CI_DIR)/results
	@$(R21_MAKE) synth-top && $(SIGNOFF) run signoff/kiewa_dpt_2p1.toml --early $(R21_OUT)/synth/kiewa_dpt.v -j 4 --out $(CI_DIR)/kiewa_dpt_2p1-early \
		&& echo "r2p1-top-early pass" >> $(CI_DIR)/results || echo "r2p1-top-early fail" >> $(CI_DIR)/results

# Release 2.2's patched copy through the sign-off command's function
# checks, mutants included, and the early check of its top on the patched
# synthesis. The ECO itself needs release 2.1's routed top and runs in
# make signoff.
ci-r2p2: ci-r2p2-function
	@$(R22_MAKE) synth-top && $(SIGNOFF) run signoff/kiewa_dpt_2p2.toml --early $(R22_OUT)/synth/kiewa_dpt.v -j 4 --out $(CI_DIR)/kiewa_dpt_2p2-early \
		&& echo "r2p2-top-early pass" >> $(CI_DIR)/results || echo "r2p2-top-early fail" >> $(CI_DIR)/results

ci-r2p2-function:
	@$(MAKE) --no-print-directory r2p2-source || true
	@$(SIGNOFF) run signoff/kiewa_dpt_2p2.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/kiewa_dpt_2p2-function \
		&& echo "r2p2-function pass" >> $(CI_DIR)/results || echo "r2p2-function fail" >> $(CI_DIR)/results
