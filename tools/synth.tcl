# =============================================================================
# synth.tcl
# gatesyn script for one level at the slow corner
# =============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR SDC BLACK_BOXES SOURCES..

lassign $argv top out sdc boxes
set sources [lrange $argv 4 end]
set reports [file join $out $top]
file mkdir $reports

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT and LVT only. SLVT is left to timing repair in layout, so its share
# starts at zero and is counted again on the placed design.
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {R L} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
# The macro library is in ns, so it comes last and leaves the units alone
lappend libraries $lib_dir/fakeram_256x128.lib

foreach library $libraries {
    read_liberty $library
}
set list [open [file join $reports libs.txt] w]
puts $list [join $libraries " "]
close $list

# DFFHQx4 has no scan twin. Scan flops come only from the scan swap after
# the floorplan, and the weak x1p and xp sizes are barred as in the
# platform.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Each constant output gets a tie cell of its own. The scan outputs are
# tied low until stitching, and a shared tie net would follow the port
# when the layout removes buffers, leaving its other loads undriven once
# the port is stitched.
set_tie_cells -per_port

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_thread_count 4

# Registers keep their names, polarity and count, so that the sign-off
# comparison with the RTL can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells are grouped by unit for the counts, and logic is still optimised
# across the unit borders.
set_keep_hierarchy -all -across

# The output queues and receive buffers are register arrays of several
# thousand bits by design.
set_memory_limit 65536

if {$boxes ne "-"} {
    foreach box [split $boxes ,] {
        read_rtl -blackbox $box
    }
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree is not charged to the ports.
set_layout_estimate -figures {latency 0 latency_growth 0}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize -stages [file join $reports stages]

report_results                     > [file join $reports results.txt]
report_cell_usage                  > [file join $reports cells.txt]
report_estimate -path_count 4      > [file join $reports estimate.txt]
report_checks -path_count 40       > [file join $reports paths.txt]
report_checks -path_count 400 -format end > [file join $reports endpoints.txt]
report_check_types -violators      > [file join $reports electrical.txt]

write_netlist -flat -paths [file join $out $top.v]
