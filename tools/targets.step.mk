# =============================================================================
# targets.step.mk
# Simulator, timer and layout tool of the idle power check
# =============================================================================

# Poppy runs the workload on the routed netlists of both levels (about
# 940,000 cells) in 1.5 GB, in 8 to 35 minutes as the machine is loaded. A
# Verilator build of the same netlists was stopped by the out-of-memory
# killer of this machine.
POWER_SIM ?= $(SIM_EXE) sim --threads 2 --top power_window -f

# laypnr writes the netlist of a DEF, and reads the VCDs and reports power
# with the same script as sta. flow/idle_power.tcl links with -hier there,
# so that each partition copy takes its own parasitics.
POWER_TIMER       ?= $(OPENROAD_EXE) -no_init -exit -threads 2
POWER_LAYOUT_TOOL ?= $(OPENROAD_EXE) -no_init -exit -threads 2
