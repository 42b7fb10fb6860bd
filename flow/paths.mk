# ==========================================================================
# paths.mk  Worst paths by class at both levels
# ==========================================================================

BUILD          ?= build
PATHS_DIR      := $(BUILD)/paths
PATHS_LANE_DIR ?= $(BUILD)/dpt_lane
PATHS_TOP_DIR  ?= $(BUILD)/kiewa_dpt
PATHS_LEVELS   := dpt_lane kiewa_dpt
paths_dir       = case $$level in dpt_lane) dir=$(PATHS_LANE_DIR);; *) dir=$(PATHS_TOP_DIR);; esac
PATHS_INPUTS    = $(PATHS_LANE_DIR)/final.def $(PATHS_TOP_DIR)/final.def $(PATHS_LANE_DIR)/dpt_lane.lef \
                  $(PATHS_LANE_DIR)/dpt_lane_slow.lib $(PATHS_LANE_DIR)/dpt_lane_fast.lib

# The router's own timer was 0.020 ns off the sign-off timer on one SRAM
# hold path, so both steps run in the timer that sign-off uses.
PATHS_TIMER = timeout 900 openroad -no_splash -no_init -threads 1 -exit scripts/path_classes.tcl

# Sign-off scales capacitance alone about its nominal extraction, and
# leaves resistance at nominal.
PATHS_C_slow = 1.12
PATHS_C_fast = 0.88

.PHONY: path-classes

# No layout stage is a prerequisite, so that the report never starts a
# rebuild of the layouts that it reads.
path-classes:
	@rm -rf $(PATHS_DIR)/spef $(PATHS_DIR)/sessions $(PATHS_DIR)/path_classes.txt
	@mkdir -p $(PATHS_DIR)/spef $(PATHS_DIR)/sessions
	@missing=""; for file in $(PATHS_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "path classes FAIL missing$$missing" | tee $(PATHS_DIR)/path_classes.txt; exit 1; fi

	@for level in $(PATHS_LEVELS); do $(paths_dir); \
		( PATHS_STEP=extract PATHS_LEVEL=$$level PATHS_DEF=$$dir/final.def PATHS_LANE_DIR=$(PATHS_LANE_DIR) \
			PATHS_SPEF=$(PATHS_DIR)/spef/$$level.nominal.spef \
			$(PATHS_TIMER) > $(PATHS_DIR)/spef/$$level.log 2>&1; echo $$? > $(PATHS_DIR)/spef/$$level.status ) & \
	done; wait
	@for level in $(PATHS_LEVELS); do \
		spef=$(PATHS_DIR)/spef/$$level; \
		if [ "$$(cat $$spef.status)" != 0 ] || ! grep -q '^\*C_UNIT 1 PF$$' $$spef.nominal.spef; then \
			echo "path classes FAIL extraction of $$level, $$(grep -m1 -i error $$spef.log)" | tee $(PATHS_DIR)/path_classes.txt; exit 1; fi; \
		sed -e '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT $(PATHS_C_slow) PF/' $$spef.nominal.spef > $$spef.slow.spef; \
		sed -e '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT $(PATHS_C_fast) PF/' $$spef.nominal.spef > $$spef.fast.spef; \
	done

	@for level in $(PATHS_LEVELS); do $(paths_dir); for mode in func shift; do \
		for corner in slow fast; do \
			session=$${level}_$${mode}_$$corner; \
			( PATHS_STEP=time PATHS_LEVEL=$$level PATHS_MODE=$$mode PATHS_CORNER=$$corner \
				PATHS_DEF=$$dir/final.def PATHS_LANE_DIR=$(PATHS_LANE_DIR) \
				PATHS_SPEF=$(PATHS_DIR)/spef/$$level.$$corner.spef PATHS_OUT=$(PATHS_DIR)/sessions/$$session.tsv \
				$(PATHS_TIMER) > $(PATHS_DIR)/sessions/$$session.log 2>&1 ) & \
		done; wait; \
	done; done

	@python3 scripts/path_classes.py --sessions $(PATHS_DIR)/sessions --signoff $(BUILD)/signoff \
		--layout dpt_lane=$(PATHS_LANE_DIR)/final.def --layout kiewa_dpt=$(PATHS_TOP_DIR)/final.def \
		> $(PATHS_DIR)/path_classes.txt; status=$$?; head -1 $(PATHS_DIR)/path_classes.txt; exit $$status
