# =============================================================================
# pins.mk
# Pin map of the top for the integration chapter
# =============================================================================

PIN_MAP_DEF    ?= $(TOP_WORK)/$(TOP).final.def
PIN_MAP_SOURCE ?= the top's final DEF

.PHONY: pin-map
pin-map:
	$(PYTHON) scripts/pin_map.py $(PIN_MAP_DEF) --out doc/top_pins.rst --source "$(PIN_MAP_SOURCE)"
