# =====================================================================
# eco.tcl
# Timing, electrical and DRC repair on the routed database
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $root/flow/scripts/stage_reports.tcl

set reports $build/reports
file mkdir $reports
set started [clock seconds]

# ---------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------
# Extraction runs in a session of its own, because it drops the
# router's patches from the database that it works on.
proc extract {odb spef} {
  global root level build corners
  exec env LEVEL=$level BUILD_DIR=$build PROJECT_ROOT=$root FLOW_HOME=$::env(FLOW_HOME) \
    CORNERS=[lindex $corners 0] ODB=$odb SPEF=$spef openroad -exit -no_init -threads [ord::thread_count] \
    -log $build/logs/[file rootname [file tail $spef]]_extract.log $root/flow/scripts/extract.tcl
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Slack of one mode in a session of its own at each corner. An SDC
# whose delays hang on a reference pin can't be replaced in a session,
# and with two corners loaded a generated clock's latency mixes them.
proc mode_slack {mode odb spef report args} {
  global root level build corners
  set out [open $report w]
  foreach corner $corners {
    set part [file rootname $report]_$corner.rpt
    set env [list LEVEL=$level BUILD_DIR=$build PROJECT_ROOT=$root FLOW_HOME=$::env(FLOW_HOME) \
      CORNERS=$corner MODE=$mode ODB=$odb SPEF=$spef REPORT=$part]
    foreach {name value} $args {
      lappend env $name=[string map [list CORNER $corner] $value]
    }
    exec env {*}$env openroad -exit -no_init -threads [ord::thread_count] \
      -log $build/logs/[file rootname [file tail $part]].log $root/flow/scripts/mode_slack.tcl
    set in [open $part]
    puts -nonewline $out [read $in]
    close $in
  }
  close $out
}

proc elapsed {} {
  global started
  return [format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]]
}

proc masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc net_pins {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc hold_name {} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst hold$index] ne "NULL"} {
    incr index
  }
  return hold$index
}

# DRC markers of a detailed route report: the nets that it names and
# the nets with a pin within the halo of its box, for a new route
proc marker_boxes {report} {
  set in [open $report]
  set boxes [regexp -all -inline {bbox = \([^\n]*} [read $in]]
  close $in
  return [lsort -unique $boxes]
}

proc marker_nets {report halo} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set in [open $report]
  set text [read $in]
  close $in

  # Cells by 10 um bin, so that each marker looks at its own bins only
  set bin [ord::microns_to_dbu 10]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    for {set x [expr {[$bounds xMin] / $bin}]} {$x <= [$bounds xMax] / $bin} {incr x} {
      for {set y [expr {[$bounds yMin] / $bin}]} {$y <= [$bounds yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }

  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    # Net names keep their escapes, as in the database.
    foreach source [split [string trim $sources] " "] {
      if {[string match net:* $source]} {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    set box [list [ord::microns_to_dbu [expr {$x0 - $halo}]] [ord::microns_to_dbu [expr {$y0 - $halo}]] \
      [ord::microns_to_dbu [expr {$x1 + $halo}]] [ord::microns_to_dbu [expr {$y1 + $halo}]]]
    set near {}
    for {set x [expr {max(0, [lindex $box 0]) / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
      for {set y [expr {max(0, [lindex $box 1]) / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
        if {[dict exists $bins $x,$y]} {
          lappend near {*}[dict get $bins $x,$y]
        }
      }
    }
    foreach inst [lsort -unique $near] {
      set bounds [$inst getBBox]
      if {[$bounds xMax] < [lindex $box 0] || [$bounds xMin] > [lindex $box 2]
          || [$bounds yMax] < [lindex $box 1] || [$bounds yMin] > [lindex $box 3]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] >= [lindex $box 0] && [$pin xMin] <= [lindex $box 2]
            && [$pin yMax] >= [lindex $box 1] && [$pin yMin] <= [lindex $box 3]} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# A chain of delay cells ahead of a pin, long enough for the shift hold
# margin at every corner of its slacks (ps), kept from the repairs
proc delay_chain {pin by_corner} {
  global shift_hold_margin delay_cell delay_cell_ps
  set length 0
  dict for {corner slack} $by_corner {
    set needed [expr {int(ceil(($shift_hold_margin - $slack) / [dict get $delay_cell_ps $corner]))}]
    set length [expr {max($length, $needed)}]
  }
  if {[string first / $pin] >= 0} {
    set load [get_pins $pin]
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
  } else {
    set load [get_ports $pin]
    set pin_box [[sta::sta_to_db_port $load] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set cells {}
  for {set index 0} {$index < $length} {incr index} {
    set name [hold_name]
    set cell [insert_buffer -load_pins $load -buffer_cell $delay_cell -location $location \
      -buffer_name $name -net_name ${name}_out]
    set_dont_touch $cell
    lappend cells $cell
  }
  puts "eco: $pin, $length delay cells for shift hold"
  return $cells
}

# Legalization of the cells that are new or resized since a snapshot of
# masters; every other cell is locked, so that only those move.
proc legalize_changed {before_cells} {
  global legal_displacement
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells [$inst getName]]
        && [dict get $before_cells [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$legal_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Shift hold slacks of the pins in one file a corner, by pin and corner
proc read_hold_pins {pattern} {
  global corners
  set slacks [dict create]
  set crossing [dict create]
  foreach corner $corners {
    set in [open [string map [list CORNER $corner] $pattern]]
    foreach line [split [string trim [read $in]] \n] {
      if {$line eq ""} {
        continue
      }
      lassign $line pin slack launch capture
      if {$capture eq ""} {
        error "shift hold pin without its clocks: $line"
      }
      dict set slacks $pin $corner $slack
      if {$launch ne $capture} {
        dict set crossing $pin 1
      }
    }
    close $in
  }
  return [list $slacks $crossing]
}

# ---------------------------------------------------------------------
# Routed database and its parasitics
# ---------------------------------------------------------------------
set ::clock_tree_built 1
read_db $build/5_route.odb
set block [ord::get_db_block]

# Layers as in the route stage, then the ECO's own values
set top_layer [dict get {wdb_subchannel M5 svendborg_wdb M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set grt_rounds       50
set grt_overflow_cap 0
set route_settings $root/flow/settings/$level.grt.tcl
if {[file exists $route_settings]} {
  source $route_settings
}

set repair_rounds     3
set slew_margin       20
set cap_margin        20
set setup_margin      10
set repair_tns        100
set hold_margin       10
set shift_hold_margin 10
set max_utilization   80
set hold_cells        [get_lib_cells */HB*xp67_ASAP7_75t_L]
set port_buffer       BUFx2_ASAP7_75t_R
set delay_cell        HB4xp67_ASAP7_75t_L
set delay_cell_ps     {slow 60 fast 30}
set balance_clocks    {}
set pad_gates         1
set balance_spread    60
set balance_guard     5
set pad_cells         {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tap_cells         {BUFx4_ASAP7_75t_L}
set drc_rounds        2
set drc_halo          1.0
set route_markers     1
set reroute_all       1
set global_route_all  0
set drt_end_iteration {}
set leaf_reach        {}
set leaf_far_sinks    2
set late_shift_hold   1
set legal_displacement {}
set fill_cells        {}
foreach vt $thresholds {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set settings $root/flow/settings/$level.eco.tcl
if {[file exists $settings]} {
  source $settings
}

# Nets that the repairs change are estimated from placement; every
# other net keeps its extracted parasitics.
apply_dont_use
set_estimates
est::set_parasitics_src placement
extract $build/5_route.odb $build/5_eco_before.spef
puts "eco: extracted ([elapsed])"

# The SDC is read after the parasitics, because at_mean_arrival picks
# the port budgets' reference register from the clock arrivals that the
# session holds when the SDC is read. Read on pins alone, as the other
# stages do, it picked a register 28 ps earlier than the extracted
# mean, and the repair passed pool_beat_valid at +10.4 ps where sign-off
# read -18.2 ps. The parasitics are read again after the SDC's set_load.
read_sdc $root/flow/constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/5_eco_before.spef
}

# ---------------------------------------------------------------------
# Slack before, by mode
# ---------------------------------------------------------------------
mode_slack func $build/5_route.odb $build/5_eco_before.spef $reports/5_eco_before_func.rpt
# In shift mode every clock gate's SE is held at 1, and OpenSTA then
# passes no edge through the gate and leaves its registers untimed, as
# it does the scan flops' D inputs. Sign-off times both, so scan_en is
# left free here.
mode_slack shift $build/5_route.odb $build/5_eco_before.spef $reports/5_eco_before_shift.rpt \
  FREE_PORTS scan_en HOLD_PINS $reports/5_eco_shift_hold_CORNER.txt HOLD_MARGIN $shift_hold_margin
puts "eco: slack before ([elapsed])"

remove_fillers
set before_cells [masters]
set before_pins [net_pins]

# ---------------------------------------------------------------------
# Long clock leaves
# ---------------------------------------------------------------------
# A leaf whose sinks lie far from its buffer has a slow edge at the far
# end, and the ECO's new route of every net moves that edge by a few ps
# from run to run. Where at least leaf_far_sinks sinks lie more than
# leaf_reach um from the buffer, a copy of the buffer on the same input
# net is placed among them and drives them. A leaf is any tree net that
# drives no tree buffer: the last level of a small gated tree is named
# like an inner net (clknet_2_2_0_u_tracker.notice_clk drove seven
# flops up to 90 um away, with 73.5 ps of slew at TT in
# partition-rebuild-4's sign-off).
set leaf_copies 0
if {$leaf_reach ne ""} {
  set reach [ord::microns_to_dbu $leaf_reach]
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver {}
    set inner 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
        set inner 1
      }
    }
    if {$driver eq {} || $inner} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] < $leaf_far_sinks} {
      continue
    }
    set buffer [$driver getInst]
    set input {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_far]
    set copy_net [odb::dbNet_create $block [$net getName]_far]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts [format "eco: %s, %d of its sinks beyond %.0f um driven by %s" \
      [$net getName] [llength $far] $leaf_reach [$copy getName]]
    incr leaf_copies
  }
}
puts "eco: $leaf_copies clock leaf buffer copies"

# ---------------------------------------------------------------------
# Clock balance
# ---------------------------------------------------------------------
# The tree stage balances on estimated wires, which put the routed
# arrivals of whole gated branches 15 to 30 ps off, either way. Early
# gates can be padded here on the extracted tree, and the SRAM taps are
# set again against the registers' mean. Shift mode hold is then
# measured again where pads moved the capture clocks.
set gate_pads 0
if {[llength $balance_clocks]} {
  source $root/flow/scripts/clock_balance.tcl
  foreach clock $balance_clocks {
    set taps [schedule_state $level $clock]
    set arrivals [clock_sink_arrivals $level $clock]
    set added [dict create]
    if {$pad_gates} {
      set added [pad_clock_gates $level $clock $pad_cells $balance_spread $balance_guard]
    }
    set pad_shift [expr {[tcl::mathop::+ 0.0 {*}[dict values $added]] / ([dict size $arrivals] + [llength $taps])}]
    lassign [clock_range $arrivals] low high
    lassign [clock_range [padded_arrivals $arrivals $added]] new_low new_high
    puts [format "eco: %s sinks %.1f to %.1f ps, spread %.1f ps; with the pads %.1f to %.1f ps, spread %.1f ps" \
      $clock $low $high [expr {$high - $low}] $new_low $new_high [expr {$new_high - $new_low}]]
    retap_schedule $taps $tap_cells $pad_shift
  }
  foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      incr gate_pads
    }
  }

  if {$gate_pads} {
    write_db $build/5_eco_clock.odb
    mode_slack shift $build/5_eco_clock.odb $build/5_eco_before.spef $reports/5_eco_clock_shift.rpt \
      FREE_PORTS scan_en HOLD_PINS $reports/5_eco_shift_hold_CORNER.txt HOLD_MARGIN $shift_hold_margin
  }
  puts "eco: clock balance, $gate_pads gate pads ([elapsed])"
}

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------
# Every signal port gets a buffer of its own beside its pin, where the
# route stage left it on a flop or on several loads.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      continue
    }
  }
  set pin_box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  set name [regsub -all {\W+} [$bterm getName] _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location $location \
      -buffer_name ${name}_input -net_name ${name}_input
  } else {
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer \
      -location $location -buffer_name ${name}_output -net_name ${name}_output
  }
  puts "eco: port buffer on [$bterm getName]"
  incr port_buffers
}
puts "eco: $port_buffers port buffers"

# ---------------------------------------------------------------------
# Shift mode hold
# ---------------------------------------------------------------------
# This session times the functional mode only, in which paths between
# domains have no hold check. Each pin that misses hold in shift mode
# gets a chain of delay cells long enough at every corner, which the
# functional repair must not remove. A pin within the margin whose
# worst path runs between two scan clocks gets a chain too, since the
# functional repair never sees that path and the new detailed route
# took up to 6.5 ps from such pins (u_phy_crossing.drain_data).
lassign [read_hold_pins $reports/5_eco_shift_hold_CORNER.txt] shift_slack shift_crossing

set shift_cells {}
set shift_pins 0
set shift_margin_pins 0
dict for {pin by_corner} $shift_slack {
  set worst [tcl::mathfunc::min {*}[dict values $by_corner]]
  if {$worst >= 0 && ![dict exists $shift_crossing $pin]} {
    continue
  }
  incr shift_pins
  if {$worst >= 0} {
    incr shift_margin_pins
  }
  lappend shift_cells {*}[delay_chain $pin $by_corner]
}
puts "eco: $shift_pins shift hold pins with chains, $shift_margin_pins of them between scan clocks within the margin"

# ---------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------
# test_mode is held by case analysis in both modes, so repair_design
# would pass over its nets; it is freed for that step alone. Setup
# repair removes no buffers, so that the ECO only adds and resizes
# cells.
for {set round 1} {$round <= $repair_rounds} {incr round} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns \
    -max_utilization $max_utilization -skip_buffer_removal
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
  set_dont_use $hold_cells

  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses (%s)" \
    $round $setup_slack $hold_slack $slews $caps [elapsed]]
  if {$setup_slack >= 0 && $hold_slack >= 0 && $slews == 0 && $caps == 0} {
    break
  }
}

# global_connect passes over dont_touch cells, which left the chains'
# supply pins unconnected.
foreach cell $shift_cells {
  unset_dont_touch $cell
}

# ---------------------------------------------------------------------
# Changed cells and nets
# ---------------------------------------------------------------------
set after_cells [masters]
set added {}
set resized {}
dict for {name master} $after_cells {
  if {![dict exists $before_cells $name]} {
    lappend added $name
  } elseif {[dict get $before_cells $name] ne $master} {
    lappend resized $name
  }
}
set removed 0
foreach name [dict keys $before_cells] {
  if {![dict exists $after_cells $name]} {
    incr removed
  }
}

set changed_nets [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
foreach name [concat $added $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed,\
  [dict size $changed_nets] nets changed"

# ---------------------------------------------------------------------
# Legalization of new and resized cells
# ---------------------------------------------------------------------
# Every other cell is locked, so that only the ECO's own cells move.
legalize_changed $before_cells

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
# The changed nets, and the nets at the route stage's DRC markers
# where the level's settings keep route_markers, lose their wires, and
# the global router routes those alone. Every other net keeps the route
# stage's guides.
set tried {}
if {[file exists $reports/5_route_drc.rpt]} {
  set tried [marker_boxes $reports/5_route_drc.rpt]
}
set reroute [dict keys $changed_nets]
if {$route_markers} {
  foreach net [marker_nets $reports/5_route_drc.rpt $drc_halo] {
    lappend reroute [$net getName]
  }
}
set reroute [lsort -unique $reroute]
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Those nets are 2% of the design, and the route stage's 25% track
# reserve made them overflow among themselves. The overflow rounds then
# sent them on detours (_15801_, 23 um long, got 93 guides in place of
# 9, and 12,954 um in all against 11,537 without the reserve). A level
# whose settings set global_route_all instead routes every net globally
# again, with the route stage's adjustments, so that every guide counts
# every other net.
if {$global_route_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  set_global_routing_layer_adjustment M2-$top_layer 0
}
# A level whose route stage allows overflow allows it here too.
set grt_congestion {}
if {$grt_overflow_cap > 0} {
  set grt_congestion -allow_congestion
}
global_route -congestion_iterations $grt_rounds {*}$grt_congestion \
  -congestion_report_file $reports/5_eco_congestion.rpt -verbose

# The global router counts no kept wire, so the changed nets' guides
# ran through tracks that the other nets' wires held. With those wires
# kept, the detailed router left 160 markers between the two and
# stopped on DRT-1231. Every signal wire is therefore destroyed, and the
# detailed router routes all nets along their guides. A new global
# route of every net instead changed 1,163 nets by over 1 fF and left
# setup at -73.6 ps. A level whose settings clear reroute_all keeps
# the other nets' wires, since there a full detailed route takes hours.
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {$reroute_all && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets have no guides after the global route"
}
if {$global_route_all} {
  puts "eco: every net routed globally and in detail again ([elapsed])"
} elseif {$reroute_all} {
  puts "eco: [llength $reroute] nets routed globally again, every net routed in detail ([elapsed])"
} else {
  puts "eco: [llength $reroute] nets routed globally and in detail again ([elapsed])"
}

# ---------------------------------------------------------------------
# Detailed route and DRC cleanup
# ---------------------------------------------------------------------
# Each further round routes again the nets at the markers that remain.
# A marker that a new route of its nets has already left in place is
# not tried again, since each round costs a whole detailed route.
# The detailed router can stop on a pin without an access point (DRT-1231)
# on a cell that the ECO did not touch. The wires of that cell's nets are
# destroyed and the route is run again, at most three times.
proc detailed_route_with_access {drc_report} {
  global block drt_end_iteration
  set drt_options {}
  if {$drt_end_iteration ne ""} {
    set drt_options [list -droute_end_iter $drt_end_iteration]
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    # The router's messages are kept, since the error itself names no pin.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$drt_options} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt == 4 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "DRT-1231 without a pin name in the router's messages: $message"
    }
    # The database keeps the escapes of the router's names.
    set pin [lindex $pins end]
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin, whose cell is not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: DRT-1231 on $pin, its cell's nets routed again"
  }
}

for {set round 1} {$round <= $drc_rounds} {incr round} {
  set drc_report $reports/5_eco_drc_$round.rpt
  detailed_route_with_access $drc_report
  set violations [drt::detailed_route_num_drvs]
  puts "eco: detailed route $round, $violations violations ([elapsed])"
  if {$violations == 0 || $round == $drc_rounds} {
    break
  }
  set boxes [marker_boxes $drc_report]
  set untried 0
  foreach box $boxes {
    if {$box ni $tried} {
      incr untried
    }
  }
  if {$untried == 0} {
    puts "eco: every remaining marker was routed again before, no further round"
    break
  }
  set tried [lsort -unique [concat $tried $boxes]]
  foreach net [marker_nets $drc_report $drc_halo] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set antennas [check_antennas -report_file $reports/5_eco_antennas.rpt]

# ---------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/5_eco.odb

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# ---------------------------------------------------------------------
# Shift mode hold after the route
# ---------------------------------------------------------------------
# The new route of every net moved shift hold on some pins by over
# 11 ps (partition-eco-13: u_phy_crossing.drain_data[249] from over
# 10 ps before to -1.2 ps at FF after, in sign-off too). Each pin that
# misses after the route gets its chain, and only the chains' nets are
# routed again, over the other wires.
set late_cells {}
if {$late_shift_hold} {
  extract $build/5_eco.odb $build/5_eco_late.spef
  mode_slack shift $build/5_eco.odb $build/5_eco_late.spef $reports/5_eco_late_shift.rpt \
    FREE_PORTS scan_en HOLD_PINS $reports/5_eco_late_hold_CORNER.txt HOLD_MARGIN 0
  lassign [read_hold_pins $reports/5_eco_late_hold_CORNER.txt] late_slack late_crossing
  if {[dict size $late_slack]} {
    # The route and the fill left nets with stale estimates, and the
    # first buffer insertion then stops on EST-0104.
    remove_fillers
    estimate_parasitics -placement
    set late_before_cells [masters]
    set late_before_pins [net_pins]
    dict for {pin by_corner} $late_slack {
      lappend late_cells {*}[delay_chain $pin $by_corner]
    }
    legalize_changed $late_before_cells
    foreach cell $late_cells {
      unset_dont_touch $cell
    }
    dict for {name pins} [net_pins] {
      if {![dict exists $late_before_pins $name] || [dict get $late_before_pins $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    global_route -congestion_iterations $grt_rounds {*}$grt_congestion \
      -congestion_report_file $reports/5_eco_late_congestion.rpt
    detailed_route_with_access $reports/5_eco_drc_late.rpt
    set violations [drt::detailed_route_num_drvs]
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    write_db $build/5_eco.odb
  }
  puts "eco: [dict size $late_slack] shift hold pins missed after the route, [llength $late_cells] delay cells added\
    ([elapsed])"
}

# ---------------------------------------------------------------------
# Slack after, by mode
# ---------------------------------------------------------------------
extract $build/5_eco.odb $build/5_eco.spef
stage_reports 5_eco
mode_slack func $build/5_eco.odb $build/5_eco.spef $reports/5_eco_after_func.rpt
mode_slack shift $build/5_eco.odb $build/5_eco.spef $reports/5_eco_after_shift.rpt FREE_PORTS scan_en

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
set added_by_master [dict create]
foreach name $added {
  dict incr added_by_master [dict get $after_cells $name]
}
set out [open $reports/5_eco.rpt w]
puts $out "ECO on 5_route.odb, [elapsed]\n"
foreach stage {before after} {
  puts $out "Slack $stage (ps)"
  foreach mode {func shift} {
    set in [open $reports/5_eco_${stage}_$mode.rpt]
    puts -nonewline $out [read $in]
    close $in
  }
  puts $out ""
}
puts $out [format "%-28s %6d" "cells added" [llength $added]]
puts $out [format "%-28s %6d" "clock leaf buffer copies" $leaf_copies]
puts $out [format "%-28s %6d" "clock gate pads" $gate_pads]
puts $out [format "%-28s %6d" "port buffers" $port_buffers]
puts $out [format "%-28s %6d" "shift hold delay cells" [llength $shift_cells]]
puts $out [format "%-28s %6d" "late shift hold cells" [llength $late_cells]]
puts $out [format "%-28s %6d" "cells resized" [llength $resized]]
puts $out [format "%-28s %6d" "cells removed" $removed]
puts $out [format "%-28s %6d" "nets changed" [dict size $changed_nets]]
puts $out [format "%-28s %6d" "nets routed globally again" [llength $reroute]]
puts $out [format "%-28s %6d" "nets without wires" [llength $unrouted]]
puts $out [format "%-28s %6d" "DRC violations" $violations]
puts $out [format "%-28s %6d" "antenna violations" $antennas]
puts $out "\nCells added by master"
foreach master [lsort [dict keys $added_by_master]] {
  puts $out [format "  %-26s %6d" $master [dict get $added_by_master $master]]
}
close $out
puts "eco: done ([elapsed])"

if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}
