# ==========================================================================
# eco.mk  Release 1.1 edge-fit ECO on the release 1.0 layouts
# ==========================================================================

# The patched sources live in a copy, so that release 1.0 rebuilds from the
# tree as it stands.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl model tb designs -type f 2>/dev/null | sort) design.json

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.sum: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_source.py)

$(ECO_SRC)/design.json: $(ECO_DIR)/source.sum
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)
