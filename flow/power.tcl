# =============================================================================
# power.tcl
# Placement-stage power estimate of one level
# =============================================================================

# Typical corner, as the grid's drop is judged. Activity is the SDC's, or
# the timer's defaults where it sets none.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*] {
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
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_power
report_power -instances [get_cells -hierarchical -filter "is_memory == true || ref_name =~ alcyone_part*"]
