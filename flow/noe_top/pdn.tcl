# -----------------------------------------------------------------------------
# pdn.tcl : top supply grid
# -----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Top grid
# =============================================================================
# Rails and M5/M6 straps for the strip's cells as in the partitions; M7 straps
# over everything in the free part of the M7 blockage period (2.048 um into
# each 3.072 um of the die; the offset counts from the core), M8 and M9 for
# the bumps, which stand on the M9 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe  -grid top -layer M7 -width 0.544 -spacing 5.600 -pitch 12.288 -offset 0.696
add_pdn_stripe  -grid top -layer M8 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 2.0
add_pdn_stripe  -grid top -layer M9 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default via arrays break the deck's V6 and V8 spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partitions
# =============================================================================
# Each partition's supply pins are its M6 straps; the top's M7 straps land
# on them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {noe_lane noe_corner_turn}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
