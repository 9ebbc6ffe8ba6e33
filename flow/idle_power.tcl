# =============================================================================
# idle_power.tcl
# Top power in each workload window from its VCD
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach liberty $::env(POWER_LIBS) {
  read_liberty $liberty
}

# No view of the partition is read, so its four copies link to its netlist.
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
# The layout tool keeps the modules only when asked, and the parasitics of
# each partition copy need them.
if {[namespace exists ::ord]} {
  link_design -hier alcyone_top
} else {
  link_design alcyone_top
}

read_sdc $::env(POWER_SDC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_PART_SPEF) ne ""} {
  foreach partition [get_cells -filter "ref_name == alcyone_part" *] {
    read_spef -path [get_full_name $partition] $::env(POWER_PART_SPEF)
  }
}

# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------
foreach window $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_DIR)/$window.vcd
  report_activity_annotation
  report_power > $::env(POWER_DIR)/$window.power.rpt
  report_power
}
