# =============================================================================
# reset_gate.mk
# Gate-level reset test from set start states
# =============================================================================

.PHONY: test-reset-gate

RESET_GATE_DIR    ?= $(BUILD)/reset_gate/test
RESET_GATE_TOP_V  ?= $(HANDOFF_DIR)/$(TOP)/$(TOP).v
RESET_GATE_PART_V ?= $(HANDOFF_DIR)/$(PART)/$(PART).v
RESET_GATE_STARTS ?= ones zeros random

RESET_GATE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
RESET_GATE_MODELS   := $(wildcard $(RESET_GATE_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                       $(RESET_GATE_PLATFORM)/verilog/stdcell/empty.v

# Flop and latch outputs change 50 ps after the clock, so that the
# zero-delay clock tree of a routed netlist cannot race the next capture.
RESET_GATE_CLOCK_TO_Q ?= 0.05

RESET_GATE_PASSES := $(foreach start,$(RESET_GATE_STARTS),$(RESET_GATE_DIR)/$(start).pass)

# The start states run in turn, one simulation at a time.
.NOTPARALLEL: test-reset-gate

test-reset-gate: $(RESET_GATE_PASSES)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The layout flow rewrites the hand-off folder, so the netlists are copied
# first and their digests kept beside the logs.
$(RESET_GATE_DIR)/$(PART).v: $(RESET_GATE_PART_V)
	@mkdir -p $(@D)
	cp $< $@

$(RESET_GATE_DIR)/$(TOP).v: $(RESET_GATE_TOP_V)
	@mkdir -p $(@D)
	cp $< $@

$(RESET_GATE_DIR)/cells.v: scripts/scan_cells.py $(RESET_GATE_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_cells.py $(RESET_GATE_MODELS) --out $@ --clock-to-q $(RESET_GATE_CLOCK_TO_Q)

RESET_GATE_NETLISTS := $(RESET_GATE_DIR)/$(PART).v $(RESET_GATE_DIR)/$(TOP).v
RESET_GATE_SOURCES  := $(filter %_pkg.sv,$(RTL_$(TOP))) -v $(RESET_GATE_DIR)/cells.v \
                       $(RESET_GATE_NETLISTS) -f tests/reset/reset_gate.f
RESET_GATE_INPUTS   := $(RESET_GATE_DIR)/cells.v $(RESET_GATE_NETLISTS) tests/reset/reset_gate.f \
                       $(filter %_pkg.sv,$(RTL_$(TOP))) $(shell cat tests/reset/reset_gate.f)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# A run passes on the testbench's verdict and on its start check, which
# shows that the flops held a known start state ahead of the first edge.
$(RESET_GATE_DIR)/%.pass: $(RESET_GATE_INPUTS)
	rm -f $@
	cd $(RESET_GATE_DIR) && sha256sum $(notdir $(RESET_GATE_NETLISTS)) > $*.netlists.sum
	$(call reset_gate_sim,$*,$(RESET_GATE_SOURCES),$(RESET_GATE_DIR)/$*.log) \
	    || { grep -v '^ring read' $(RESET_GATE_DIR)/$*.log | tail -n 40; exit 1; }
	grep -E '^(start state|ring read|alcyone_top.in_ready|[0-9]+ core cycles)' $(RESET_GATE_DIR)/$*.log
	grep -qx 'START STATE KNOWN' $(RESET_GATE_DIR)/$*.log
	grep -qx 'RESET PASS' $(RESET_GATE_DIR)/$*.log && ! grep -q 'RESET FAIL' $(RESET_GATE_DIR)/$*.log
	touch $@
