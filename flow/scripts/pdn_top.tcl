# =====================================================================
# pdn_top.tcl
# Top power grid, M1 to M9, joined to the partitions
# =====================================================================

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------
# M8 and M9 carry the supply from the bumps. M6 and M7 bring it down to
# the partitions' M5 pins and, with M5 straps, to the top's own rails.
# The notch's obstructions keep every strap out of it.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8  -offset 6.9
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8  -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.160 -pitch 21.6  -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 0.800 -pitch 43.2  -offset 8.0
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 0.800 -pitch 43.2  -offset 8.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's default V8 arrays break the deck's wide-wire rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------
# Each partition's supply pins are its full-height M5 straps; the top's
# M6 straps cross them.
define_pdn_grid -name partitions -macro -cells wdb_subchannel -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# ---------------------------------------------------------------------
# Pool SRAMs
# ---------------------------------------------------------------------
# The SRAMs' rails are on M4; the top's M5 straps cross them.
define_pdn_grid -name pool -macro -cells fakeram7_64x256 -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid pool -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_connect -grid pool -layers {M4 M5}
add_pdn_connect -grid pool -layers {M5 M6}

pdngen
