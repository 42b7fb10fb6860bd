# ==========================================================================
# flow.mk  Synthesis and layout stages of both levels
# ==========================================================================

LANE_DIR := $(BUILD)/dpt_lane
TOP_DIR  := $(BUILD)/synth

LANE_RTL := rtl/dpt_pkg.sv rtl/dpt_clock_gate.sv rtl/dpt_sram_512x32.sv \
            rtl/dpt_lane_input.sv rtl/dpt_sad_window.sv rtl/dpt_sad.sv rtl/dpt_acs.sv \
            rtl/dpt_track_start.sv rtl/dpt_backtrack.sv rtl/dpt_lane.sv
TOP_RTL  := rtl/dpt_pkg.sv rtl/dpt_clock_gate.sv rtl/dpt_sram_512x32.sv \
            rtl/dpt_sync.sv rtl/dpt_reset_sync.sv rtl/dpt_handshake.sv rtl/dpt_clock_mux.sv \
            rtl/dpt_input_split.sv rtl/dpt_subsample_fit.sv rtl/dpt_reorder.sv rtl/dpt_strain.sv \
            rtl/dpt_output.sv rtl/dpt_ring_node.sv rtl/dpt_lane.sv rtl/kiewa_dpt.sv

# The lane's timing view joins the top's synthesis once the lane has one
LANE_VIEW := $(wildcard $(LANE_DIR)/dpt_lane_slow.lib)

FLOW_LIB  := flow/lib/open.tcl flow/lib/tracks.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/region.tcl \
             flow/lib/spares.tcl flow/lib/ties.tcl
LANE_FLOW := flow/dpt_lane/setup.tcl $(FLOW_LIB) constraints/dpt_lane.func.sdc

# Stages after the tree repair at both corners
LANE_REPAIR := flow/lib/corners.tcl

# Views and layouts that the GDS merge and the top take
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
LANE_GDS     := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
LANE_VIEWS   := $(LANE_DIR)/dpt_lane.lef $(LANE_DIR)/dpt_lane_slow.lib \
                $(LANE_DIR)/dpt_lane_typ.lib $(LANE_DIR)/dpt_lane_fast.lib

# --------------------------------------------------------------------------
# Checksum stamps
# --------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only
# when they change, so a stage reruns on a change of content and not of
# date alone.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

.PHONY: synth-lane synth-top synth
synth: synth-lane synth-top
synth-lane: $(LANE_DIR)/synth.v
synth-top: $(TOP_DIR)/kiewa_dpt.v

$(LANE_DIR)/synth.sum: FORCE
	$(call stamp,$@,$(LANE_RTL) tools/synth.tcl constraints/dpt_lane.func.sdc)

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.sum
	$(call synthesize,dpt_lane,$@,$(LANE_DIR)/synth_stages,constraints/dpt_lane.func.sdc,$(LANE_RTL),,)
	@grep -E '^(cells|registers|area|worst slack)' $(@:.v=.log)

$(TOP_DIR)/synth.sum: FORCE
	$(call stamp,$@,$(TOP_RTL) tools/synth.tcl constraints/kiewa_dpt.func.sdc $(LANE_VIEW))

$(TOP_DIR)/kiewa_dpt.v: $(TOP_DIR)/synth.sum
	$(call synthesize,kiewa_dpt,$@,$(TOP_DIR)/stages,constraints/kiewa_dpt.func.sdc,$(TOP_RTL),dpt_lane,$(LANE_VIEW))
	@grep -E '^(cells|registers|area|worst slack)' $(@:.v=.log)

# --------------------------------------------------------------------------
# Lane layout
# --------------------------------------------------------------------------

.PHONY: floorplan-lane place-lane cts-lane route-lane eco-lane gds-lane views-lane image-lane ci-lane
floorplan-lane: $(LANE_DIR)/2_2_pdn.odb
place-lane: $(LANE_DIR)/3_3_place.odb

$(LANE_DIR)/floorplan.sum: $(LANE_DIR)/synth.v FORCE
	$(call stamp,$@,$(LANE_DIR)/synth.v $(LANE_FLOW) flow/dpt_lane/floorplan.tcl)

$(LANE_DIR)/2_1_floorplan.odb: $(LANE_DIR)/floorplan.sum
	$(call layout,flow/dpt_lane/floorplan.tcl,$(LANE_DIR)/floorplan.log)

$(LANE_DIR)/pdn.sum: $(LANE_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(LANE_DIR)/2_1_floorplan.odb $(LANE_FLOW) flow/dpt_lane/pdn.tcl)

$(LANE_DIR)/2_2_pdn.odb: $(LANE_DIR)/pdn.sum
	$(call layout,flow/dpt_lane/pdn.tcl,$(LANE_DIR)/pdn.log)

$(LANE_DIR)/place.sum: $(LANE_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$@,$(LANE_DIR)/2_2_pdn.odb $(LANE_FLOW) flow/dpt_lane/place.tcl rtl/dpt_pkg.sv)

$(LANE_DIR)/3_3_place.odb $(LANE_DIR)/3_3_place.def $(LANE_DIR)/3_3_place.v &: $(LANE_DIR)/place.sum
	$(call layout,flow/dpt_lane/place.tcl,$(LANE_DIR)/place.log)
	@head -7 $(LANE_DIR)/reports/3_3_place.rpt

cts-lane: $(LANE_DIR)/4_1_cts.odb

$(LANE_DIR)/cts.sum: $(LANE_DIR)/3_3_place.odb FORCE
	$(call stamp,$@,$(LANE_DIR)/3_3_place.odb $(LANE_FLOW) $(LANE_REPAIR) flow/lib/clock.tcl flow/dpt_lane/cts.tcl)

$(LANE_DIR)/4_1_cts.odb: $(LANE_DIR)/cts.sum
	$(call layout,flow/dpt_lane/cts.tcl,$(LANE_DIR)/cts.log)
	@head -7 $(LANE_DIR)/reports/4_1_cts.rpt
	@sed -n '1,8p' $(LANE_DIR)/reports/4_1_cts_clock.rpt

# Detailed routing runs on eight threads. The ECO stage after it writes the
# final views, which every later stage reads.
route-lane: $(LANE_DIR)/final.def $(LANE_DIR)/final.png
eco-lane: $(LANE_DIR)/final.def

$(LANE_DIR)/route.sum: $(LANE_DIR)/4_1_cts.odb FORCE
	$(call stamp,$@,$(LANE_DIR)/4_1_cts.odb $(LANE_FLOW) $(LANE_REPAIR) flow/dpt_lane/route.tcl)

$(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_2_route.def $(LANE_DIR)/5_2_route.v $(LANE_DIR)/5_2_route.spef &: $(LANE_DIR)/route.sum
	$(call layout_threads,flow/dpt_lane/route.tcl,$(LANE_DIR)/route.log,8)
	@head -7 $(LANE_DIR)/reports/5_2_route.rpt

$(LANE_DIR)/eco.sum: $(LANE_DIR)/5_2_route.odb FORCE
	$(call stamp,$@,$(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_2_route.spef $(LANE_FLOW) \
		constraints/dpt_lane.shift.sdc flow/lib/eco.tcl flow/dpt_lane/eco.tcl $(ECO_HOOKS))

$(LANE_DIR)/final.odb $(LANE_DIR)/final.def $(LANE_DIR)/final.v $(LANE_DIR)/final.spef &: $(LANE_DIR)/eco.sum
	$(call layout_eco,flow/dpt_lane/eco.tcl,$(LANE_DIR)/eco.log,6)
	@grep -E '^(cells|outcome)' $(LANE_DIR)/reports/5_3_eco.rpt

gds-lane: $(LANE_DIR)/final.gds

$(LANE_DIR)/gds.sum: $(LANE_DIR)/final.def FORCE
	$(call stamp,$@,$(LANE_DIR)/final.def flow/lib/gds.py)

$(LANE_DIR)/final.gds: $(LANE_DIR)/gds.sum
	klayout -zz -r flow/lib/gds.py -rd def=$(LANE_DIR)/final.def -rd out=$@ -rd top=dpt_lane \
		-rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(LANE_LEFS)" -rd gds="$(LANE_GDS)" \
		> $(LANE_DIR)/gds.log 2>&1 || { tail -5 $(LANE_DIR)/gds.log; exit 1; }
	@tail -1 $(LANE_DIR)/gds.log

# Abstract and timing views, one corner to a session
views-lane: $(LANE_VIEWS)

$(LANE_DIR)/views.sum: $(LANE_DIR)/final.odb FORCE
	$(call stamp,$@,$(LANE_DIR)/final.odb flow/dpt_lane/setup.tcl flow/dpt_lane/views.tcl constraints/dpt_lane.func.sdc)

$(LANE_VIEWS) &: $(LANE_DIR)/views.sum
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner $(call layout,flow/dpt_lane/views.tcl,$(LANE_DIR)/views_$$corner.log) || exit 1; \
	done

image-lane: $(LANE_DIR)/3_3_place.png

$(LANE_DIR)/3_3_place.png: $(LANE_DIR)/3_3_place.def flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ \
		openroad -exit -no_splash flow/lib/image.tcl > $(LANE_DIR)/image.log 2>&1

$(LANE_DIR)/final.png: $(LANE_DIR)/final.def flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ \
		openroad -exit -no_splash flow/lib/image.tcl > $(LANE_DIR)/image_final.log 2>&1

# --------------------------------------------------------------------------
# Lane sign-off
# --------------------------------------------------------------------------

# The full run takes 10 to 40 minutes. The quick run covers slack and
# electrical checks between layouts. SIGNOFF_ARGS=--record renews the
# recorded figures in runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff-lane signoff-lane-quick
signoff-lane: $(LANE_DIR)/final.def $(LANE_DIR)/final.gds
	$(SIGNOFF) run signoff/dpt_lane.toml -j 8 $(SIGNOFF_ARGS) > $(LANE_DIR)/signoff.log 2>&1; \
		status=$$?; tail -3 $(LANE_DIR)/signoff.log; exit $$status

signoff-lane-quick: $(LANE_DIR)/final.def
	$(SIGNOFF) run signoff/dpt_lane.toml --only slack,electrical -j 8 \
		--out $(BUILD)/signoff/dpt_lane-quick > $(LANE_DIR)/signoff_quick.log 2>&1; \
		status=$$?; tail -3 $(LANE_DIR)/signoff_quick.log; exit $$status

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# Through placement, then the constraint, macro and supply checks and the
# floorplan and scan targets on the placed DEF
ci-lane: $(LANE_DIR)/3_3_place.def
	$(call layout_checks,flow/dpt_lane/setup.tcl,3_3_place,$(LANE_DIR)/checks.log) || \
		{ grep '^FAIL' $(LANE_DIR)/checks.log | head -40; exit 1; }
	@tail -1 $(LANE_DIR)/checks.log
	python3 scripts/check_floorplan.py --setup flow/dpt_lane/setup.tcl \
		--limits signoff/dpt_lane.limits.toml $(LANE_DIR)/3_3_place.def
