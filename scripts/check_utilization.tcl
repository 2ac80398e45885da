# =====================================================================
# check_utilization.tcl
# Routed partition utilization against its target
# =====================================================================

# Usage: ODB=build/flow/wdb_subchannel/6_final.odb
#        openroad -exit -no_init -threads 1 scripts/check_utilization.tcl
# Utilization as the specification defines it (section "Partition
# size"): standard cells, taps included, fill and decap left out, and the
# SRAMs, over the core.

set target    54.0
set tolerance 2.0

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "UTILIZATION CHECK FAIL: no database at [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB unset)}}]"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "wdb_subchannel"} {
  puts "UTILIZATION CHECK FAIL: $::env(ODB) holds no wdb_subchannel block"
  exit 1
}
puts "database $::env(ODB), block [$block getName]"

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ---------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$cells == 0 || $core_area <= 0} {
  puts "UTILIZATION CHECK FAIL: $cells standard cells, core area $core_area um2"
  exit 1
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
# The band of 2 points is about 4% of the cell area, the size of one
# timing or hold ECO round, so such a round alone keeps a frozen
# outline in the band. Outside it, the outline is resized.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells        %8d" $cells]
puts [format "cell area    %10.1f um2" $cell_area]
puts [format "SRAM area    %10.1f um2 (%d macros)" $macro_area $macros]
puts [format "core area    %10.1f um2" $core_area]
set low  [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set text [format "utilization %.1f%% (target %.0f%%, %.0f to %.0f%%)" $utilization $target $low $high]
if {$utilization >= $low && $utilization <= $high} {
  puts "UTILIZATION CHECK PASS: $text"
} else {
  puts "UTILIZATION CHECK FAIL: $text"
  exit 1
}
