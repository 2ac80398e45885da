# =====================================================================
# make_row.tcl
# Database of a hand-written partition row
# =====================================================================

# Usage: DEF=row_wide_channel.def OUT=row.odb FLOW_HOME=...
#        openroad -exit -no_init -threads 1 tests/faults/channels/make_row.tcl

set here [file dirname [info script]]
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $here/wdb_subchannel_outline.lef
read_def $::env(DEF)
write_db $::env(OUT)
