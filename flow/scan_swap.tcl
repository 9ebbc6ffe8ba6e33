# =============================================================================
# scan_swap.tcl
# Swap plain flops for their scan twins
# =============================================================================

# Each DFFHQNxN becomes SDFHxN of the same threshold flavour, under the
# same name, keeping D, CLK and QN. The database refuses a master with
# more pins, so the flop is created again. SE goes to the scan enable
# port now, and SI is joined when the chains are stitched after global
# placement. Other sequential cells (the reset synchronizers'
# asynchronous flops, clock gates) stay out of the chains.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# A pattern in SCAN_EXCLUDE keeps matching flops out by name as well.
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "^$"}]

set flops {}
set skipped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} $master_name] && ![regexp $exclude [$inst getName]]} {
    lappend flops $inst
  } elseif {[$master isCore] && [$master isSequential]} {
    dict incr skipped $master_name
  }
}

foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour
  set twin [$db findMaster "SDFHx${size}_ASAP7_75t_${flavour}"]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
}

puts "Scan swap: [llength $flops] flops"
dict for {master count} $skipped {
  puts "Scan swap: $count $master left out"
}
