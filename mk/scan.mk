# =============================================================================
# scan.mk
# Scan chain maps, shift tests and the partition capture test
# =============================================================================

SCAN_DIR      ?= $(BUILD)/scan/test
SCAN_PART_DEF ?= $(PART_WORK)/$(PART).final.def
SCAN_TOP_DEF  ?= $(TOP_WORK)/$(TOP).final.def
SCAN_PART_LEF ?= $(PART_WORK)/views/$(PART).lef
SCAN_TEMPLATE := tests/scan/scan_shift_tb.sv
SCAN_CAPTURE_TEMPLATE := tests/scan/scan_capture_tb.sv

SCAN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SCAN_KIT_LEFS := $(addprefix $(SCAN_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
                   asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
SCAN_KIT_MODELS := $(wildcard $(SCAN_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                   $(SCAN_PLATFORM)/verilog/stdcell/empty.v
SCAN_MACROS   := tb/models/qrd_fault_pkg.sv tb/models/fakeram_256x128.sv

# Netlist copies with one fault each on the read path, which the capture
# test must fail: a bank flag input of the bank select gate ahead of
# word_q[5] tied to 0, and rd_out[4] of a bank 0 macro tied to 1.
SCAN_FAULTS       ?= select read
SCAN_FAULT_select ?= select 'u_data.g_rotation[0].word_q[5]' 'u_store.read_bank_data[1]'
SCAN_FAULT_read   ?= read 'u_store.g_bank[0].g_slice[2].u_sram.u_macro' 4

# Flop and latch outputs change 50 ps after the clock, so that the
# zero-delay clock tree of a routed netlist cannot race the shift.
SCAN_CLOCK_TO_Q ?= 0.05

.PHONY: test-scan scan-map

test-scan: $(SCAN_DIR)/$(PART).shift.pass $(SCAN_DIR)/$(TOP).shift.pass \
           $(SCAN_DIR)/$(PART).capture.pass $(foreach fault,$(SCAN_FAULTS),$(SCAN_DIR)/$(PART).$(fault).caught)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The layout flow rewrites its folders, so every input is copied first.
$(SCAN_DIR)/$(PART).def: $(SCAN_PART_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(SCAN_DIR)/$(TOP).def: $(SCAN_TOP_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(SCAN_DIR)/$(PART).lef: $(SCAN_PART_LEF)
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Netlists and chain maps
# -----------------------------------------------------------------------------
$(SCAN_DIR)/$(PART).v: $(SCAN_DIR)/$(PART).def
	$(call scan_netlist,$<,$@,)

$(SCAN_DIR)/$(TOP).v: $(SCAN_DIR)/$(TOP).def $(SCAN_DIR)/$(PART).lef
	$(call scan_netlist,$<,$@,$(SCAN_DIR)/$(PART).lef)

# The capture sequence issues a record read from the waiting vector's
# registers of the data controller.
SCAN_CAPTURE_SET ?= u_data.waiting u_data.waiting_tone

$(SCAN_DIR)/$(PART).json: $(SCAN_DIR)/$(PART).v scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py trace $< --json $@ --rst $(basename $@).rst \
	    $(addprefix --capture-set ,$(SCAN_CAPTURE_SET)) \
	    > $(basename $@).trace.log || { cat $(basename $@).trace.log; exit 1; }
	tail -n 1 $(basename $@).trace.log

$(SCAN_DIR)/$(TOP).json: $(SCAN_DIR)/$(TOP).v $(SCAN_DIR)/$(PART).json scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py trace $< --json $@ --rst $(basename $@).rst \
	    --block $(PART)=$(SCAN_DIR)/$(PART).json \
	    > $(basename $@).trace.log || { cat $(basename $@).trace.log; exit 1; }
	tail -n 1 $(basename $@).trace.log

# The committed map names the DEFs it was made from.
SCAN_SOURCE ?= the netlists written from $(notdir $(SCAN_PART_DEF)) and $(notdir $(SCAN_TOP_DEF))

scan-map: $(SCAN_DIR)/$(PART).json $(SCAN_DIR)/$(TOP).json
	$(PYTHON) scripts/scan_chains.py render $^ --rst doc/scan_chains.rst --source "$(SCAN_SOURCE)"

# The self-test map takes the macros, their collars, capture flops and
# compare slots, and the partition copies and ring, from the same netlists.
.PHONY: bist-map

bist-map: $(SCAN_DIR)/$(PART).json $(SCAN_DIR)/$(TOP).json
	$(PYTHON) scripts/bist_map.py --layout $(SCAN_DIR) --source "$(SCAN_SOURCE)"

# -----------------------------------------------------------------------------
# Shift test
# -----------------------------------------------------------------------------
$(SCAN_DIR)/cells.v: scripts/scan_cells.py $(SCAN_KIT_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_cells.py $(SCAN_KIT_MODELS) --out $@ --clock-to-q $(SCAN_CLOCK_TO_Q)

$(SCAN_DIR)/%_tb.sv: $(SCAN_DIR)/%.json scripts/scan_bench.py $(SCAN_TEMPLATE)
	$(PYTHON) scripts/scan_bench.py $< --template $(SCAN_TEMPLATE) --out $@

.PRECIOUS: $(SCAN_DIR)/%_tb.sv

SCAN_SOURCES_$(PART) := $(SCAN_MACROS) $(SCAN_DIR)/cells.v $(SCAN_DIR)/$(PART).v
SCAN_SOURCES_$(TOP)  := $(SCAN_SOURCES_$(PART)) $(SCAN_DIR)/$(TOP).v

# $(1) level
define scan_shift
	rm -f $(SCAN_DIR)/$(1).shift.pass
	$(call scan_simulate,$(SCAN_SOURCES_$(1)) $(SCAN_DIR)/$(1)_tb.sv,$(SCAN_DIR)/$(1).shift.log)
	grep -q 'scan shift: PASS' $(SCAN_DIR)/$(1).shift.log \
	    || { tail -n 30 $(SCAN_DIR)/$(1).shift.log; exit 1; }
	grep 'scan shift:' $(SCAN_DIR)/$(1).shift.log
	touch $(SCAN_DIR)/$(1).shift.pass
endef

$(SCAN_DIR)/$(PART).shift.pass: $(SCAN_DIR)/$(PART)_tb.sv $(SCAN_SOURCES_$(PART))
	$(call scan_shift,$(PART))

# The top runs with the partition's own netlist in each of its four
# instances, so the partition chains are shifted through the top ports.
$(SCAN_DIR)/$(TOP).shift.pass: $(SCAN_DIR)/$(TOP)_tb.sv $(SCAN_SOURCES_$(TOP))
	$(call scan_shift,$(TOP))

# -----------------------------------------------------------------------------
# Capture test
# -----------------------------------------------------------------------------
# Words written by self-test are read through the bank select into the
# rotation-0 word register and shifted out.
$(SCAN_DIR)/$(PART)_capture_tb.sv: $(SCAN_DIR)/$(PART).json scripts/scan_bench.py $(SCAN_CAPTURE_TEMPLATE)
	$(PYTHON) scripts/scan_bench.py $< --capture --template $(SCAN_CAPTURE_TEMPLATE) --out $@

$(SCAN_DIR)/$(PART).capture.pass: $(SCAN_DIR)/$(PART)_capture_tb.sv $(SCAN_SOURCES_$(PART))
	rm -f $@
	$(call scan_simulate,$(SCAN_SOURCES_$(PART)) $<,$(SCAN_DIR)/$(PART).capture.log,scan_capture_tb)
	grep -q 'scan capture: PASS' $(SCAN_DIR)/$(PART).capture.log \
	    || { tail -n 30 $(SCAN_DIR)/$(PART).capture.log; exit 1; }
	grep 'scan capture:' $(SCAN_DIR)/$(PART).capture.log
	touch $@

.PRECIOUS: $(SCAN_DIR)/$(PART).%.fault.v

$(SCAN_DIR)/$(PART).%.fault.v: $(SCAN_DIR)/$(PART).v $(SCAN_DIR)/$(PART).json scripts/scan_mutate.py
	$(PYTHON) scripts/scan_mutate.py $< $(SCAN_DIR)/$(PART).json --out $@ $(SCAN_FAULT_$*)

# A copy is caught only when the test ran to its end and failed. A pass, or
# a run with neither line, fails the target.
$(SCAN_DIR)/$(PART).%.caught: $(SCAN_DIR)/$(PART).%.fault.v $(SCAN_DIR)/$(PART)_capture_tb.sv \
                              $(SCAN_MACROS) $(SCAN_DIR)/cells.v
	rm -f $@
	$(call scan_simulate_fault,$(SCAN_MACROS) $(SCAN_DIR)/cells.v $< $(SCAN_DIR)/$(PART)_capture_tb.sv,$(SCAN_DIR)/$(PART).$*.capture.log,scan_capture_tb)
	if grep -q 'scan capture: PASS' $(SCAN_DIR)/$(PART).$*.capture.log; then \
	    echo "fault $*: the capture test passed on the faulty copy"; exit 1; fi
	grep -q 'scan capture: FAIL' $(SCAN_DIR)/$(PART).$*.capture.log \
	    && [ "$$(cat $(SCAN_DIR)/$(PART).$*.capture.log.status)" != 0 ] \
	    || { echo "fault $*: the capture run ended without a verdict"; \
	         tail -n 30 $(SCAN_DIR)/$(PART).$*.capture.log; exit 1; }
	grep 'scan capture:' $(SCAN_DIR)/$(PART).$*.capture.log | grep -v ': 0 of'
	touch $@
