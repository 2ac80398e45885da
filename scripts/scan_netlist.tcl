# =====================================================================
# scan_netlist.tcl
# Simulation netlist of a placed or routed database
# =====================================================================

read_db $::env(ODB)

# Tap, filler and decap cells stay out, since they have no function and
# no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
