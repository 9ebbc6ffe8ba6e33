# =============================================================================
# flat_timing.tcl
# Flat timing of the top with its four partitions
# =============================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set part     $::env(FLAT_PART)
set top      $::env(FLAT_TOP)
set out      $::env(FLAT_OUT)
set root     [file normalize [file join [file dirname [info script]] ..]]
set clocks   [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set mended   [expr {[info exists ::env(FLAT_LIBERTY)] ? $::env(FLAT_LIBERTY) : ""}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
file mkdir $out

# Settings of the timer's own, from the tools include
if {[info exists ::env(FLAT_TIMER_SETUP)]} { uplevel #0 $::env(FLAT_TIMER_SETUP) }

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# A mended copy in FLAT_LIBERTY stands in for the kit's file of the same name.
set stem [dict get {slow SS fast FF} $corner]
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set libraries {}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $groups {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${stem}_nldm_${date}
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
# Adders' arcs from their own outputs, which the timer drops, warn at every read
if {[llength [info commands suppress_msg]]} { suppress_msg 1212 }
foreach library $libraries {
    set copy [file join $mended [file tail $library]]
    if {$mended ne "" && [file exists $copy]} { set library $copy }
    read_liberty $library
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
read_verilog $part/layout/final.v
read_verilog $top/layout/final.v
# OpenROAD flattens the design unless asked to keep the modules, and the
# partitions' parasitics need their instances.
if {[llength [info commands ::ord::get_db]]} {
    link_design -hier alcyone_top
} else {
    link_design alcyone_top
}

set copies [lsort [lmap cell [get_cells -filter "ref_name == alcyone_part" *] { get_full_name $cell }]]
if {[llength $copies] != 4} { error "expected four copies of alcyone_part, found [llength $copies]: $copies" }

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A flat layout whose names hold a slash is extracted with another divider,
# which the reader must then be given.
proc read_parasitics {file args} {
    set divider /
    set head [open $file]
    regexp -line {^\*DIVIDER\s+(\S)} [read $head 4096] -> divider
    close $head
    if {$divider ne "/"} {
        if {![llength [info commands ::sta::set_path_divider]]} { error "$file: divider $divider, which this timer can't take" }
        sta::set_path_divider $divider
    }
    read_spef {*}$args $file
    if {$divider ne "/"} { sta::set_path_divider / }
}

# One extraction of the partition serves all four copies. A mirrored copy
# keeps every wire's length and layer, so its parasitics are the same.
read_parasitics $top/parasitics/$stem.spef
foreach copy $copies {
    read_parasitics $part/parasitics/$stem.spef -path $copy
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Without a clock tree the clocks stay ideal, and the port budgets are
# taken from the clock edge rather than from the mean register arrival.
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }

# The top's port budgets are set against the register nearest the mean
# clock arrival. In the top's own sign-off the partitions are macros and
# only the spine's registers count, so the copies' registers are hidden
# from that search while the SDC is read. Left in, they pull the mean
# later, into the partitions' deeper clock tree.
rename ::sta::all_registers ::sta::flat_every_register
proc ::sta::all_registers {args} {
    set pattern "^([join $::copies |])/"
    lmap object [::sta::flat_every_register {*}$args] {
        if {[regexp $pattern [get_full_name $object]]} continue
        set object
    }
}
rename ::all_registers {}
interp alias {} ::all_registers {} ::sta::all_registers

source $root/constraints/alcyone_top.$mode.sdc

interp alias {} ::all_registers {}
rename ::sta::all_registers {}
rename ::sta::flat_every_register ::sta::all_registers
namespace eval :: { namespace import ::sta::all_registers }

# The collar select of each partition comes from its own bist_mode input
# register, so the top's case value stops at that register. It is set
# again at the register's output, as the partition's mode SDC does.
set collar_select {func 1 bist 0}
if {[dict exists $collar_select $mode]} {
    foreach copy $copies {
        set_case_analysis [dict get $collar_select $mode] [get_pins "$copy/bist_mode_q\$_DFF_P_/QN"]
    }
}

if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# -----------------------------------------------------------------------------
# Parasitic annotation
# -----------------------------------------------------------------------------
# Each driver that has no parasitics, or only some, is listed with its kind:
# tie (a constant), open (no net or no load), clock, or other. Loads listed
# under a driver are indented further and are not counted.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set listing [open $out/annotation.rpt]
set kinds [open $out/unannotated.rpt w]
foreach line [split [read $listing] \n] {
    if {![regexp {^ \S} $line]} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$name in $sources} {
        set kind clock
    } elseif {![llength $pin]} {
        set kind [expr {[llength [get_ports -quiet $name]] ? "other" : "unknown"}]
    } elseif {[llength [get_property $pin clocks]]} {
        set kind clock
    } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set kind tie
    } elseif {![llength [set net [get_nets -quiet -of_objects $pin]]]} {
        set kind open
    } elseif {[llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]} {
        set kind open
    } else {
        set kind other
    }
    puts $kinds "$kind $name"
}
close $listing
close $kinds

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set digits 2
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits $digits > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits $digits > $out/hold.rpt

# Worst slack at the register inputs of each copy
set listing [open $out/copies.rpt w]
close $listing
foreach copy $copies {
    set ends [get_pins -quiet [list $copy/*/D $copy/*/SI]]
    set listing [open $out/copies.rpt a]
    puts $listing "copy $copy [llength $ends]"
    close $listing
    foreach side {max min} {
        report_checks -path_delay $side -to $ends -format end -group_path_count 1 -digits $digits >> $out/copies.rpt
    }
}

set summary [open $out/summary.rpt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "clocks $clocks"
puts $summary "copies $copies"
close $summary
foreach side {-max -min} {
    report_worst_slack $side -digits $digits >> $out/summary.rpt
    report_tns $side -digits $digits >> $out/summary.rpt
}
set summary [open $out/summary.rpt a]
puts $summary "complete"
close $summary
