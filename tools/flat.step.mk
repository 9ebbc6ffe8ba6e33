# =============================================================================
# flat.step.mk
# Timer and layout tool of flat timing
# =============================================================================

# laypnr times the flat design in under a minute a session, where sta took
# over ten. It reads the SPEF of each partition copy with read_spef -path
# once link_design -hier has kept the modules.
FLAT_TIMER       ?= $(OPENROAD_EXE) -no_init -exit -threads $(FLAT_THREADS)
FLAT_LAYOUT_TOOL ?= $(OPENROAD_EXE) -no_init -exit -threads $(FLAT_THREADS)

# laypnr times the inputs of a gate that carry one signal as switching
# together, which sign-off's OpenSTA does not: on a routed partition path
# through six adders that cost 36 ps (-9.41 against 26.91 ps). With
# set_joint_inputs 0 it read 26.82 ps there, and 15.24 against 15.30 ps
# for the worst setup slack of the partition.
FLAT_TIMER_SETUP ?= set_joint_inputs 0
