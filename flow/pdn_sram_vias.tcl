# =============================================================================
# pdn_sram_vias.tcl
# Trim the grid's vias onto the SRAMs' supply pins, after the grid is built
# =============================================================================

# The grid joins each SRAM's M4 supply pins (0.096 um tall) to the M5
# straps with vias whose M4 pad fills the whole crossing, 0.096 um tall.
# Over an SRAM, which has no layout of its own, such a pad stands alone in
# the GDS that a higher level merges, and a height of four times M4's
# minimum width breaks DRC rule M4.W.3 (an even multiple). Each such via
# is replaced by a copy whose M4 pad ends at its outermost cuts, the
# enclosure that the kit's via rule M5_M4widePWR0p864 gives (zero).
#
# The SRAM's signal pins lie at its west edge, 0.024 um wide, and its
# supply pins begin 0.048 um from that edge. A via pad that begins within
# 0.064 um of the edge stands 0.024 um from a routed signal pin's wire
# end, which breaks M4.S.2 (0.040 um). Those vias are removed: each
# supply pin keeps its other crossings.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set m4     [$tech findLayer M4]
set pin_h  [expr {round(0.096 * $dbu)}]
set keep_w [expr {round(0.064 * $dbu)}]

# SRAM outlines, and the west edge of each (the pins' side in every
# orientation that the floorplan uses: R0 and MX)
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  if {[$inst getOrient] ni {R0 MX}} {
    error "pdn_sram_vias.tcl: [$inst getName] has orientation [$inst getOrient]; only R0 and MX keep the pins on the west edge"
  }
  set box [$inst getBBox]
  lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The trimmed copy of a via, made once
set trimmed [dict create]
proc sram_via_trimmed {block via m4 trimmed_var} {
  upvar $trimmed_var trimmed
  set name [$via getName]
  if {[dict exists $trimmed $name]} {
    return [dict get $trimmed $name]
  }
  # Rows of cuts bound the M4 pad in y.
  set cut_lo {}
  set cut_hi {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT" && [$layer getName] eq "V4"} {
      if {$cut_lo eq "" || [$box yMin] < $cut_lo} { set cut_lo [$box yMin] }
      if {$cut_hi eq "" || [$box yMax] > $cut_hi} { set cut_hi [$box yMax] }
    }
  }
  if {$cut_lo eq ""} {
    error "pdn_sram_vias.tcl: via $name has no V4 cut"
  }
  set copy [odb::dbVia_create $block ${name}_sram]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$layer eq $m4} {
      set y0 [expr {max($y0, $cut_lo)}]
      set y1 [expr {min($y1, $cut_hi)}]
    }
    odb::dbBox_create $copy $layer [$box xMin] $y0 [$box xMax] $y1
  }
  dict set trimmed $name $copy
  return $copy
}

set n_trimmed 0
set n_removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"} {
        lappend vias $sbox
      }
    }
    foreach sbox $vias {
      set via [$sbox getBlockVia]
      # The via's M4 pad, placed
      set pad {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m4} { set pad $box }
      }
      if {$pad eq "" || [$pad getDY] != $pin_h} continue
      lassign [$sbox getViaXY] x y
      set px0 [expr {$x + [$pad xMin]}]
      set px1 [expr {$x + [$pad xMax]}]
      set py0 [expr {$y + [$pad yMin]}]
      set py1 [expr {$y + [$pad yMax]}]
      set over {}
      foreach s $srams {
        lassign $s sx0 sy0 sx1 sy1
        if {$px0 >= $sx0 && $px1 <= $sx1 && $py0 >= $sy0 && $py1 <= $sy1} {
          set over $s
          break
        }
      }
      if {$over eq ""} continue
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      if {$px0 - [lindex $over 0] < $keep_w} {
        incr n_removed
        continue
      }
      odb::dbSBox_create $swire [sram_via_trimmed $block $via $m4 trimmed] $x $y $type
      incr n_trimmed
    }
  }
}
puts "pdn_sram_vias.tcl: $n_trimmed SRAM supply vias trimmed to their cuts, $n_removed removed at the signal pin edge"
if {$n_trimmed == 0} {
  error "pdn_sram_vias.tcl: no SRAM supply via found"
}
