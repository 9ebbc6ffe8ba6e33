# =============================================================================
# port_buffers.tcl
# A buffer at every switching port
# =============================================================================

# The placement stage buffers every port, but timing repair may take such
# a buffer out again (partition routing run 12 lost those of scan_out[4],
# [5] and [11]), and an input whose only loads are asynchronous set pins
# got none (the top's ring_rst_n). Sign-off asks for a buffer between each
# switching port and the logic. This procedure puts one back where it is
# missing and returns the new instances. Clock sources, ports with no
# driver or load, and constant outputs are left alone. The caller
# legalizes the new cells.

# Buffers, hold buffers and inverters all stand between a port and the
# logic; sign-off passed each kind on the ports of routing run 12.
proc port_buffer_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc port_buffer_clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Ports that need a buffer, each as {bterm io net loads}
proc port_buffer_candidates {} {
  set block [ord::get_db_block]
  set clock_ports [port_buffer_clock_ports]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getName] in $clock_ports} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        lappend loads $iterm
      }
    }
    set io [$bterm getIoType]
    if {$io eq "OUTPUT"} {
      if {[llength $drivers] != 1} {
        continue
      }
      set driver [[lindex $drivers 0] getInst]
      if {[port_buffer_is_buffer $driver] || [regexp {^TIE} [[$driver getMaster] getName]]} {
        continue
      }
    } elseif {$io eq "INPUT"} {
      if {[llength $loads] == 0} {
        continue
      }
      set all_buffers 1
      foreach iterm $loads {
        if {![port_buffer_is_buffer [$iterm getInst]]} {
          set all_buffers 0
        }
      }
      if {$all_buffers} {
        continue
      }
    } else {
      continue
    }
    lappend found [list $bterm $io $net $loads]
  }
  return $found
}

proc port_buffers_missing {} {
  set found [port_buffer_candidates]
  foreach item $found {
    puts "port without a buffer: [[lindex $item 0] getName]"
  }
  return [llength $found]
}

proc ensure_port_buffers {{cell BUFx2_ASAP7_75t_L}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "port_buffers: no master $cell"
  }
  set added {}
  set index 0
  foreach item [port_buffer_candidates] {
    lassign $item bterm io net loads
    set name [$bterm getName]

    # A name that no other instance or net has
    while {[$block findInst "port_buffer_$index"] ne "NULL" || [$block findNet "port_buffer_net_$index"] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master "port_buffer_$index"]
    set inner [odb::dbNet_create $block "port_buffer_net_$index"]
    $inner setSigType SIGNAL
    if {$io eq "OUTPUT"} {
      # The logic keeps the old net; the port moves to the buffer's output.
      $bterm disconnect
      $bterm connect $inner
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      # The port keeps its net; the loads move behind the buffer.
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    }
    # Placed at the port's pin, clamped into the core; the caller's
    # legalization moves it onto a row.
    set core [$block getCoreArea]
    set box  [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "port buffer [$inst getName] ($cell) on $io port $name"
    lappend added $inst
    incr index
  }
  puts "port buffers added: [llength $added]"
  return $added
}
