# =============================================================================
# repair_timing.tcl
# Setup repair after design repair, before legalization
# =============================================================================

# Functional view, as in the path report: shift held off and the scan
# paths left out, because shift mode times them at 10 ns. These settings
# live only in this session and are not written with the database.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set_false_path -to $scan_inputs
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
set blocks [get_cells -hierarchical -filter "ref_name == alcyone_part"]
if {[llength $blocks] > 0} {
  set_false_path -through [get_pins -of_objects $blocks -filter "name =~ scan_*"]
}

source [file join [file dirname [info script]] slvt_back.tcl]

# DFFHQx4 has no scan twin. SLVT is barred from the first pass, although
# its threshold swaps still bring in a few such cells.
set slvt_cells [get_lib_cells -quiet */*_ASAP7_75t_SL]
set_dont_use [get_lib_cells */DFFHQx4_ASAP7_75t_*]
set_dont_use $slvt_cells
set_opt_config -copy_registers off
estimate_parasitics -placement

report_wns
report_tns

# -----------------------------------------------------------------------------
# RVT and LVT
# -----------------------------------------------------------------------------
# Area is cheap against slack here: the placed utilization is about 65%
# against a 72% limit.
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 0 -max_passes 200 -repair_tns 100 -verbose

report_wns
report_tns

# -----------------------------------------------------------------------------
# SLVT on the paths that still fail
# -----------------------------------------------------------------------------
# The repair sizes every cell together and takes SLVT far beyond the
# failing cones (30% of the cells on the partition). Cells whose paths keep
# over 150 ps in hand are then put back to LVT, in two rounds so that a
# path losing several of its SLVT cells at once keeps its slack. A lower
# threshold broke paths that met (120 ps gave -37 ps).
if {[llength $slvt_cells] > 0 && [sta::worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin 0 -max_passes 200 -repair_tns 100 -verbose
  set_dont_use $slvt_cells
  report_wns
  report_tns

  lvt_where_slack_allows {200 150}
}

set slvt_count 0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
puts "SLVT cells: $slvt_count of $cell_count"
