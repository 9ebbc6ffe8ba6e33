# =============================================================================
# reset.mk
# Four-state reset test of both levels
# =============================================================================

.PHONY: test-reset

RESET_DIR ?= $(BUILD)/reset

# RESET_REPLACE names copies that stand in for RTL files of the same name
RESET_REPLACE ?=
RESET_RTL = $(foreach file,$(RTL_$(TOP)),$(or $(filter %/$(notdir $(file)),$(RESET_REPLACE)),$(file)))

test-reset:
	@mkdir -p $(RESET_DIR)
	$(call reset_sim,$(RESET_RTL),$(RESET_DIR)/reset.log) \
	    || { grep -v '^ring read' $(RESET_DIR)/reset.log | tail -n 40; exit 1; }
	@grep -E '^(ring read|alcyone_top.in_ready|[0-9]+ core cycles)' $(RESET_DIR)/reset.log
	@grep -qx 'RESET PASS' $(RESET_DIR)/reset.log && ! grep -q 'RESET FAIL' $(RESET_DIR)/reset.log
