# =====================================================================
# skew_schedule.tcl
# Skew schedule entries and clock arrival measurement
# =====================================================================

# Entries of flow/skew_schedule.tsv for one level, as a list of
# {pattern clock offset} with the offset in ps
proc read_skew_schedule {level} {
  global root
  set file [open $root/flow/skew_schedule.tsv]
  set lines [split [read $file] \n]
  close $file

  set entries {}
  foreach line $lines {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "level"} {
      continue
    }
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
      error "skew_schedule.tsv: unreadable line: $line"
    }
    lassign $fields entry_level pattern clock offset
    if {$entry_level eq $level} {
      lappend entries [list $pattern $clock $offset]
    }
  }
  return $entries
}

# Pins of one entry; an entry that matches nothing is an error.
proc schedule_pins {pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "skew schedule: $pattern matches no pin"
  }
  return $pins
}

# Rising clock arrival at a pin, midway between early and late, in ps.
# It is measured as the SDC's port budgets measure the mean of the
# registers, so an offset and its reference agree.
proc clock_arrival {pin clock corner} {
  sta::find_timing_cmd 0
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "no $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Measured offsets of every scheduled pin, one line each, against the
# mean arrival of the unscheduled sinks of the same clock
proc report_skew_schedule {level corners file} {
  set out [open $file a]
  puts $out [format "\n%-48s %-10s %-6s %9s %9s %9s %9s" \
    Pin Clock Corner Arrival Mean Offset Planned]
  foreach entry [read_skew_schedule $level] {
    lassign $entry pattern clock offset
    foreach pin [schedule_pins $pattern] {
      foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        set arrival [clock_arrival $pin $clock $corner]
        puts $out [format "%-48s %-10s %-6s %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] $clock \
          $corner $arrival $mean [expr {$arrival - $mean}] $offset]
      }
    }
  }
  close $out
}

# Register clock pins below a tree net, through buffers and gates, by
# the database's names
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$iterm getName]
      }
    }
  }
  return $sinks
}
