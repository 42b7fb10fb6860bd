# ==========================================================================
# correlation.mk  Release 4.0 lane timing, flow against sign-off
# ==========================================================================

# The routed lane is timed at slow in func four ways: with the kit's cell
# Liberty or the flow platform's copy, each on release 2.2's router
# extraction and on sign-off's. The ECO report's figure is then held
# against sign-off's report of the same layout.
CORR_DIR      := $(BUILD)/r4p0/correlation
CORR_TREE     := $(BUILD)/r4p0/tree
CORR_LANE     ?= $(CORR_TREE)/build/dpt_lane
CORR_SIGNOFF  ?= $(CORR_TREE)/build/signoff/dpt_lane/report.json
CORR_SESSIONS := kit.router kit.signoff platform.router platform.signoff

.PHONY: correlation-4p0
correlation-4p0:
	@mkdir -p $(CORR_DIR)
	@test -s $(CORR_LANE)/views/dpt_lane_nom.spef || { echo "correlation FAIL: no $(CORR_LANE)/views/dpt_lane_nom.spef"; exit 1; }
	@CORR_ODB=$(CORR_LANE)/final.odb CORR_SPEF=$(CORR_DIR)/router_nom.spef \
		laypnr -threads 1 -exit scripts/correlation_extract.tcl > $(CORR_DIR)/extract.log 2>&1 \
		|| { tail -5 $(CORR_DIR)/extract.log; echo "correlation FAIL: router extraction"; exit 1; }
	@grep '^correlation:' $(CORR_DIR)/extract.log
	@sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.114 PF/' -e 's/^\*R_UNIT 1 OHM$$/*R_UNIT 1.110 OHM/' \
		$(CORR_DIR)/router_nom.spef > $(CORR_DIR)/router_slow.spef
	@grep -q '^\*C_UNIT 1.114 PF$$' $(CORR_DIR)/router_slow.spef || { echo "correlation FAIL: router SPEF not scaled"; exit 1; }
	@sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(CORR_LANE)/views/dpt_lane_nom.spef > $(CORR_DIR)/signoff_slow.spef
	@grep -q '^\*C_UNIT 1.12 PF$$' $(CORR_DIR)/signoff_slow.spef || { echo "correlation FAIL: sign-off SPEF not scaled"; exit 1; }
	@for session in $(CORR_SESSIONS); do \
		library=$${session%.*}; extraction=$${session#*.}; rm -f $(CORR_DIR)/$$session.tsv; \
		CORR_LIB=$$library CORR_EXTRACTION=$$extraction CORR_DEF=$(CORR_LANE)/final.def \
		CORR_SDC=$(CORR_TREE)/constraints/dpt_lane.func.sdc CORR_SPEF=$(CORR_DIR)/$${extraction}_slow.spef \
		CORR_OUT=$(CORR_DIR)/$$session.tsv openroad -no_splash -no_init -threads 1 -exit scripts/correlation.tcl \
		> $(CORR_DIR)/$$session.log 2>&1 & \
	done; wait
	@python3 scripts/correlation.py --cells $(addprefix $(CORR_DIR)/,$(addsuffix .tsv,$(CORR_SESSIONS))) \
		--eco-report $(CORR_LANE)/reports/5_3_eco.rpt --signoff $(CORR_SIGNOFF) > $(CORR_DIR)/correlation.txt; \
		status=$$?; cat $(CORR_DIR)/correlation.txt; exit $$status
