# =============================================================================
# pdn_post_part.tcl
# Partition steps after the grid is built: supply pins, then the vias
# onto the SRAMs' supply pins
# =============================================================================

source [file join [file dirname [info script]] pdn_pins.tcl]
source [file join [file dirname [info script]] pdn_sram_vias.tcl]
