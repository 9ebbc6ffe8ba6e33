# =============================================================================
# tools.mk
# Tool commands for synthesis, layout and equivalence
# =============================================================================

SYNTH_EXE    ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
export OPENROAD_EXE

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The script writes the netlist into SYNTH_DIR and its reports, stages and
# the list of Liberty files it read into SYNTH_DIR/TOP. It reads a copy of
# the RTL kept beside them, so that the reference of the equivalence check
# is built from the same text while the sources move on.
$(SYNTH_DIR)/%.v: $(SYNTH_DIR)/%.inputs.sum
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/$*/rtl && mkdir -p $(SYNTH_DIR)/$*/rtl && cp $(RTL_$*) $(SYNTH_DIR)/$*/rtl/
	TMPDIR=/tmp $(SYNTH_EXE) tools/synth.tcl $* $(SYNTH_DIR) $(SYNTH_SDC_$*) \
	    $(or $(SYNTH_BOXES_$*),-) $(addprefix $(SYNTH_DIR)/$*/rtl/,$(notdir $(RTL_$*))) \
	    > $(SYNTH_DIR)/$*.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/$*.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/$*.log

# -----------------------------------------------------------------------------
# Equivalence of a synthesized level with its RTL
# -----------------------------------------------------------------------------
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
# Where the reference holds values that the RTL leaves open, any value of
# the netlist passes there.
EQUIV_DIR    ?= $(BUILD)/equiv
EQUIV_WALL_S ?= 3600

$(EQUIV_DIR)/%/pass: $(SYNTH_DIR)/%.v
	rm -rf $(EQUIV_DIR)/$* && mkdir -p $(EQUIV_DIR)/$*/in
	cp $(SYNTH_DIR)/$*.v $(EQUIV_DIR)/$*/in/netlist.v
	cp -r $(SYNTH_DIR)/$*/stages $(EQUIV_DIR)/$*/in/stages
	TMPDIR=/tmp $(SYNTH_EXE) ref --top $* \
	    $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/$*/libs.txt)) \
	    $(addprefix --blackbox ,$(filter-out -,$(subst $(comma), ,$(SYNTH_BOXES_$*)))) \
	    --findings $(EQUIV_DIR)/$*/in/findings.txt \
	    -o $(EQUIV_DIR)/$*/in/reference.v $(addprefix $(SYNTH_DIR)/$*/rtl/,$(notdir $(RTL_$*))) \
	    > $(EQUIV_DIR)/$*/reference.log 2>&1 \
	    || { tail -n 40 $(EQUIV_DIR)/$*/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$$(sed 's/ /, /g' $(SYNTH_DIR)/$*/libs.txt)]"; \
	  echo "mode: replace"; \
	  grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/$*/in/findings.txt \
	      && echo "golden_x: dont_care" || echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))]"; \
	  echo "reset: {$(EQUIV_RESET_$*)}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: 4"; \
	} > $(EQUIV_DIR)/$*/job.yaml
	cd $$(realpath $(EQUIV_DIR)/$*) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	    || { tail -n 40 run.log; exit 1; }
	tail -n 5 $(EQUIV_DIR)/$*/run.log
	touch $@

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_CLOCKS ?= clk ring_clk
EQUIV_RESET_alcyone_part ?= rst: 1, ring_rst: 1
EQUIV_RESET_alcyone_top  ?= rst_n: 0, ring_rst_n: 0
EQUIV_RESET_CYCLES       ?= 4

# Tool steps of the project's own checks, one include a topic
include $(sort $(wildcard $(dir $(lastword $(filter %/tools.mk,$(MAKEFILE_LIST))))*.step.mk))
