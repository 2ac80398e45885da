# =====================================================================
# check_channels.tcl
# Channels between neighbouring partitions in the top
# =====================================================================

# Usage: ODB=build/flow/svendborg_wdb/6_final.odb
#        openroad -exit -no_init -threads 1 scripts/check_channels.tcl
# The partitions form one row, so each channel is the gap in x between
# neighbours taken in x order. They must also share the row in y.

set max_channel 10.0
set copies      8

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "CHANNEL CHECK FAIL: no database at [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB unset)}}]"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "svendborg_wdb"} {
  puts "CHANNEL CHECK FAIL: $::env(ODB) holds no svendborg_wdb block"
  exit 1
}
puts "database $::env(ODB), block [$block getName]"

set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wdb_subchannel"} {
    if {![$inst isPlaced]} {
      puts "CHANNEL CHECK FAIL: [$inst getName] is not placed"
      exit 1
    }
    set box [$inst getBBox]
    lappend row [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $row] != $copies} {
  puts "CHANNEL CHECK FAIL: [llength $row] of $copies partitions found"
  exit 1
}

# ---------------------------------------------------------------------
# Gaps
# ---------------------------------------------------------------------
set failures 0
set widest 0.0
set row [lsort -integer -index 1 $row]
set previous {}
foreach entry $row {
  lassign $entry name x0 y0 x1 y1
  if {$previous ne {}} {
    lassign $previous west_name west_x0 west_y0 west_x1 west_y1
    set gap [ord::dbu_to_microns [expr {$x0 - $west_x1}]]
    set shared [expr {min($y1, $west_y1) > max($y0, $west_y0)}]
    set ok [expr {$gap >= 0 && $gap <= $max_channel && $shared}]
    set widest [expr {max($widest, $gap)}]
    puts [format "%-4s %-32s %-32s %7.2f um%s" [expr {$ok ? "pass" : "FAIL"}] $west_name $name $gap \
      [expr {$shared ? "" : ", not side by side"}]]
    if {!$ok} {
      incr failures
    }
  }
  set previous $entry
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
set text [format "widest channel %.2f um (at most %.0f um)" $widest $max_channel]
if {$failures == 0} {
  puts "CHANNEL CHECK PASS: $text"
} else {
  puts "CHANNEL CHECK FAIL: $text, $failures channels out of bounds"
  exit 1
}
