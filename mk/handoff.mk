# =============================================================================
# handoff.mk
# Timing of the top from its hand-off files
# =============================================================================

HANDOFF_TIMING_DIR     ?= $(BUILD)/handoff_timing
HANDOFF_TIMING_THREADS ?= 4

# The timer must read LEF. The tools include may name another one and give
# it settings.
HANDOFF_TIMER       ?= openroad -no_init -exit -threads $(HANDOFF_TIMING_THREADS)
HANDOFF_TIMER_SETUP ?=

# runs/signoff.csv holds the worst slacks of the last recorded top run; a
# report.json of the top (HANDOFF_REFERENCE=build/signoff/alcyone_top/report.json)
# gives each mode's too.
HANDOFF_REFERENCE ?= runs/signoff.csv

.PHONY: check-handoff-timing

check-handoff-timing:
	$(PYTHON) scripts/handoff_timing.py run --handoff $(HANDOFF_DIR) --out $(HANDOFF_TIMING_DIR) \
	    --timer '$(HANDOFF_TIMER)' --timer-setup '$(HANDOFF_TIMER_SETUP)' --reference $(HANDOFF_REFERENCE)
