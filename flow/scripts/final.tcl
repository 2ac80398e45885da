# =====================================================================
# final.tcl
# Final database, netlist, parasitics, reports and GDS
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $root/flow/scripts/stage_reports.tcl

set ::clock_tree_built 1
open_stage 5_eco.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Database, layout and netlist
# ---------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
global_connect

# Verilog keeps cell and net names in one scope, so a net that bears a
# cell's name is renamed; the top's first tree named its trunk nets so.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}
write_db $build/6_final.odb
write_def $build/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# The kit has one extraction rule set. Each corner reads the SPEF on its
# own, or the fast corner's hold is read with the slow corner's net
# delays.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
stage_reports 6_final

# ---------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------
# The layer map's LEF paths count from the DEF's folder, and a DEF read
# with paths that don't resolve loses its vias with a warning only, so
# the map is written beside the DEF. Macros are streamed from their own
# level's GDS where one is built; the kit ships none for its fakeram
# SRAMs, which stay empty as in the stock flow.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $thresholds {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set streams [lmap vt $thresholds {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macros} {
    lappend macros $master
  }
}
foreach master $macros {
  if {[file exists $platform/lef/$master.lef]} {
    lappend lefs $platform/lef/$master.lef
  } else {
    lappend lefs $build/../$master/abstract/$master.lef
    lappend streams $build/../$master/6_final.gds
  }
}

exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/6_final.lyt \
  --lef-files {*}$lefs --reference-dir $build

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$level -rd in_def=$build/6_final.def \
  -rd in_files=[join $streams] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
