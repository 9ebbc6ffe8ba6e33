# =============================================================================
# reset.step.mk
# Four-state reset simulation with poppy
# =============================================================================

RESET_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell

# Clock gates and collar muxes are kit cells, taken from the kit's models.
# poppy exits 1 on a failed assertion or $fatal; the grep also catches an
# assertion report that did not change the exit code.
# $(1): RTL files, $(2): log
reset_sim = $(SIM_EXE) sim --threads 2 --build-threads 2 $(1) -f tests/reset/reset.f \
    -v $(RESET_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    -v $(RESET_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
    -v $(RESET_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    --top tb > $(2) 2>&1 \
    && ! grep -q -e 'ProcAssertFail' -e ': error:' $(2)
