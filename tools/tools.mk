# ==========================================================================
# tools.mk  Command lines of synthesis, layout and equivalence
# ==========================================================================

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# $(call synthesize,TOP,NETLIST,STAGES,SDC,SOURCES,BLACKBOXES,EXTRA_LIBS)
synthesize = mkdir -p $(dir $(2)) && \
	SYNTH_BLACKBOX="$(6)" SYNTH_EXTRA_LIBS="$(7)" \
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2:.v=.log) 2>&1

# Maps an ECO's logic cone onto the spare gates' Liberty: {lib}, {out} and
# {cone} are filled in by the ECO's patch script
SPARE_MAP = gatesyn --top eco_cone --lib {lib} --threads 1 -o {out} {cone}

# --------------------------------------------------------------------------
# Place and route
# --------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG)
layout = laypnr -threads 4 -exit $(1) > $(2) 2>&1

# $(call layout_threads,SCRIPT,LOG,THREADS), for detailed routing
layout_threads = laypnr -threads $(3) -exit $(1) > $(2) 2>&1

# $(call layout_eco,SCRIPT,LOG,THREADS), with the router's wiring check as a hook
ECO_HOOKS  = tools/eco_hooks.tcl
layout_eco = ECO_HOOKS=$(ECO_HOOKS) laypnr -threads $(3) -exit $(1) > $(2) 2>&1

# $(call layout_checks,SETUP,STAGE,LOG)
layout_checks = CHECK_SETUP=$(1) CHECK_STAGE=$(2) laypnr -threads 4 -exit flow/lib/checks.tcl > $(3) 2>&1

# --------------------------------------------------------------------------
# Equivalence of the lane's placed netlist with its RTL
# --------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below. Scan
# outputs are taken off both sides, and the scan enable is held low.
EQ_DIR  = $(BUILD)/dpt_lane/equivalence
EQ_KIT  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS = $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equivalence
equivalence: $(BUILD)/dpt_lane/3_3_place.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top dpt_lane $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(LANE_RTL) > $(EQ_DIR)/ref.log 2>&1
	sed -e 's/^\( *\)output \(\[7:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
		-e '/^module dpt_lane/,/);/{/^ *scan_out,$$/d;s/, *scan_out\b//}' $< > $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/dpt_lane/synth_stages $(EQ_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'dpt_lane'" \
		"verilog_design2_top: 'dpt_lane'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: 4" \
		"budget_wall_s: 1200" \
		"report_json: 'report.json'" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -5 eqcheck.log; exit $$status

comma := ,
