# ==========================================================================
# crossing_resets.mk  Resets at the two crossings, releases 3.0 and 4.0
# ==========================================================================

# The job runs the top with both clocks and both resets free and the lanes
# cut away. No reset of the other domain may change a held-data load enable,
# a held-data input or the ring node's read value input between edges of
# their own clock (task async). No destination may load a word that its
# source took within the window of its own reset or while the held data
# moves, and after its own reset no destination may load a word taken before
# that reset (tasks config and status). The checks are bounded at 200 steps,
# so they pass only with the reach task refuted within the same depth, which
# shows a load each way, a reset of each domain and another load each way.
CROSSING_RESETS_JOB := tests/formal/crossing_resets.sby
CROSSING_RESETS_DIR  = $(FORMAL_DIR)/crossing_resets

# The status task took 1,061 to 1,562 s on a shared machine, so the job
# allows 3,000 s a task and the outer limit a little more
CROSSING_RESETS_PROVER := timeout 3100 sby -j 1 -f

# $(call crossing_resets_run,NAME,RTL,TASK) runs one task on one copy of the
# RTL and keeps its exit status
crossing_resets_run = FORMAL_RTL=$(2) $(CROSSING_RESETS_PROVER) -d $(CROSSING_RESETS_DIR)/$(1)_$(3) \
	$(CROSSING_RESETS_JOB) $(3) > $(CROSSING_RESETS_DIR)/$(1)_$(3).log 2>&1; \
	echo $$? > $(CROSSING_RESETS_DIR)/$(1)_$(3).status

# shell tests on one task, and the lines of its log that the report keeps
crossing_resets_passed  = [ "$$(cat $(CROSSING_RESETS_DIR)/$(1)_$(2).status)" = 0 ] && [ -f $(CROSSING_RESETS_DIR)/$(1)_$(2)/PASS ]
crossing_resets_refuted = [ "$$(cat $(CROSSING_RESETS_DIR)/$(1)_$(2).status)" = 2 ] && [ -f $(CROSSING_RESETS_DIR)/$(1)_$(2)/FAIL ] && \
	[ -s $(CROSSING_RESETS_DIR)/$(1)_$(2)/engine_0/trace.vcd ]
crossing_resets_lines   = echo; echo "$(2) on $(3) (exit $$(cat $(CROSSING_RESETS_DIR)/$(1)_$(2).status))"; \
	grep -E 'engine_0: (Status returned|No output asserted)|failed assertion|summary: Elapsed clock|DONE|ERROR' \
	$(CROSSING_RESETS_DIR)/$(1)_$(2).log | sed -E 's/^SBY +[0-9:]+ \[[^]]*\] //'

# $(call crossing_resets_tasks,NAME,RTL) runs all four tasks
define crossing_resets_tasks
	@rm -rf $(CROSSING_RESETS_DIR)/$(1)_* && mkdir -p $(CROSSING_RESETS_DIR)
	-@$(call crossing_resets_run,$(1),$(2),async)
	-@$(call crossing_resets_run,$(1),$(2),config)
	-@$(call crossing_resets_run,$(1),$(2),status)
	-@$(call crossing_resets_run,$(1),$(2),reach)
endef

# $(call crossing_resets_check,NAME,RTL) passes when every rule holds to the
# depth and the reach task finds its sequence
define crossing_resets_check
	$(call crossing_resets_tasks,$(1),$(2))
	@{ if $(call crossing_resets_passed,$(1),async) && $(call crossing_resets_passed,$(1),config) && \
		$(call crossing_resets_passed,$(1),status) && $(call crossing_resets_refuted,$(1),reach); then \
		echo "$@ PASS no crossing rule fails within 200 steps, which hold loads each way around a reset of each domain"; \
	  else echo "$@ FAIL a crossing rule fails, was not decided, or the depth holds no reach sequence, see below"; fi; \
	  $(call crossing_resets_lines,$(1),async,$(2)); \
	  $(call crossing_resets_lines,$(1),config,$(2)); \
	  $(call crossing_resets_lines,$(1),status,$(2)); \
	  $(call crossing_resets_lines,$(1),reach,$(2)); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'
endef

.PHONY: prove-crossing-resets-4p0 prove-crossing-resets-3p0 prove-crossing-resets-negative-4p0
prove-crossing-resets-4p0: r4p0-source
	$(call crossing_resets_check,r4p0,$(abspath $(BUILD)/r4p0/tree/rtl))

prove-crossing-resets-3p0: r3p0-source
	$(call crossing_resets_check,r3p0,$(abspath $(BUILD)/r3p0/tree/rtl))

# Release 4.0's RTL with eco/crossing-resets.patch taken back out holds the
# earlier crossings. Each rule task must end in a counterexample.
CROSSING_RESETS_EARLIER = $(CROSSING_RESETS_DIR)/earlier/rtl
prove-crossing-resets-negative-4p0: r4p0-source
	@rm -rf $(CROSSING_RESETS_EARLIER) && mkdir -p $(CROSSING_RESETS_EARLIER)
	@cp $(BUILD)/r4p0/tree/rtl/*.sv $(CROSSING_RESETS_EARLIER)/
	@patch -R -p1 --batch --fuzz=0 -d $(dir $(CROSSING_RESETS_EARLIER)) -i $(CURDIR)/eco/crossing-resets.patch \
		> $(CROSSING_RESETS_DIR)/earlier/patch.log 2>&1 && ! grep -q 'offset\|fuzz' $(CROSSING_RESETS_DIR)/earlier/patch.log || \
		{ cat $(CROSSING_RESETS_DIR)/earlier/patch.log; exit 1; }
	$(call crossing_resets_tasks,earlier,$(abspath $(CROSSING_RESETS_EARLIER)))
	@{ if $(call crossing_resets_refuted,earlier,async) && $(call crossing_resets_refuted,earlier,config) && \
		$(call crossing_resets_refuted,earlier,status); then \
		echo "$@ PASS the earlier crossings fail every rule task with a counterexample"; \
	  else echo "$@ FAIL a rule task did not find the earlier crossings' faults"; fi; \
	  $(call crossing_resets_lines,earlier,async,$(CROSSING_RESETS_EARLIER)); \
	  $(call crossing_resets_lines,earlier,config,$(CROSSING_RESETS_EARLIER)); \
	  $(call crossing_resets_lines,earlier,status,$(CROSSING_RESETS_EARLIER)); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'
