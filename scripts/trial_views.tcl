# =====================================================================
# trial_views.tcl
# Netlist and estimated parasitics of a placed level
# =====================================================================

# Usage: ODB=build/flow/wdb_subchannel/3_place.odb OUT=build/targets/trial/wdb_subchannel
#        openroad -exit -no_init -threads 2 scripts/trial_views.tcl
# Writes OUT.v and OUT.spef for trial runs of the sta scripts before
# sign-off has extracted a routed level. Parasitics are placement
# estimates at the slow corner, and taps, fill and decap are left out of
# the netlist as sign-off leaves them out of its own.

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_SS_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(ODB)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(OUT).spef

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT).v
