# ==========================================================================
# grade.mk  The grade's netlists against release 1.1's RTL
# ==========================================================================

# The grade keeps release 1.1's RTL. Its tree's RTL must equal the patched
# copy byte for byte, and the checker proves the grade's synthesized
# netlists of both levels equal to release 1.1's RTL, the top with the lane
# as a black box. The checker refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs one folder
# below.
GRADE_EQ_DIR = $(BUILD)/g125/rtl_equivalence
GRADE_SYNTH_dpt_lane  = $(GRADE_OUT)/dpt_lane/synth.v
GRADE_STAGES_dpt_lane = $(GRADE_OUT)/dpt_lane/synth_stages
GRADE_SYNTH_kiewa_dpt  = $(GRADE_OUT)/synth/kiewa_dpt.v
GRADE_STAGES_kiewa_dpt = $(GRADE_OUT)/synth/stages

# $(call grade_eq_job,LEVEL,CLOCKS,EXTRA)
grade_eq_job = mkdir -p $(GRADE_EQ_DIR)/$(1)/in && cp $(GRADE_SYNTH_$(1)) $(GRADE_EQ_DIR)/$(1)/in/net.v && \
	cp -r $(GRADE_STAGES_$(1)) $(GRADE_EQ_DIR)/$(1)/in/stages && \
	printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(2)]" $(3) \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: 4" \
	"budget_wall_s: 1200" \
	"report_json: 'report.json'" > $(GRADE_EQ_DIR)/$(1)/job.yaml

.PHONY: grade-rtl-equivalence
grade-rtl-equivalence: eco-source grade-source
	rm -rf $(GRADE_EQ_DIR) && mkdir -p $(GRADE_EQ_DIR)
	diff -r $(ECO_SRC)/rtl $(GRADE_TREE)/rtl > $(GRADE_EQ_DIR)/rtl.diff
	$(call grade_eq_job,dpt_lane,'clk',)
	$(call grade_eq_job,kiewa_dpt,'clk'$(comma) 'ring_clk',"control_rule: off")
	gatesyn ref --top dpt_lane $(foreach lib,$(EQ_LIBS),--lib $(lib)) --findings $(GRADE_EQ_DIR)/dpt_lane/in/ref.findings \
		-o $(GRADE_EQ_DIR)/dpt_lane/in/ref.v $(addprefix $(ECO_SRC)/,$(LANE_RTL)) > $(GRADE_EQ_DIR)/dpt_lane/ref.log 2>&1
	gatesyn ref --top kiewa_dpt $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox dpt_lane \
		--findings $(GRADE_EQ_DIR)/kiewa_dpt/in/ref.findings \
		-o $(GRADE_EQ_DIR)/kiewa_dpt/in/ref.v $(addprefix $(ECO_SRC)/,$(TOP_RTL)) > $(GRADE_EQ_DIR)/kiewa_dpt/ref.log 2>&1
	@status=0; for level in dpt_lane kiewa_dpt; do \
		( cd $$(realpath $(GRADE_EQ_DIR)/$$level) && eqcheck --config job.yaml > eqcheck.log 2>&1 ); result=$$?; \
		echo "$$level: eqcheck exit $$result, $$(tail -1 $(GRADE_EQ_DIR)/$$level/eqcheck.log)"; \
		[ $$result -eq 0 ] || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "grade PASS, RTL identical to release 1.1's patched RTL, both synthesized netlists equal to it" \
		|| echo "grade FAIL, see $(GRADE_EQ_DIR)"; \
	exit $$status
