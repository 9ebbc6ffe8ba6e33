# =============================================================================
# write_views.tcl
# Abstract and timing view of a level, one corner
# =============================================================================

# One corner is loaded per session: with several, every view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set speed    [dict get {slow SS fast FF typical TT} $corner]

foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_${speed}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
set design [expr {[info exists ::env(VIEW_DESIGN)] ? $::env(VIEW_DESIGN) : "alcyone_part"}]

# A top reads its partition's view of the same corner (VIEW_BLOCK_DIR).
if {[info exists ::env(VIEW_BLOCK_DIR)]} {
  read_liberty $::env(VIEW_BLOCK_DIR)/alcyone_part_$corner.lib
}
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# The SDC is read with SDC_FOR_VIEWS set, which leaves out the input
# driving cells, because the view would count the driver into every arc.
# Behind a built tree the port budgets count from the mean clock arrival,
# and the routed wires are extracted.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(VIEW_DIR)/$design.$corner.spef
  file mkdir $::env(VIEW_DIR)
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
