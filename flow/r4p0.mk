# ==========================================================================
# r4p0.mk  Release 4.0: area recovery of the 125 MHz block
# ==========================================================================

# Release 4.0 is built in a tree of its own: release 2.2's tree, with the
# whole RTL and the floorplan settings of release 4.0 from r4p0/ laid over
# it. Its testbench is release 2.2's, and rtl/ stays release 1.0's, so the
# older releases build as before.
R40_DIR     := $(BUILD)/r4p0
R40_TREE    := $(R40_DIR)/tree
R40_OUT     := $(R40_TREE)/build
R40_MAKE     = $(MAKE) --no-print-directory -C $(R40_TREE) BUILD=build NPROC=$(NPROC) \
               REPORT_COMMIT=$(GIT_COMMIT)
R40_PATCHES := $(R22_PATCHES) eco/r4p0-reset-bench.patch
R40_INPUTS  := $(R21_INPUTS) $(shell git ls-files r4p0 2>/dev/null)

R40_RENAMES = --rename signoff/dpt_lane_4p0.limits.toml=signoff/dpt_lane.limits.toml \
              --rename signoff/kiewa_dpt_4p0.limits.toml=signoff/kiewa_dpt.limits.toml

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

.PHONY: r4p0-source
r4p0-source: $(R40_DIR)/design.json

$(R40_DIR)/source.sum: FORCE
	$(call stamp,$@,$(R40_INPUTS))

$(R40_DIR)/design.json: $(R40_DIR)/source.sum
	python3 scripts/grade_source.py --tree $(R40_TREE) --designs $(R40_DIR) \
		--overlay grade=. --overlay r2p1=. --overlay r4p0=. $(R40_RENAMES) $(ECO_PATCHES) $(R40_PATCHES)

# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------

.PHONY: r4p0-synth r4p0-place-lane r4p0-lane r4p0-top r4p0-layouts
r4p0-synth: r4p0-source
	$(R40_MAKE) synth-lane synth-top

r4p0-place-lane: r4p0-source
	$(R40_MAKE) place-lane image-lane

# The lane's views are timed on sign-off's extraction at each corner's RC,
# which is written beside them from the final DEF before the views stage
R40_VIEW_DIR = $(R40_OUT)/dpt_lane/views

$(R40_VIEW_DIR)/parasitics.sum: FORCE
	$(call stamp,$@,$(R40_OUT)/dpt_lane/final.def flow/handoff/parasitics.tcl)

$(R40_VIEW_DIR)/parasitics.done: $(R40_VIEW_DIR)/parasitics.sum
	@rm -f $@
	cd $(R40_TREE) && HANDOFF_LEVEL=dpt_lane HANDOFF_DIR=build/dpt_lane/views HANDOFF_DEF=build/dpt_lane/final.def \
		HANDOFF_LEFS="$(HANDOFF_LEFS)" openroad -no_splash -no_init -threads 1 -exit flow/handoff/parasitics.tcl \
		> build/dpt_lane/views/parasitics.log 2>&1 || { tail -5 build/dpt_lane/views/parasitics.log; exit 1; }
	@tail -1 $(R40_VIEW_DIR)/parasitics.log
	@touch $@

.PHONY: r4p0-lane-parasitics
r4p0-lane-parasitics: $(R40_VIEW_DIR)/parasitics.done

r4p0-lane: r4p0-source
	$(R40_MAKE) route-lane gds-lane
	$(MAKE) --no-print-directory r4p0-lane-parasitics
	$(R40_MAKE) views-lane

r4p0-top: r4p0-lane
	$(R40_MAKE) gds-top image-top

r4p0-layouts: r4p0-top

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Each level's run goes to the tree's sign-off folder, and the own checks
# are told that the layouts hold spare cells
R40_VARS    = -D tree=$(abspath $(R40_TREE)) -D g=$(abspath $(R40_OUT)) \
              -D cells=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
R40_HANDOFF = HANDOFF_LANE_IN=$(abspath $(R40_OUT))/dpt_lane HANDOFF_TOP_IN=$(abspath $(R40_OUT))/kiewa_dpt \
              HANDOFF_SIGNOFF_ROOT=$(CURDIR) HANDOFF_SPARES=spare_

.PHONY: signoff-lane-4p0 signoff-top-4p0 signoff-4p0 checks-4p0
signoff-lane-4p0:
	$(SIGNOFF) run signoff/dpt_lane_4p0.toml $(R40_VARS) -j 8 $(SIGNOFF_ARGS) --out $(R40_OUT)/signoff/dpt_lane \
		> $(R40_DIR)/signoff_lane.log 2>&1; status=$$?; tail -3 $(R40_DIR)/signoff_lane.log; exit $$status

signoff-top-4p0:
	$(SIGNOFF) run signoff/kiewa_dpt_4p0.toml $(R40_VARS) -j 8 $(SIGNOFF_ARGS) --out $(R40_OUT)/signoff/kiewa_dpt \
		> $(R40_DIR)/signoff_top.log 2>&1; status=$$?; tail -3 $(R40_DIR)/signoff_top.log; exit $$status

signoff-4p0:
	$(MAKE) --no-print-directory r4p0-layouts
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane-4p0 || status=1; \
	$(MAKE) --no-print-directory signoff-top-4p0 || status=1; \
	$(MAKE) --no-print-directory checks-4p0 || status=1; \
	exit $$status

# The hand-off, the own checks and the reports, which read both levels'
# sign-off runs and never rebuild the layouts
checks-4p0: r4p0-source
	@status=0; \
	$(R40_MAKE) $(R40_HANDOFF) handoff || status=1; \
	$(R40_MAKE) -f tools/checks.mk CHECK_SPARES=spare_ checks || status=1; \
	$(R40_MAKE) -f tools/checks.mk check-views || status=1; \
	$(R40_MAKE) clock-windows || status=1; \
	$(R40_MAKE) $(R40_HANDOFF) handoff-publish || status=1; \
	$(R40_MAKE) clock-report || status=1; \
	$(R40_MAKE) path-classes || status=1; \
	$(R40_MAKE) ci-lane || status=1; \
	$(MAKE) --no-print-directory correlation-4p0 || status=1; \
	exit $$status

# The release bars on both levels, each in a folder of its own. The top
# reads the lane's report from the lane's plain run. The release itself runs
# signoff-4p0 with SIGNOFF_ARGS=--release, whose runs are the bars.
.PHONY: release-bars-4p0
release-bars-4p0:
	@mkdir -p $(R40_DIR)/release
	@$(SIGNOFF) run signoff/dpt_lane_4p0.toml $(R40_VARS) -j 8 --release --out $(R40_DIR)/release/dpt_lane \
		> $(R40_DIR)/release_lane.log 2>&1; echo $$? > $(R40_DIR)/release_lane.status & \
	$(SIGNOFF) run signoff/kiewa_dpt_4p0.toml $(R40_VARS) -j 8 --release --out $(R40_DIR)/release/kiewa_dpt \
		> $(R40_DIR)/release_top.log 2>&1; echo $$? > $(R40_DIR)/release_top.status & \
	wait; status=0; \
	for level in lane top; do tail -1 $(R40_DIR)/release_$$level.log; \
		[ "$$(cat $(R40_DIR)/release_$$level.status)" = 0 ] || status=1; done; \
	exit $$status

# Release 4.0's final DEFs against the checksums of the layouts it was
# released with
.PHONY: release-4.0-check
release-4.0-check:
	@mkdir -p $(R40_DIR)
	@sed 's|  build/|  $(BUILD)/|' runs/r4p0/release-4.0-final.sha256 | sha256sum --check --strict - > $(R40_DIR)/release-4.0-check.txt 2>&1; \
		status=$$?; cat $(R40_DIR)/release-4.0-check.txt; \
		[ $$status -eq 0 ] && echo "release 4.0 final DEFs PASS, equal to run 05" || echo "release 4.0 final DEFs FAIL, not those of run 05"; \
		exit $$status

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# Release 4.0's function checks with mutants and coverage, its lane
# through placement with the floorplan and scan checks, the placed lane
# netlist against its RTL, and the early checks of both levels, each with
# its own result line
.PHONY: ci-r4p0 ci-r4p0-function ci-r4p0-compare
ci-r4p0-compare:
	@$(MAKE) --no-print-directory compare-4p0 COMPARE_NAME=ci && $(MAKE) --no-print-directory compare-fit-4p0 COMPARE_NAME=ci \
		&& echo "r4p0-compare pass" >> $(CI_DIR)/results || echo "r4p0-compare fail" >> $(CI_DIR)/results

ci-r4p0-function:
	@$(SIGNOFF) run signoff/kiewa_dpt_4p0.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/kiewa_dpt_4p0-function \
		&& echo "r4p0-function pass" >> $(CI_DIR)/results || echo "r4p0-function fail" >> $(CI_DIR)/results

ci-r4p0:
	@$(MAKE) --no-print-directory r4p0-source || true
	@$(R40_MAKE) ci-lane && echo "r4p0-lane-flow pass" >> $(CI_DIR)/results || echo "r4p0-lane-flow fail" >> $(CI_DIR)/results
	@$(R40_MAKE) equivalence && echo "r4p0-lane-equivalence pass" >> $(CI_DIR)/results || echo "r4p0-lane-equivalence fail" >> $(CI_DIR)/results
	@$(SIGNOFF) run signoff/dpt_lane_4p0.toml --early $(R40_OUT)/dpt_lane/3_3_place.def -j 4 --out $(CI_DIR)/dpt_lane_4p0-early \
		&& echo "r4p0-lane-early pass" >> $(CI_DIR)/results || echo "r4p0-lane-early fail" >> $(CI_DIR)/results
	@$(R40_MAKE) synth-top && $(SIGNOFF) run signoff/kiewa_dpt_4p0.toml --early $(R40_OUT)/synth/kiewa_dpt.v -j 4 --out $(CI_DIR)/kiewa_dpt_4p0-early \
		&& echo "r4p0-top-early pass" >> $(CI_DIR)/results || echo "r4p0-top-early fail" >> $(CI_DIR)/results

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

.PHONY: r4p0-pictures
r4p0-pictures:
	@mkdir -p $(R40_DIR)/pictures
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R40_OUT)/kiewa_dpt/final.gds \
		-rd png=$(R40_DIR)/pictures/kiewa_dpt_4.0.png -rd width=900
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R40_OUT)/dpt_lane/final.gds \
		-rd png=$(R40_DIR)/pictures/dpt_lane_4.0.png -rd width=700

# --------------------------------------------------------------------------
# Testbench runs beside sign-off
# --------------------------------------------------------------------------

# Every run takes the core period of release 4.0's design description,
# as sign-off does. The bench's make include gives release 1.0's 8.70 ns,
# which moves the clear's latency and the ring-to-core phase of every
# crossing run.
R40_PERIOD = $(shell python3 -c 'import json; print("%.2f" % json.load(open("$(R40_DIR)/design.json"))["clocks"][0]["period_ns"])')
R40_BENCH  = $(R40_MAKE) BENCH_PERIOD=+period_ns=$(R40_PERIOD)

# The lane clock-gate runs and the clear's runs of release 2.2's testbench,
# on the synthesized and the final netlists of both levels, and the reset
# runs from random start states with the clear's reset runs added
R40_NETLIST_RUNS = "+test=tail" "+test=stalls +seed=1" "+test=stalls +seed=2" \
                   "+test=status_clear" "+test=clear_race" "+test=clear_reset"
R40_RANDOM_RUNS  = "+test=reset_core" "+test=reset_ring" \
                   "+test=reset_sweep +transfer=config" "+test=reset_sweep +transfer=status" \
                   "+test=reset_sweep +transfer=clear" "+test=clear_reset"

.PHONY: bench-4p0 bench-netlist-4p0 bench-random-4p0
bench-4p0: r4p0-source
	$(R40_BENCH) bench

bench-netlist-4p0: r4p0-source
	$(R40_BENCH) LAYOUT_DIR=build NETLIST_RUNS='$(R40_NETLIST_RUNS)' bench-netlist

bench-random-4p0: r4p0-source
	$(R40_BENCH) RANDOM_RUNS='$(R40_RANDOM_RUNS)' bench-random

# --------------------------------------------------------------------------
# Read profile
# --------------------------------------------------------------------------

# The workload's read steps, macro reads and lags on release 4.0's
# backtracker over its four memories
.PHONY: read-profile-4p0
read-profile-4p0: r4p0-source
	@$(R40_BENCH) bench-read-profile > $(R40_DIR)/read_profile_4.0.txt; status=$$?; \
	echo "release 4.0: $$(head -1 $(R40_DIR)/read_profile_4.0.txt)"; exit $$status
