# =============================================================================
# reset_gate.step.mk
# Gate-level reset simulation with poppy
# =============================================================================

# Start states by name. The kit's flops store their QN output, so a flop
# that holds 1 starts with its table at 0. A name without an entry here
# runs from X, which the start check of the testbench fails on purpose.
RESET_GATE_SEED        ?= 1175
reset_gate_start_ones   = -initreg 0
reset_gate_start_zeros  = -initreg 1
reset_gate_start_random = -initreg random:$(RESET_GATE_SEED)

# poppy exits 1 on $fatal or a failed assertion. The grep also catches an
# assertion report that did not change the exit code.
# $(1): start state, $(2): sources, $(3): log
reset_gate_sim = $(SIM_EXE) sim -nospecify --threads 2 --build-threads 2 \
    $(reset_gate_start_$(1)) $(2) --top reset_gate_tb > $(3) 2>&1 \
    && ! grep -q -e 'ProcAssertFail' -e ': error:' $(3)
