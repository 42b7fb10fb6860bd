# ==========================================================================
# r2p2.mk  Release 2.2: framing-error clear as a metal-only top ECO
# ==========================================================================

# Release 2.2 is built in a tree of its own: release 2.1's tree with
# release 2.2's RTL and testbench patches. Its lane is release 2.1's,
# copied in unchanged, and its top is release 2.1's routed top after the
# spare-cell ECO stage. The stage starts only once release 2.1's final
# DEFs match their committed checksums.
R22_DIR     := $(BUILD)/r2p2
R22_TREE    := $(R22_DIR)/tree
R22_OUT     := $(R22_TREE)/build
R22_MAKE     = $(MAKE) --no-print-directory -C $(R22_TREE) BUILD=build NPROC=$(NPROC) \
               REPORT_COMMIT=$(GIT_COMMIT)
R22_PATCHES := eco/r2p2-rtl.patch eco/r2p2-bench.patch
R22_INPUTS  := $(R21_INPUTS)

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

.PHONY: r2p2-source
r2p2-source: $(R22_DIR)/design.json

$(R22_DIR)/source.sum: FORCE
	$(call stamp,$@,$(R22_INPUTS))

$(R22_DIR)/design.json: $(R22_DIR)/source.sum
	python3 scripts/grade_source.py --tree $(R22_TREE) --designs $(R22_DIR) \
		--overlay grade=. --overlay r2p1=. $(R21_RENAMES) $(ECO_PATCHES) $(R22_PATCHES)

# --------------------------------------------------------------------------
# Release 2.1's final layouts
# --------------------------------------------------------------------------

# The frozen start: both final DEFs byte for byte as release 2.1 built them
.PHONY: release-2.1-check
release-2.1-check:
	@sha256sum --check --strict runs/r2p1/release-2.1-final.sha256

# The lane is release 2.1's, with its views and sign-off report
.PHONY: r2p2-lane
r2p2-lane: release-2.1-check r2p2-source
	@mkdir -p $(R22_OUT)/signoff
	rsync -a --delete $(R21_OUT)/dpt_lane/ $(R22_OUT)/dpt_lane/
	rsync -a --delete $(R21_OUT)/signoff/dpt_lane/ $(R22_OUT)/signoff/dpt_lane/

# --------------------------------------------------------------------------
# Patched synthesis
# --------------------------------------------------------------------------

.PHONY: r2p2-synth
r2p2-synth: r2p2-lane
	$(R22_MAKE) synth-top

# --------------------------------------------------------------------------
# Spare-cell ECO of the top
# --------------------------------------------------------------------------

# Inside the tree: the logic that differs is found from release 2.1's
# routed netlist and the patched synthesis, then mapped onto spare cells
# and wired in metal on release 2.1's routed database. The stage writes the
# top's final views in place of a routed top of the tree's own, so no
# layout stage of the tree runs.
SPARE_ECO_START ?= $(TOP_LAYOUT)/start/final.odb
SPARE_ECO_WORK  := $(TOP_LAYOUT)/spare_eco
SPARE_ECO_FILES := scripts/spare_eco_patch.py tools/tools.mk flow/kiewa_dpt/spare_eco.tcl flow/lib/eco.tcl flow/lib/scan.tcl \
                   $(TOP_FLOW) $(TOP_SCENES) $(ECO_HOOKS)
SPARE_ECO_LIBS  := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: spare-eco-top
spare-eco-top: $(TOP_LAYOUT)/spare_eco.done

$(TOP_LAYOUT)/spare_eco.sum: FORCE
	$(call stamp,$@,$(SPARE_ECO_START:.odb=.def) $(SPARE_ECO_START:.odb=.v) $(TOP_NETLIST) $(SPARE_ECO_FILES))

$(TOP_LAYOUT)/spare_eco.done: $(TOP_LAYOUT)/spare_eco.sum
	@rm -f $@ && mkdir -p $(SPARE_ECO_WORK)
	python3 scripts/spare_eco_patch.py --routed $(SPARE_ECO_START:.odb=.v) --patched $(TOP_NETLIST) \
		--liberty $(SPARE_ECO_LIBS) --macro-liberty $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
		--macro-liberty $(LANE_LIB) --work $(SPARE_ECO_WORK) --out $(SPARE_ECO_WORK)/patch.tcl \
		--map-command '$(SPARE_MAP)' --summary $(TOP_LAYOUT)/reports/5_5_spare_eco_patch.txt
	SPARE_ECO_START=$(SPARE_ECO_START) SPARE_ECO_PATCH=$(SPARE_ECO_WORK)/patch.tcl $(TOP_SETTINGS) \
		$(call layout_eco,flow/kiewa_dpt/spare_eco.tcl,$(TOP_LAYOUT)/spare_eco.log,8)
	@grep -E '^(cells|outcome)' $(TOP_LAYOUT)/reports/5_5_spare_eco.rpt
	klayout -zz -r flow/lib/gds.py -rd def=$(TOP_LAYOUT)/final.def -rd out=$(TOP_LAYOUT)/final.gds -rd top=kiewa_dpt \
		-rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" \
		> $(TOP_LAYOUT)/gds.log 2>&1 || { tail -5 $(TOP_LAYOUT)/gds.log; exit 1; }
	@tail -1 $(TOP_LAYOUT)/gds.log
	@touch $@

# From the project root: release 2.1's final top is the start
.PHONY: r2p2-top
r2p2-top: r2p2-synth
	@mkdir -p $(R22_OUT)/kiewa_dpt/reports
	$(R22_MAKE) SPARE_ECO_START=$(abspath $(R21_OUT))/kiewa_dpt/final.odb spare-eco-top

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# The command's run of the top goes to the tree's sign-off folder. The
# hand-off takes the lane, its views and its sign-off run from release 2.1's
# tree, which the top's run read, and the own checks are told that the
# layouts hold spare cells.
R22_VARS    = -D tree=$(abspath $(R22_TREE)) -D g=$(abspath $(R22_OUT)) -D g21=$(abspath $(R21_OUT))
R22_HANDOFF = HANDOFF_LANE_IN=$(abspath $(R21_OUT))/dpt_lane HANDOFF_SIGNOFF_LANE=$(abspath $(R21_OUT))/signoff/dpt_lane \
              HANDOFF_TOP_IN=$(abspath $(R22_OUT))/kiewa_dpt HANDOFF_SIGNOFF_ROOT=$(CURDIR) HANDOFF_SPARES=spare_

.PHONY: signoff-top-2p2 spare-eco-compare signoff-2p2 release-bars-2p2
signoff-top-2p2:
	$(SIGNOFF) run signoff/kiewa_dpt_2p2.toml $(R22_VARS) -j 8 $(SIGNOFF_ARGS) --out $(R22_OUT)/signoff/kiewa_dpt \
		> $(R22_DIR)/signoff_top.log 2>&1; status=$$?; tail -3 $(R22_DIR)/signoff_top.log; exit $$status

# The ECO's own account of its change: base layers, pins and supply wiring
# equal to the start, and the layers whose wiring changed
spare-eco-compare:
	@python3 scripts/def_compare.py $(R21_OUT)/kiewa_dpt/final.def $(R22_OUT)/kiewa_dpt/final.def \
		--held TopMetal2 --held TopVia2 > $(R22_DIR)/def_compare.txt; status=$$?; head -1 $(R22_DIR)/def_compare.txt; exit $$status

signoff-2p2:
	$(MAKE) --no-print-directory r2p2-top
	@status=0; \
	$(MAKE) --no-print-directory spare-eco-compare || status=1; \
	$(MAKE) --no-print-directory spare-eco-toml-check || status=1; \
	$(MAKE) --no-print-directory signoff-top-2p2 || status=1; \
	$(R22_MAKE) $(R22_HANDOFF) handoff || status=1; \
	$(R22_MAKE) -f tools/checks.mk CHECK_SPARES=spare_ checks || status=1; \
	$(R22_MAKE) clock-windows || status=1; \
	$(R22_MAKE) clock-report || status=1; \
	$(R22_MAKE) path-classes || status=1; \
	exit $$status

# The final DEF of run 02 of the release 2.2 records. A rebuild of release
# 2.2 must give it byte for byte.
.PHONY: release-2.2-check
release-2.2-check:
	@mkdir -p $(R22_DIR)
	@sed 's|  build/|  $(BUILD)/|' runs/r2p2/release-2.2-final.sha256 | sha256sum --check --strict - > $(R22_DIR)/release-2.2-check.txt 2>&1; \
		status=$$?; cat $(R22_DIR)/release-2.2-check.txt; \
		[ $$status -eq 0 ] && echo "release 2.2 final DEF PASS, equal to run 02" || echo "release 2.2 final DEF FAIL, not that of run 02"; \
		exit $$status

release-bars-2p2:
	@$(SIGNOFF) run signoff/kiewa_dpt_2p2.toml $(R22_VARS) -j 8 --release --out $(R22_DIR)/release/kiewa_dpt \
		> $(R22_DIR)/release_top.log 2>&1; status=$$?; tail -1 $(R22_DIR)/release_top.log; exit $$status

# --------------------------------------------------------------------------
# Sign-off configuration from the ECO
# --------------------------------------------------------------------------

# The frozen table and the crossing of the spare flops that the ECO used.
# The committed file must equal what the ECO's mapping gives.
R22_ECO_TOML = python3 scripts/spare_eco_toml.py --mapping $(R22_OUT)/kiewa_dpt/reports/5_5_spare_eco_mapping.txt \
	--start '$$g21/kiewa_dpt/final.def' \
	--reason "a metal-only fix on spare cells; the used spare flops are clocked from the nearest leaf net of the tree" \
	--crossing "qualified=u_config_crossing.held_data:held handshake data on a spare flop, loaded by the destination once the synchronized request arrives"

.PHONY: spare-eco-toml spare-eco-toml-check
spare-eco-toml:
	$(R22_ECO_TOML) --out signoff/kiewa_dpt_2p2.eco.toml

spare-eco-toml-check:
	@$(R22_ECO_TOML) --out $(R22_DIR)/kiewa_dpt_2p2.eco.toml > /dev/null
	@cmp -s $(R22_DIR)/kiewa_dpt_2p2.eco.toml signoff/kiewa_dpt_2p2.eco.toml && echo "spare-eco-toml PASS the committed file matches the ECO" \
		|| { echo "spare-eco-toml FAIL signoff/kiewa_dpt_2p2.eco.toml differs from the ECO's mapping, run make spare-eco-toml"; exit 1; }

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

# The whole ECO'd top, and a close-up of the used spares (blue) with the
# wires of every net that the ECO rewired (red) over the rest in grey
.PHONY: r2p2-pictures
r2p2-pictures:
	@mkdir -p $(R22_DIR)/pictures
	python3 scripts/eco_marks.py $(R21_OUT)/kiewa_dpt/final.def $(R22_OUT)/kiewa_dpt/final.def \
		--out $(R22_DIR)/pictures/marks.txt --area-out $(R22_DIR)/pictures/area.txt
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R22_OUT)/kiewa_dpt/final.gds \
		-rd png=$(R22_DIR)/pictures/kiewa_dpt_2.2.png -rd width=900
	klayout -zz -r scripts/layout_picture.py -rd gds=$(R22_OUT)/kiewa_dpt/final.gds \
		-rd png=$(R22_DIR)/pictures/kiewa_dpt_2.2_s.png -rd width=600 \
		-rd area="$$(cat $(R22_DIR)/pictures/area.txt)" -rd marks=$(R22_DIR)/pictures/marks.txt

# --------------------------------------------------------------------------
# Gate-level and random-start runs
# --------------------------------------------------------------------------

# The lane clock-gate runs and the clear's runs on the patched synthesis
# and on the ECO's netlist, with release 2.1's lane netlists, and the reset
# runs from random start states with the clear's reset runs added
R22_NETLIST_RUNS = "+test=tail" "+test=stalls +seed=1" "+test=stalls +seed=2" \
                   "+test=status_clear" "+test=clear_race" "+test=clear_reset"
R22_RANDOM_RUNS  = "+test=reset_core" "+test=reset_ring" \
                   "+test=reset_sweep +transfer=config" "+test=reset_sweep +transfer=status" \
                   "+test=reset_sweep +transfer=clear" "+test=clear_reset"

.PHONY: bench-netlist-2p2 bench-random-2p2
bench-netlist-2p2:
	$(R22_MAKE) LAYOUT_DIR=build NETLIST_RUNS='$(R22_NETLIST_RUNS)' bench-netlist

bench-random-2p2:
	$(R22_MAKE) RANDOM_RUNS='$(R22_RANDOM_RUNS)' bench-random
