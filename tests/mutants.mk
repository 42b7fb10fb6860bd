# ==========================================================================
# mutants.mk  Testbench runs on hand-made lane mutants
# ==========================================================================

# --------------------------------------------------------------------------
# Release 4.0, lane mutant 8
# --------------------------------------------------------------------------

# Mutant 8 ties the test enable of the lane's forward clock gate to 1. It
# changes no output, so sign-off's draw leaves it alive, and the clock-gate
# check of the tail run is what finds it. The mutant is built in a copy of
# release 4.0's tree and runs at that release's core period, as bench-4p0
# does. MUTANT8_EDIT=no leaves the copy unedited, and the target must then
# fail because the tail run passes.
MUTANT8_EDIT  ?= yes
MUTANT8_DIR    = $(R40_DIR)/mutant8$(if $(filter no,$(MUTANT8_EDIT)),-unedited)
MUTANT8_TREE   = $(MUTANT8_DIR)/tree
MUTANT8_LIMIT  = 600
MUTANT8_MAKE   = $(MAKE) --no-print-directory -C $(MUTANT8_TREE) BUILD=build NPROC=$(NPROC) \
                 BENCH_PERIOD=+period_ns=$(R40_PERIOD)

.PHONY: mutant-8-4p0 mutant-8-4p0-negative
mutant-8-4p0: r4p0-source
	@[ -n "$(R40_PERIOD)" ] || { echo "mutant-8-4p0 FAIL: no core period in $(R40_DIR)/design.json"; exit 1; }
	@rm -rf $(MUTANT8_DIR) && mkdir -p $(MUTANT8_TREE)

# copy without the build folder
	@find $(R40_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec cp -a {} $(MUTANT8_TREE)/ \;

# edit
ifeq ($(MUTANT8_EDIT),no)
	@echo "edit skipped" > $(MUTANT8_DIR)/edit.log
else
	@python3 tests/mutants/mutate_forward_gate.py $(MUTANT8_TREE)/rtl/dpt_lane.sv > $(MUTANT8_DIR)/edit.log \
		|| { echo "mutant-8-4p0 FAIL: the lane edit did not apply"; exit 1; }
endif

# bench build and tail run
	@$(MUTANT8_MAKE) bench-build > $(MUTANT8_DIR)/build.log 2>&1; build=$$?; run=-; \
	if [ $$build -eq 0 ]; then \
		timeout $(MUTANT8_LIMIT) $(MUTANT8_MAKE) bench-one RUN=+test=tail > $(MUTANT8_DIR)/tail.log 2>&1; run=$$?; \
	fi; \
	python3 tests/mutants/tail_verdict.py --name mutant-8-4p0 --log "$(MUTANT8_TREE)/build/bench/logs/test=tail.log" \
		--build $$build --run $$run --limit $(MUTANT8_LIMIT) --period $(R40_PERIOD) $(if $(filter no,$(MUTANT8_EDIT)),--unedited)

# The unedited copy, which must make mutant-8-4p0 fail on a passing tail run
MUTANT8_NEGATIVE_LOG = $(R40_DIR)/mutant8-negative.log

mutant-8-4p0-negative:
	@mkdir -p $(R40_DIR)
	@$(MAKE) --no-print-directory mutant-8-4p0 MUTANT8_EDIT=no > $(MUTANT8_NEGATIVE_LOG) 2>&1; status=$$?; \
	grep '^mutant-8-4p0 ' $(MUTANT8_NEGATIVE_LOG); \
	if [ $$status -ne 0 ] && grep -q '^mutant-8-4p0 FAIL: test=tail passes' $(MUTANT8_NEGATIVE_LOG); then \
		echo "mutant-8-4p0-negative PASS: the unedited tail run passes, so mutant-8-4p0 fails"; \
	else \
		echo "mutant-8-4p0-negative FAIL: mutant-8-4p0 did not fail on the unedited tail run"; exit 1; \
	fi
