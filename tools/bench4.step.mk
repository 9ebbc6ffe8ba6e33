# =============================================================================
# bench4.step.mk
# Top testbench in poppy, four-state
# =============================================================================

# The kit's models stand in for the clock gate and collar cells, as in the
# reset test. One build a run: poppy compiles and runs at once, and keeps
# its work in the cache folder between runs.
# $(1): RTL files, $(2): run name, $(3): log, $(4): cache folder. The bench's
# top and each module of BENCH4_CHECKS are roots.
bench4_sim = $(SIM_EXE) sim --threads 2 --build-threads 2 --cache $(4) $(1) \
    -v $(RESET_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    -v $(RESET_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
    -v $(RESET_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $(BENCH4_FILES) $(addprefix --top ,$(BENCH4_TOP) $(BENCH4_CHECKS)) +test=$(2) +period_ns=0.851 > $(3) 2>&1 \
    && ! grep -q -e 'ProcAssertFail' -e ': error:' $(3)
