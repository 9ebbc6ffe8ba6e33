# =============================================================================
# route_nets.tcl
# Unrouted nets and open supply pins of a level
# =============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Signal nets
# A net with fewer than two terminals has nothing to route, and the
# supplies are drawn by the grid, not by the router.
set unrouted {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {[$net isSpecial] || $type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# Supply pins of cells and macros
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set report [open $::env(NETS_REPORT) w]
puts $report "design           [$block getName]"
puts $report "unrouted_nets    [llength $unrouted]"
puts $report "open_supply_pins [llength $open_supply]"
foreach name [lrange $unrouted 0 19] {
  puts $report "unrouted         $name"
}
foreach name [lrange $open_supply 0 19] {
  puts $report "open_supply      $name"
}
close $report
