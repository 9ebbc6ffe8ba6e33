# =============================================================================
# pdn_top_pins.tcl
# Top supply pins on M9 alone, after the grid is built
# =============================================================================

# The grid also marks rail and M8 ends at the die edge as pin shapes. The
# top is fed from the bumps over its M9 straps alone, so only those stay.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          odb::dbBox_destroy $box
        }
      }
      if {[llength [$bpin getBoxes]] == 0} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
