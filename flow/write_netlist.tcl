# =============================================================================
# write_netlist.tcl
# Routed netlist of a level without physical cells
# =============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
