# ==========================================================================
# compare.mk  Release 4.0 against release 2.2, cycle by cycle
# ==========================================================================

COMPARE_DIR    = $(BUILD)/compare
REF_TREE       = $(COMPARE_DIR)/reference
REF_RTL       ?= $(REF_TREE)/rtl
NEW_RTL       ?= $(BUILD)/r4p0/tree/rtl
COMPARE_NAME  ?= new
COMPARE_WORK   = $(COMPARE_DIR)/$(COMPARE_NAME)
COMPARE_PREFIX = ref_
COMPARE_LEVELS = top lane
COMPARE_JOBS  ?= 4

# The trees are made here only when the defaults are used, so a tree of
# another working copy is compared as it stands.
COMPARE_TREES  = $(if $(filter $(REF_TREE)/rtl,$(REF_RTL)),compare-reference) \
                 $(if $(filter $(BUILD)/r4p0/tree/rtl,$(NEW_RTL)),r4p0-source)

# The default reference is release 2.2's RTL with the reset crossings of
# releases 3.0 and 4.0 (eco/crossing-resets.patch), which change the cycles
# of every transfer between the clocks.
REF_PATCHES = eco/crossing-resets.patch

.PHONY: compare-reference
compare-reference: r2p2-source
	@rm -rf $(REF_TREE) && mkdir -p $(REF_TREE)/rtl
	@cp $(BUILD)/r2p2/tree/rtl/*.sv $(REF_TREE)/rtl/
	@cp $(BUILD)/r2p2/tree/design.json $(REF_TREE)/
	@for patch in $(REF_PATCHES); do \
		patch -p1 --batch --fuzz=0 -d $(REF_TREE) -i $(CURDIR)/$$patch > $(REF_TREE)/patch.log 2>&1 && \
		! grep -q 'offset\|fuzz' $(REF_TREE)/patch.log || { cat $(REF_TREE)/patch.log; exit 1; }; \
	done

# Seeds and core cycles a run. The top simulates about 70,000 cycles a
# second and the lane about 600,000.
COMPARE_SEEDS       ?= 1 2 3 4
COMPARE_CYCLES_top  ?= 4000000
COMPARE_CYCLES_lane ?= 4000000

COMPARE_LONG_SEEDS       = $(shell seq 101 116)
COMPARE_LONG_CYCLES_top  = 10000000
COMPARE_LONG_CYCLES_lane = 40000000

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# The flags of make bench, with uninitialized state left to a seed
COMPARE_FLAGS = --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
                -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style -Wno-ZERODLY \
                --x-initial unique --build-jobs $(COMPARE_JOBS)

COMPARE_BENCHES = tests/compare/compare_top_tb.sv tests/compare/compare_lane_tb.sv
COMPARE_INPUTS  = $(sort $(wildcard $(REF_RTL)/*.sv $(NEW_RTL)/*.sv $(NEW_RTL)/../design.json)) \
                  $(COMPARE_BENCHES) tests/compare/compare_sources.py tests/compare/compare.mk

$(COMPARE_WORK)/sources.sum: FORCE
	$(call stamp,$@,$(COMPARE_INPUTS))

$(COMPARE_WORK)/sources.f: $(COMPARE_WORK)/sources.sum
	python3 tests/compare/compare_sources.py --ref $(REF_RTL) --new $(NEW_RTL) \
		--prefix $(COMPARE_PREFIX) --out $(COMPARE_WORK)

# $(call compare_build,LEVEL)
define compare_build
$(COMPARE_WORK)/$(1)/Vcompare_$(1)_tb: $(COMPARE_WORK)/sources.f
	@rm -rf $(COMPARE_WORK)/$(1)
	verilator $(COMPARE_FLAGS) --top-module compare_$(1)_tb --Mdir $(COMPARE_WORK)/$(1) \
		$(BENCH_MODELS) -f $(COMPARE_WORK)/sources.f tests/compare/compare_$(1)_tb.sv \
		> $(COMPARE_WORK)/build_$(1).log 2>&1 || (grep -A3 '%Error' $(COMPARE_WORK)/build_$(1).log | head -40; false)
endef
$(foreach level,$(COMPARE_LEVELS),$(eval $(call compare_build,$(level))))

COMPARE_EXES = $(foreach level,$(COMPARE_LEVELS),$(COMPARE_WORK)/$(level)/Vcompare_$(level)_tb)

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# One job a level and seed, four at a time. The simulator's own seed sets
# the random start state. Each log ends in its result line, and
# results.txt gathers them.
COMPARE_SET ?= short
COMPARE_RUNS = $(COMPARE_WORK)/$(COMPARE_SET)

# The sources are listed only once the trees exist, so the build runs in a
# make of its own.
.PHONY: compare-build compare-executables compare-runs compare-4p0 compare-4p0-long compare-4p0-negative
compare-build: $(COMPARE_TREES)
	@$(MAKE) --no-print-directory compare-executables

compare-executables: $(COMPARE_EXES)
	@true

compare-runs: compare-build
	@rm -rf $(COMPARE_RUNS)
	@mkdir -p $(COMPARE_RUNS)
	@for level in $(COMPARE_LEVELS); do \
		for seed in $(COMPARE_SEEDS); do echo $$level $$seed; done; \
	done | xargs -P $(COMPARE_JOBS) -n 2 sh -c ' \
		level=$$0; seed=$$1; \
		case $$level in top) cycles=$(COMPARE_CYCLES_top);; *) cycles=$(COMPARE_CYCLES_lane);; esac; \
		log=$(COMPARE_RUNS)/$$level-$$seed.log; \
		start=$$(date +%s.%N); \
		$(COMPARE_WORK)/$$level/Vcompare_$${level}_tb +seed=$$seed +cycles=$$cycles \
			+verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
		seconds=$$(echo "$$start $$(date +%s.%N)" | awk "{printf \"%.1f\", \$$2 - \$$1}"); \
		line=$$(grep "^COMPARE " $$log | tail -1); \
		[ -n "$$line" ] || line="COMPARE $$level seed $$seed FAIL no result line, see $$log"; \
		echo "$$line ($$seconds s)"'
	@cat $(COMPARE_RUNS)/*.log | grep '^COMPARE ' > $(COMPARE_RUNS)/results.txt || true
	@runs=$$(( $(words $(COMPARE_LEVELS)) * $(words $(COMPARE_SEEDS)) )); \
		passed=$$(grep -c ' PASS$$' $(COMPARE_RUNS)/results.txt); \
		echo "$$passed of $$runs runs passed against $(NEW_RTL)"; \
		[ $$passed -eq $$runs ]

compare-4p0:
	@$(MAKE) --no-print-directory compare-runs

compare-4p0-long:
	@$(MAKE) --no-print-directory compare-runs COMPARE_SET=long \
		COMPARE_SEEDS="$(COMPARE_LONG_SEEDS)" \
		COMPARE_CYCLES_top=$(COMPARE_LONG_CYCLES_top) COMPARE_CYCLES_lane=$(COMPARE_LONG_CYCLES_lane)

# --------------------------------------------------------------------------
# Negative check
# --------------------------------------------------------------------------

# The mutant is the reference with bit 1 of the fine cost shift dropped,
# which changes the unsaturated costs at shifts 2, 3, 6, 7, 10, 11, 14 and
# 15. The check passes only when every run stops on a difference, so the
# failing make of the runs is expected.
COMPARE_MUTANT         = $(COMPARE_DIR)/mutant
COMPARE_NEGATIVE_SEEDS = 1 2
COMPARE_MUTANT_FROM    = assign fine            = coarse >> cost_shift\[1:0\];
COMPARE_MUTANT_TO      = assign fine            = coarse >> {1'b0, cost_shift[0]};

compare-4p0-negative: $(if $(filter $(REF_TREE)/rtl,$(REF_RTL)),compare-reference)
	@rm -rf $(COMPARE_MUTANT)
	@mkdir -p $(COMPARE_MUTANT)/rtl
	@cp $(REF_RTL)/*.sv $(COMPARE_MUTANT)/rtl/
	@! [ -f $(REF_RTL)/../design.json ] || cp $(REF_RTL)/../design.json $(COMPARE_MUTANT)/
	@sed -i "s/$(COMPARE_MUTANT_FROM)/$(COMPARE_MUTANT_TO)/" $(COMPARE_MUTANT)/rtl/dpt_sad.sv
	@diff $(REF_RTL)/dpt_sad.sv $(COMPARE_MUTANT)/rtl/dpt_sad.sv > $(COMPARE_MUTANT)/mutant.diff; \
		[ $$(grep -c '^>' $(COMPARE_MUTANT)/mutant.diff) -eq 1 ] || (echo "mutant line not found"; false)
	@! $(MAKE) --no-print-directory compare-runs COMPARE_NAME=negative NEW_RTL=$(COMPARE_MUTANT)/rtl \
		COMPARE_SEEDS="$(COMPARE_NEGATIVE_SEEDS)" COMPARE_SET=short
	@runs=$$(( $(words $(COMPARE_LEVELS)) * $(words $(COMPARE_NEGATIVE_SEEDS)) )); \
		fails=$$(grep -c ' FAIL first difference' $(COMPARE_DIR)/negative/short/results.txt); \
		echo "$$fails of $$runs runs found the mutant"; \
		[ $$fails -eq $$runs ]

# --------------------------------------------------------------------------
# Subsample fit, every cost triple
# --------------------------------------------------------------------------

# Both fits take every lag with all 262,144 triples of 6-bit costs, so the
# divider and the edge rules are compared exhaustively. FIT_RTL names the
# candidate's fit and defaults to the candidate tree's.
FIT_WORK = $(COMPARE_DIR)/fit-$(COMPARE_NAME)
FIT_RTL ?= $(NEW_RTL)/dpt_subsample_fit.sv

.PHONY: compare-fit-4p0 compare-fit-4p0-negative
compare-fit-4p0: $(COMPARE_TREES)
	@rm -rf $(FIT_WORK) && mkdir -p $(FIT_WORK)
	@sed 's/^module dpt_subsample_fit/module ref_dpt_subsample_fit/' $(REF_RTL)/dpt_subsample_fit.sv > $(FIT_WORK)/ref_fit.sv
	@grep -q '^module ref_dpt_subsample_fit' $(FIT_WORK)/ref_fit.sv || (echo "reference fit not found"; false)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module compare_fit_tb \
		--Mdir $(FIT_WORK)/obj $(NEW_RTL)/dpt_pkg.sv $(FIT_WORK)/ref_fit.sv $(FIT_RTL) tests/compare/compare_fit_tb.sv \
		> $(FIT_WORK)/build.log 2>&1 || (grep -A3 '%Error' $(FIT_WORK)/build.log | head -20; false)
	@$(FIT_WORK)/obj/Vcompare_fit_tb > $(FIT_WORK)/run.log 2>&1; true
	@grep '^COMPARE fit' $(FIT_WORK)/run.log || echo "COMPARE fit FAIL no result line, see $(FIT_WORK)/run.log"
	@grep -q '^COMPARE fit .* PASS$$' $(FIT_WORK)/run.log

# The mutant fit drops the second divisor of the trial after a one, so
# only quotient pairs 11 read differently
FIT_MUTANT = $(COMPARE_DIR)/fit-mutant/dpt_subsample_fit.sv
compare-fit-4p0-negative: $(COMPARE_TREES)
	@mkdir -p $(dir $(FIT_MUTANT))
	@sed 's/ - {2.b00, divisor, 1.b0};/;/' $(NEW_RTL)/dpt_subsample_fit.sv > $(FIT_MUTANT)
	@[ $$(diff $(NEW_RTL)/dpt_subsample_fit.sv $(FIT_MUTANT) | grep -c '^>') -eq 1 ] || (echo "mutant line not found"; false)
	@! $(MAKE) --no-print-directory compare-fit-4p0 COMPARE_NAME=negative FIT_RTL=$(FIT_MUTANT)
	@echo "compare-fit-4p0-negative PASS, the mutant fit was found"

# --------------------------------------------------------------------------
# Survivor of the lane's mutant draw
# --------------------------------------------------------------------------

# Sign-off's mutant 30 of release 4.0's lane (a metric bit of lag 9 lost at
# the track start's first pair in quarter 2) survives the testbench. The
# comparison must find it in every run.
COMPARE_SURVIVOR = $(COMPARE_DIR)/survivor-30

.PHONY: compare-4p0-survivor
compare-4p0-survivor: $(COMPARE_TREES)
	@rm -rf $(COMPARE_SURVIVOR) && mkdir -p $(COMPARE_SURVIVOR)/rtl
	@cp $(NEW_RTL)/*.sv $(COMPARE_SURVIVOR)/rtl/
	@cp $(NEW_RTL)/../design.json $(COMPARE_SURVIVOR)/
	@python3 tests/compare/mutate_track_start.py $(NEW_RTL)/dpt_track_start.sv $(COMPARE_SURVIVOR)/rtl/dpt_track_start.sv
	@! $(MAKE) --no-print-directory compare-runs COMPARE_NAME=survivor-30 NEW_RTL=$(COMPARE_SURVIVOR)/rtl COMPARE_SET=short
	@runs=$$(( $(words $(COMPARE_LEVELS)) * $(words $(COMPARE_SEEDS)) )); \
		fails=$$(grep -c ' FAIL first difference' $(COMPARE_DIR)/survivor-30/short/results.txt); \
		echo "$$fails of $$runs runs found lane mutant 30"; \
		[ $$fails -eq $$runs ]
