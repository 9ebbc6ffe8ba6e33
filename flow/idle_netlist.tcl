# =============================================================================
# idle_netlist.tcl
# Simulation netlist of a placed or routed level
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  read_lef $lef
}

read_def $::env(DEF_IN)

# Taps, fill and decap carry no signal, so the simulator need not see them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
