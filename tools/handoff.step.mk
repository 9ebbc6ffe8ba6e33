# =============================================================================
# handoff.step.mk
# Timer of the hand-off timing check
# =============================================================================

# laypnr reads the abstracts and the hand-off netlist and times the top in
# about five seconds a session. set_joint_inputs 0 keeps it from taking a
# gate's inputs to switch together, as flat timing does.
HANDOFF_TIMER       ?= $(OPENROAD_EXE) -no_init -exit -threads $(HANDOFF_TIMING_THREADS)
HANDOFF_TIMER_SETUP ?= set_joint_inputs 0
