# =============================================================================
# flat.mk
# Flat timing of the top with its four partitions
# =============================================================================

FLAT_DIR     ?= $(BUILD)/flat
FLAT_THREADS ?= 4

# The tools include may name other programs for both, and give the timer
# settings of its own.
FLAT_TIMER       ?= sta -no_init -exit -threads $(FLAT_THREADS)
FLAT_TIMER_SETUP ?=
FLAT_LAYOUT_TOOL ?= openroad -no_init -exit -threads $(FLAT_THREADS)

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
# Each folder holds layout/final.v and parasitics/{SS,FF}.spef, as a
# sign-off run of that level leaves them. FLAT_CLOCKS = ideal serves a
# layout without a clock tree.
FLAT_PART_DIR ?= $(BUILD)/signoff/$(PART)
FLAT_TOP_DIR  ?= $(BUILD)/signoff/$(TOP)
FLAT_CLOCKS   ?= propagated

.PHONY: check-flat flat-inputs

check-flat:
	$(PYTHON) scripts/flat_timing.py run --part $(FLAT_PART_DIR) --top $(FLAT_TOP_DIR) \
	    --out $(FLAT_DIR)/run --timer '$(FLAT_TIMER)' --timer-setup '$(FLAT_TIMER_SETUP)' --clocks $(FLAT_CLOCKS)

# -----------------------------------------------------------------------------
# Inputs from the layout flow
# -----------------------------------------------------------------------------
# The same folders from the DEFs of a flow stage (place or final), for use
# before sign-off has run: make flat-inputs, then make check-flat with
# FLAT_PART_DIR and FLAT_TOP_DIR set to the folders it names.
FLAT_STAGE    ?= place
FLAT_VIEWS    ?= $(PART_WORK)/views
FLAT_PART_DEF ?= $(PART_WORK)/$(PART).$(FLAT_STAGE).def
FLAT_TOP_DEF  ?= $(TOP_WORK)/$(TOP).$(FLAT_STAGE).def

flat-inputs:
	$(PYTHON) scripts/flat_timing.py inputs --level $(PART) --def $(FLAT_PART_DEF) \
	    --out $(FLAT_DIR)/$(FLAT_STAGE)/$(PART) --tool '$(FLAT_LAYOUT_TOOL)' $(if $(filter final,$(FLAT_STAGE)),--routed)
	$(PYTHON) scripts/flat_timing.py inputs --level $(TOP) --def $(FLAT_TOP_DEF) \
	    --out $(FLAT_DIR)/$(FLAT_STAGE)/$(TOP) --tool '$(FLAT_LAYOUT_TOOL)' $(if $(filter final,$(FLAT_STAGE)),--routed) \
	    --lef $(FLAT_VIEWS)/$(PART).lef --lib $(FLAT_VIEWS)/$(PART)_slow.lib
