# ==========================================================================
# kiewa_dpt.mk  Layout, GDS and sign-off stages of the top level
# ==========================================================================

TOP_LAYOUT  := $(BUILD)/kiewa_dpt
TOP_NETLIST ?= $(BUILD)/synth/kiewa_dpt.v
LANE_LEF    ?= $(BUILD)/dpt_lane/dpt_lane.lef
LANE_LIB    ?= $(BUILD)/dpt_lane/dpt_lane_slow.lib
TOP_FLOW    := flow/kiewa_dpt/setup.tcl $(FLOW_LIB) constraints/kiewa_dpt.func.sdc
TOP_SCENES  := flow/kiewa_dpt/scenes.tcl flow/kiewa_dpt/budgets.tcl constraints/kiewa_dpt.shift.sdc $(wildcard $(BUILD)/dpt_lane/dpt_lane_fast.lib)

# The lane's timing view joins the top once it exists
TOP_LANE_VIEWS := $(LANE_LEF) $(wildcard $(LANE_LIB))
TOP_SETTINGS   := TOP_NETLIST=$(TOP_NETLIST) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)

.PHONY: floorplan-top place-top cts-top route-top eco-top image-top gds-top signoff-top signoff-top-quick
floorplan-top: $(TOP_LAYOUT)/2_2_pdn.odb
place-top: $(TOP_LAYOUT)/3_3_place.odb
cts-top: $(TOP_LAYOUT)/4_1_cts.odb
route-top: $(TOP_LAYOUT)/final.def
eco-top: $(TOP_LAYOUT)/final.def
image-top: $(TOP_LAYOUT)/pictures/placement.png $(TOP_LAYOUT)/final.png
gds-top: $(TOP_LAYOUT)/final.gds

# --------------------------------------------------------------------------
# Floorplan and power grid
# --------------------------------------------------------------------------

$(TOP_LAYOUT)/floorplan.sum: $(TOP_NETLIST) $(LANE_LEF) FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(TOP_LANE_VIEWS) $(TOP_FLOW) flow/kiewa_dpt/floorplan.tcl)

$(TOP_LAYOUT)/2_1_floorplan.odb: $(TOP_LAYOUT)/floorplan.sum
	$(TOP_SETTINGS) $(call layout,flow/kiewa_dpt/floorplan.tcl,$(TOP_LAYOUT)/floorplan.log)
	@grep -E '^(floorplan|scan):' $(TOP_LAYOUT)/floorplan.log

$(TOP_LAYOUT)/pdn.sum: $(TOP_LAYOUT)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(TOP_LAYOUT)/2_1_floorplan.odb $(TOP_FLOW) flow/kiewa_dpt/pdn.tcl)

$(TOP_LAYOUT)/2_2_pdn.odb: $(TOP_LAYOUT)/pdn.sum
	$(TOP_SETTINGS) $(call layout,flow/kiewa_dpt/pdn.tcl,$(TOP_LAYOUT)/pdn.log)

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

$(TOP_LAYOUT)/place.sum: $(TOP_LAYOUT)/2_2_pdn.odb FORCE
	$(call stamp,$@,$(TOP_LAYOUT)/2_2_pdn.odb $(TOP_FLOW) flow/kiewa_dpt/place.tcl)

$(TOP_LAYOUT)/3_3_place.odb $(TOP_LAYOUT)/3_3_place.def &: $(TOP_LAYOUT)/place.sum
	$(TOP_SETTINGS) $(call layout,flow/kiewa_dpt/place.tcl,$(TOP_LAYOUT)/place.log)
	@head -7 $(TOP_LAYOUT)/reports/3_3_place.rpt
	@grep -E '^place: congested' $(TOP_LAYOUT)/place.log

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

$(TOP_LAYOUT)/cts.sum: $(TOP_LAYOUT)/3_3_place.odb FORCE
	$(call stamp,$@,$(TOP_LAYOUT)/3_3_place.odb $(TOP_FLOW) $(TOP_SCENES) flow/kiewa_dpt/cts.tcl)

$(TOP_LAYOUT)/4_1_cts.odb $(TOP_LAYOUT)/4_1_cts.def &: $(TOP_LAYOUT)/cts.sum
	$(TOP_SETTINGS) $(call layout,flow/kiewa_dpt/cts.tcl,$(TOP_LAYOUT)/cts.log)
	@head -7 $(TOP_LAYOUT)/reports/4_1_cts.rpt
	@grep -E '^cts:' $(TOP_LAYOUT)/cts.log

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Detailed routing runs on eight threads
$(TOP_LAYOUT)/route.sum: $(TOP_LAYOUT)/4_1_cts.odb FORCE
	$(call stamp,$@,$(TOP_LAYOUT)/4_1_cts.odb $(TOP_FLOW) $(TOP_SCENES) flow/kiewa_dpt/route.tcl)

$(TOP_LAYOUT)/5_2_route.odb $(TOP_LAYOUT)/5_2_route.def $(TOP_LAYOUT)/5_2_route.v $(TOP_LAYOUT)/5_2_route.spef &: $(TOP_LAYOUT)/route.sum
	$(TOP_SETTINGS) $(call layout_threads,flow/kiewa_dpt/route.tcl,$(TOP_LAYOUT)/route.log,8)
	@head -7 $(TOP_LAYOUT)/reports/5_2_route.rpt
	@grep -E '^(route|groute|repaired|routed):' $(TOP_LAYOUT)/route.log

# --------------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------------

# Repair on extracted parasitics, and a reroute of what changed, write the
# final views
$(TOP_LAYOUT)/eco.sum: $(TOP_LAYOUT)/5_2_route.odb FORCE
	$(call stamp,$@,$(TOP_LAYOUT)/5_2_route.odb $(TOP_LAYOUT)/5_2_route.spef $(TOP_FLOW) $(TOP_SCENES) \
		flow/lib/eco.tcl flow/kiewa_dpt/eco.tcl $(ECO_HOOKS))

$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef &: $(TOP_LAYOUT)/eco.sum
	$(TOP_SETTINGS) $(call layout_eco,flow/kiewa_dpt/eco.tcl,$(TOP_LAYOUT)/eco.log,6)
	@grep -E '^(cells|outcome)' $(TOP_LAYOUT)/reports/5_3_eco.rpt

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The lane's own GDS takes the place of its abstract. The DEF reader looks
# for a relative LEF path from the DEF's folder, so the lane's is absolute.
TOP_LEFS := $(LANE_LEFS) $(abspath $(LANE_LEF))
TOP_GDS  := $(LANE_GDS) $(LANE_DIR)/final.gds

$(TOP_LAYOUT)/gds.sum: $(TOP_LAYOUT)/final.def $(LANE_DIR)/final.gds FORCE
	$(call stamp,$@,$(TOP_LAYOUT)/final.def $(LANE_DIR)/final.gds $(TOP_LEFS) flow/lib/gds.py)

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/gds.sum
	klayout -zz -r flow/lib/gds.py -rd def=$(TOP_LAYOUT)/final.def -rd out=$@ -rd top=kiewa_dpt \
		-rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" \
		> $(TOP_LAYOUT)/gds.log 2>&1 || { tail -5 $(TOP_LAYOUT)/gds.log; exit 1; }
	@tail -1 $(TOP_LAYOUT)/gds.log

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

$(TOP_LAYOUT)/pictures/placement.png: $(TOP_LAYOUT)/3_3_place.def flow/kiewa_dpt/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(dir $@) $(TOP_SETTINGS) \
		openroad -exit -no_splash flow/kiewa_dpt/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1

$(TOP_LAYOUT)/final.png: $(TOP_LAYOUT)/final.def flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS=$(LANE_LEF) \
		openroad -exit -no_splash flow/lib/image.tcl > $(TOP_LAYOUT)/image_final.log 2>&1

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# The full run takes 30 to 60 minutes. The quick run covers timing, the
# constraints and the electrical checks between layouts.
TOP_QUICK_CHECKS := slack,electrical,sdc,constrained,exceptions,clocks

signoff-top: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds
	$(SIGNOFF) run signoff/kiewa_dpt.toml -j 8 $(SIGNOFF_ARGS) > $(TOP_LAYOUT)/signoff.log 2>&1; \
		status=$$?; tail -3 $(TOP_LAYOUT)/signoff.log; exit $$status

signoff-top-quick: $(TOP_LAYOUT)/final.def
	$(SIGNOFF) run signoff/kiewa_dpt.toml --only $(TOP_QUICK_CHECKS) -j 8 \
		--out $(BUILD)/signoff/kiewa_dpt-quick > $(TOP_LAYOUT)/signoff_quick.log 2>&1; \
		status=$$?; tail -3 $(TOP_LAYOUT)/signoff_quick.log; exit $$status

# Every level from its sources to GDS, the lane first, then the command on
# both levels, the hand-off views, whose parasitics the flat timing check
# reads, the project's own checks and the reports. Each step is a make of
# its own, so that the top's synthesis and layout find the lane views that
# the step before it wrote.
.PHONY: signoff-release
signoff-release:
	$(MAKE) --no-print-directory route-lane gds-lane views-lane
	$(MAKE) --no-print-directory gds-top image-top
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory -f tools/checks.mk BUILD=$(BUILD) checks || status=1; \
	$(MAKE) --no-print-directory clock-windows || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory path-classes || status=1; \
	exit $$status
