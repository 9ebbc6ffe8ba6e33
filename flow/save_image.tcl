# =============================================================================
# save_image.tcl
# Picture of a placed level
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF_IN)

# Cells and macros alone, wires and pin shapes off
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_OUT)
