# =============================================================================
# pdn_pins.tcl
# Supply pins on one layer, after the grid is built
# =============================================================================

# The grid also marks rail ends at the die edge as pin shapes. A level is
# fed over its top straps alone (M6 in a partition, M9 at the top), so
# only the shapes on SUPPLY_PIN_LAYER stay.
set block [ord::get_db_block]
set pin_layer $::env(SUPPLY_PIN_LAYER)
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer} {
          odb::dbBox_destroy $box
        }
      }
      if {[llength [$bpin getBoxes]] == 0} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
