# =============================================================================
# scan.step.mk
# Router and simulator commands of the scan checks
# =============================================================================

SCAN_THREADS ?= 2

# Netlist of a level from its DEF, written by the router's shell.
# $(1) DEF, $(2) netlist, $(3) LEF files beyond the kit's
define scan_netlist
	printf '%s\n' $(foreach lef,$(SCAN_KIT_LEFS) $(3),'read_lef $(lef)') \
	    'read_def $(1)' 'write_verilog $(2)' > $(2).tcl
	$(OPENROAD_EXE) -exit -no_init -threads $(SCAN_THREADS) $(2).tcl > $(2).log 2>&1 \
	    || { tail -n 20 $(2).log; exit 1; }
endef

# Shift testbench on the gate-level netlists, four-state from X, without
# timing. $(1) sources, $(2) log
define scan_simulate
	$(SIM_EXE) sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    --top scan_shift_tb $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef
