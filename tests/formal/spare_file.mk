# ==========================================================================
# spare_file.mk  Spare configuration select of the top, release 4.0
# ==========================================================================

# A feed buffer's spare takes its configuration from the split head only
# while its lane has taken a head that another lane has not. The job proves
# that lane_taken stays zero from the first core reset on, by k-induction
# over the top with the four lanes' control registers held equal. The
# weakened job frees lane 3's in_ready and must end in a counterexample.
# The release 4.0 tree is made here only when the default is used, so
# another copy of the RTL is proved as it stands.
SPARE_FILE_RTL  ?= $(BUILD)/r4p0/tree/rtl
SPARE_FILE_JOB  := tests/formal/spare_file.sby
SPARE_FILE_TREE  = $(if $(filter $(BUILD)/r4p0/tree/rtl,$(SPARE_FILE_RTL)),r4p0-source)

# $(call spare_file_run,TASK) runs one task and keeps its exit status
spare_file_run = FORMAL_RTL=$(SPARE_FILE_RTL) $(FORMAL_PROVER) -d $(FORMAL_DIR)/spare_file_$(1) $(SPARE_FILE_JOB) $(1) \
	> $(FORMAL_DIR)/spare_file_$(1).log 2>&1; echo $$? > $(FORMAL_DIR)/spare_file_$(1).status

spare_file_lines = echo; echo "$(1) on $(SPARE_FILE_RTL) (exit $$(cat $(FORMAL_DIR)/spare_file_$(1).status))"; \
	grep -E 'engine_0[.a-z]*: (Status returned|.*induction successful)|failed assertion|summary: Elapsed clock|DONE|ERROR' \
	$(FORMAL_DIR)/spare_file_$(1).log | sed -E 's/^SBY +[0-9:]+ \[[^]]*\] //'

.PHONY: prove-spare-file-4p0 prove-spare-file-negative-4p0
prove-spare-file-4p0: $(SPARE_FILE_TREE)
	@rm -rf $(FORMAL_DIR)/spare_file_proof* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)
	-@$(call spare_file_run,proof)
	@run=$(FORMAL_DIR)/spare_file_proof; \
	{ if [ "$$(cat $$run.status)" = 0 ] && [ -f $$run/PASS ]; then \
		echo "$@ PASS no lane takes a split head alone, so the spare never takes the head's configuration, proved unbounded"; \
	  else echo "$@ FAIL not proved, exit $$(cat $$run.status)"; fi; \
	  $(call spare_file_lines,proof); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'

# passes only when the prover ends in FAIL (exit 2) with a trace
prove-spare-file-negative-4p0: $(SPARE_FILE_TREE)
	@rm -rf $(FORMAL_DIR)/spare_file_weakened* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)
	-@$(call spare_file_run,weakened)
	@run=$(FORMAL_DIR)/spare_file_weakened; \
	{ if [ "$$(cat $$run.status)" = 2 ] && [ -f $$run/FAIL ] && [ -s $$run/engine_0/trace.vcd ]; then \
		echo "$@ PASS lane 3 left to stall alone is refuted with a counterexample"; \
	  else echo "$@ FAIL the weakened job was not refuted"; fi; \
	  $(call spare_file_lines,weakened); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'
