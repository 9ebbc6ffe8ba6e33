# =============================================================================
# eco_route.tcl
# Timing ECO on the routed database with extracted wires
# =============================================================================

# Repair after the global route reads hold up to about 28 ps better than
# extraction after detailed routing does (partition run 9, SRAM write data
# and input registers at FF). This round repairs on extracted wires, then
# routes again only the nets whose cells were added, resized or moved.
set platform $::env(PLATFORM_DIR)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The timer reads the extraction through a SPEF file.
proc eco_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
  puts "ECO $label: setup [format %.2f [sta::worst_slack -max]] ps, hold [format %.2f [sta::worst_slack -min]] ps"
}
eco_slack "before"

# -----------------------------------------------------------------------------
# Snapshot of the cells
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
array unset ::eco_before
foreach inst [$block getInsts] {
  set ::eco_before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The setup margin stands for the sign-off extraction, which read the
# top's port paths about 16 ps slower than this one (top sign-off run 1).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
source [file join [file dirname [info script]] port_buffers.tcl]
set timing_repair [expr {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN) || [sta::worst_slack -max] < $setup_margin}]
set port_buffers_missing [port_buffers_missing]
puts "ECO: timing repair $timing_repair, ports without a buffer $port_buffers_missing"
if {$timing_repair || $port_buffers_missing > 0} {
  global_route -start_incremental
  if {$timing_repair} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
    if {[sta::worst_slack -max] < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -verbose
    }
  }
  # After the repair, which may take out a port buffer
  ensure_port_buffers
  detailed_placement

  # Wires of every net on a new, resized or moved cell are taken out, so
  # that the router lays them afresh.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[info exists ::eco_before($name)] && $::eco_before($name) eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets taken out for routing again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  eco_slack "after"
}
