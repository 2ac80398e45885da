# =====================================================================
# clock_balance.tcl
# Gate pads and SRAM taps on the routed tree
# =====================================================================

# Sourced by the ECO stage on extracted parasitics. An edit drops the
# extracted network of the net that it touches, and the timing of that
# net's other pins is then no longer the routed one: a tap moved in a
# trial read 43 ps off a full update. Arrivals are therefore read once,
# before any edit, and each new buffer adds its own measured delay.
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
}

proc late_at {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Scheduled pins of one clock, which the spread leaves out
proc scheduled_pins {level clock} {
  set names {}
  foreach entry [read_skew_schedule $level] {
    lassign $entry pattern entry_clock offset
    if {$entry_clock eq $clock} {
      foreach pin [schedule_pins $pattern] {
        lappend names [get_full_name $pin]
      }
    }
  }
  return $names
}

# Late arrival of every unscheduled sink of a clock, by pin name
proc clock_sink_arrivals {level clock} {
  set skip [scheduled_pins $level $clock]
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$name ni $skip && $arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

proc clock_range {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ---------------------------------------------------------------------
# Gate pads
# ---------------------------------------------------------------------
proc cell_delay {inst input} {
  set name [$inst getName]
  return [expr {[late_at $name/Y] - [late_at $name/$input]}]
}

# Each clock gate whose registers start more than the wanted spread
# before the clock's latest sink gets a buffer on its clock input, up
# to three in series. Of the given sizes, the one that lifts the gate's
# earliest register most while its latest stays the guard below the
# clock's latest is kept. Only the lower end moves, so the clock's
# insertion stays as it was. The result is the delay added to each
# padded register, by pin name.
proc pad_clock_gates {level clock cells spread guard} {
  set block [ord::get_db_block]
  set arrivals [clock_sink_arrivals $level $clock]
  lassign [clock_range $arrivals] low latest

  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [sta::find_pin [[$inst findITerm CLK] getName]]
    if {$clock ni [lmap item [get_property $clock_pin clocks] {get_name $item}]} {
      continue
    }
    set sinks {}
    set below [sinks_below [[$inst findITerm GCLK] getNet]]
    foreach name [lmap sink $below {get_full_name [sta::find_pin $sink]}] {
      if {[dict exists $arrivals $name]} {
        lappend sinks $name
      }
    }
    if {[llength $sinks]} {
      set values [lmap name $sinks {dict get $arrivals $name}]
      lappend gates [list $inst $sinks [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }

  set added [dict create]
  set pads 0
  foreach pass {1 2 3} {
    set ranked {}
    foreach gate $gates {
      lassign $gate inst sinks gate_low gate_high
      set shift [expr {[dict exists $added [lindex $sinks 0]] ? [dict get $added [lindex $sinks 0]] : 0.0}]
      lappend ranked [list [expr {$gate_low + $shift}] [expr {$gate_high + $shift}] $inst $sinks]
    }
    set placed 0
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry gate_low gate_high gate sinks
      if {$gate_low >= $latest - $spread} {
        break
      }
      set input [sta::find_pin [[$gate findITerm CLK] getName]]
      set location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}]
      set name clock_pad_$pads
      set pad [sta::sta_to_db_inst [insert_buffer -net [get_full_name [get_nets -of_objects $input]] \
        -load_pins [list $input] -buffer_cell [lindex $cells 0] -location $location \
        -buffer_name $name -net_name $name]]
      set best ""
      set best_delay 0.0
      foreach cell $cells {
        $pad swapMaster [[ord::get_db] findMaster $cell]
        set delay [cell_delay $pad A]
        if {$gate_high + $delay <= $latest - $guard && $delay > $best_delay} {
          set best $cell
          set best_delay $delay
        }
      }
      if {$best eq ""} {
        # No size fits below the latest sink: the gate stays as it was.
        set upstream [[$pad findITerm A] getNet]
        set downstream [[$pad findITerm Y] getNet]
        [$pad findITerm A] disconnect
        [$pad findITerm Y] disconnect
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $upstream
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $downstream
        continue
      }
      $pad swapMaster [[ord::get_db] findMaster $best]
      foreach sink $sinks {
        dict set added $sink [expr {([dict exists $added $sink] ? [dict get $added $sink] : 0.0) + $best_delay}]
      }
      puts [format "clock balance: %s on %s, %.1f -> %.1f ps" $best [$gate getName] $gate_low \
        [expr {$gate_low + $best_delay}]]
      incr pads
      incr placed
    }
    if {!$placed} {
      break
    }
  }
  return $added
}

# Arrivals of a clock's unscheduled sinks with the pads' delay added
proc padded_arrivals {arrivals added} {
  dict for {name delay} $added {
    dict set arrivals $name [expr {[dict get $arrivals $name] + $delay}]
  }
  return $arrivals
}

# ---------------------------------------------------------------------
# SRAM taps
# ---------------------------------------------------------------------
# Each scheduled pin of a clock with its offset, arrival, tap and tap
# delay, and the registers' mean, read before any edit
proc schedule_state {level clock} {
  set state {}
  set mean [mean_clock_arrival $clock slow]
  foreach entry [read_skew_schedule $level] {
    lassign $entry pattern entry_clock offset
    if {$entry_clock ne $clock} {
      continue
    }
    foreach pin [schedule_pins $pattern] {
      set tap [[clock_net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
      lappend state [list [get_full_name $pin] $offset [clock_arrival $pin $clock slow] $mean \
        $tap [cell_delay $tap A]]
    }
  }
  return $state
}

# Each scheduled pin keeps its tap on the tree net that it hangs from.
# Up to two buffers go between the tap and the pin, all of one size,
# and the count and size that bring the pin nearest its offset are
# kept. They go after the tap, so that no tree net but the pin's own is
# touched. The target is the registers' mean with the pads' share
# added, and the pin's arrival moves by the change in its buffers' own
# delays. The pads only delay registers, so the taps need only delay
# too.
proc retap_schedule {state cells pad_shift} {
  foreach entry $state {
    lassign $entry pin offset arrival mean tap tap_delay
    set sram_pin [sta::find_pin $pin]
    set location [lmap value [$tap getLocation] {ord::dbu_to_microns $value}]
    set target [expr {$mean + $pad_shift + $offset}]
    set before [expr {$arrival - $target}]

    set chain [list $tap]
    set best [list [expr {abs($before)}] 0 [[$tap getMaster] getName] $before]
    for {set stages 0} {$stages <= 2} {incr stages} {
      if {$stages} {
        set name [string map {schedule_ schedule_after_} [$tap getName]]_$stages
        lappend chain [sta::sta_to_db_inst [insert_buffer -net [get_full_name [get_nets -of_objects $sram_pin]] \
          -load_pins [list $sram_pin] -buffer_cell [lindex $cells 0] -location $location \
          -buffer_name $name -net_name $name]]
      }
      foreach cell $cells {
        foreach inst $chain {
          $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        set change [expr {-$tap_delay}]
        foreach inst $chain {
          set change [expr {$change + [cell_delay $inst A]}]
        }
        set miss [expr {$arrival + $change - $target}]
        if {abs($miss) < [lindex $best 0]} {
          set best [list [expr {abs($miss)}] $stages $cell $miss]
        }
      }
    }

    # The buffers beyond the kept count come out, the last one first.
    lassign $best size stages cell miss
    while {[llength $chain] > $stages + 1} {
      set after [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set upstream [[$after findITerm A] getNet]
      set downstream [[$after findITerm Y] getNet]
      [$after findITerm A] disconnect
      [$after findITerm Y] disconnect
      [sta::sta_to_db_pin $sram_pin] disconnect
      [sta::sta_to_db_pin $sram_pin] connect $upstream
      odb::dbInst_destroy $after
      odb::dbNet_destroy $downstream
    }
    foreach inst $chain {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    puts [format "clock balance: %s tap, %d buffers after, %s, %.1f -> %.1f ps from its offset" \
      $pin $stages $cell $before $miss]
  }
}
