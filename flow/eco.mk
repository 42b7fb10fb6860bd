# ==========================================================================
# eco.mk  Release 1.1 edge-fit ECO on the release 1.0 layouts
# ==========================================================================

# The patched sources live in a copy, so that release 1.0 rebuilds from the
# tree as it stands.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
# Release 1.1's patches. Release 2.2's lie beside them and are applied in
# its own tree only.
ECO_PATCHES := eco/bench.patch eco/rtl.patch
ECO_SOURCES := $(shell find rtl model tb designs -type f 2>/dev/null | sort) design.json

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.sum: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_source.py)

$(ECO_SRC)/design.json: $(ECO_DIR)/source.sum
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

ECO_SYNTH    := $(ECO_DIR)/synth
ECO_LANE_DIR := $(ECO_DIR)/dpt_lane
ECO_TOP_DIR  := $(ECO_DIR)/kiewa_dpt
ECO_LANE_RTL := $(addprefix $(ECO_SRC)/,$(LANE_RTL))
ECO_TOP_RTL  := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_LANE_LEF := $(ECO_LANE_DIR)/dpt_lane.lef
ECO_LANE_LIB := $(ECO_LANE_DIR)/dpt_lane_slow.lib
ECO_LANE_VIEWS := $(ECO_LANE_LEF) $(ECO_LANE_LIB) $(ECO_LANE_DIR)/dpt_lane_typ.lib $(ECO_LANE_DIR)/dpt_lane_fast.lib
ECO_KIT_LIBS := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_STAGE    := flow/lib/eco.tcl flow/lib/patch.tcl $(ECO_HOOKS)

# $(call eco_patch,FROZEN,PATCHED,OUT,EXTRA_LIBS)
eco_patch = python3 scripts/eco_patch.py --frozen $(1) --patched $(2) \
	$(foreach lib,$(ECO_KIT_LIBS) $(4),--liberty $(lib)) --inserted 'scan_out*' --prefix fit_eco_ \
	--out $(3) --summary $(3:.tcl=.txt)

# --------------------------------------------------------------------------
# Lane
# --------------------------------------------------------------------------

.PHONY: eco-lane eco-top eco-layouts
eco-lane: $(ECO_LANE_DIR)/final.gds $(ECO_LANE_VIEWS) $(ECO_LANE_DIR)/final.png

$(ECO_SYNTH)/lane.sum: $(ECO_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO_LANE_RTL) tools/synth.tcl constraints/dpt_lane.func.sdc)

$(ECO_SYNTH)/dpt_lane.v: $(ECO_SYNTH)/lane.sum
	$(call synthesize,dpt_lane,$@,$(ECO_SYNTH)/lane_stages,constraints/dpt_lane.func.sdc,$(ECO_LANE_RTL),,)
	@grep -E '^(cells|registers|area|worst slack)' $(@:.v=.log)

# The patch is found against the netlist of the frozen routed lane
$(ECO_LANE_DIR)/patch.sum: $(ECO_SYNTH)/dpt_lane.v $(LANE_DIR)/final.v FORCE
	$(call stamp,$@,$(ECO_SYNTH)/dpt_lane.v $(LANE_DIR)/final.v scripts/eco_patch.py)

$(ECO_LANE_DIR)/patch.tcl: $(ECO_LANE_DIR)/patch.sum
	$(call eco_patch,$(LANE_DIR)/final.v,$(ECO_SYNTH)/dpt_lane.v,$@,)

$(ECO_LANE_DIR)/fit_eco.sum: $(ECO_LANE_DIR)/patch.tcl $(LANE_DIR)/final.odb FORCE
	$(call stamp,$@,$(ECO_LANE_DIR)/patch.tcl $(LANE_DIR)/final.odb $(LANE_DIR)/final.spef $(LANE_FLOW) \
		constraints/dpt_lane.shift.sdc $(ECO_STAGE) flow/dpt_lane/fit_eco.tcl)

$(ECO_LANE_DIR)/final.odb $(ECO_LANE_DIR)/final.def $(ECO_LANE_DIR)/final.v $(ECO_LANE_DIR)/final.spef &: $(ECO_LANE_DIR)/fit_eco.sum
	ECO_PATCH=$(ECO_LANE_DIR)/patch.tcl ECO_BUILD_DIR=$(ECO_LANE_DIR) \
		$(call layout_eco,flow/dpt_lane/fit_eco.tcl,$(ECO_LANE_DIR)/fit_eco.log,8)
	@grep -E '^(cells|outcome)' $(ECO_LANE_DIR)/reports/5_4_fit_eco.rpt
	@ln -sfn $(abspath $(LANE_DIR)/3_3_place.def) $(ECO_LANE_DIR)/3_3_place.def

$(ECO_LANE_DIR)/gds.sum: $(ECO_LANE_DIR)/final.def FORCE
	$(call stamp,$@,$(ECO_LANE_DIR)/final.def flow/lib/gds.py)

$(ECO_LANE_DIR)/final.gds: $(ECO_LANE_DIR)/gds.sum
	klayout -zz -r flow/lib/gds.py -rd def=$(ECO_LANE_DIR)/final.def -rd out=$@ -rd top=dpt_lane \
		-rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(LANE_LEFS)" -rd gds="$(LANE_GDS)" \
		> $(ECO_LANE_DIR)/gds.log 2>&1 || { tail -5 $(ECO_LANE_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_LANE_DIR)/gds.log

$(ECO_LANE_DIR)/views.sum: $(ECO_LANE_DIR)/final.odb FORCE
	$(call stamp,$@,$(ECO_LANE_DIR)/final.odb flow/dpt_lane/setup.tcl flow/dpt_lane/fit_views.tcl constraints/dpt_lane.func.sdc)

$(ECO_LANE_VIEWS) &: $(ECO_LANE_DIR)/views.sum
	for corner in slow typ fast; do \
		ECO_BUILD_DIR=$(ECO_LANE_DIR) VIEW_CORNER=$$corner \
			$(call layout,flow/dpt_lane/fit_views.tcl,$(ECO_LANE_DIR)/views_$$corner.log) || exit 1; \
	done

$(ECO_LANE_DIR)/final.png: $(ECO_LANE_DIR)/final.def flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ \
		openroad -exit -no_splash flow/lib/image.tcl > $(ECO_LANE_DIR)/image_final.log 2>&1

# --------------------------------------------------------------------------
# Top level
# --------------------------------------------------------------------------

eco-top: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.png
eco-layouts: eco-lane
	$(MAKE) --no-print-directory eco-top

$(ECO_SYNTH)/top.sum: $(ECO_SRC)/design.json $(ECO_LANE_LIB) FORCE
	$(call stamp,$@,$(ECO_TOP_RTL) tools/synth.tcl constraints/kiewa_dpt.func.sdc $(ECO_LANE_LIB))

$(ECO_SYNTH)/kiewa_dpt.v: $(ECO_SYNTH)/top.sum
	$(call synthesize,kiewa_dpt,$@,$(ECO_SYNTH)/top_stages,constraints/kiewa_dpt.func.sdc,$(ECO_TOP_RTL),dpt_lane,$(ECO_LANE_LIB))
	@grep -E '^(cells|registers|area|worst slack)' $(@:.v=.log)

$(ECO_TOP_DIR)/patch.sum: $(ECO_SYNTH)/kiewa_dpt.v $(TOP_LAYOUT)/final.v FORCE
	$(call stamp,$@,$(ECO_SYNTH)/kiewa_dpt.v $(TOP_LAYOUT)/final.v $(ECO_LANE_LIB) scripts/eco_patch.py)

$(ECO_TOP_DIR)/patch.tcl: $(ECO_TOP_DIR)/patch.sum
	@mkdir -p $(ECO_TOP_DIR)
	$(call eco_patch,$(TOP_LAYOUT)/final.v,$(ECO_SYNTH)/kiewa_dpt.v,$@,$(ECO_LANE_LIB))

$(ECO_TOP_DIR)/fit_eco.sum: $(ECO_TOP_DIR)/patch.tcl $(TOP_LAYOUT)/final.odb $(ECO_LANE_VIEWS) FORCE
	$(call stamp,$@,$(ECO_TOP_DIR)/patch.tcl $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.spef $(ECO_LANE_VIEWS) \
		$(TOP_FLOW) flow/kiewa_dpt/scenes.tcl flow/kiewa_dpt/budgets.tcl constraints/kiewa_dpt.shift.sdc \
		$(ECO_STAGE) flow/kiewa_dpt/fit_eco.tcl)

$(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef &: $(ECO_TOP_DIR)/fit_eco.sum
	ECO_PATCH=$(ECO_TOP_DIR)/patch.tcl ECO_BUILD_DIR=$(ECO_TOP_DIR) LANE_LEF=$(ECO_LANE_LEF) LANE_LIB=$(ECO_LANE_LIB) \
		$(call layout_eco,flow/kiewa_dpt/fit_eco.tcl,$(ECO_TOP_DIR)/fit_eco.log,8)
	@grep -E '^(cells|outcome)' $(ECO_TOP_DIR)/reports/5_4_fit_eco.rpt

ECO_TOP_LEFS := $(LANE_LEFS) $(abspath $(ECO_LANE_LEF))
ECO_TOP_GDS  := $(LANE_GDS) $(ECO_LANE_DIR)/final.gds

$(ECO_TOP_DIR)/gds.sum: $(ECO_TOP_DIR)/final.def $(ECO_LANE_DIR)/final.gds FORCE
	$(call stamp,$@,$(ECO_TOP_DIR)/final.def $(ECO_LANE_DIR)/final.gds $(ECO_TOP_LEFS) flow/lib/gds.py)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.sum
	klayout -zz -r flow/lib/gds.py -rd def=$(ECO_TOP_DIR)/final.def -rd out=$@ -rd top=kiewa_dpt \
		-rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(ECO_TOP_LEFS)" -rd gds="$(ECO_TOP_GDS)" \
		> $(ECO_TOP_DIR)/gds.log 2>&1 || { tail -5 $(ECO_TOP_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/gds.log

$(ECO_TOP_DIR)/final.png: $(ECO_TOP_DIR)/final.def flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS=$(ECO_LANE_LEF) \
		openroad -exit -no_splash flow/lib/image.tcl > $(ECO_TOP_DIR)/image_final.log 2>&1

# --------------------------------------------------------------------------
# Sign-off of release 1.1
# --------------------------------------------------------------------------

# Each level's run goes to the ECO folder, so that the own checks, the
# reports and the hand-off find the ECO layouts and runs under one BUILD.
.PHONY: signoff-lane-eco signoff-top-eco signoff-eco
signoff-lane-eco: $(ECO_LANE_DIR)/final.def $(ECO_LANE_DIR)/final.gds
	$(SIGNOFF) run signoff/dpt_lane_eco.toml -j 8 $(SIGNOFF_ARGS) --out $(ECO_DIR)/signoff/dpt_lane \
		> $(ECO_LANE_DIR)/signoff.log 2>&1; status=$$?; tail -3 $(ECO_LANE_DIR)/signoff.log; exit $$status

signoff-top-eco: $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.gds
	$(SIGNOFF) run signoff/kiewa_dpt_eco.toml -j 8 $(SIGNOFF_ARGS) --out $(ECO_DIR)/signoff/kiewa_dpt \
		> $(ECO_TOP_DIR)/signoff.log 2>&1; status=$$?; tail -3 $(ECO_TOP_DIR)/signoff.log; exit $$status

# The ECO layouts of both levels, the command on both, and the hand-off,
# own checks and reports on the ECO layouts
signoff-eco:
	$(MAKE) --no-print-directory eco-layouts
	@status=0; \
	$(MAKE) --no-print-directory release-1.0-check || status=1; \
	$(MAKE) --no-print-directory signoff-lane-eco || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) handoff || status=1; \
	$(MAKE) --no-print-directory -f tools/checks.mk BUILD=$(ECO_DIR) XPROP_DESIGN=$(ECO_SRC)/design.json checks || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) clock-windows || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) clock-report || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) path-classes || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Frozen tables
# --------------------------------------------------------------------------

# Rewrites the committed frozen tables from the cells that the ECO removed.
# Sign-off's frozen check fails on any cell that the table leaves out.
.PHONY: eco-frozen
eco-frozen: $(ECO_LANE_DIR)/final.def $(ECO_TOP_DIR)/final.def
	python3 scripts/eco_frozen.py --start $(LANE_DIR)/final.def --removed $(ECO_LANE_DIR)/reports/removed_cells.txt \
		--reason "the release 1.1 edge-fit ECO removes the gates of the backtrack's cost selection that it replaces, and no other start cell moves" \
		--out signoff/dpt_lane_eco.frozen.toml
	python3 scripts/eco_frozen.py --start $(TOP_LAYOUT)/final.def --removed $(ECO_TOP_DIR)/reports/removed_cells.txt \
		--reason "the release 1.1 edge-fit ECO removes the gates of the fits' first stage that it replaces, and no other start cell moves" \
		--out signoff/kiewa_dpt_eco.frozen.toml

# --------------------------------------------------------------------------
# Release 1.0 rebuilt
# --------------------------------------------------------------------------

# The final DEFs of run 10 of the top records, which the ECO starts from.
# A rebuild of release 1.0 must give them byte for byte.
.PHONY: release-1.0-check
release-1.0-check:
	@sed 's|  build/|  $(BUILD)/|' runs/eco/release-1.0-final.sha256 | sha256sum -c - > $(ECO_DIR)/release-1.0-check.txt 2>&1; \
		status=$$?; cat $(ECO_DIR)/release-1.0-check.txt; \
		[ $$status -eq 0 ] && echo "release 1.0 final DEFs PASS, equal to run 10" || echo "release 1.0 final DEFs FAIL, not those of run 10"; \
		exit $$status
