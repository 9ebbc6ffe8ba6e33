# =============================================================================
# handoff_timing.tcl
# Top timed from its hand-off files alone
# =============================================================================

set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set handoff  $::env(HANDOFF_DIR)
set out      $::env(HANDOFF_OUT)
set mended   [expr {[info exists ::env(HANDOFF_LIBERTY)] ? $::env(HANDOFF_LIBERTY) : ""}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set part     $handoff/alcyone_part
set top      $handoff/alcyone_top
file mkdir $out

# Settings of the timer's own, from the tools include
if {[info exists ::env(HANDOFF_TIMER_SETUP)]} { uplevel #0 $::env(HANDOFF_TIMER_SETUP) }

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# One corner only. A mended copy in HANDOFF_LIBERTY stands in for the kit's
# SEQ file of the same name.
set view [dict get {SS slow FF fast TT typical} $corner]
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set libraries {}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $groups {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
lappend libraries $part/alcyone_part_$view.lib

# Adders' arcs from their own outputs, which the timer drops, warn at every read
if {[llength [info commands suppress_msg]]} { suppress_msg 1212 }
set read {}
foreach library $libraries {
    set copy [file join $mended [file tail $library]]
    if {$mended ne "" && [file exists $copy]} { set library $copy }
    read_liberty $library
    lappend read $library
}

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------
# OpenROAD links a design only on a technology, and knows the partition
# copies as blocks only by their LEF. The SDC's port budgets count from the
# mean clock arrival of the spine's registers and leave blocks out of it.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $part/alcyone_part.lef

read_verilog $top/alcyone_top.v
link_design alcyone_top

set copies [lsort [lmap cell [get_cells -filter "ref_name == alcyone_part" *] { get_full_name $cell }]]
if {[llength $copies] != 4} { error "expected four copies of alcyone_part, found [llength $copies]: $copies" }

set spef $top/alcyone_top.$corner.spef
set divider /
set head [open $spef]
regexp -line {^\*DIVIDER\s+(\S)} [read $head 4096] -> divider
close $head
if {$divider ne "/"} { sta::set_path_divider $divider }
read_spef $spef
if {$divider ne "/"} { sta::set_path_divider / }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The mode file is read from the hand-off folder with the driving cells it
# sets, as sign-off reads it. The views were written without them.
set ::clock_tree_built 1
source $top/alcyone_top.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Each driver without parasitics is listed as open (no load on its net) or
# loaded.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set listing [open $out/annotation.rpt]
set kinds [open $out/unannotated.rpt w]
foreach line [split [read $listing] \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set loads 1
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {[llength $net]} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net]]
        }
    }
    puts $kinds "[expr {$loads ? "loaded" : "open"}] $name"
}
close $listing
close $kinds

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 > $out/hold.rpt

set summary [open $out/summary.rpt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "liberty [join $read { }]"
puts $summary "netlist $top/alcyone_top.v"
puts $summary "spef $spef"
puts $summary "copies $copies"
close $summary
foreach side {-max -min} {
    report_worst_slack $side -digits 3 >> $out/summary.rpt
    report_tns $side -digits 3 >> $out/summary.rpt
}
set summary [open $out/summary.rpt a]
puts $summary "complete"
close $summary
