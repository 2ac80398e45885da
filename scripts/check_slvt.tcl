# =====================================================================
# check_slvt.tcl
# Share of SLVT cells at one level
# =====================================================================

# Usage: LEVEL=wdb_subchannel ODB=build/flow/wdb_subchannel/6_final.odb
#        openroad -exit -no_init -threads 1 scripts/check_slvt.tcl
# Counts logic cells: macros, partitions, taps, fill and decap are left
# out. An SLVT cell is one whose master ends in _SL.

set max_share 25.0

foreach name {LEVEL ODB} {
  if {![info exists ::env($name)]} {
    puts "SLVT CHECK FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "SLVT CHECK FAIL: no database at $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(LEVEL)} {
  puts "SLVT CHECK FAIL: $::env(ODB) holds no $::env(LEVEL) block"
  exit 1
}
puts "database $::env(ODB), block [$block getName]"

set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $size}]
  if {$flavour eq "SL"} {
    incr slvt
    set slvt_area [expr {$slvt_area + $size}]
  }
}

# A master of no known flavour can't be judged.
if {[llength $unknown] > 0} {
  puts "SLVT CHECK FAIL: masters of no known threshold: [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
if {$cells == 0} {
  puts "SLVT CHECK FAIL: no logic cells in $::env(ODB)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "cells      %8d" $cells]
puts [format "SLVT cells %8d (%.1f%% of the cell area)" $slvt [expr {100.0 * $slvt_area / $area}]]
set text [format "%s: %.1f%% of cells are SLVT (at most %.0f%%)" $::env(LEVEL) $share $max_share]
if {$share <= $max_share} {
  puts "SLVT CHECK PASS: $text"
} else {
  puts "SLVT CHECK FAIL: $text"
  exit 1
}
