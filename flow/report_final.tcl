# =============================================================================
# report_final.tcl
# Slack of a routed level in one mode and corner
# =============================================================================

# One corner a session, as sign-off times it. REPORT_CORNER is SS or FF,
# REPORT_SDC the mode's SDC.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set speed    $::env(REPORT_CORNER)
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_${speed}_nldm_*.lib*] {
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
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
# The timer reads the extraction through a SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join [pwd] report_final.[pid].spef]
write_spef $spef
read_spef $spef
file delete $spef

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay max -format end -group_path_count 30
report_checks -path_delay min -format end -group_path_count 30
report_check_types -max_slew -max_capacitance -max_fanout -violators
