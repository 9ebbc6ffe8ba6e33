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

# Scan testbench on the gate-level netlists, four-state from X, without
# timing. $(1) sources, $(2) log, $(3) testbench top (scan_shift_tb if empty)
define scan_simulate
	$(SIM_EXE) sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    --top $(or $(3),scan_shift_tb) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# The same on a netlist copy with a fault, which the testbench must fail.
# The exit status goes to $(2).status, for the rule to judge with the log.
define scan_simulate_fault
	$(SIM_EXE) sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    --top $(3) $(1) > $(2) 2>&1 && echo 0 > $(2).status || echo $$? > $(2).status
endef
