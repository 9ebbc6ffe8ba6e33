# =============================================================================
# slvt_back.tcl
# SLVT cells with slack to spare back to LVT
# =============================================================================

# A setup repair with SLVT allowed swaps far beyond the failing cones.
# Cells whose outputs keep more than each threshold (ps) in hand go back
# to LVT, one round a threshold, so that a path that loses several of its
# SLVT cells at once keeps its slack.
proc lvt_where_slack_allows {thresholds} {
  foreach threshold $thresholds {
    set chosen {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_SL $master]} {
        continue
      }
      set worst 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
      }
      if {$worst > $threshold} {
        regsub {_SL$} $master {_L} lvt
        lappend chosen [$inst getName] $lvt
      }
    }
    foreach {name lvt} $chosen {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$lvt] 0]
    }
    puts "Back to LVT above $threshold ps: [expr {[llength $chosen] / 2}] cells"
    report_wns
    report_tns
  }
}
