# ==========================================================================
# checks.mk  Project checks beside the sign-off command
# ==========================================================================

CHECKS_MK  := $(lastword $(MAKEFILE_LIST))
BUILD      ?= build
CHECKS_DIR := $(BUILD)/checks
CHECK_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# CHECK_SPARES names the prefix of spare cells where a release has them
CHECK_SPARES ?=

# Final netlists and layouts of both levels. The top is read from its
# routed database until its flow writes a netlist of its own. No check
# names another stage's output as a prerequisite, so that a check never
# starts a rebuild of the layouts that it reads.
CHECK_LANE_DIR     ?= $(BUILD)/dpt_lane
CHECK_TOP_DIR      ?= $(BUILD)/kiewa_dpt
CHECK_LANE_NETLIST ?= $(CHECK_LANE_DIR)/final.v
CHECK_TOP_DB       ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/final.odb) $(CHECK_TOP_DIR)/5_2_route.odb)
CHECK_TOP_NETLIST  ?= $(CHECKS_DIR)/kiewa_dpt.v

CHECK_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Each check ends in one verdict line at the head of its report
check_verdict = echo "$$(head -1 $(1))"; head -1 $(1) | grep -q ' PASS'

.PHONY: checks check-scan check-xprop check-flat check-targets check-netlist check-views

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
	@rm -rf $(CHECKS_DIR)/scan.txt $(SCAN_DIR)/lane.* $(SCAN_DIR)/top.* && mkdir -p $(SCAN_DIR)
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
XPROP_DESIGN ?= design.json
XPROP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XPROP_DESIGN)"))["files"]))')

check-xprop: check-netlist
	@rm -rf $(CHECKS_DIR)/xprop.txt $(XPROP_DIR)/*.log $(XPROP_DIR)/*.status && mkdir -p $(XPROP_DIR)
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

# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------

# One session a mode and corner, each with both levels' netlists and their
# own parasitics. The sessions in functional mode also write the clock
# arrival tables that check-targets reads.
FLAT_DIR      = $(CHECKS_DIR)/flat
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
FLAT_INPUTS   = FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST)

# Corner factors on the flow's nominal SPEF, measured on the routed lane
# as the spread of the kit's own maximum and minimum extraction decks about
# their nominal deck: capacitance +11.4% and -11.9%, resistance +11.0% and
# -11.0%. The clock reports scale with them, and the flat check no longer
# does.
RC_SCALE_slow = 1.114 1.110
RC_SCALE_fast = 0.881 0.890

# $(call corner_spef,SOURCE,TARGET,CORNER)
corner_spef = test -f $(1) && sed -e '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT $(word 1,$(RC_SCALE_$(3))) PF/' \
	-e '1,30s/^\*R_UNIT 1 OHM$$/*R_UNIT $(word 2,$(RC_SCALE_$(3))) OHM/' $(1) > $(2) && \
	grep -q '^\*C_UNIT $(word 1,$(RC_SCALE_$(3))) PF' $(2)

# Slow runs with maximum RC and fast with minimum. Both levels take the
# hand-off parasitics, which repeat sign-off's extraction with the kit's
# nominal rules and its corner factors on capacitance (1.12 and 0.88), so
# make handoff must run first. A SPEF older than its level's final DEF is
# refused, because it describes an earlier layout.
CHECK_HANDOFF ?= $(BUILD)/handoff
FLAT_RC_slow   = max
FLAT_RC_fast   = min
FLAT_DEF_dpt_lane  = $(CHECK_LANE_DIR)/final.def
FLAT_DEF_kiewa_dpt = $(CHECK_TOP_DEF)

# $(call flat_spef,LEVEL,TARGET,CORNER)
flat_spef = test -s $(CHECK_HANDOFF)/$(1)/$(1)_$(FLAT_RC_$(3)).spef && \
	test $(CHECK_HANDOFF)/$(1)/$(1)_$(FLAT_RC_$(3)).spef -nt $(FLAT_DEF_$(1)) && \
	ln -sfn $(abspath $(CHECK_HANDOFF)/$(1)/$(1)_$(FLAT_RC_$(3)).spef) $(2)

# $(call flat_spefs,FOLDER,REPORT)
define flat_spefs
	@mkdir -p $(1)/spef
	@if ! { $(foreach corner,slow fast,$(call flat_spef,dpt_lane,$(1)/spef/lane_$(corner).spef,$(corner)) && \
		$(call flat_spef,kiewa_dpt,$(1)/spef/top_$(corner).spef,$(corner)) &&) true; }; then \
		echo "$(notdir $(basename $(2))) FAIL parasitics missing or older than the final DEF in $(CHECK_HANDOFF), run make handoff" > $(2); \
		cat $(2); exit 1; fi
endef

check-flat: check-netlist
	@rm -rf $(CHECKS_DIR)/flat.txt $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(call flat_spefs,$(FLAT_DIR),$(CHECKS_DIR)/flat.txt)
	@for session in $(FLAT_SESSIONS); do \
		( corner=$${session#*_}; FLAT_MODE=$${session%_*} FLAT_CORNER=$$corner $(FLAT_INPUTS) FLAT_OUT=$(FLAT_DIR) \
			FLAT_LANE_SPEF=$(FLAT_DIR)/spef/lane_$$corner.spef FLAT_TOP_SPEF=$(FLAT_DIR)/spef/top_$$corner.spef \
			timeout 900 laypnr -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$session.log 2>&1; \
			echo $$? > $(FLAT_DIR)/$$session.status ) & \
	done; wait
	@failed=""; \
	for session in $(FLAT_SESSIONS); do \
		if [ "$$(cat $(FLAT_DIR)/$$session.status)" != 0 ] || ! grep -q "^$$session PASS" $(FLAT_DIR)/$$session.txt 2>/dev/null; then \
			failed="$$failed $$session"; fi; \
	done; \
	{ if [ -z "$$failed" ]; then echo "flat PASS setup and hold in func and shift at slow and fast, lane budgets held"; \
	  else echo "flat FAIL in$$failed"; fi; \
	  echo; \
	  for session in $(FLAT_SESSIONS); do \
		if [ -f $(FLAT_DIR)/$$session.txt ]; then cat $(FLAT_DIR)/$$session.txt; \
		else echo "$$session FAIL no result, exit $$(cat $(FLAT_DIR)/$$session.status), $$(grep -m1 -i error $(FLAT_DIR)/$$session.log)"; fi; \
	  done; \
	  for session in $(FLAT_SESSIONS); do \
		echo; echo "$$session"; sed -n '1,/^Path of the least/p' $(FLAT_DIR)/$$session.rpt 2>/dev/null; \
	  done; } > $(CHECKS_DIR)/flat.txt
	@$(call check_verdict,$(CHECKS_DIR)/flat.txt)

# --------------------------------------------------------------------------
# Lane views against flat timing
# --------------------------------------------------------------------------

# The hand-off top is timed at slow and fast twice, flat with the routed
# lanes and with the lane's timing view in their place, and every lane pin
# of the four placements is compared. The check fails where a view makes
# setup at slow or hold at fast easier than flat timing. It is not part of
# the checks below, because views written before release 4.0 fail it.
VIEWS_DIR      = $(CHECKS_DIR)/views
VIEWS_SESSIONS = flat.slow flat.fast view.slow view.fast
VIEWS_INPUTS   = $(foreach corner,slow fast,$(CHECK_HANDOFF)/dpt_lane/dpt_lane_$(corner).lib) \
                 $(foreach rc,max min,$(CHECK_HANDOFF)/dpt_lane/dpt_lane_$(rc).spef $(CHECK_HANDOFF)/kiewa_dpt/kiewa_dpt_$(rc).spef)

# Every hand-off file that the sessions read goes into a record, which
# make handoff-publish compares with the files that it publishes. The digest
# leaves out the published clock comment, which clock-windows writes into
# the lane views after this check.
VIEWS_READ    = $(VIEWS_INPUTS) $(CHECK_HANDOFF)/dpt_lane/dpt_lane.v $(CHECK_HANDOFF)/kiewa_dpt/kiewa_dpt.v \
                $(foreach corner,slow fast,$(CHECK_HANDOFF)/kiewa_dpt/kiewa_dpt.func.$(corner).sdc)
VIEWS_COMMENT = /^\/\* published clock of the lane$$/,/^   end of published clock \*\/$$/d

check-views:
	@rm -rf $(CHECKS_DIR)/views.txt $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	@for file in $(VIEWS_INPUTS); do \
		if [ ! -s $$file ] || [ ! $$file -nt $(FLAT_DEF_dpt_lane) ]; then \
			echo "views FAIL $$file missing or older than $(FLAT_DEF_dpt_lane), run make handoff" > $(CHECKS_DIR)/views.txt; \
			cat $(CHECKS_DIR)/views.txt; exit 1; fi; done
	@for session in $(VIEWS_SESSIONS); do \
		( VIEW_SIDE=$${session%.*} VIEW_CORNER=$${session#*.} VIEW_HANDOFF=$(CHECK_HANDOFF) \
			VIEW_RESULT=$(VIEWS_DIR)/$$session.tsv timeout 900 laypnr -threads 1 -exit scripts/view_timing.tcl \
			> $(VIEWS_DIR)/$$session.log 2>&1 || rm -f $(VIEWS_DIR)/$$session.tsv ) & \
	done; wait
	@python3 scripts/view_check.py --results $(VIEWS_DIR) > $(CHECKS_DIR)/views.txt 2>&1; true
	@for file in $(VIEWS_READ); do \
		echo "$$(sed '$(VIEWS_COMMENT)' $$file | sha256sum | cut -c1-64)  $$file"; done > $(VIEWS_DIR)/inputs.sha256
	@$(call check_verdict,$(CHECKS_DIR)/views.txt)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Clock arrivals come from the flat sessions in functional mode, rerun here
# so that this check stands alone. Hold buffers and IR drop are read from
# the routed layouts and the sign-off reports, utilization from the placed
# lane.
TARGETS_DIR = $(CHECKS_DIR)/targets
TARGETS_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
              $(CHECK_LANE_DIR)/dpt_lane.lef
CHECK_TOP_DEF ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/final.def) $(CHECK_TOP_DIR)/5_2_route.def)

check-targets: check-netlist
	@rm -rf $(CHECKS_DIR)/targets.txt $(TARGETS_DIR) && mkdir -p $(TARGETS_DIR)
	$(call flat_spefs,$(TARGETS_DIR),$(CHECKS_DIR)/targets.txt)
	@for corner in slow fast; do \
		( FLAT_MODE=func FLAT_CORNER=$$corner $(FLAT_INPUTS) FLAT_OUT=$(TARGETS_DIR) \
			FLAT_LANE_SPEF=$(TARGETS_DIR)/spef/lane_$$corner.spef FLAT_TOP_SPEF=$(TARGETS_DIR)/spef/top_$$corner.spef \
			timeout 900 laypnr -threads 1 -exit scripts/flat_timing.tcl > $(TARGETS_DIR)/func_$$corner.log 2>&1 ) & \
	done; wait
	@python3 scripts/targets.py --arrivals $(TARGETS_DIR) --lane-def $(CHECK_LANE_DIR)/final.def \
		--lane-placed-def $(CHECK_LANE_DIR)/3_3_place.def --top-def $(CHECK_TOP_DEF) \
		--lane-setup flow/dpt_lane/setup.tcl --signoff $(BUILD)/signoff $(if $(CHECK_SPARES),--spares $(CHECK_SPARES)) \
		$(foreach lef,$(TARGETS_LEF),--lef $(lef)) > $(CHECKS_DIR)/targets.txt 2>&1; true
	@$(call check_verdict,$(CHECKS_DIR)/targets.txt)

# --------------------------------------------------------------------------
# All checks
# --------------------------------------------------------------------------

# Every check runs whatever the others give, and the summary holds their
# verdict lines. The checks run from this file alone, so that no rule of
# the flow can be reached from here.
checks:
	-@$(MAKE) --no-print-directory -f $(CHECKS_MK) BUILD=$(BUILD) check-scan
	-@$(MAKE) --no-print-directory -f $(CHECKS_MK) BUILD=$(BUILD) check-xprop
	-@$(MAKE) --no-print-directory -f $(CHECKS_MK) BUILD=$(BUILD) check-flat
	-@$(MAKE) --no-print-directory -f $(CHECKS_MK) BUILD=$(BUILD) check-targets
	@for check in scan xprop flat targets; do head -1 $(CHECKS_DIR)/$$check.txt 2>/dev/null || echo "$$check FAIL no report"; done \
		> $(CHECKS_DIR)/checks.txt
	@cat $(CHECKS_DIR)/checks.txt
	@! grep -qv ' PASS' $(CHECKS_DIR)/checks.txt
