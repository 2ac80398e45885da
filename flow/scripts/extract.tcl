# =====================================================================
# extract.tcl
# Parasitics of a routed database
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
