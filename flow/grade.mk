# ==========================================================================
# grade.mk  The 125 MHz grade of release 1.1
# ==========================================================================

# The grade is built in a tree of its own: the committed flow and sources,
# release 1.1's patches, and the grade's files from grade/ laid over them.
# Its stages are release 1.0's make targets run in that tree, so releases
# 1.0 and 1.1 keep their files and folders as they are.
GRADE_DIR    := $(BUILD)/g125
GRADE_TREE   := $(GRADE_DIR)/tree
GRADE_OUT    := $(GRADE_TREE)/build
GRADE_MAKE   = $(MAKE) --no-print-directory -C $(GRADE_TREE) BUILD=build NPROC=$(NPROC) \
               REPORT_COMMIT=$(GIT_COMMIT)
GRADE_INPUTS := $(shell git ls-files Makefile design.json designs rtl model tb flow scripts constraints \
                  tests tools signoff eco grade 2>/dev/null)

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# The grade's limits take the place of release 1.0's inside the tree
GRADE_RENAMES = --rename signoff/dpt_lane_125.limits.toml=signoff/dpt_lane.limits.toml \
                --rename signoff/kiewa_dpt_125.limits.toml=signoff/kiewa_dpt.limits.toml

.PHONY: grade-source
grade-source: $(GRADE_DIR)/design.json

$(GRADE_DIR)/source.sum: FORCE
	$(call stamp,$@,$(GRADE_INPUTS))

$(GRADE_DIR)/design.json: $(GRADE_DIR)/source.sum
	python3 scripts/grade_source.py --tree $(GRADE_TREE) --designs $(GRADE_DIR) \
		--overlay grade=. $(GRADE_RENAMES) $(ECO_PATCHES)

# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------

.PHONY: grade-place-lane grade-lane grade-top grade-layouts
grade-place-lane: grade-source
	$(GRADE_MAKE) place-lane image-lane

grade-lane: grade-source
	$(GRADE_MAKE) route-lane gds-lane views-lane

grade-top: grade-lane
	$(GRADE_MAKE) gds-top image-top

grade-layouts: grade-top

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Each level's run goes to the tree's sign-off folder, where the hand-off,
# the own checks and the reports of the tree look for it. The tree's
# folders are given as absolute paths, so that the hand-off, which runs in
# the tree, finds the files that sign-off read under the same names.
GRADE_VARS     = -D tree=$(abspath $(GRADE_TREE)) -D g=$(abspath $(GRADE_OUT))
GRADE_HANDOFF  = HANDOFF_LANE_IN=$(abspath $(GRADE_OUT))/dpt_lane HANDOFF_TOP_IN=$(abspath $(GRADE_OUT))/kiewa_dpt \
                 HANDOFF_SIGNOFF_ROOT=$(CURDIR)

.PHONY: signoff-lane-125 signoff-top-125 signoff-125
signoff-lane-125:
	$(SIGNOFF) run signoff/dpt_lane_125.toml $(GRADE_VARS) -j 8 $(SIGNOFF_ARGS) --out $(GRADE_OUT)/signoff/dpt_lane \
		> $(GRADE_DIR)/signoff_lane.log 2>&1; status=$$?; tail -3 $(GRADE_DIR)/signoff_lane.log; exit $$status

signoff-top-125:
	$(SIGNOFF) run signoff/kiewa_dpt_125.toml $(GRADE_VARS) -j 8 $(SIGNOFF_ARGS) --out $(GRADE_OUT)/signoff/kiewa_dpt \
		> $(GRADE_DIR)/signoff_top.log 2>&1; status=$$?; tail -3 $(GRADE_DIR)/signoff_top.log; exit $$status

# Both levels from the grade's sources, the command on both, then the
# hand-off, the own checks and the reports on the grade's layouts
signoff-125:
	$(MAKE) --no-print-directory grade-layouts
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane-125 || status=1; \
	$(MAKE) --no-print-directory signoff-top-125 || status=1; \
	$(GRADE_MAKE) $(GRADE_HANDOFF) handoff || status=1; \
	$(GRADE_MAKE) -f tools/checks.mk checks || status=1; \
	$(GRADE_MAKE) clock-windows || status=1; \
	$(GRADE_MAKE) clock-report || status=1; \
	$(GRADE_MAKE) path-classes || status=1; \
	exit $$status

# The release bars on both levels of the grade, each run in a folder of its
# own beside the sign-off runs that the reports read. Run after signoff-125.
.PHONY: release-bars-125
release-bars-125:
	@$(SIGNOFF) run signoff/dpt_lane_125.toml $(GRADE_VARS) -j 8 --release --out $(GRADE_DIR)/release/dpt_lane \
		> $(GRADE_DIR)/release_lane.log 2>&1; echo $$? > $(GRADE_DIR)/release_lane.status & \
	$(SIGNOFF) run signoff/kiewa_dpt_125.toml $(GRADE_VARS) -j 8 --release --out $(GRADE_DIR)/release/kiewa_dpt \
		> $(GRADE_DIR)/release_top.log 2>&1; echo $$? > $(GRADE_DIR)/release_top.status & \
	wait; status=0; \
	for level in lane top; do tail -1 $(GRADE_DIR)/release_$$level.log; \
		[ "$$(cat $(GRADE_DIR)/release_$$level.status)" = 0 ] || status=1; done; \
	exit $$status

# --------------------------------------------------------------------------
# Release 1.1 rebuilt
# --------------------------------------------------------------------------

# The final DEFs of ECO run 03. A rebuild of release 1.1 must give them
# byte for byte.
.PHONY: release-1.1-check
release-1.1-check:
	@mkdir -p $(ECO_DIR)
	@sed 's|  build/|  $(BUILD)/|' runs/eco/release-1.1-final.sha256 | sha256sum -c - > $(ECO_DIR)/release-1.1-check.txt 2>&1; \
		status=$$?; cat $(ECO_DIR)/release-1.1-check.txt; \
		[ $$status -eq 0 ] && echo "release 1.1 final DEFs PASS, equal to ECO run 03" || echo "release 1.1 final DEFs FAIL, not those of ECO run 03"; \
		exit $$status

# --------------------------------------------------------------------------
# Release 2.0 rebuilt
# --------------------------------------------------------------------------

# The final DEFs of grade run 02. A rebuild of release 2.0 must give them
# byte for byte.
.PHONY: release-2.0-check
release-2.0-check:
	@mkdir -p $(GRADE_DIR)
	@sed 's|  build/|  $(BUILD)/|' runs/grade/release-2.0-final.sha256 | sha256sum -c - > $(GRADE_DIR)/release-2.0-check.txt 2>&1; \
		status=$$?; cat $(GRADE_DIR)/release-2.0-check.txt; \
		[ $$status -eq 0 ] && echo "release 2.0 final DEFs PASS, equal to grade run 02" || echo "release 2.0 final DEFs FAIL, not those of grade run 02"; \
		exit $$status

# --------------------------------------------------------------------------
# Every release
# --------------------------------------------------------------------------

# Release 1.0 from its sources with its own sign-off, checks and reports,
# release 1.1's ECO on its routed databases, and the grade from its tree.
# Release 2.1 builds in its own tree beside them, since the whole chain in
# turn would pass four hours, and release 2.2's ECO follows it there once
# its final DEFs match their checksums. The 12-lag derivative of release 3.0
# builds in a third tree from the start, its sign-off runs being the release
# bars, and release 4.0 follows it there. Each release's final DEFs are held to their checksums, and the logs
# of the side chains are printed at the end.
.PHONY: signoff
signoff:
	@mkdir -p $(R21_DIR) $(R30_DIR) $(R40_DIR)
	@status=0; \
	( $(MAKE) --no-print-directory signoff-2p1 > $(R21_DIR)/signoff-2p1.log 2>&1; echo $$? > $(R21_DIR)/signoff-2p1.status; \
	  mkdir -p $(R22_DIR); \
	  $(MAKE) --no-print-directory signoff-2p2 > $(R22_DIR)/signoff-2p2.log 2>&1 && \
	  $(MAKE) --no-print-directory release-2.2-check >> $(R22_DIR)/signoff-2p2.log 2>&1; echo $$? > $(R22_DIR)/signoff-2p2.status ) & \
	( $(MAKE) --no-print-directory signoff-3p0 SIGNOFF_ARGS=--release > $(R30_DIR)/signoff-3p0.log 2>&1 && \
	  $(MAKE) --no-print-directory release-3.0-check >> $(R30_DIR)/signoff-3p0.log 2>&1; echo $$? > $(R30_DIR)/signoff-3p0.status; \
	  $(MAKE) --no-print-directory signoff-4p0 SIGNOFF_ARGS=--release > $(R40_DIR)/signoff-4p0.log 2>&1 && \
	  $(MAKE) --no-print-directory release-4.0-check >> $(R40_DIR)/signoff-4p0.log 2>&1; echo $$? > $(R40_DIR)/signoff-4p0.status ) & \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory release-1.1-check || status=1; \
	$(MAKE) --no-print-directory signoff-125 || status=1; \
	$(MAKE) --no-print-directory release-2.0-check || status=1; \
	wait; \
	echo "release 2.1:"; tail -20 $(R21_DIR)/signoff-2p1.log; \
	[ "$$(cat $(R21_DIR)/signoff-2p1.status 2>/dev/null)" = 0 ] || { echo "release 2.1 FAIL"; status=1; }; \
	echo "release 2.2:"; tail -20 $(R22_DIR)/signoff-2p2.log; \
	[ "$$(cat $(R22_DIR)/signoff-2p2.status 2>/dev/null)" = 0 ] || { echo "release 2.2 FAIL"; status=1; }; \
	echo "release 3.0:"; tail -20 $(R30_DIR)/signoff-3p0.log; \
	[ "$$(cat $(R30_DIR)/signoff-3p0.status 2>/dev/null)" = 0 ] || { echo "release 3.0 FAIL"; status=1; }; \
	echo "release 4.0:"; tail -20 $(R40_DIR)/signoff-4p0.log; \
	[ "$$(cat $(R40_DIR)/signoff-4p0.status 2>/dev/null)" = 0 ] || { echo "release 4.0 FAIL"; status=1; }; \
	exit $$status
