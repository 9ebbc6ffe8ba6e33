# =============================================================================
# pdn_part.tcl
# Partition power grid, M1 to M6
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# The M6 straps are the supply pins: VDD centred 1.08 um above the
# bottom edge and every 4.32 um, VSS half a pitch above. The pitch divides
# the top's M8 pitch and the offset between the south and north copies of
# a pair, so top straps land on them in both orientations, and half a
# pitch leaves room for a wide top strap over each. Offsets are centres.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The worst drop lies in dense clusters of cells, in the via stacks from
# the rails to M5, which a 0.120 um strap limits to two or three cuts a
# level. Straps of 0.216 um give wider stacks. Every 1.44 um they held the
# drop estimate to 1.06% but took a quarter of M3 under their stacks and
# overflowed 2,488 global routing edges, so they stand every 1.728 um.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.648 -pitch 1.728 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.080

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Factor store macros
# -----------------------------------------------------------------------------
# The macros' rails are horizontal M4 stripes, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
