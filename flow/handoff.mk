# ==========================================================================
# handoff.mk  Hand-off views of both levels
# ==========================================================================

# The views are made from the final files of both levels and the lane views,
# which are checked in the recipes and never named as prerequisites, so
# that the hand-off never starts a layout stage.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_SCRATCH := $(HANDOFF_DIR)/scratch
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_JOBS    ?= 3

HANDOFF_LANE_IN := $(BUILD)/dpt_lane
HANDOFF_TOP_IN  := $(BUILD)/kiewa_dpt
HANDOFF_IN_dpt_lane  = $(HANDOFF_LANE_IN)
HANDOFF_IN_kiewa_dpt = $(HANDOFF_TOP_IN)
HANDOFF_INPUTS  := $(foreach level,$(HANDOFF_LANE_IN) $(HANDOFF_TOP_IN),$(addprefix $(level)/final.,odb def v gds)) \
                   $(HANDOFF_LANE_IN)/dpt_lane.lef $(foreach corner,slow typ fast,$(HANDOFF_LANE_IN)/dpt_lane_$(corner).lib)

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_LEFS     := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# $(call handoff_lefs,LEVEL): the LEFs that read the level's DEF
handoff_lefs = $(HANDOFF_LEFS) $(if $(filter kiewa_dpt,$(1)),$(abspath $(HANDOFF_LANE_IN)/dpt_lane.lef))

HANDOFF_LEVELS  := dpt_lane kiewa_dpt
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                    $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))

# $(call handoff_part,SESSION,INDEX): level, mode or corner of a session
handoff_part = $(word $(2),$(subst ., ,$(1)))

# RC corner of each timing corner
HANDOFF_RC_slow := max
HANDOFF_RC_typ  := nom
HANDOFF_RC_fast := min

# Sign-off runs whose slack the fresh sessions must reproduce. An ECO's runs
# have folders of their own, named apart from the level.
HANDOFF_SIGNOFF      ?= $(BUILD)/signoff
HANDOFF_SIGNOFF_LANE ?= $(HANDOFF_SIGNOFF)/dpt_lane
HANDOFF_SIGNOFF_TOP  ?= $(HANDOFF_SIGNOFF)/kiewa_dpt
# The folder that sign-off ran from, against which it records its inputs
HANDOFF_SIGNOFF_ROOT ?= .

# Prefix of the spare cells, for a release whose layouts hold them
HANDOFF_SPARES ?=

.PHONY: handoff handoff-inputs handoff-check handoff-spares
.PHONY: $(addprefix handoff-spef.,$(HANDOFF_LEVELS)) $(addprefix handoff-sdc.,$(HANDOFF_SESSIONS))
.PHONY: $(addprefix handoff-session.,$(HANDOFF_SESSIONS))

# --------------------------------------------------------------------------
# All views and their check
# --------------------------------------------------------------------------

# Each step is a make of its own, with up to HANDOFF_JOBS single-thread
# sessions side by side.
handoff:
	@$(MAKE) --no-print-directory handoff-inputs
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix handoff-spef.,$(HANDOFF_LEVELS))
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix handoff-sdc.,$(HANDOFF_SESSIONS))
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix handoff-model.,$(HANDOFF_MODEL_VIEWS))
	@$(MAKE) --no-print-directory handoff-margins
	@$(MAKE) --no-print-directory handoff-models
	@$(MAKE) --no-print-directory handoff-check
	@$(if $(HANDOFF_SPARES),$(MAKE) --no-print-directory handoff-spares)
	@cd $(HANDOFF_DIR) && ls -l dpt_lane kiewa_dpt > files.txt

# --------------------------------------------------------------------------
# Copied views
# --------------------------------------------------------------------------

handoff-inputs:
	@missing=""; for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; exit 1; fi
	@rm -rf $(HANDOFF_DIR)/dpt_lane $(HANDOFF_DIR)/kiewa_dpt $(HANDOFF_DIR)/check $(HANDOFF_DIR)/models \
		$(HANDOFF_SCRATCH) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_DIR)/dpt_lane $(HANDOFF_DIR)/kiewa_dpt $(HANDOFF_DIR)/check $(HANDOFF_DIR)/models \
		$(HANDOFF_SCRATCH) $(HANDOFF_LOGS)
	cp $(HANDOFF_LANE_IN)/final.gds $(HANDOFF_DIR)/dpt_lane/dpt_lane.gds
	cp $(HANDOFF_LANE_IN)/final.v $(HANDOFF_DIR)/dpt_lane/dpt_lane.v
	cp $(HANDOFF_LANE_IN)/dpt_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_IN)/dpt_lane_$(corner).lib) \
		$(HANDOFF_DIR)/dpt_lane/
	cp $(HANDOFF_TOP_IN)/final.gds $(HANDOFF_DIR)/kiewa_dpt/kiewa_dpt.gds
	cp $(HANDOFF_TOP_IN)/final.v $(HANDOFF_DIR)/kiewa_dpt/kiewa_dpt.v

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Extraction runs in OpenROAD from the final DEF, as sign-off's does. The
# router's own extractor, on the same rules, gave the lane 0.10 ns less
# setup slack at slow than sign-off.
$(addprefix handoff-spef.,$(HANDOFF_LEVELS)): handoff-spef.%:
	HANDOFF_LEVEL=$* HANDOFF_DIR=$(HANDOFF_DIR)/$* HANDOFF_DEF=$(HANDOFF_IN_$*)/final.def \
		HANDOFF_LEFS="$(call handoff_lefs,$*)" \
		openroad -no_splash -no_init -threads 1 -exit flow/handoff/parasitics.tcl \
		> $(HANDOFF_LOGS)/spef.$*.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/spef.$*.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/spef.$*.log

# --------------------------------------------------------------------------
# Constraints by mode and corner
# --------------------------------------------------------------------------

# The arrivals are measured in OpenROAD on the final DEF, in the same kind
# of session as sign-off's, so that each budget counts from the same
# reference register. In the router's own timer the constraints chose other
# registers, and its slack on the top differed from sign-off's by up to
# 27 ps at typical and fast.
$(addprefix handoff-sdc.,$(HANDOFF_SESSIONS)): handoff-sdc.%:
	HANDOFF_LEVEL=$(call handoff_part,$*,1) HANDOFF_MODE=$(call handoff_part,$*,2) \
		HANDOFF_CORNER=$(call handoff_part,$*,3) HANDOFF_DIR=$(HANDOFF_DIR)/$(call handoff_part,$*,1) \
		HANDOFF_DEF=$(HANDOFF_IN_$(call handoff_part,$*,1))/final.def HANDOFF_LANE_DIR=$(HANDOFF_DIR)/dpt_lane \
		HANDOFF_LEFS="$(call handoff_lefs,$(call handoff_part,$*,1))" \
		HANDOFF_SPEF=$(HANDOFF_DIR)/$(call handoff_part,$*,1)/$(call handoff_part,$*,1)_$(HANDOFF_RC_$(call handoff_part,$*,3)).spef \
		openroad -no_splash -no_init -threads 1 -exit flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/sdc.$*.log 2>&1 || \
		{ tail -5 $(HANDOFF_LOGS)/sdc.$*.log; exit 1; }
	@grep '^constraints: ' $(HANDOFF_LOGS)/sdc.$*.log | grep -v wrote

# --------------------------------------------------------------------------
# Top-level timing models and abstract
# --------------------------------------------------------------------------

# Each mode and corner gets its own model, written to the scratch folder
HANDOFF_MODEL_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_RAW_MODELS  := $(HANDOFF_SCRATCH)/models

.PHONY: $(addprefix handoff-model.,$(HANDOFF_MODEL_VIEWS))
$(addprefix handoff-model.,$(HANDOFF_MODEL_VIEWS)): handoff-model.%:
	@mkdir -p $(HANDOFF_RAW_MODELS)
	HANDOFF_MODE=$(call handoff_part,$*,1) HANDOFF_CORNER=$(call handoff_part,$*,2) \
		HANDOFF_DIR=$(HANDOFF_DIR)/kiewa_dpt HANDOFF_DB=$(HANDOFF_TOP_IN)/final.odb \
		HANDOFF_LANE_DIR=$(HANDOFF_DIR)/dpt_lane HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
		HANDOFF_MODEL_DIR=$(HANDOFF_RAW_MODELS) \
		$(call layout_threads,flow/handoff/model.tcl,$(HANDOFF_LOGS)/model.$*.log,1) || \
		{ tail -5 $(HANDOFF_LOGS)/model.$*.log; exit 1; }

# --------------------------------------------------------------------------
# Top models against the top netlist
# --------------------------------------------------------------------------

# Each mode and corner is timed port by port twice, on the top netlist with
# the lane models and on a wrapper of the top model, both under the hand-off
# constraints. A session that fails leaves no result, which the comparison
# then fails on.
HANDOFF_MODEL_SESSIONS := $(foreach side,netlist model,$(foreach mode,$(HANDOFF_MODES),\
                          $(foreach corner,$(HANDOFF_CORNERS),$(side).$(mode).$(corner))))

# The written models (raw) are timed first. Each port check on which a raw
# model is optimistic gets that difference as a margin in the hand-off
# model, and the hand-off models are then timed again.
HANDOFF_RAW_SESSIONS := $(addprefix raw.,$(HANDOFF_MODEL_VIEWS))

# $(call handoff_model_name,MODE,CORNER): file name of a top model
handoff_model_name = $(if $(filter shift,$(1)),kiewa_dpt_shift_$(2).lib,kiewa_dpt_$(2).lib)

.PHONY: handoff-margins handoff-models
.PHONY: $(addprefix handoff-model-session.,$(HANDOFF_MODEL_SESSIONS) $(HANDOFF_RAW_SESSIONS))
$(addprefix handoff-model-session.,$(HANDOFF_MODEL_SESSIONS) $(HANDOFF_RAW_SESSIONS)): handoff-model-session.%:
	$(eval side := $(call handoff_part,$*,1))
	$(eval results := $(if $(filter raw,$(side)),$(HANDOFF_RAW_MODELS),$(HANDOFF_DIR)/models))
	$(eval models := $(if $(filter raw,$(side)),$(HANDOFF_RAW_MODELS),$(HANDOFF_DIR)/kiewa_dpt))
	-@rm -f $(results)/$(subst raw.,model.,$*).tsv
	-@HANDOFF_SIDE=$(subst raw,model,$(side)) HANDOFF_MODE=$(call handoff_part,$*,2) \
		HANDOFF_CORNER=$(call handoff_part,$*,3) HANDOFF_ROOT=$(HANDOFF_DIR) \
		HANDOFF_MODEL=$(models)/$(call handoff_model_name,$(call handoff_part,$*,2),$(call handoff_part,$*,3)) \
		HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_RESULT=$(results)/$(subst raw.,model.,$*).tsv \
		sta -no_init -no_splash -exit flow/handoff/model_check.tcl > $(HANDOFF_LOGS)/models.$*.log 2>&1

handoff-margins:
	@mkdir -p $(HANDOFF_DIR)/models $(HANDOFF_LOGS) $(HANDOFF_RAW_MODELS)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix handoff-model-session.,\
		$(filter netlist.%,$(HANDOFF_MODEL_SESSIONS)) $(HANDOFF_RAW_SESSIONS))
	python3 flow/handoff/model_check.py --results $(HANDOFF_DIR)/models --raw-results $(HANDOFF_RAW_MODELS) \
		--raw-models $(HANDOFF_RAW_MODELS) --models $(HANDOFF_DIR)/kiewa_dpt

# The hand-off files that the sessions read are recorded, so that
# handoff-publish can show that it publishes the files judged. Each digest
# leaves out the published clock comment, which clock-windows writes into
# the lane views after this check.
HANDOFF_COMMENT    = /^\/\* published clock of the lane$$/,/^   end of published clock \*\/$$/d
HANDOFF_MODEL_READ = $(HANDOFF_DIR)/kiewa_dpt/kiewa_dpt.v \
                     $(foreach rc,max nom min,$(HANDOFF_DIR)/kiewa_dpt/kiewa_dpt_$(rc).spef) \
                     $(foreach view,$(HANDOFF_MODEL_VIEWS),$(HANDOFF_DIR)/kiewa_dpt/kiewa_dpt.$(view).sdc \
                       $(HANDOFF_DIR)/kiewa_dpt/$(call handoff_model_name,$(call handoff_part,$(view),1),$(call handoff_part,$(view),2))) \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dpt_lane/dpt_lane_$(corner).lib)

handoff-models:
	@mkdir -p $(HANDOFF_DIR)/models $(HANDOFF_LOGS) $(HANDOFF_SCRATCH)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix handoff-model-session.,$(HANDOFF_MODEL_SESSIONS))
	@for file in $(HANDOFF_MODEL_READ); do \
		echo "$$(sed '$(HANDOFF_COMMENT)' $$file | sha256sum | cut -c1-64)  $$file"; done > $(HANDOFF_DIR)/models/inputs.sha256
	@python3 flow/handoff/model_check.py --results $(HANDOFF_DIR)/models \
		> $(HANDOFF_DIR)/model_check.txt 2>&1; status=$$?; head -1 $(HANDOFF_DIR)/model_check.txt; exit $$status

# --------------------------------------------------------------------------
# Check in fresh sessions
# --------------------------------------------------------------------------

# Each session loads only the hand-off set, in plain OpenSTA as a chip team
# would. A session that fails leaves no result, which the comparison then
# fails on.
$(addprefix handoff-session.,$(HANDOFF_SESSIONS)): handoff-session.%:
	-@rm -f $(HANDOFF_DIR)/check/$*.tsv
	-@HANDOFF_LEVEL=$(call handoff_part,$*,1) HANDOFF_MODE=$(call handoff_part,$*,2) \
		HANDOFF_CORNER=$(call handoff_part,$*,3) HANDOFF_ROOT=$(HANDOFF_DIR) \
		HANDOFF_RESULT=$(HANDOFF_DIR)/check/$*.tsv \
		sta -no_init -no_splash -exit flow/handoff/check.tcl > $(HANDOFF_LOGS)/check.$*.log 2>&1

handoff-check:
	@mkdir -p $(HANDOFF_DIR)/check $(HANDOFF_LOGS)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix handoff-session.,$(HANDOFF_SESSIONS))
	@python3 flow/handoff/compare.py --handoff $(HANDOFF_DIR) \
		--run dpt_lane=$(HANDOFF_SIGNOFF_LANE) --run kiewa_dpt=$(HANDOFF_SIGNOFF_TOP) \
		--source dpt_lane=$(HANDOFF_LANE_IN) --source kiewa_dpt=$(HANDOFF_TOP_IN) --root $(HANDOFF_SIGNOFF_ROOT) \
		> $(HANDOFF_DIR)/check.txt 2>&1; status=$$?; cat $(HANDOFF_DIR)/check.txt; exit $$status

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# One list a level, in the level's own coordinates
handoff-spares:
	@python3 flow/handoff/spares.py --def $(HANDOFF_LANE_IN)/final.def --prefix $(HANDOFF_SPARES) \
		--out $(HANDOFF_DIR)/dpt_lane/dpt_lane_spares.csv
	@python3 flow/handoff/spares.py --def $(HANDOFF_TOP_IN)/final.def --prefix $(HANDOFF_SPARES) \
		--out $(HANDOFF_DIR)/kiewa_dpt/kiewa_dpt_spares.csv

# --------------------------------------------------------------------------
# Layouts, lane clock windows and scan chains
# --------------------------------------------------------------------------

# Run after handoff, the checks and clock-windows, whose results it reads
# and never rebuilds. A result older than either final DEF belongs to an
# earlier layout and stops the target. Of the clock windows only the rows at
# the lane's clk pin are published, because the lane's budgets are stated
# against them. The rows inside the lane follow from the lane's own layout,
# which its timing views already carry.
HANDOFF_SCAN_CHECK ?= $(BUILD)/checks/scan.txt
HANDOFF_WINDOWS    ?= $(BUILD)/reports/clock_windows.txt
HANDOFF_FINAL_DEFS  = $(HANDOFF_LANE_IN)/final.def $(HANDOFF_TOP_IN)/final.def

# Every file that the model check or check-views read must still be the
# file that it judged. The views record stands only where check-views ran.
HANDOFF_RECORDS     = $(HANDOFF_DIR)/models/inputs.sha256 $(wildcard $(BUILD)/checks/views/inputs.sha256)

.PHONY: handoff-publish
handoff-publish:
	@for file in $(HANDOFF_DIR)/files.txt $(HANDOFF_SCAN_CHECK) $(HANDOFF_WINDOWS) $(HANDOFF_FINAL_DEFS) $(HANDOFF_RECORDS); do \
		test -s $$file || { echo "handoff-publish: missing $$file"; exit 1; }; done
	@for record in $(HANDOFF_RECORDS); do \
		while read digest file; do \
			[ "$$(sed '$(HANDOFF_COMMENT)' $$file | sha256sum | cut -c1-64)" = "$$digest" ] || \
				{ echo "handoff-publish: $$file is not the file that $$record judged"; exit 1; }; \
		done < $$record; done
	@for file in $(HANDOFF_DIR)/files.txt $(HANDOFF_SCAN_CHECK) $(HANDOFF_WINDOWS); do \
		for def in $(HANDOFF_FINAL_DEFS); do \
			[ $$file -nt $$def ] || { echo "handoff-publish: $$file is older than $$def"; exit 1; }; done; done
	@head -1 $(dir $(HANDOFF_WINDOWS))clock_windows_check.txt | grep -q ' PASS' || \
		{ echo "handoff-publish: no passing windows check beside $(HANDOFF_WINDOWS)"; exit 1; }
	cp $(HANDOFF_LANE_IN)/final.def $(HANDOFF_DIR)/dpt_lane/dpt_lane.def
	cp $(HANDOFF_TOP_IN)/final.def $(HANDOFF_DIR)/kiewa_dpt/kiewa_dpt.def
	awk 'NR == 1 || $$2 ~ /^(u_lane[0-9]+|all_lanes)\/clk$$/' $(HANDOFF_WINDOWS) \
		> $(HANDOFF_DIR)/dpt_lane/dpt_lane_clock_windows.txt
	@python3 flow/handoff/chains.py --lane $(HANDOFF_DIR)/dpt_lane/dpt_lane.v --top $(HANDOFF_DIR)/kiewa_dpt/kiewa_dpt.v \
		--scan-check $(HANDOFF_SCAN_CHECK) --lane-list $(HANDOFF_DIR)/dpt_lane/dpt_lane_scan_chains.txt \
		--top-list $(HANDOFF_DIR)/kiewa_dpt/kiewa_dpt_scan_chains.txt
	@cd $(HANDOFF_DIR) && ls -l dpt_lane kiewa_dpt > files.txt
