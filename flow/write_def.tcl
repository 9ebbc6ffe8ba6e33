# =============================================================================
# write_def.tcl
# DEF of a saved stage for the open tools
# =============================================================================

set stage [expr {[info exists ::env(DEF_STAGE)] ? $::env(DEF_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(DEF_OUT)
