# =============================================================================
# tapcell.tcl
# Well taps, with a tap in every short row
# =============================================================================

set tap_master $::env(TAP_CELL_NAME)

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# -----------------------------------------------------------------------------
# Rows left without a tap
# -----------------------------------------------------------------------------
# The tap command skips rows shorter than about 14 um, which here are the
# rows between macro columns. Each gets one tap at its middle, which is
# within reach of every site of the row.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tap_width [$master getWidth]

set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low  [$box xMin]
  set row_high [$box xMax]
  set row_y    [$box yMin]
  set covered 0
  if {[dict exists $taps_by_y $row_y]} {
    foreach x [dict get $taps_by_y $row_y] {
      if {$x >= $row_low && $x < $row_high} {
        set covered 1
        break
      }
    }
  }
  if {$covered || $row_high - $row_low < $tap_width} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set middle [expr {$row_low + (($row_high - $row_low) / 2 / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $middle $row_y
  $inst setPlacementStatus LOCKED
  incr added
}
puts "Taps added in short rows: $added"
