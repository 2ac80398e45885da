# =====================================================================
# flat_timing.tcl
# Top and partition copies timed flat, one mode and corner
# =====================================================================

# Usage: LEVEL=svendborg_wdb MODE=func CORNER=slow REPORTS=build/targets/flat
#        (and the netlists and SPEFs of sta_load.tcl)
#        sta -no_init -exit -threads 2 scripts/flat_timing.tcl
# Setup and hold are judged at both corners. Paths that cross a
# partition's edge are reported apart, since neither level's own sign-off
# times them through both sides.

source [file dirname [info script]]/sta_load.tcl

if {!$flat} {
  puts "FLAT TIMING FAIL: LEVEL must be svendborg_wdb, not $level"
  exit 1
}
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/targets/flat"}]
file mkdir $reports
set stem $reports/$mode.$corner

# ---------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------
set failures 0
set summary {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    puts "FLAT TIMING FAIL: no constrained $check path in $mode $corner"
    exit 1
  }
  set ok [expr {$worst >= 0}]
  if {!$ok} {
    incr failures
  }
  lappend summary [format "%-5s %-5s %-5s WNS %9.1f ps  TNS %11.1f ps  %s" \
    $mode $corner $check $worst $total [expr {$ok ? "pass" : "FAIL"}]]
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin net} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin net} -digits 1 > $stem.hold.rpt

# ---------------------------------------------------------------------
# Paths across a partition's edge
# ---------------------------------------------------------------------
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    if {[get_property $pin direction] in {input output}} {
      lappend boundary $pin
    }
  }
}
puts "boundary pins: [llength $boundary]"

# A path end found here is freed by the next search, so its figures are
# read before the report runs.
set crossing {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "FLAT TIMING FAIL: no constrained $check path crosses a partition edge, so the copies are not linked in"
    exit 1
  }
  foreach end [lrange $ends 0 4] {
    lappend crossing [format "%-5s %9.1f ps  %s -> %s" $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin net} -digits 1 > $stem.crossing_$check.rpt
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
puts ""
puts [join $summary \n]
puts ""
puts "worst paths across a partition edge ($stem.crossing_*.rpt):"
puts [join $crossing \n]
puts ""
if {$failures > 0} {
  puts "FLAT TIMING FAIL: $mode $corner, $failures of 2 checks missed"
  exit 1
}
if {$trial} {
  puts "FLAT TIMING TRIAL: $mode $corner met, but the inputs are not sign-off's"
  exit 2
}
puts "FLAT TIMING PASS: $mode $corner"
