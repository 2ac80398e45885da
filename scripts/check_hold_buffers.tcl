# =====================================================================
# check_hold_buffers.tcl
# Area of hold repair buffers at one level
# =====================================================================

# Usage: LEVEL=wdb_subchannel ODB=build/flow/wdb_subchannel/6_final.odb
#        openroad -exit -no_init -threads 1 scripts/check_hold_buffers.tcl
# repair_timing -hold names each buffer it inserts hold<N> (seen with
# OpenROAD 26Q2), and an ECO's insert_buffer is given a name of the same
# form. A hold buffer is an instance of that name whose master is a
# buffer or delay cell. The base is the standard-cell area with taps,
# fill and decap left out.

set limits {wdb_subchannel 8.0 svendborg_wdb 10.0}

foreach name {LEVEL ODB} {
  if {![info exists ::env($name)]} {
    puts "HOLD BUFFER CHECK FAIL: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if {![dict exists $limits $level]} {
  puts "HOLD BUFFER CHECK FAIL: no limit for level $level"
  exit 1
}
set limit [dict get $limits $level]
if {![file exists $::env(ODB)]} {
  puts "HOLD BUFFER CHECK FAIL: no database at $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "HOLD BUFFER CHECK FAIL: $::env(ODB) holds no $level block"
  exit 1
}
puts "database $::env(ODB), block [$block getName]"

set area 0.0
set hold_area 0.0
set holds 0
set strange {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $size}]
  if {[regexp {(^|[./])hold\d+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB|DLY)} [$master getName]]} {
      lappend strange "[$inst getName] ([$master getName])"
      continue
    }
    incr holds
    set hold_area [expr {$hold_area + $size}]
  }
}

# A hold<N> instance that is no buffer means the naming rule no longer
# holds, so the figure can't be trusted.
if {[llength $strange] > 0} {
  puts "HOLD BUFFER CHECK FAIL: hold-named instances that are not buffers: [lrange $strange 0 4]"
  exit 1
}
if {$area <= 0} {
  puts "HOLD BUFFER CHECK FAIL: no standard cells in $::env(ODB)"
  exit 1
}

set share [expr {100.0 * $hold_area / $area}]
puts [format "cell area    %10.1f um2" $area]
puts [format "hold buffers %8d, %.1f um2" $holds $hold_area]
set text [format "%s: hold buffers are %.2f%% of the cell area (under %.0f%%)" $level $share $limit]
if {$share < $limit} {
  puts "HOLD BUFFER CHECK PASS: $text"
} else {
  puts "HOLD BUFFER CHECK FAIL: $text"
  exit 1
}
