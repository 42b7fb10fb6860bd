# ==========================================================================
# r2p1.mk  Release 2.1: read gating and spare cells in the 125 MHz grade
# ==========================================================================

# Release 2.1 is built in a tree of its own, as the grade is: the committed
# flow and sources, release 1.1's patches, the grade's files from grade/,
# and release 2.1's own files from r2p1/ laid over them (the backtracker
# and lane RTL, and the placement scripts that add spare cells). Its stages
# are release 1.0's make targets run in that tree.
R21_DIR    := $(BUILD)/r2p1
R21_TREE   := $(R21_DIR)/tree
R21_OUT    := $(R21_TREE)/build
R21_MAKE   = $(MAKE) --no-print-directory -C $(R21_TREE) BUILD=build NPROC=$(NPROC) \
             REPORT_COMMIT=$(GIT_COMMIT)
R21_INPUTS := $(GRADE_INPUTS) $(shell git ls-files r2p1 2>/dev/null)

# The release's limits take the place of release 1.0's inside the tree
R21_RENAMES = --rename signoff/dpt_lane_2p1.limits.toml=signoff/dpt_lane.limits.toml \
              --rename signoff/kiewa_dpt_2p1.limits.toml=signoff/kiewa_dpt.limits.toml

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

.PHONY: r2p1-source
r2p1-source: $(R21_DIR)/design.json

$(R21_DIR)/source.sum: FORCE
	$(call stamp,$@,$(R21_INPUTS))

$(R21_DIR)/design.json: $(R21_DIR)/source.sum
	python3 scripts/grade_source.py --tree $(R21_TREE) --designs $(R21_DIR) \
		--overlay grade=. --overlay r2p1=. $(R21_RENAMES) $(ECO_PATCHES)

# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------

.PHONY: r2p1-place-lane r2p1-lane r2p1-top r2p1-layouts
r2p1-place-lane: r2p1-source
	$(R21_MAKE) place-lane image-lane

r2p1-lane: r2p1-source
	$(R21_MAKE) route-lane gds-lane views-lane

r2p1-top: r2p1-lane
	$(R21_MAKE) gds-top image-top

r2p1-layouts: r2p1-top

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# As for the grade: each level's run goes to the tree's sign-off folder,
# with the tree's folders as absolute paths. The own checks are told that
# the layouts hold spare cells.
R21_VARS    = -D tree=$(abspath $(R21_TREE)) -D g=$(abspath $(R21_OUT))
R21_HANDOFF = HANDOFF_LANE_IN=$(abspath $(R21_OUT))/dpt_lane HANDOFF_TOP_IN=$(abspath $(R21_OUT))/kiewa_dpt \
              HANDOFF_SIGNOFF_ROOT=$(CURDIR) HANDOFF_SPARES=spare_

.PHONY: signoff-lane-2p1 signoff-top-2p1 signoff-2p1
signoff-lane-2p1:
	$(SIGNOFF) run signoff/dpt_lane_2p1.toml $(R21_VARS) -j 8 $(SIGNOFF_ARGS) --out $(R21_OUT)/signoff/dpt_lane \
		> $(R21_DIR)/signoff_lane.log 2>&1; status=$$?; tail -3 $(R21_DIR)/signoff_lane.log; exit $$status

signoff-top-2p1:
	$(SIGNOFF) run signoff/kiewa_dpt_2p1.toml $(R21_VARS) -j 8 $(SIGNOFF_ARGS) --out $(R21_OUT)/signoff/kiewa_dpt \
		> $(R21_DIR)/signoff_top.log 2>&1; status=$$?; tail -3 $(R21_DIR)/signoff_top.log; exit $$status

signoff-2p1:
	$(MAKE) --no-print-directory r2p1-layouts
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane-2p1 || status=1; \
	$(MAKE) --no-print-directory signoff-top-2p1 || status=1; \
	$(R21_MAKE) $(R21_HANDOFF) handoff || status=1; \
	$(R21_MAKE) -f tools/checks.mk CHECK_SPARES=spare_ checks || status=1; \
	$(R21_MAKE) clock-windows || status=1; \
	$(R21_MAKE) clock-report || status=1; \
	$(R21_MAKE) path-classes || status=1; \
	exit $$status

.PHONY: release-bars-2p1
release-bars-2p1:
	@$(SIGNOFF) run signoff/dpt_lane_2p1.toml $(R21_VARS) -j 8 --release --out $(R21_DIR)/release/dpt_lane \
		> $(R21_DIR)/release_lane.log 2>&1; echo $$? > $(R21_DIR)/release_lane.status & \
	$(SIGNOFF) run signoff/kiewa_dpt_2p1.toml $(R21_VARS) -j 8 --release --out $(R21_DIR)/release/kiewa_dpt \
		> $(R21_DIR)/release_top.log 2>&1; echo $$? > $(R21_DIR)/release_top.status & \
	wait; status=0; \
	for level in lane top; do tail -1 $(R21_DIR)/release_$$level.log; \
		[ "$$(cat $(R21_DIR)/release_$$level.status)" = 0 ] || status=1; done; \
	exit $$status

# --------------------------------------------------------------------------
# Read profile
# --------------------------------------------------------------------------

# The workload's read steps, macro reads and lags, on release 2.0's
# backtracker, which reads every macro, and on release 2.1's
.PHONY: read-profile-2p1
read-profile-2p1: grade-source r2p1-source
	@status=0; \
	$(GRADE_MAKE) READ_PROFILE_FLAGS=-DREAD_PROFILE_UNGATED bench-read-profile > $(R21_DIR)/read_profile_2.0.txt || status=1; \
	$(R21_MAKE) bench-read-profile > $(R21_DIR)/read_profile_2.1.txt || status=1; \
	for release in 2.0 2.1; do echo "release $$release: $$(head -1 $(R21_DIR)/read_profile_$$release.txt)"; done; \
	exit $$status
