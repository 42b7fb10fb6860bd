# ==========================================================================
# r3p0.mk  Release 3.0: the 12-lag derivative in its own outline
# ==========================================================================

# The derivative is built in a tree of its own: release 2.2's sources, the
# clear as RTL, the lag count set to 12, and the derivative's floorplan
# settings from r3p0/ laid over them. rtl/ keeps 13 lags, so releases 1.0
# to 2.2 build as before.
R30_DIR     := $(BUILD)/r3p0
R30_TREE    := $(R30_DIR)/tree
R30_OUT     := $(R30_TREE)/build
R30_MAKE     = $(MAKE) --no-print-directory -C $(R30_TREE) BUILD=build NPROC=$(NPROC) \
               REPORT_COMMIT=$(GIT_COMMIT)
R30_PATCHES := $(R22_PATCHES) eco/r3p0-lags.patch eco/r3p0-bench.patch eco/crossing-resets.patch eco/r3p0-reset-bench.patch
R30_INPUTS  := $(R21_INPUTS) $(shell git ls-files r3p0 2>/dev/null)

R30_RENAMES = --rename signoff/dpt_lane_3p0.limits.toml=signoff/dpt_lane.limits.toml \
              --rename signoff/kiewa_dpt_3p0.limits.toml=signoff/kiewa_dpt.limits.toml

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

.PHONY: r3p0-source
r3p0-source: $(R30_DIR)/design.json

$(R30_DIR)/source.sum: FORCE
	$(call stamp,$@,$(R30_INPUTS))

$(R30_DIR)/design.json: $(R30_DIR)/source.sum
	python3 scripts/grade_source.py --tree $(R30_TREE) --designs $(R30_DIR) \
		--overlay grade=. --overlay r2p1=. --overlay r3p0=. $(R30_RENAMES) $(ECO_PATCHES) $(R30_PATCHES)

# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------

.PHONY: r3p0-synth r3p0-place-lane r3p0-lane r3p0-top r3p0-layouts
r3p0-synth: r3p0-source
	$(R30_MAKE) synth-lane synth-top

r3p0-place-lane: r3p0-source
	$(R30_MAKE) place-lane image-lane

r3p0-lane: r3p0-source
	$(R30_MAKE) route-lane gds-lane views-lane

r3p0-top: r3p0-lane
	$(R30_MAKE) gds-top image-top

r3p0-layouts: r3p0-top

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Each level's run goes to the tree's sign-off folder, and the own checks
# are told that the layouts hold spare cells
R30_VARS    = -D tree=$(abspath $(R30_TREE)) -D g=$(abspath $(R30_OUT))
R30_HANDOFF = HANDOFF_LANE_IN=$(abspath $(R30_OUT))/dpt_lane HANDOFF_TOP_IN=$(abspath $(R30_OUT))/kiewa_dpt \
              HANDOFF_SIGNOFF_ROOT=$(CURDIR) HANDOFF_SPARES=spare_

.PHONY: signoff-lane-3p0 signoff-top-3p0 signoff-3p0
signoff-lane-3p0:
	$(SIGNOFF) run signoff/dpt_lane_3p0.toml $(R30_VARS) -j 8 $(SIGNOFF_ARGS) --out $(R30_OUT)/signoff/dpt_lane \
		> $(R30_DIR)/signoff_lane.log 2>&1; status=$$?; tail -3 $(R30_DIR)/signoff_lane.log; exit $$status

signoff-top-3p0:
	$(SIGNOFF) run signoff/kiewa_dpt_3p0.toml $(R30_VARS) -j 8 $(SIGNOFF_ARGS) --out $(R30_OUT)/signoff/kiewa_dpt \
		> $(R30_DIR)/signoff_top.log 2>&1; status=$$?; tail -3 $(R30_DIR)/signoff_top.log; exit $$status

signoff-3p0:
	$(MAKE) --no-print-directory r3p0-layouts
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane-3p0 || status=1; \
	$(MAKE) --no-print-directory signoff-top-3p0 || status=1; \
	$(R30_MAKE) $(R30_HANDOFF) handoff || status=1; \
	$(R30_MAKE) -f tools/checks.mk CHECK_SPARES=spare_ checks || status=1; \
	$(R30_MAKE) clock-windows || status=1; \
	$(R30_MAKE) $(R30_HANDOFF) handoff-publish || status=1; \
	$(R30_MAKE) clock-report || status=1; \
	$(R30_MAKE) path-classes || status=1; \
	$(R30_MAKE) ci-lane || status=1; \
	exit $$status

# The release bars on both levels, each in a folder of its own. The top
# reads the lane's report from the lane's plain run. The release itself runs
# signoff-3p0 with SIGNOFF_ARGS=--release, whose runs are the bars.
.PHONY: release-bars-3p0
release-bars-3p0:
	@mkdir -p $(R30_DIR)/release
	@$(SIGNOFF) run signoff/dpt_lane_3p0.toml $(R30_VARS) -j 8 --release --out $(R30_DIR)/release/dpt_lane \
		> $(R30_DIR)/release_lane.log 2>&1; echo $$? > $(R30_DIR)/release_lane.status & \
	$(SIGNOFF) run signoff/kiewa_dpt_3p0.toml $(R30_VARS) -j 8 --release --out $(R30_DIR)/release/kiewa_dpt \
		> $(R30_DIR)/release_top.log 2>&1; echo $$? > $(R30_DIR)/release_top.status & \
	wait; status=0; \
	for level in lane top; do tail -1 $(R30_DIR)/release_$$level.log; \
		[ "$$(cat $(R30_DIR)/release_$$level.status)" = 0 ] || status=1; done; \
	exit $$status

# --------------------------------------------------------------------------
# Final layouts
# --------------------------------------------------------------------------

# The final DEFs that runs 02 to 04 of the release 3.0 records signed off.
# A rebuild of release 3.0 must give them byte for byte.
.PHONY: release-3.0-check
release-3.0-check:
	@mkdir -p $(R30_DIR)
	@sed 's|  build/|  $(BUILD)/|' runs/r3p0/release-3.0-final.sha256 | sha256sum --check --strict - > $(R30_DIR)/release-3.0-check.txt 2>&1; \
		status=$$?; cat $(R30_DIR)/release-3.0-check.txt; \
		[ $$status -eq 0 ] && echo "release 3.0 final DEFs PASS, equal to run 06" || echo "release 3.0 final DEFs FAIL, not those of run 06"; \
		exit $$status

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The derivative's function checks with mutants and coverage, its lane
# through placement with the floorplan and scan checks, the placed lane
# netlist against its RTL, and the early checks of both levels, each with
# its own result line
.PHONY: ci-r3p0 ci-r3p0-function
ci-r3p0-function:
	@$(SIGNOFF) run signoff/kiewa_dpt_3p0.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/kiewa_dpt_3p0-function \
		&& echo "r3p0-function pass" >> $(CI_DIR)/results || echo "r3p0-function fail" >> $(CI_DIR)/results

ci-r3p0:
	@$(MAKE) --no-print-directory r3p0-source || true
	@$(R30_MAKE) ci-lane && echo "r3p0-lane-flow pass" >> $(CI_DIR)/results || echo "r3p0-lane-flow fail" >> $(CI_DIR)/results
	@$(R30_MAKE) equivalence && echo "r3p0-lane-equivalence pass" >> $(CI_DIR)/results || echo "r3p0-lane-equivalence fail" >> $(CI_DIR)/results
	@$(SIGNOFF) run signoff/dpt_lane_3p0.toml --early $(R30_OUT)/dpt_lane/3_3_place.def -j 4 --out $(CI_DIR)/dpt_lane_3p0-early \
		&& echo "r3p0-lane-early pass" >> $(CI_DIR)/results || echo "r3p0-lane-early fail" >> $(CI_DIR)/results
	@$(R30_MAKE) synth-top && $(SIGNOFF) run signoff/kiewa_dpt_3p0.toml --early $(R30_OUT)/synth/kiewa_dpt.v -j 4 --out $(CI_DIR)/kiewa_dpt_3p0-early \
		&& echo "r3p0-top-early pass" >> $(CI_DIR)/results || echo "r3p0-top-early fail" >> $(CI_DIR)/results

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

.PHONY: r3p0-pictures
r3p0-pictures:
	@mkdir -p $(R30_DIR)/pictures
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R30_OUT)/kiewa_dpt/final.gds \
		-rd png=$(R30_DIR)/pictures/kiewa_dpt_3.0.png -rd width=900
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R30_OUT)/dpt_lane/final.gds \
		-rd png=$(R30_DIR)/pictures/dpt_lane_3.0.png -rd width=700

# --------------------------------------------------------------------------
# Testbench runs beside sign-off
# --------------------------------------------------------------------------

# Every run takes the core period of the derivative's design description,
# as sign-off does. The bench's make include gives release 1.0's 8.70 ns,
# which moves the clear's latency and the ring-to-core phase of every
# crossing run.
R30_PERIOD = $(shell python3 -c 'import json; print("%.2f" % json.load(open("$(R30_DIR)/design.json"))["clocks"][0]["period_ns"])')
R30_BENCH  = $(R30_MAKE) BENCH_PERIOD=+period_ns=$(R30_PERIOD)

# The lane clock-gate runs and the clear's runs with its directed latency
# case, on the synthesized and the final netlists of both levels, and the
# reset runs from random start states with the clear's reset runs added
R30_NETLIST_RUNS = "+test=tail" "+test=stalls +seed=1" "+test=stalls +seed=2" \
                   "+test=status_clear" "+test=clear_race" "+test=clear_reset" "+test=clear_latency"
R30_RANDOM_RUNS  = "+test=reset_core" "+test=reset_ring" \
                   "+test=reset_sweep +transfer=config" "+test=reset_sweep +transfer=status" \
                   "+test=reset_sweep +transfer=clear" "+test=clear_reset"

.PHONY: bench-3p0 bench-netlist-3p0 bench-random-3p0
bench-3p0: r3p0-source
	$(R30_BENCH) bench

bench-netlist-3p0: r3p0-source
	$(R30_BENCH) LAYOUT_DIR=build NETLIST_RUNS='$(R30_NETLIST_RUNS)' bench-netlist

bench-random-3p0: r3p0-source
	$(R30_BENCH) RANDOM_RUNS='$(R30_RANDOM_RUNS)' bench-random

# --------------------------------------------------------------------------
# Read profile
# --------------------------------------------------------------------------

# The workload's read steps, macro reads and lags on the derivative's
# backtracker over its three memories
.PHONY: read-profile-3p0
read-profile-3p0: r3p0-source
	@$(R30_BENCH) bench-read-profile > $(R30_DIR)/read_profile_3.0.txt; status=$$?; \
	echo "release 3.0: $$(head -1 $(R30_DIR)/read_profile_3.0.txt)"; exit $$status
