# =============================================================================
# pdn_top.tcl
# Top power mesh on M8 and M9, joined to the partitions
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Mesh and spine grid
# -----------------------------------------------------------------------------
# M8 repeats every 4.32 um, the partitions' M6 pitch, from the south
# partitions' lower edge (TOP_STRAP_OFFSET). Every M8 strap then lies on a
# partition strap of its own net, VDD 1.08 um and VSS 3.24 um into the
# period, in all four copies. Offsets are centres. M8 and M9 straps of
# 1 um or more need 1 um of space, which sets the M8 width of 1.12 um.
set base $::env(TOP_STRAP_OFFSET)
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 2.040 -pitch 4.32 -offset 1.080
add_pdn_stripe -grid core -layer M8 -width 1.120 -spacing 1.040 -pitch 4.32 \
  -offset [expr {fmod($base + 1.08, 4.32)}]
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.40 -offset 2.700

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack's M6 pads take the height of its cut array, and M6, a
# horizontal layer, allows 0.64 um at most (M6.W.2): six rows at 0.08 um
# keep them under that where the full 1.12 um M8 strap would give 1.094 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# M7 straps over each partition cross its M6 straps and the M8 straps
# above them, so every crossing is a via stack from M6 to M8. The M6 to M7
# cuts are spaced apart, because the default array breaks the V6 spacing
# rule.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells alcyone_part
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40 -offset 2.700
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

