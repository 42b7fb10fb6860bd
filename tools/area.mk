# ==========================================================================
# area.mk  Area tables of release 2.2 by module and cell class
# ==========================================================================

# A copy of release 2.2's tree is synthesized with its hierarchy kept, and
# the tables of the flat synthesis and the routed netlists share out their
# logic in its proportions. The lane's slow view of release 2.1 stands in
# for the lane at the top, so release 2.1's lane must be built first.
AREA_DIR    := $(BUILD)/area
AREA_TREE   := $(AREA_DIR)/tree
AREA_TABLES := $(AREA_DIR)/tables
AREA_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
AREA_LIBS    = --liberty $(AREA_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               --macro-liberty $(AREA_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
               --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
AREA_LANE    = --macro-liberty $(R21_OUT)/dpt_lane/dpt_lane_typ.lib
AREA_HIER_LANE = $(AREA_TREE)/build/dpt_lane/synth.v
AREA_HIER_TOP  = $(AREA_TREE)/build/synth/kiewa_dpt.v

.PHONY: area-analysis
area-analysis: r2p2-source
	@mkdir -p $(AREA_TREE)/build/dpt_lane $(AREA_TABLES)
	rsync -a --delete --exclude=/build $(R22_TREE)/ $(AREA_TREE)/
	cp $(R21_OUT)/dpt_lane/dpt_lane_slow.lib $(AREA_TREE)/build/dpt_lane/
	$(MAKE) --no-print-directory -C $(AREA_TREE) BUILD=build \
		synthesize='mkdir -p $$(dir $$(2)) && SYNTH_BLACKBOX="$$(6)" SYNTH_EXTRA_LIBS="$$(7)" gatesyn tools/synth_hier.tcl $$(1) $$(2) $$(3) $$(4) $$(5) > $$(2:.v=.log) 2>&1' \
		synth-lane synth-top
	python3 scripts/area_classes.py $(AREA_HIER_LANE) $(AREA_LIBS) > $(AREA_TABLES)/lane_hier.txt
	python3 scripts/area_classes.py $(R21_OUT)/dpt_lane/synth.v $(AREA_LIBS) --hierarchy $(AREA_HIER_LANE) > $(AREA_TABLES)/lane_synth.txt
	python3 scripts/area_classes.py $(R21_OUT)/dpt_lane/final.v $(AREA_LIBS) --hierarchy $(AREA_HIER_LANE) > $(AREA_TABLES)/lane_routed.txt
	python3 scripts/area_classes.py $(AREA_HIER_TOP) $(AREA_LIBS) $(AREA_LANE) > $(AREA_TABLES)/top_hier.txt
	python3 scripts/area_classes.py $(R22_OUT)/synth/kiewa_dpt.v $(AREA_LIBS) $(AREA_LANE) --hierarchy $(AREA_HIER_TOP) > $(AREA_TABLES)/top_synth.txt
	python3 scripts/area_classes.py $(R22_OUT)/kiewa_dpt/final.v $(AREA_LIBS) $(AREA_LANE) --hierarchy $(AREA_HIER_TOP) --registers 60 > $(AREA_TABLES)/top_routed.txt
	@head -3 $(AREA_TABLES)/lane_routed.txt $(AREA_TABLES)/top_routed.txt
