# ==========================================================================
# kiewa_dpt.mk  Floorplan and placement stages of the top level
# ==========================================================================

TOP_LAYOUT  := $(BUILD)/kiewa_dpt
TOP_NETLIST ?= $(BUILD)/synth/kiewa_dpt.v
LANE_LEF    ?= $(BUILD)/dpt_lane/dpt_lane.lef
LANE_LIB    ?= $(BUILD)/dpt_lane/dpt_lane_slow.lib
TOP_FLOW    := flow/kiewa_dpt/setup.tcl $(FLOW_LIB) constraints/kiewa_dpt.func.sdc

# The lane's timing view joins the top once it exists
TOP_LANE_VIEWS := $(LANE_LEF) $(wildcard $(LANE_LIB))
TOP_SETTINGS   := TOP_NETLIST=$(TOP_NETLIST) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)

.PHONY: floorplan-top place-top cts-top route-top image-top
floorplan-top: $(TOP_LAYOUT)/2_2_pdn.odb
place-top: $(TOP_LAYOUT)/3_3_place.odb
cts-top: $(TOP_LAYOUT)/4_1_cts.odb
route-top: $(TOP_LAYOUT)/5_2_route.odb
image-top: $(TOP_LAYOUT)/pictures/placement.png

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
	$(call stamp,$@,$(TOP_LAYOUT)/3_3_place.odb $(TOP_FLOW) flow/kiewa_dpt/cts.tcl)

$(TOP_LAYOUT)/4_1_cts.odb $(TOP_LAYOUT)/4_1_cts.def &: $(TOP_LAYOUT)/cts.sum
	$(TOP_SETTINGS) $(call layout,flow/kiewa_dpt/cts.tcl,$(TOP_LAYOUT)/cts.log)
	@head -7 $(TOP_LAYOUT)/reports/4_1_cts.rpt
	@grep -E '^cts:' $(TOP_LAYOUT)/cts.log

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

$(TOP_LAYOUT)/route.sum: $(TOP_LAYOUT)/4_1_cts.odb FORCE
	$(call stamp,$@,$(TOP_LAYOUT)/4_1_cts.odb $(TOP_FLOW) flow/kiewa_dpt/route.tcl)

$(TOP_LAYOUT)/5_2_route.odb $(TOP_LAYOUT)/5_2_route.def &: $(TOP_LAYOUT)/route.sum
	$(TOP_SETTINGS) $(call layout,flow/kiewa_dpt/route.tcl,$(TOP_LAYOUT)/route.log)
	@head -7 $(TOP_LAYOUT)/reports/5_2_route.rpt

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

$(TOP_LAYOUT)/pictures/placement.png: $(TOP_LAYOUT)/3_3_place.def flow/kiewa_dpt/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(dir $@) $(TOP_SETTINGS) \
		openroad -exit -no_splash flow/kiewa_dpt/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1
