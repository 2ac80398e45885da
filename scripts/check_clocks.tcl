# =====================================================================
# check_clocks.tcl
# Insertion delay, skew and scheduled offsets after routing
# =====================================================================

# Usage: LEVEL=... MODE=func CORNER=slow (and the netlists and SPEFs of
#        sta_load.tcl) SCHEDULE=flow/skew_schedule.tsv
#        sta -no_init -exit -threads 2 scripts/check_clocks.tcl
# LEVEL=svendborg_wdb measures the top with every partition copy linked
# in, from the top's ports. LEVEL=wdb_subchannel measures the partition
# alone, from its own ports, where insertion delay is only reported.
#
# Sinks are the clock pins of edge-triggered registers and SRAMs, at
# their active edge. Insertion and skew take the late arrival. Offsets
# take the arrival midway between early and late, as the SDC's mean
# arrival does, against the mean of the unscheduled sinks of the same
# domain in the same partition copy or in the top. A sink's domain is
# its clock with the _pin suffix dropped, so a partition's registers on
# core_clk_pin and the top's on core_clk share one domain.

foreach {name wanted} {MODE func CORNER slow} {
  if {![info exists ::env($name)] || $::env($name) ne $wanted} {
    puts "CLOCK CHECK FAIL: clocks are measured in func mode at the slow corner ($name=$wanted)"
    exit 1
  }
}

set max_insertion       600.0
set max_partition_skew   80.0
set max_hierarchy_skew  100.0
set max_offset_error     15.0
set insertion_domains   {core_clk phy_clk*}

# ---------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------
set schedule_file [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : "[file dirname [info script]]/../flow/skew_schedule.tsv"}]
if {![file exists $schedule_file]} {
  puts "CLOCK CHECK FAIL: no skew schedule at $schedule_file"
  exit 1
}
set stream [open $schedule_file]
set header {}
set schedule {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line \t]
  if {$header eq {}} {
    set header $fields
    if {[lrange $header 0 3] ne {level sinks clock offset_ps}} {
      puts "CLOCK CHECK FAIL: $schedule_file header is not level, sinks, clock, offset_ps, reason"
      exit 1
    }
    continue
  }
  lassign $fields entry_level sinks clock offset reason
  if {[llength $fields] != 5 || $entry_level ni {svendborg_wdb wdb_subchannel} ||
      ![string is double -strict $offset] || $reason eq ""} {
    puts "CLOCK CHECK FAIL: unparsed schedule line: $line"
    exit 1
  }
  lappend schedule [list $entry_level $sinks $clock $offset]
}
close $stream
puts "schedule $schedule_file: [llength $schedule] entries"

source [file dirname [info script]]/sta_load.tcl

# ---------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------
proc domain_of {clock_name} {
  return [regsub {_pin$} $clock_name ""]
}

# The partition copy that holds a pin, or the top
set copies [lmap partition $partitions {get_full_name $partition}]
proc owner_of {name} {
  global copies
  foreach copy $copies {
    if {[string equal -length [string length $copy/] $copy/ $name]} {
      return $copy
    }
  }
  return top
}

# Late arrival, midway arrival, domain and owner of every sink, by name
set late    [dict create]
set midway  [dict create]
set domain  [dict create]
set owner   [dict create]
set skipped [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(SDFH|DFFH|ASYNC_DFFH|fakeram)} $cell]} {
    set edge rise
  } elseif {[regexp {^(SDFL|DFFL)} $cell]} {
    set edge fall
  } else {
    dict incr skipped $cell
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {domain_of [get_name $clock]}]]
  if {[llength $clocks] != 1} {
    dict incr skipped "[llength $clocks] clocks"
    continue
  }
  set max [get_property $pin arrival_max_$edge]
  set min [get_property $pin arrival_min_$edge]
  if {![string is double -strict $max] || ![string is double -strict $min]} {
    puts "CLOCK CHECK FAIL: no arrival at $name"
    exit 1
  }
  dict set late   $name $max
  dict set midway $name [expr {($min + $max) / 2.0}]
  dict set domain $name [lindex $clocks 0]
  dict set owner  $name [owner_of $name]
}
if {[dict size $late] == 0} {
  puts "CLOCK CHECK FAIL: no clocked sinks found"
  exit 1
}
dict for {what count} $skipped {
  puts "left out: $count sinks of $what"
}

# Scheduled sinks, with their offset. A partition entry applies to
# every copy, and a top entry to the top's own sinks.
set scheduled [dict create]
foreach entry $schedule {
  lassign $entry entry_level sinks clock offset
  if {$entry_level eq "svendborg_wdb" && !$flat} {
    continue
  }
  set prefixes {""}
  if {$entry_level eq "wdb_subchannel" && $flat} {
    set prefixes [lmap copy $copies {string cat $copy /}]
  }
  foreach prefix $prefixes {
    set pins [get_pins -quiet $prefix$sinks]
    if {[llength $pins] == 0} {
      puts "CLOCK CHECK FAIL: schedule pattern $prefix$sinks matches no pin"
      exit 1
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $late $name]} {
        puts "CLOCK CHECK FAIL: scheduled pin $name is no clocked sink"
        exit 1
      }
      if {[dict get $domain $name] ne $clock} {
        puts "CLOCK CHECK FAIL: scheduled pin $name is on [dict get $domain $name], the schedule says $clock"
        exit 1
      }
      dict set scheduled $name $offset
    }
  }
}

# ---------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------
set failures 0
proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? {pass} : {FAIL}}]  $text"
  if {!$ok} {
    incr failures
  }
}

# Unscheduled sinks of one owner (all for the hierarchy) and domain:
# count, least and greatest late arrival, mean midway arrival
proc spread {place wanted} {
  global late midway domain owner scheduled
  set values {}
  set sum 0.0
  dict for {name value} $late {
    if {[dict get $domain $name] ne $wanted || [dict exists $scheduled $name]} {
      continue
    }
    if {$place ne "hierarchy" && [dict get $owner $name] ne $place} {
      continue
    }
    lappend values $value
    set sum [expr {$sum + [dict get $midway $name]}]
  }
  if {[llength $values] == 0} {
    return {}
  }
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

set domains [lsort -unique [dict values $domain]]
set places [expr {$flat ? [concat $copies {top hierarchy}] : {top}}]

# The top's own sinks are judged only within the hierarchy.
puts ""
puts [format "%-36s %-10s %7s %9s %9s %9s %7s" scope domain sinks "late min" "late max" "mid mean" "skew"]
set means [dict create]
foreach place $places {
  foreach clock $domains {
    set figures [spread $place $clock]
    if {$figures eq {}} {
      continue
    }
    lassign $figures count low high mean
    dict set means $place $clock $mean
    set skew [expr {$high - $low}]
    set label [expr {$flat || $place ne "top" ? $place : $level}]
    puts [format "%-36s %-10s %7d %9.1f %9.1f %9.1f %7.1f" $label $clock $count $low $high $mean $skew]
    if {$place eq "hierarchy"} {
      verdict [expr {$skew <= $max_hierarchy_skew}] \
        [format "skew across the hierarchy %s: %.1f ps (at most %.0f)" $clock $skew $max_hierarchy_skew]
    } elseif {$place ne "top" || !$flat} {
      verdict [expr {$skew <= $max_partition_skew}] \
        [format "skew %s %s: %.1f ps (at most %.0f)" $label $clock $skew $max_partition_skew]
    }
  }
}

puts ""
foreach clock $domains {
  set high 0.0
  dict for {name value} $late {
    if {[dict get $domain $name] eq $clock} {
      set high [expr {max($high, $value)}]
    }
  }
  set judged 0
  foreach pattern $insertion_domains {
    if {[string match $pattern $clock]} {
      set judged 1
    }
  }
  if {$flat && $judged} {
    verdict [expr {$high <= $max_insertion}] \
      [format "insertion %s: %.1f ps from the top's port (at most %.0f)" $clock $high $max_insertion]
  } else {
    puts [format "info  insertion %s: %.1f ps from the port" $clock $high]
  }
}

puts ""
dict for {name offset} $scheduled {
  set place [dict get $owner $name]
  set clock [dict get $domain $name]
  if {![dict exists $means $place $clock]} {
    verdict 0 "offset $name: no unscheduled $clock sinks in $place to measure from"
    continue
  }
  set measured [expr {[dict get $midway $name] - [dict get $means $place $clock]}]
  verdict [expr {abs($measured - $offset) <= $max_offset_error}] \
    [format "offset %s: %.1f ps (scheduled %.0f, within %.0f)" $name $measured $offset $max_offset_error]
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
puts ""
if {$failures > 0} {
  puts "CLOCK CHECK FAIL: $level, $failures items missed"
  exit 1
}
if {$trial} {
  puts "CLOCK CHECK TRIAL: $level, no item missed, but the inputs are not sign-off's"
  exit 2
}
puts "CLOCK CHECK PASS: $level"
