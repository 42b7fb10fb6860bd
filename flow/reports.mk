# ==========================================================================
# reports.mk  Lane clock windows and the clock and hold report
# ==========================================================================

REPORTS_DIR     = $(BUILD)/reports
REPORT_LANE_DIR = $(BUILD)/dpt_lane
REPORT_TOP_DIR  = $(BUILD)/kiewa_dpt

# Only the final files of both levels are read, and none is a
# prerequisite, so that a report never starts a rebuild of a layout.
REPORT_INPUTS = $(REPORT_LANE_DIR)/final.v $(REPORT_LANE_DIR)/final.spef \
                $(REPORT_TOP_DIR)/final.v $(REPORT_TOP_DIR)/final.spef

.PHONY: clock-windows clock-report report-inputs report-spefs

report-inputs:
	@for file in $(REPORT_INPUTS); do \
		test -f $$file || { echo "reports: missing $$file"; exit 1; }; done

# --------------------------------------------------------------------------
# Corner parasitics
# --------------------------------------------------------------------------

# Slow takes maximum RC and fast minimum, from the hand-off parasitics,
# which repeat sign-off's extraction. A file older than its level's final
# DEF belongs to an earlier layout and stops the report.
report-spefs: report-inputs
	@rm -rf $(REPORTS_DIR)/spef && mkdir -p $(REPORTS_DIR)/spef
	@for level in "lane dpt_lane $(REPORT_LANE_DIR)" "top kiewa_dpt $(REPORT_TOP_DIR)"; do \
		set -- $$level; \
		for corner in slow:max fast:min; do \
			source=$(BUILD)/handoff/$$2/$$2_$${corner#*:}.spef; \
			if [ ! -s $$source ] || [ ! $$source -nt $$3/final.def ]; then \
				echo "reports: no current hand-off SPEF $$source, make handoff first"; exit 1; fi; \
			ln -sf $$(realpath $$source) $(REPORTS_DIR)/spef/$$1_$${corner%:*}.spef; \
		done; \
	done

# --------------------------------------------------------------------------
# Clock windows
# --------------------------------------------------------------------------

# The windows also go into the hand-off timing views of the lane as a
# comment at their head, so the views carry the figures that the budget
# document publishes.

# The top's sessions go first, because the lane alone is timed with the
# slew that the top delivers at its clk pin. Two sessions run side by side.
WINDOWS_DIR    = $(REPORTS_DIR)/windows
WINDOWS_INPUTS = WINDOW_OUT=$(WINDOWS_DIR) WINDOW_LANE_NETLIST=$(REPORT_LANE_DIR)/final.v \
                 WINDOW_TOP_NETLIST=$(REPORT_TOP_DIR)/final.v

# $(call window_session,LEVEL,MODE,CORNER)
window_session = ( WINDOW_LEVEL=$(1) WINDOW_MODE=$(2) WINDOW_CORNER=$(3) $(WINDOWS_INPUTS) \
	WINDOW_LANE_SPEF=$(REPORTS_DIR)/spef/lane_$(3).spef WINDOW_TOP_SPEF=$(REPORTS_DIR)/spef/top_$(3).spef \
	WINDOW_PIN_SLEWS=$(WINDOWS_DIR)/pin_slews.txt \
	timeout 600 $(call layout_threads,scripts/clock_windows.tcl,$(WINDOWS_DIR)/$(1)_$(2)_$(3).log,1); \
	echo $$? > $(WINDOWS_DIR)/$(1)_$(2)_$(3).status )

# $(call window_status,SESSIONS)
window_status = for session in $(1); do \
	if [ "$$(cat $(WINDOWS_DIR)/$$session.status)" != 0 ]; then \
		echo "windows FAIL $$session exit $$(cat $(WINDOWS_DIR)/$$session.status): $$(grep -m1 -i error $(WINDOWS_DIR)/$$session.log)"; \
		exit 1; fi; done

# The commit that the windows come from; a tree outside the repository
# is given it by its caller
REPORT_COMMIT ?= $(GIT_COMMIT)

clock-windows: report-spefs
	@rm -rf $(WINDOWS_DIR) $(REPORTS_DIR)/clock_windows.txt $(REPORTS_DIR)/clock_windows_check.txt
	@mkdir -p $(WINDOWS_DIR)
	@$(call window_session,top,func,slow) & $(call window_session,top,func,fast) & wait
	@$(call window_session,top,shift,slow) & $(call window_session,top,shift,fast) & wait
	@$(call window_status,top_func_slow top_func_fast top_shift_slow top_shift_fast)
	@cat $(WINDOWS_DIR)/pin_slew_func_slow.txt $(WINDOWS_DIR)/pin_slew_func_fast.txt > $(WINDOWS_DIR)/pin_slews.txt
	@$(call window_session,lane,func,slow) & $(call window_session,lane,func,fast) & wait
	@$(call window_status,lane_func_slow lane_func_fast)
	@python3 scripts/clock_windows.py --sessions $(WINDOWS_DIR) \
		--windows $(REPORTS_DIR)/clock_windows.txt --check $(REPORTS_DIR)/clock_windows_check.txt
	@python3 scripts/window_comment.py --windows $(REPORTS_DIR)/clock_windows.txt \
		--run "make clock-windows at commit $(REPORT_COMMIT)" \
		$(foreach corner,slow typ fast,$(BUILD)/handoff/dpt_lane/dpt_lane_$(corner).lib)

# --------------------------------------------------------------------------
# Clock and hold report
# --------------------------------------------------------------------------

# One session a mode and corner on the routed top with its lanes. The
# report opens with the files that it read and their checksums.
REPORT_DIR      = $(REPORTS_DIR)/report
REPORT_SESSIONS = func_slow func_fast shift_slow shift_fast

# $(call report_session,MODE,CORNER)
report_session = ( REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_OUT=$(REPORT_DIR) \
	REPORT_LANE_NETLIST=$(REPORT_LANE_DIR)/final.v REPORT_TOP_NETLIST=$(REPORT_TOP_DIR)/final.v \
	REPORT_LANE_SPEF=$(REPORTS_DIR)/spef/lane_$(2).spef REPORT_TOP_SPEF=$(REPORTS_DIR)/spef/top_$(2).spef \
	timeout 600 $(call layout_threads,scripts/clock_report.tcl,$(REPORT_DIR)/$(1)_$(2).log,1); \
	echo $$? > $(REPORT_DIR)/$(1)_$(2).status )

clock-report: report-spefs
	@rm -rf $(REPORT_DIR) $(REPORTS_DIR)/clock_report.txt && mkdir -p $(REPORT_DIR)
	@$(call report_session,func,slow) & $(call report_session,func,fast) & wait
	@$(call report_session,shift,slow) & $(call report_session,shift,fast) & wait
	@for session in $(REPORT_SESSIONS); do \
		if [ "$$(cat $(REPORT_DIR)/$$session.status)" != 0 ] || [ ! -s $(REPORT_DIR)/$$session.txt ]; then \
			echo "clock report FAIL $$session exit $$(cat $(REPORT_DIR)/$$session.status): $$(grep -m1 -i error $(REPORT_DIR)/$$session.log)"; \
			exit 1; fi; done
	@{ echo "Kiewa-DPT clock and hold report, written by scripts/clock_report.tcl (make clock-report)"; \
	   echo; echo "Inputs, SHA-256"; \
	   sha256sum $(REPORT_LANE_DIR)/final.v $(REPORT_TOP_DIR)/final.v $(foreach level,dpt_lane kiewa_dpt,$(foreach rc,max min,$(BUILD)/handoff/$(level)/$(level)_$(rc).spef)) | sed 's/^\(.\{16\}\)[0-9a-f]*/\1/'; \
	   echo; echo "Summary by session"; cat $(foreach session,$(REPORT_SESSIONS),$(REPORT_DIR)/$(session).summary); \
	   cat $(foreach session,$(REPORT_SESSIONS),$(REPORT_DIR)/$(session).txt); } > $(REPORTS_DIR)/clock_report.txt
	@echo "clock report written to $(REPORTS_DIR)/clock_report.txt"
	@head -12 $(REPORTS_DIR)/clock_report.txt | tail -5
