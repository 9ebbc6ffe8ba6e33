# =============================================================================
# write_handoff.tcl
# Netlist and parasitics of a routed level for hand-off
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(RESULTS_DIR)/6_final.odb

file mkdir $::env(HANDOFF_DIR)
set design [[ord::get_db_block] getName]

# Netlist without fillers, taps or supply pins, as simulators and timers
# read it
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(HANDOFF_DIR)/$design.v

# One SPEF for each extraction corner of sign-off, named after it. ASAP7
# has a single rules file for all corners, so the three files hold the
# same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $::env(HANDOFF_DIR)/$design.$corner.spef
}
