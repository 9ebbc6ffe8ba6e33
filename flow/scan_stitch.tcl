# =============================================================================
# scan_stitch.tcl
# Stitch scan chains by location after global placement
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# -----------------------------------------------------------------------------
# Clock root of each scan flop
# -----------------------------------------------------------------------------
# A clock net is followed back through buffers, inverters and clock gates
# to the port that drives it.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set through [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ($through eq "" || [[$iterm getMTerm] getName] eq $through)} {
          if {[$iterm getNet] ne "NULL"} {
            set root [clock_root [$iterm getNet]]
          }
          break
        }
      }
    }
  }
  set clock_roots($key) $root
  return $root
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch -- $root {
    clk      { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default  { error "scan flop [$inst getName] has clock root '$root'" }
  }
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Bands of about 10 um from south to north, read west to east and back, so
# that consecutive flops are neighbours and each chain is one compact strip.
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]

proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set core_order [serpentine $core_flops $band_height]
set ring_order [serpentine $ring_flops $band_height]

# A chain never ends on a synchronizer's first stage, which can be
# metastable at capture.
proc move_first_stage_off_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match *stage_first* [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i == $last} {
    return $order
  }
  set tail [lindex $order $i]
  return [linsert [lreplace $order $i $i] end $tail]
}

# With SCAN_PIN_EDGE = west, each chain runs east along the south half of
# its strip and back along the north half, so that both of its ends lie at
# the pin edge. Ends deep inside the partition cost up to 320 ps to the
# scan outputs, which missed the top's port budget (top run 9).
proc u_turn {chain} {
  set keyed {}
  foreach inst $chain {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set heights [lsort -integer [lmap entry $keyed {lindex $entry 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set out {}
  set back {}
  foreach entry $keyed {
    if {[lindex $entry 1] < $middle} {
      lappend out $entry
    } else {
      lappend back $entry
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $out] {
    lappend ordered [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 0 $back] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
set u_turns [expr {[info exists ::env(SCAN_PIN_EDGE)] && $::env(SCAN_PIN_EDGE) eq "west"}]

# -----------------------------------------------------------------------------
# Cut into balanced chains
# -----------------------------------------------------------------------------
# The ring-domain flops form the tail of the last chain, so that chain
# takes fewer core flops and every chain ends up within one flop of the
# others.
set total  [expr {[llength $core_order] + [llength $ring_order]}]
set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {($total * ($c + 1)) / $chain_count - ($total * $c) / $chain_count}]
  if {$c == $chain_count - 1} {
    set chain [lrange $core_order $start end]
  } else {
    set chain [lrange $core_order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  if {$u_turns} {
    set chain [u_turn $chain]
  }
  lappend chains $chain
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Port buffers may already stand between a scan port and its net: the
# chain then starts at the input buffer's output and ends at the output
# buffer's input. The tie cell that held a scan output low is removed.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc buffer_beside {net side} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  if {($side eq "in" && [$iterm isInputSignal]) || ($side eq "out" && [$iterm isOutputSignal])} {
    return $inst
  }
  return NULL
}

proc chain_source {name} {
  set net [port_net $name]
  set buffer [buffer_beside $net in]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

proc chain_sink {name} {
  set net [port_net $name]
  set buffer [buffer_beside $net out]
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    return [list $input $net]
  }
  return [list [[ord::get_db_block] findBTerm $name] $net]
}

proc drop_ties {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
set map [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $map [format "%-6s %-6s %s" chain index instance]

for {set c 0} {$c < $chain_count} {incr c} {
  set port [expr {$first_chain + $c}]
  set chain [move_first_stage_off_end [lindex $chains $c]]
  set previous [chain_source "scan_in\[$port\]"]
  set index 0

  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $map [format "%-6d %-6d %s" $port $index [$inst getName]]
    incr index
  }

  # Lockup latch ahead of the ring-domain tail, transparent while the
  # core clock is low, so the ring flop takes the core flop's old value
  # whatever the skew between the two trees.
  if {$c == $chain_count - 1 && [llength $ring_order] > 0} {
    set last_core [lindex $chain end]
    set first_ring [lindex $ring_order 0]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$port"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
    set previous [output_net $latch Q]
    lassign [$first_ring getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts $map [format "%-6d %-6d %s" $port $index [$latch getName]]
    incr index
    foreach inst [move_first_stage_off_end $ring_order] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      puts $map [format "%-6d %-6d %s" $port $index [$inst getName]]
      incr index
    }
  }

  lassign [chain_sink "scan_out\[$port\]"] sink old_net
  drop_ties $old_net
  $sink disconnect
  $sink connect $previous
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  puts "Scan chain $port: $index cells"
}
close $map

# The lockup latches are new since the grid was built.
global_connect
