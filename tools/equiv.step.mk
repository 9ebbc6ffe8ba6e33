# =============================================================================
# equiv.step.mk
# gatesyn reference and eqcheck proof of routed netlists
# =============================================================================

EQUIV_ROUTED_THREADS ?= 4

# The routed netlists hold SLVT cells from timing repair, so the job reads
# every Vt at the slow corner.
EQUIV_LIB_DIR    := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
EQUIV_ROUTED_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
                        SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                        SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                        OA_$(vt)_SS_nldm_211120.lib.gz)) \
                    $(EQUIV_LIB_DIR)/fakeram_256x128.lib

# Scan is held off, as in the sign-off command's own comparison, and the
# scan outputs leave both sides: the RTL ties them low, the chains drive
# them in the netlist.
EQUIV_ROUTED_CONSTANTS ?= scan_en: 0, test_mode: 0
EQUIV_ROUTED_REMOVED   ?= scan_out

# -----------------------------------------------------------------------------
# Job of one routed level
# -----------------------------------------------------------------------------
# $(1) level, $(2) job folder, $(3) netlist. The checker runs in the real
# folder with its inputs one level below, and only exit 0 passes.
define equiv_routed_job
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(3) $(2)/in/netlist.v
	cp -r $(SYNTH_DIR)/$(1)/stages $(2)/in/stages
	TMPDIR=/tmp $(SYNTH_EXE) ref --top $(1) \
	    $(addprefix --lib ,$(EQUIV_ROUTED_LIBS)) \
	    $(addprefix --blackbox ,$(filter-out -,$(subst $(comma), ,$(SYNTH_BOXES_$(1))))) \
	    $(addprefix --remove-port ,$(EQUIV_ROUTED_REMOVED)) \
	    --findings $(2)/in/findings.txt \
	    -o $(2)/in/reference.v $(addprefix $(SYNTH_DIR)/$(1)/rtl/,$(notdir $(RTL_$(1)))) \
	    > $(2)/reference.log 2>&1 \
	    || { tail -n 40 $(2)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_ROUTED_LIBS)))]"; \
	  echo "mode: replace"; \
	  grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt \
	      && echo "golden_x: dont_care" || echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))]"; \
	  echo "reset: {$(EQUIV_RESET_$(1))}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "constants: {$(EQUIV_ROUTED_CONSTANTS)}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_ROUTED_THREADS)"; \
	} > $(2)/job.yaml
endef

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
# $(1) level, $(2) job folder, $(3) netlist
define equiv_routed_prove
	$(call equiv_routed_job,$(1),$(2),$(3))
	cd $$(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	    || { tail -n 40 run.log; exit 1; }
	grep 'Verdict' $(2)/run.log
endef

# A netlist with a fault must end NOT EQUIVALENT (exit 1). No answer
# (exit 2) fails here as well.
define equiv_routed_refuse
	$(call equiv_routed_job,$(1),$(2),$(3))
	cd $$(realpath $(2)) && status=0 \
	    && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; } \
	    && echo "exit $$status" >> run.log && { grep 'Verdict' run.log || true; } \
	    && [ $$status -eq 1 ] || { echo "exit $$status, not 1"; tail -n 20 run.log; exit 1; }
endef
