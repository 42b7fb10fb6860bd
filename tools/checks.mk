# ==========================================================================
# checks.mk  Project checks beside the sign-off command
# ==========================================================================

BUILD      ?= build
CHECKS_DIR := $(BUILD)/checks
CHECK_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Final netlists and layouts of both levels. The top is read from its
# routed database until its flow writes a netlist of its own. No check
# names another stage's output as a prerequisite, so that a check never
# starts a rebuild of the layouts that it reads.
CHECK_LANE_DIR     ?= $(BUILD)/dpt_lane
CHECK_TOP_DIR      ?= $(BUILD)/kiewa_dpt
CHECK_LANE_NETLIST ?= $(CHECK_LANE_DIR)/final.v
CHECK_LANE_SPEF    ?= $(CHECK_LANE_DIR)/final.spef
CHECK_TOP_DB       ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/final.odb) $(CHECK_TOP_DIR)/5_2_route.odb)
CHECK_TOP_SPEF     ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/final.spef) $(CHECK_TOP_DIR)/5_2_route.spef)
CHECK_TOP_NETLIST  ?= $(CHECKS_DIR)/kiewa_dpt.v

CHECK_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Each check ends in one verdict line at the head of its report
check_verdict = echo "$$(head -1 $(1))"; head -1 $(1) | grep -q ' PASS'

.PHONY: checks check-scan check-xprop check-flat check-targets check-netlist

# --------------------------------------------------------------------------
# Top netlist
# --------------------------------------------------------------------------

check-netlist:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_TOP_DB) || { echo "no routed top database $(CHECK_TOP_DB)"; exit 1; }
	@NETLIST_DB=$(CHECK_TOP_DB) NETLIST_OUT=$(CHECKS_DIR)/kiewa_dpt.v laypnr -threads 1 -exit scripts/top_netlist.tcl \
		> $(CHECKS_DIR)/kiewa_dpt_netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/kiewa_dpt_netlist.log; exit 1; }

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

# Four-state simulation without timing, at a 40 ns shift clock. Each level
# runs with its status kept, so that a crash fails the report and not make.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_SIM = timeout 900 poppy sim -nospecify --timescale 1ns/1ps --top scan_tb --seed 1 --cache $(SCAN_DIR)/cache

check-scan: check-netlist
	@rm -rf $(SCAN_DIR)/lane.* $(SCAN_DIR)/top.* && mkdir -p $(SCAN_DIR)
	-@$(SCAN_SIM) $(CHECK_MODELS) $(CHECK_LANE_NETLIST) tests/scan/scan_tb.sv \
		> $(SCAN_DIR)/lane.log 2>&1; echo $$? > $(SCAN_DIR)/lane.status
	-@$(SCAN_SIM) -DSCAN_TOP $(CHECK_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) tests/scan/scan_tb.sv \
		> $(SCAN_DIR)/top.log 2>&1; echo $$? > $(SCAN_DIR)/top.status
	@python3 tests/scan/trace_chains.py --lane $(CHECK_LANE_NETLIST) --top $(CHECK_TOP_NETLIST) \
		--results $(SCAN_DIR) > $(CHECKS_DIR)/scan.txt 2>&1; true
	@$(call check_verdict,$(CHECKS_DIR)/scan.txt)

# --------------------------------------------------------------------------
# Four-state run after reset
# --------------------------------------------------------------------------

# The RTL and the final netlists run the same testbench from unknown
# registers. A level passes only on the simulator's exit 0 with its own
# pass line.
XPROP_DIR  = $(CHECKS_DIR)/xprop
XPROP_SIM  = timeout 900 poppy sim -nospecify --timescale 1ns/1ps --top xprop_tb --seed 1 --cache $(XPROP_DIR)/cache
XPROP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

check-xprop: check-netlist
	@rm -rf $(XPROP_DIR)/*.log $(XPROP_DIR)/*.status && mkdir -p $(XPROP_DIR)
	-@$(XPROP_SIM) $(CHECK_MODELS) $(XPROP_RTL) tests/xprop/xprop_tb.sv \
		> $(XPROP_DIR)/rtl.log 2>&1; echo $$? > $(XPROP_DIR)/rtl.status
	-@$(XPROP_SIM) $(CHECK_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) tests/xprop/xprop_tb.sv \
		> $(XPROP_DIR)/netlist.log 2>&1; echo $$? > $(XPROP_DIR)/netlist.status
	@failed=""; \
	for run in rtl netlist; do \
		if [ "$$(cat $(XPROP_DIR)/$$run.status)" != 0 ] || ! grep -q '^XPROP PASS' $(XPROP_DIR)/$$run.log; then \
			failed="$$failed $$run"; fi; \
	done; \
	{ if [ -z "$$failed" ]; then echo "xprop PASS rtl and netlist, no unknown control output after reset"; \
	  else echo "xprop FAIL on$$failed, see below"; fi; \
	  for run in rtl netlist; do \
		echo; echo "$$run (exit $$(cat $(XPROP_DIR)/$$run.status))"; \
		grep -E '^ *[0-9]+ (core|ring) cycle|^(core cycles|rf_ready first|XPROP)|ERROR' $(XPROP_DIR)/$$run.log | head -14; \
	  done; } > $(CHECKS_DIR)/xprop.txt
	@$(call check_verdict,$(CHECKS_DIR)/xprop.txt)
