# =============================================================================
# save_image.tcl
# Picture of a placed or routed level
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

# Cells and macros alone, with IMAGE_VIEW=grid the straps above M4, with
# IMAGE_VIEW=density the placement density, which stays readable where
# cells are smaller than a pixel, and with IMAGE_VIEW=routing the signal
# and clock wires
set options {}
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "cells"}]
set hidden {Nets/Signal Nets/Clock Misc/Instances/Names Misc/Instances/Pins}
if {$view eq "routing"} {
  set hidden {Misc/Instances/Names Misc/Instances/Pins Nets/Power Nets/Ground}
} elseif {$view eq "grid"} {
  lappend hidden Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/V1 Layers/V2 Layers/V3 Layers/V4
} else {
  lappend hidden Nets/Power Nets/Ground
}
if {$view eq "density"} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# About 900 pixels tall
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / 900.0}] {*}$options $::env(IMAGE_OUT)
