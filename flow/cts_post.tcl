# =============================================================================
# cts_post.tcl
# SRAMs onto the register tree, then timing repair
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# Each SRAM joins the leaf net of its clock whose driver lies nearest to its
# clock pin. Leaf nets are found by walking the buffers and inverters of the
# tree from the net that the pin left.
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

set block [ord::get_db_block]
foreach {inst_name net_name} $::sram_clock_pins {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name found for $inst_name"
  }
  $iterm connect $best
  puts "SRAM $inst_name on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# The SDC is read again with the tree in place, so that port budgets count
# from the mean clock arrival. SDC_FILE is unset by this stage.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min

repair_timing_helper
detailed_placement

# SLVT on the setup paths that still fail
set slvt_cells [get_lib_cells -quiet */*_ASAP7_75t_SL]
if {[llength $slvt_cells] > 0 && [sta::worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin 0 -max_passes 100 -verbose
  set_dont_use $slvt_cells
  report_wns
  report_tns

  # Routing run 15 left 28.4% SLVT here, over the 28% limit, from one
  # threshold swap of 76,314 cells
  source [file join [file dirname [info script]] slvt_back.tcl]
  lvt_where_slack_allows {200 150}
  detailed_placement
}

# Port buffers that the repair took out are put back
source [file join [file dirname [info script]] port_buffers.tcl]
if {[llength [ensure_port_buffers]] > 0} {
  detailed_placement
}

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
