# =====================================================================
# pdn_subchannel.tcl
# Partition power grid, M1 to M5, pins on M5
# =====================================================================

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------
# The M5 straps run the full height and are the partition's supply pins;
# the top reaches them from M6. M4 carries only the SRAMs' own rails:
# core straps on M4 block the M2 to M5 via stacks of the rails beneath
# them, which pdngen then leaves unconnected (PDN-0179).
set strap_width   0.120
set strap_spacing 0.072
set strap_pitch   10.800
set strap_offset  1.500

define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---------------------------------------------------------------------
# Counter table SRAMs
# ---------------------------------------------------------------------
# The SRAMs' rails are on M4; the core grid's M5 straps cross them.
define_pdn_grid -name tables -macro -cells fakeram_256x64 -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------
# Strap spans kept free of signal pins
# ---------------------------------------------------------------------
set strap_spans {}
set keep_out 0.3
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  set low  [expr {max(0.0, $x - $keep_out)}]
  set high [expr {min($die_width, $x + 2 * $strap_width + $strap_spacing + $keep_out)}]
  lappend strap_spans [format %.3f $low] [format %.3f $high]
}
