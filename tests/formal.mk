# ==========================================================================
# formal.mk  Property checks of the lane RTL
# ==========================================================================

BUILD      ?= build
FORMAL_DIR := $(BUILD)/formal
FORMAL_JOB := tests/formal/backtrack_fill.sby

# Release 1.0 reads the tree, release 1.1 its patched copy
FORMAL_RTL_1.0 := rtl
FORMAL_RTL_1.1 := $(BUILD)/eco/src/rtl
FORMAL_RTL_4.0 := $(BUILD)/r4p0/tree/rtl

# The jobs carry their own limits of 1,200 s (backtrack) and 1,500 s (lane),
# and the outer limit also catches a hung front end. Only exit 0 with a PASS
# status file passes.
FORMAL_TIMEOUT := 1600
FORMAL_PROVER  := timeout $(FORMAL_TIMEOUT) sby -j 1 -f

# $(call formal_run,RELEASE,TASK) runs one task of the job on one release
# and keeps its exit status beside its folder
formal_run = FORMAL_RTL=$(FORMAL_RTL_$(1)) $(FORMAL_PROVER) -d $(FORMAL_DIR)/backtrack_$(2)_$(1) $(FORMAL_JOB) $(2) \
	> $(FORMAL_DIR)/backtrack_$(2)_$(1).log 2>&1; echo $$? > $(FORMAL_DIR)/backtrack_$(2)_$(1).status

.PHONY: prove-backtrack prove-backtrack-negative prove-lane-start

# --------------------------------------------------------------------------
# Fill property, both releases
# --------------------------------------------------------------------------

prove-backtrack: eco-source
	@rm -rf $(FORMAL_DIR)/backtrack_proof_* $(FORMAL_DIR)/backtrack.txt && mkdir -p $(FORMAL_DIR)
	-@$(call formal_run,1.0,proof)
	-@$(call formal_run,1.1,proof)
	@failed=""; \
	for release in 1.0 1.1; do \
		run=$(FORMAL_DIR)/backtrack_proof_$$release; \
		if [ "$$(cat $$run.status)" != 0 ] || [ ! -f $$run/PASS ]; then failed="$$failed $$release"; fi; \
	done; \
	{ if [ -z "$$failed" ]; then echo "prove-backtrack PASS fill property proved unbounded on release 1.0 and 1.1"; \
	  else echo "prove-backtrack FAIL on release$$failed, see below"; fi; \
	  for release in 1.0 1.1; do \
		run=$(FORMAL_DIR)/backtrack_proof_$$release; \
		echo; echo "release $$release (exit $$(cat $$run.status))"; \
		grep -E 'engine_0: (Property proved|Status returned)|summary: |DONE|ERROR' $$run.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	  done; } > $(FORMAL_DIR)/backtrack.txt
	@cat $(FORMAL_DIR)/backtrack.txt
	@head -1 $(FORMAL_DIR)/backtrack.txt | grep -q ' PASS'

# --------------------------------------------------------------------------
# Weakened property, must fail
# --------------------------------------------------------------------------

# The weakened job claims that entry 4 is never filled. It passes only
# when the prover ends in FAIL (exit 2) with a counterexample trace, so a
# missing prover, an error or a time-out fails it too.
prove-backtrack-negative:
	@rm -rf $(FORMAL_DIR)/backtrack_weakened_* $(FORMAL_DIR)/backtrack-negative.txt && mkdir -p $(FORMAL_DIR)
	-@$(call formal_run,1.0,weakened)
	@run=$(FORMAL_DIR)/backtrack_weakened_1.0; \
	{ if [ "$$(cat $$run.status)" = 2 ] && [ -f $$run/FAIL ] && [ -s $$run/engine_0/trace.vcd ]; then \
		echo "prove-backtrack-negative PASS weakened property refuted with a counterexample"; \
	  else echo "prove-backtrack-negative FAIL the weakened property was not refuted"; fi; \
	  echo; echo "release 1.0 weakened (exit $$(cat $$run.status))"; \
	  grep -E 'engine_0: .*(Assert failed|Status)|summary: |DONE|ERROR' $$run.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	} > $(FORMAL_DIR)/backtrack-negative.txt
	@cat $(FORMAL_DIR)/backtrack-negative.txt
	@head -1 $(FORMAL_DIR)/backtrack-negative.txt | grep -q ' PASS'

# --------------------------------------------------------------------------
# Track start property, whole lane
# --------------------------------------------------------------------------

# The lane job has not been decided within the prover's 1,500 s, so this
# target fails on its time-out until it is.
prove-lane-start:
	@rm -rf $(FORMAL_DIR)/lane_start* && mkdir -p $(FORMAL_DIR)
	-@FORMAL_RTL=$(FORMAL_RTL_1.0) $(FORMAL_PROVER) -d $(FORMAL_DIR)/lane_start tests/formal/lane_start.sby \
		> $(FORMAL_DIR)/lane_start.log 2>&1; echo $$? > $(FORMAL_DIR)/lane_start.status
	@run=$(FORMAL_DIR)/lane_start; \
	{ if [ "$$(cat $$run.status)" = 0 ] && [ -f $$run/PASS ]; then \
		echo "prove-lane-start PASS track start property proved unbounded on release 1.0"; \
	  else echo "prove-lane-start FAIL not proved, exit $$(cat $$run.status)"; fi; \
	  echo; grep -E 'engine_0: [0-9]+ :' $$run.log | tail -1 | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	  grep -E 'summary: |DONE|ERROR' $$run.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	} > $(FORMAL_DIR)/lane-start.txt
	@cat $(FORMAL_DIR)/lane-start.txt
	@head -1 $(FORMAL_DIR)/lane-start.txt | grep -q ' PASS'

# --------------------------------------------------------------------------
# Lane mutant 107, both releases
# --------------------------------------------------------------------------

# The array and its copy with mutant 107 (tests/formal/mutate_acs.py, which
# stops unless it finds the one enable that the mutant holds at 1) must
# give the same outputs, the write data counted only with write_enable. The
# weakened job also compares the write data without it, and must be
# refuted, which shows that the mutant does change the design.
acs_run = mkdir -p $(FORMAL_DIR)/acs_$(1) && \
	python3 tests/formal/mutate_acs.py $(FORMAL_RTL_$(1))/dpt_acs.sv $(FORMAL_DIR)/acs_$(1)/dpt_acs_mutant.sv \
	> $(FORMAL_DIR)/acs_$(2)_$(1).log 2>&1 && \
	FORMAL_RTL=$(FORMAL_RTL_$(1)) FORMAL_MUTANT_DIR=$(abspath $(FORMAL_DIR)/acs_$(1)) $(FORMAL_PROVER) \
	-d $(FORMAL_DIR)/acs_$(2)_$(1)_job tests/formal/acs_prep.sby $(2) >> $(FORMAL_DIR)/acs_$(2)_$(1).log 2>&1; \
	echo $$? > $(FORMAL_DIR)/acs_$(2)_$(1).status

.PHONY: prove-acs-mutant prove-acs-mutant-negative
prove-acs-mutant: eco-source
	@rm -rf $(FORMAL_DIR)/acs_* $(FORMAL_DIR)/acs.txt && mkdir -p $(FORMAL_DIR)
	-@$(call acs_run,1.0,proof)
	-@$(call acs_run,1.1,proof)
	@failed=""; \
	for release in 1.0 1.1; do \
		run=$(FORMAL_DIR)/acs_proof_$$release; \
		if [ "$$(cat $$run.status)" != 0 ] || [ ! -f $${run}_job/PASS ]; then failed="$$failed $$release"; fi; \
	done; \
	{ if [ -z "$$failed" ]; then echo "prove-acs-mutant PASS mutant 107 gives the array's outputs, proved unbounded on release 1.0 and 1.1"; \
	  else echo "prove-acs-mutant FAIL on release$$failed, see below"; fi; \
	  for release in 1.0 1.1; do \
		run=$(FORMAL_DIR)/acs_proof_$$release; \
		echo; echo "release $$release (exit $$(cat $$run.status))"; \
		grep -E 'mutate_acs|engine_0: (Property proved|Status returned)|summary: |DONE|ERROR' $$run.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	  done; } > $(FORMAL_DIR)/acs.txt
	@cat $(FORMAL_DIR)/acs.txt
	@head -1 $(FORMAL_DIR)/acs.txt | grep -q ' PASS'

prove-acs-mutant-negative:
	@rm -rf $(FORMAL_DIR)/acs_weakened_* $(FORMAL_DIR)/acs_1.0 $(FORMAL_DIR)/acs-negative.txt && mkdir -p $(FORMAL_DIR)
	-@$(call acs_run,1.0,weakened)
	@run=$(FORMAL_DIR)/acs_weakened_1.0; \
	{ if [ "$$(cat $$run.status)" = 2 ] && [ -f $${run}_job/FAIL ] && [ -s $${run}_job/engine_0/trace.vcd ]; then \
		echo "prove-acs-mutant-negative PASS weakened comparison refuted with a counterexample"; \
	  else echo "prove-acs-mutant-negative FAIL the weakened comparison was not refuted"; fi; \
	  echo; echo "release 1.0 weakened (exit $$(cat $$run.status))"; \
	  grep -E 'mutate_acs|engine_0: .*(Assert failed|Status)|summary: |DONE|ERROR' $$run.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	} > $(FORMAL_DIR)/acs-negative.txt
	@cat $(FORMAL_DIR)/acs-negative.txt
	@head -1 $(FORMAL_DIR)/acs-negative.txt | grep -q ' PASS'

# --------------------------------------------------------------------------
# Read gating, release 2.1
# --------------------------------------------------------------------------

# Release 2.1's backtracker is read from its own folder, the package from
# the tree. The weakened job runs a copy whose window is one lag narrower
# on each side (tests/formal/mutate_read_gating.py, which stops unless it
# finds the four lines of the window) and must be refuted.
FORMAL_RTL_2.1   := r2p1/rtl
READ_GATING_JOB  := tests/formal/read_gating.sby
READ_GATING_COPY := $(FORMAL_DIR)/read_gating_mutant

read_gating_run = FORMAL_RTL=$(FORMAL_RTL_2.1) FORMAL_MUTANT_DIR=$(abspath $(READ_GATING_COPY)) $(FORMAL_PROVER) \
	-d $(FORMAL_DIR)/read_gating_$(1) $(READ_GATING_JOB) $(1) >> $(FORMAL_DIR)/read_gating_$(1).log 2>&1

.PHONY: prove-read-gating prove-read-gating-negative
prove-read-gating:
	@rm -rf $(FORMAL_DIR)/read_gating_proof* && mkdir -p $(FORMAL_DIR)
	-@$(call read_gating_run,proof); echo $$? > $(FORMAL_DIR)/read_gating_proof.status
	@run=$(FORMAL_DIR)/read_gating_proof; \
	{ if [ "$$(cat $$run.status)" = 0 ] && [ -f $$run/PASS ]; then \
		echo "prove-read-gating PASS every field of a step is in a macro read for it, proved unbounded on release 2.1"; \
	  else echo "prove-read-gating FAIL not proved on release 2.1, exit $$(cat $$run.status)"; fi; \
	  echo; echo "release 2.1 (exit $$(cat $$run.status))"; \
	  grep -E 'engine_0: (Property proved|Status returned)|summary: |DONE|ERROR' $$run.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	} > $(FORMAL_DIR)/read_gating_proof.txt
	@cat $(FORMAL_DIR)/read_gating_proof.txt
	@head -1 $(FORMAL_DIR)/read_gating_proof.txt | grep -q ' PASS'

# The narrowed copy passes only when the prover ends in FAIL (exit 2) with
# a counterexample trace, so a copy that was not written, an error or a
# time-out fails it too.
prove-read-gating-negative:
	@rm -rf $(FORMAL_DIR)/read_gating_weakened* $(READ_GATING_COPY) && mkdir -p $(READ_GATING_COPY)
	-@python3 tests/formal/mutate_read_gating.py $(FORMAL_RTL_2.1)/dpt_backtrack.sv $(READ_GATING_COPY)/dpt_backtrack_narrowed.sv \
		> $(FORMAL_DIR)/read_gating_weakened.log 2>&1 && $(call read_gating_run,weakened); \
		echo $$? > $(FORMAL_DIR)/read_gating_weakened.status
	@run=$(FORMAL_DIR)/read_gating_weakened; \
	{ if [ "$$(cat $$run.status)" = 2 ] && [ -f $$run/FAIL ] && [ -s $$run/engine_0/trace.vcd ]; then \
		echo "prove-read-gating-negative PASS narrowed window refuted with a counterexample"; \
	  else echo "prove-read-gating-negative FAIL the narrowed window was not refuted"; fi; \
	  echo; echo "release 2.1 narrowed (exit $$(cat $$run.status))"; \
	  grep -E 'mutate_read_gating|engine_0: .*(Assert failed|Status)|summary: |DONE|ERROR' $$run.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	} > $(FORMAL_DIR)/read_gating_weakened.txt
	@cat $(FORMAL_DIR)/read_gating_weakened.txt
	@head -1 $(FORMAL_DIR)/read_gating_weakened.txt | grep -q ' PASS'

# --------------------------------------------------------------------------
# Release 3.0 jobs
# --------------------------------------------------------------------------

# The derivative's RTL is read from its tree, which flow/r3p0.mk defines
# after this file, so the name is expanded late. Every folder and log of
# these jobs starts with r3p0_, out of reach of the cleaning above.
FORMAL_RTL_3.0 = $(R30_TREE)/rtl

# $(call r3p0_run,NAME,JOB,TASK) runs one task of a job on the tree, with
# its copies in r3p0_NAME_TASK_copy, and keeps its exit status beside it.
r3p0_run = FORMAL_RTL=$(FORMAL_RTL_3.0) FORMAL_MUTANT_DIR=$(abspath $(FORMAL_DIR)/r3p0_$(1)_$(3)_copy) $(FORMAL_PROVER) \
	-d $(FORMAL_DIR)/r3p0_$(1)_$(3) tests/formal/$(2).sby $(3) >> $(FORMAL_DIR)/r3p0_$(1)_$(3).log 2>&1; \
	echo $$? > $(FORMAL_DIR)/r3p0_$(1)_$(3).status

# $(call r3p0_copy,NAME,TASK,SCRIPT,SOURCE,COPY) writes a mutant copy
# into that folder and starts the log
r3p0_copy = mkdir -p $(FORMAL_DIR)/r3p0_$(1)_$(2)_copy && \
	python3 tests/formal/$(3) $(FORMAL_RTL_3.0)/$(4) $(FORMAL_DIR)/r3p0_$(1)_$(2)_copy/$(5) \
	> $(FORMAL_DIR)/r3p0_$(1)_$(2).log 2>&1

# shell tests on one run, and the lines of its log that the reports keep
r3p0_proved  = [ "$$(cat $(FORMAL_DIR)/r3p0_$(1).status)" = 0 ] && [ -f $(FORMAL_DIR)/r3p0_$(1)/PASS ]
r3p0_refuted = [ "$$(cat $(FORMAL_DIR)/r3p0_$(1).status)" = 2 ] && [ -f $(FORMAL_DIR)/r3p0_$(1)/FAIL ] && \
	[ -s $(FORMAL_DIR)/r3p0_$(1)/engine_0/trace.vcd ]
r3p0_lines   = echo; echo "$(1) (exit $$(cat $(FORMAL_DIR)/r3p0_$(1).status))"; \
	grep -E 'mutate_|engine_0: (Property proved|.*Assert failed|Status)|summary: |DONE|ERROR' $(FORMAL_DIR)/r3p0_$(1).log | \
	sed 's/^SBY [0-9:]* \[[^]]*\] //'

# --------------------------------------------------------------------------
# Lane mutant 92, release 3.0
# --------------------------------------------------------------------------

# The SAD unit and the array, against the same pair with mutant 92 in the
# SAD unit (tests/formal/mutate_sad_first.py, which stops unless it finds
# the one load of sum_sample_first), must give the same outputs, the costs
# between them counted only with cost_valid and the write data only with
# write_enable. The weakened job also compares the write data without
# write_enable, and must be refuted.
.PHONY: prove-sad-mutant-3p0 prove-sad-mutant-negative-3p0
prove-sad-mutant-3p0: r3p0-source
	@rm -rf $(FORMAL_DIR)/r3p0_sad_proof* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)
	-@$(call r3p0_copy,sad,proof,mutate_sad_first.py,dpt_sad.sv,dpt_sad_mutant.sv) && \
		$(call r3p0_run,sad,sad_first,proof)
	@{ if $(call r3p0_proved,sad_proof); then \
		echo "$@ PASS mutant 92 gives the SAD unit's and the array's outputs, proved unbounded on release 3.0"; \
	  else echo "$@ FAIL mutant 92 not proved equal on release 3.0, see below"; fi; \
	  $(call r3p0_lines,sad_proof); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'

prove-sad-mutant-negative-3p0: r3p0-source
	@rm -rf $(FORMAL_DIR)/r3p0_sad_weakened* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)
	-@$(call r3p0_copy,sad,weakened,mutate_sad_first.py,dpt_sad.sv,dpt_sad_mutant.sv) && \
		$(call r3p0_run,sad,sad_first,weakened)
	@{ if $(call r3p0_refuted,sad_weakened); then \
		echo "$@ PASS weakened comparison refuted with a counterexample"; \
	  else echo "$@ FAIL the weakened comparison was not refuted"; fi; \
	  $(call r3p0_lines,sad_weakened); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'

# --------------------------------------------------------------------------
# Lane mutant 110, release 3.0
# --------------------------------------------------------------------------

# Two jobs, both of which must pass. The array against its copy with
# mutant 110 (tests/formal/mutate_acs_stay.py) differs at most in lag 1's
# pointer of sample 0's word. Two backtrackers whose read data differ in
# every pointer of a line's last read, which is sample 0's word, give the
# same outputs. The weakened jobs drop the sample 0 exception from the
# first and let the pointers of every read differ in the second, and both
# must be refuted.
.PHONY: prove-acs-mutant-3p0 prove-acs-mutant-negative-3p0
prove-acs-mutant-3p0: r3p0-source
	@rm -rf $(FORMAL_DIR)/r3p0_acs_proof* $(FORMAL_DIR)/r3p0_last_proof* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)
	-@$(call r3p0_copy,acs,proof,mutate_acs_stay.py,dpt_acs.sv,dpt_acs_mutant.sv) && \
		$(call r3p0_run,acs,acs_stay,proof)
	-@$(call r3p0_run,last,backtrack_last,proof)
	@{ if $(call r3p0_proved,acs_proof) && $(call r3p0_proved,last_proof); then \
		echo "$@ PASS mutant 110 changes only sample 0's lag 1 pointer, which the backtrack never uses, proved unbounded on release 3.0"; \
	  else echo "$@ FAIL mutant 110 not proved harmless on release 3.0, see below"; fi; \
	  $(call r3p0_lines,acs_proof); \
	  $(call r3p0_lines,last_proof); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'

prove-acs-mutant-negative-3p0: r3p0-source
	@rm -rf $(FORMAL_DIR)/r3p0_acs_weakened* $(FORMAL_DIR)/r3p0_last_weakened* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)
	-@$(call r3p0_copy,acs,weakened,mutate_acs_stay.py,dpt_acs.sv,dpt_acs_mutant.sv) && \
		$(call r3p0_run,acs,acs_stay,weakened)
	-@$(call r3p0_run,last,backtrack_last,weakened)
	@{ if $(call r3p0_refuted,acs_weakened) && $(call r3p0_refuted,last_weakened); then \
		echo "$@ PASS both weakened comparisons refuted with counterexamples"; \
	  else echo "$@ FAIL a weakened comparison was not refuted, see below"; fi; \
	  $(call r3p0_lines,acs_weakened); \
	  $(call r3p0_lines,last_weakened); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'

# --------------------------------------------------------------------------
# Read gating, release 3.0
# --------------------------------------------------------------------------

# The release 2.1 job on the derivative's package and backtracker, at 12
# lags and three macros, with the narrowed copy made the same way.
.PHONY: prove-read-gating-3p0 prove-read-gating-negative-3p0
prove-read-gating-3p0: r3p0-source
	@rm -rf $(FORMAL_DIR)/r3p0_read_gating_proof* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)
	-@$(call r3p0_run,read_gating,read_gating_3p0,proof)
	@{ if $(call r3p0_proved,read_gating_proof); then \
		echo "$@ PASS every field of a step is in a macro read for it, proved unbounded on release 3.0"; \
	  else echo "$@ FAIL not proved on release 3.0, exit $$(cat $(FORMAL_DIR)/r3p0_read_gating_proof.status)"; fi; \
	  $(call r3p0_lines,read_gating_proof); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'

prove-read-gating-negative-3p0: r3p0-source
	@rm -rf $(FORMAL_DIR)/r3p0_read_gating_weakened* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)
	-@$(call r3p0_copy,read_gating,weakened,mutate_read_gating.py,dpt_backtrack.sv,dpt_backtrack_narrowed.sv) && \
		$(call r3p0_run,read_gating,read_gating_3p0,weakened)
	@{ if $(call r3p0_refuted,read_gating_weakened); then \
		echo "$@ PASS narrowed window refuted with a counterexample"; \
	  else echo "$@ FAIL the narrowed window was not refuted"; fi; \
	  $(call r3p0_lines,read_gating_weakened); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'

# --------------------------------------------------------------------------
# Lane memory write order, release 4.0
# --------------------------------------------------------------------------

# The job reads the lane RTL from the folder below, release 4.0's tree by
# default, which flow/r4p0.mk defines after this file. Set it on the
# command line to prove another copy of the lane. The proof is a
# k-induction from any start state with the reset free. The weakened job
# runs a copy whose interlock takes one sample more
# (tests/formal/mutate_write_order.py) through random simulation of
# back-to-back lines, and must end in a counterexample.
WRITE_ORDER_RTL = $(R40_TREE)/rtl
WRITE_ORDER_JOB := tests/formal/write_order.sby

# $(call write_order_run,TASK) runs one task, with its copy in
# write_order_TASK_copy, and keeps its exit status beside it
write_order_run = FORMAL_RTL=$(WRITE_ORDER_RTL) FORMAL_MUTANT_DIR=$(abspath $(FORMAL_DIR)/write_order_$(1)_copy) $(FORMAL_PROVER) \
	-d $(FORMAL_DIR)/write_order_$(1) $(WRITE_ORDER_JOB) $(1) >> $(FORMAL_DIR)/write_order_$(1).log 2>&1; \
	echo $$? > $(FORMAL_DIR)/write_order_$(1).status

write_order_lines = echo; echo "$(1) on $(WRITE_ORDER_RTL) (exit $$(cat $(FORMAL_DIR)/write_order_$(1).status))"; \
	grep -E 'mutate_|engine_0[.a-z]*: Status returned|failed assertion|summary: Elapsed clock|DONE|ERROR' $(FORMAL_DIR)/write_order_$(1).log | \
	sed 's/^SBY [0-9:]* \[[^]]*\] //'

.PHONY: prove-write-order-4p0 prove-write-order-negative-4p0
prove-write-order-4p0: r4p0-source
	@rm -rf $(FORMAL_DIR)/write_order_proof* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)
	-@: > $(FORMAL_DIR)/write_order_proof.log; $(call write_order_run,proof)
	@run=$(FORMAL_DIR)/write_order_proof; \
	{ if [ "$$(cat $$run.status)" = 0 ] && [ -f $$run/PASS ]; then \
		echo "$@ PASS no lane memory write passes a read or meets it, proved unbounded on $(WRITE_ORDER_RTL)"; \
	  else echo "$@ FAIL write order not proved, exit $$(cat $$run.status)"; fi; \
	  $(call write_order_lines,proof); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'

prove-write-order-negative-4p0: r4p0-source
	@rm -rf $(FORMAL_DIR)/write_order_weakened* $(FORMAL_DIR)/$@.txt && mkdir -p $(FORMAL_DIR)/write_order_weakened_copy
	-@python3 tests/formal/mutate_write_order.py $(WRITE_ORDER_RTL)/dpt_lane_input.sv \
		$(FORMAL_DIR)/write_order_weakened_copy/dpt_lane_input_loosened.sv > $(FORMAL_DIR)/write_order_weakened.log 2>&1 && \
		$(call write_order_run,weakened)
	@[ -f $(FORMAL_DIR)/write_order_weakened.status ] || echo 1 > $(FORMAL_DIR)/write_order_weakened.status
	@run=$(FORMAL_DIR)/write_order_weakened; \
	{ if [ "$$(cat $$run.status)" = 2 ] && [ -f $$run/FAIL ] && [ -s $$run/engine_0/trace.vcd ]; then \
		echo "$@ PASS looser interlock refuted with a counterexample"; \
	  else echo "$@ FAIL the looser interlock was not refuted"; fi; \
	  $(call write_order_lines,weakened); } > $(FORMAL_DIR)/$@.txt
	@cat $(FORMAL_DIR)/$@.txt
	@head -1 $(FORMAL_DIR)/$@.txt | grep -q ' PASS'

# --------------------------------------------------------------------------
# Fill property on release 4.0's backtracker
# --------------------------------------------------------------------------

# Release 4.0's lane mutant 104 ('!kept_valid[index]' stuck at 1) survives
# the testbench for the reason of the fill property, which holds on its
# backtracker too
.PHONY: prove-backtrack-4p0
prove-backtrack-4p0: r4p0-source
	@rm -rf $(FORMAL_DIR)/backtrack_proof_4.0 && mkdir -p $(FORMAL_DIR)
	-@$(call formal_run,4.0,proof)
	@run=$(FORMAL_DIR)/backtrack_proof_4.0; \
	if [ "$$(cat $$run.status)" = 0 ] && [ -f $$run/PASS ]; then \
		echo "prove-backtrack-4p0 PASS fill property proved unbounded on release 4.0"; \
	else echo "prove-backtrack-4p0 FAIL (exit $$(cat $$run.status))"; exit 1; fi
