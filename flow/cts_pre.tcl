# =============================================================================
# cts_pre.tcl
# Clock wire model and SRAM clock pins off the tree
# =============================================================================

# Clock wires run on M5, whose resistance is far below the platform's
# default estimate for clock nets.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the registers and costs hold buffers. Their clock pins are
# taken off the net here and hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [$inst getName] [$net getName]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [expr {[llength $::sram_clock_pins] / 2}]"
