# =============================================================================
# report_paths.tcl
# Worst paths of a placed level at the slow corner
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach library $::env(EXTRA_LIBS) {
    read_liberty $library
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Functional view: shift off, as the functional mode holds it. Scan paths
# are left out here, because shift mode times them at 10 ns.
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

report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay max -format end -group_path_count 40

# Factor store read path
set read_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "direction == output"]
if {[llength $read_pins] > 0} {
  report_checks -path_delay max -through $read_pins -group_path_count 3
}

# Worst slack and failing endpoints by unit, two levels of hierarchy deep
array set unit_worst {}
array set unit_count {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [get_property $path endpoint]]
  set unit [join [lrange [split $name .] 0 1] .]
  if {[string first / $unit] >= 0 || [llength [split $name .]] < 3} {
    set unit [lindex [split $name ./] 0]
  }
  set slack [get_property $path slack]
  if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
    set unit_worst($unit) $slack
  }
  incr unit_count($unit)
}
puts "Unit worst slack (ps) and failing endpoints"
foreach unit [lsort [array names unit_worst]] {
  puts [format "  %-60s %9.1f %7d" $unit $unit_worst($unit) $unit_count($unit)]
}
