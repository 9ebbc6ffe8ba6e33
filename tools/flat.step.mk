# =============================================================================
# flat.step.mk
# Timer and layout tool of flat timing
# =============================================================================

# laypnr times the flat design in under a minute a session, where sta took
# over ten. It reads the SPEF of each partition copy with read_spef -path
# once link_design -hier has kept the modules.
FLAT_TIMER       ?= $(OPENROAD_EXE) -no_init -exit -threads $(FLAT_THREADS)
FLAT_LAYOUT_TOOL ?= $(OPENROAD_EXE) -no_init -exit -threads $(FLAT_THREADS)
