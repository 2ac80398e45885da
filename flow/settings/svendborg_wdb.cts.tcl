# =====================================================================
# svendborg_wdb.cts.tcl
# Top clock trunks and tower balance
# =====================================================================

set tree_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_root       BUFx12_ASAP7_75t_L
set schedule_buffer BUFx4_ASAP7_75t_L
set hold_margin     10
set scan_delay_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 17 HB4xp67_ASAP7_75t_L 30}

# The port buffer drives a trunk across the whole row, not one mux.
set port_buffer     BUFx12_ASAP7_75t_L

# ---------------------------------------------------------------------
# Trunk settings
# ---------------------------------------------------------------------
set trunk_buffer    BUFx12_ASAP7_75t_L
set delay_buffer    BUFx4_ASAP7_75t_L
set trunk_span      150.0
set strip_offset    2.0
set channel_offset  4.0
set leaf_stage      27.0

# The partition's own insertion, pin to flops, is read from its slow
# view, so the stage reruns when the partition's tree changes. The
# tower is built to the middle of the partition's spread.
set partition_view  $::partition_abstract/wdb_subchannel_slow.lib

proc partition_insertion {pin} {
  global partition_view
  set stream [open $partition_view]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$partition_view: no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] \
      {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      error "$partition_view: pin $pin has no $type rise value"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# ---------------------------------------------------------------------
# Trunk cells
# ---------------------------------------------------------------------
# Trunk cells are marked as timing cells, so the tree builder leaves
# their nets alone (CTS-0105) as it does the port buffers.
proc trunk_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  # Verilog keeps cell and net names in one scope.
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_center $iterm]
    }
  }
  error "net [$net getName] has no driving cell"
}

# Repeaters from one point to another, at most trunk_span apart
proc trunk_run {prefix from to input} {
  global trunk_buffer trunk_span
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(floor($length / $trunk_span))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count + 1)}]
    set net [trunk_cell ${prefix}_$index $trunk_buffer $x $y $net]
  }
  return $net
}

# ---------------------------------------------------------------------
# Partition trunks
# ---------------------------------------------------------------------
# The clock pins of the eight partitions are reached by a binary tree
# of equal branches along a strip of rows beside the row, each leaf
# dropping to its pin down the channel next to it. Pins on a west edge
# drop down the channel west of the partition; pins on the south edge
# are reached from the strip under the row.
proc trunk_leaves {pin_name port_net} {
  global strip_offset channel_offset
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "wdb_subchannel"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $port_net} {
      continue
    }
    lassign [iterm_center $iterm] x y
    set box [$inst getBBox]
    if {abs($y - [ord::dbu_to_microns [$box yMin]]) < 1.0} {
      set leaf_x $x
      set strip_y [expr {[ord::dbu_to_microns [$box yMin]] - $strip_offset}]
    } else {
      set leaf_x [expr {$x - $channel_offset}]
      set strip_y [expr {[ord::dbu_to_microns [$box yMax]] + $strip_offset}]
    }
    lappend leaves [list $leaf_x $strip_y $iterm $y]
  }
  return [lsort -real -index 0 $leaves]
}

proc trunk_branch {prefix leaves input} {
  global trunk_buffer trunk_span
  set sum 0.0
  foreach leaf $leaves {
    set sum [expr {$sum + [lindex $leaf 0]}]
  }
  set x [expr {$sum / [llength $leaves]}]
  set y [lindex $leaves 0 1]
  set net [trunk_cell $prefix $trunk_buffer $x $y $input]
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] leaf_x strip_y iterm pin_y
    # A long drop ends in a buffer beside the pin, which is faster than
    # one wire into the partition's clock pin.
    if {abs($pin_y - $strip_y) > $trunk_span / 3} {
      set net [trunk_cell ${prefix}_pin $trunk_buffer $leaf_x $pin_y $net]
    }
    $iterm disconnect
    $iterm connect $net
    return
  }
  set half [expr {[llength $leaves] / 2}]
  trunk_branch ${prefix}0 [lrange $leaves 0 [expr {$half - 1}]] $net
  trunk_branch ${prefix}1 [lrange $leaves $half end] $net
}

# One trunk from the port buffer's net to every partition pin of a
# domain, whose other loads (the top's mux) stay on the port net
proc build_trunk {prefix pin_name port_net} {
  global trunk_buffer trunk_span
  set leaves [trunk_leaves $pin_name $port_net]
  set sum 0.0
  foreach leaf $leaves {
    set sum [expr {$sum + [lindex $leaf 0]}]
  }
  set root [list [expr {$sum / [llength $leaves]}] [lindex $leaves 0 1]]
  set start [net_driver_center $port_net]
  set others {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni [lmap leaf $leaves {lindex $leaf 2}]} {
      lappend others $iterm
    }
  }
  set net [trunk_run ${prefix}_feed $start $root $port_net]
  trunk_branch $prefix $leaves $net

  # The top's own loads get a branch of their own, which starts beside
  # the port buffer, so that the port net stays short.
  foreach iterm $others {
    lassign [iterm_center $iterm] x y
    if {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1]) < $trunk_span / 3} {
      continue
    }
    set name ${prefix}_[regsub -all {\W+} [[$iterm getInst] getName] _]
    set net [trunk_cell $name $trunk_buffer {*}$start $port_net]
    $iterm disconnect
    $iterm connect [trunk_run $name $start [iterm_center $iterm] $net]
  }
  puts [format "trunk %s: %d partition pins, %d other loads" $prefix [llength $leaves] [llength $others]]
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getSourceType] eq "TIMING" && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "port $port has no input buffer"
}

# A domain mux is moved beside its port buffer. Its output is the source
# pin of the domain's generated clock, and with both corners loaded the
# latency up to that pin mixes them (slow against fast), so the path up
# to it is kept as short as it can be.
proc move_mux {mux port} {
  set inst [[ord::get_db_block] findInst $mux]
  lassign [net_driver_center [port_net $port]] x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, 1.0), [ord::dbu_to_microns [$core xMax]] - 2.0)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y - 1.5}]]
}

# The tree builder moves a clock cell that is not fixed to the middle of
# its loads, so the muxes stay firm until the tree is built.
proc hold_muxes {status} {
  foreach mux {u_core_clock_mux.u_mux u_ring_clock_mux.u_mux} {
    [[ord::get_db_block] findInst $mux] setPlacementStatus $status
  }
}

proc before_tree {} {
  global build
  file mkdir $build/reports

  # The top's clock wires are estimated on M5, as the partition's are
  # (flow/scripts/setup.tcl). Over the partitions they can take only M6
  # and M7, but the global router lays most of the tree in the tower on
  # M4 and M5 (top-route-33: of the clock guides' length, M4 14.6% and M5
  # 14.7%, M6 7.3% and M7 3.9%, the rest pin access on M1 to M3), whose
  # resistance is 1.7 times M6's. Balanced on M6's, top-route-33's tree
  # came out 214 ps apart between a launch and a capture register in the
  # tower on the global route's parasitics (-154.7 ps of setup, -155.3 ps
  # of hold at FF), and the wire registers' leaves up to 1,193 ps late.

  move_mux u_core_clock_mux.u_mux core_clk
  move_mux u_ring_clock_mux.u_mux ring_clk
  detailed_placement
  hold_muxes FIRM
  build_trunk core_trunk core_clk [port_net core_clk]
  build_trunk ring_trunk ring_clk [port_net ring_clk]
  build_trunk scan_trunk scan_clk [port_net scan_clk]

  # Each phy_clk port buffer drives its two partition pins straight. The
  # drain outputs are timed from the clock edge at the port, since phy_clk
  # reaches no register of the top, so every buffer on the way costs them.
}

# ---------------------------------------------------------------------
# Tower balance
# ---------------------------------------------------------------------
proc clock_late_arrival {pin clock} {
  sta::find_timing_cmd 0
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [dict get $times [list $clock slow rise]]]
}

proc clocked_pins {pins clock} {
  set found {}
  foreach pin $pins {
    if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
      lappend found $pin
    }
  }
  return $found
}

# Balance is judged on late arrivals at the slow corner. With both
# corners loaded, a generated clock's early latency at the slow corner
# takes the fast corner's delays up to its source pin, so a midway
# arrival mixes the corners.
proc mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_late_arrival $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc late_range {pins clock} {
  set values [lsort -real [lmap pin $pins {clock_late_arrival $pin $clock}]]
  return [list [lindex $values 0] [lindex $values end]]
}

# The clock gate or mux above a register, through the tree's buffers
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The top's own registers of a clock, by the gate or mux above them
proc tower_groups {clock} {
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    if {[regexp {^(wdb_subchannel|fakeram|ICG)} [$cell name]]} {
      continue
    }
    if {![llength [clocked_pins [list $pin] $clock]]} {
      continue
    }
    set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne ""} {
      dict lappend groups [$gate getName] $pin
    }
  }
  return $groups
}

# Buffers in front of one input pin, or behind one output pin, beside it
set delay_index 0
proc delay_chain {iterm count} {
  global delay_buffer delay_index
  lassign [iterm_center $iterm] x y
  set net [$iterm getNet]
  $iterm disconnect
  if {[$iterm isOutputSignal]} {
    set start [odb::dbNet_create [ord::get_db_block] clock_delay_${delay_index}_source]
    $start setSigType CLOCK
    $iterm connect $start
    set loads $net
    set net $start
  }
  for {set index 1} {$index <= $count} {incr index} {
    set net [trunk_cell clock_delay_$delay_index $delay_buffer $x $y $net]
    incr delay_index
  }
  if {[info exists loads]} {
    set last [[ord::get_db_block] findInst clock_delay_[expr {$delay_index - 1}]]
    set output [$last findITerm Y]
    $output disconnect
    odb::dbNet_destroy $net
    $output connect $loads
  } else {
    $iterm connect $net
  }
}

# Buffers between a net and some of its loads, placed at their middle
proc delay_loads {iterms count} {
  global delay_buffer delay_index
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set net [[lindex $iterms 0] getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set net [trunk_cell clock_delay_$delay_index $delay_buffer $x $y $net]
    incr delay_index
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The top's registers of a clock by the net on their clock pins
proc leaf_nets {clock} {
  set leaves [dict create]
  dict for {gate pins} [tower_groups $clock] {
    foreach pin $pins {
      dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $pin
    }
  }
  return $leaves
}

# The last delay buffer in front of some registers is taken out.
proc remove_delay {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc delay_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match clock_delay_* [[$iterm getInst] getName]]
    }
  }
  return 0
}

# The tree builder balances the gated branches against the ungated ones
# coarsely, and routes some leaves around the SRAMs, so the top's
# registers spread over more than 150 ps. The registers on each leaf
# net that are early against the latest leaf get delay buffers of their
# own, which leave the rest of that net alone. A second pass against
# the median adds or takes out single buffers where the first missed,
# once legalization has spread the new buffers.
#
# The beat registers of partitions 0 to 5 stand on their wires in the
# row, up to 450 um from the tower (flow/settings/svendborg_wdb.place.tcl),
# and the latest of their leaves came out at 963.2 ps (trial
# top-cts-33a). Against it the first pass added 9,827 delay buffers
# (5,489 on top-route-32) and put every register of the top about 190 ps
# later. The first pass's target is therefore the latest leaf that holds
# no such register (764.8 ps on top-route-33, 2,707 buffers); a leaf of
# wire registers below it is delayed to it as any other, and one above it
# is left as it is.
proc holds_wire_register {pins} {
  foreach pin $pins {
    if {[regexp {^u_drain_feed\.g_subchannel\[[0-5]\]\.beat_} [get_full_name [$pin instance]]]} {
      return 1
    }
  }
  return 0
}

proc balance_leaves {clock passes} {
  global leaf_stage
  set leaves [leaf_nets $clock]
  set before [late_range [concat {*}[dict values $leaves]] $clock]
  foreach pass $passes {
    set means [dict create]
    set tower_means {}
    dict for {net pins} $leaves {
      set mean [mean_arrival $pins $clock]
      dict set means $net $mean
      if {![holds_wire_register $pins]} {
        lappend tower_means $mean
      }
    }
    set sorted [lsort -real [dict values $means]]
    if {$pass eq "first"} {
      set target [tcl::mathfunc::max {*}$tower_means]
    } else {
      set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    set added 0
    set removed 0
    dict for {net mean} $means {
      set count [expr {int(round(($target - $mean) / $leaf_stage))}]
      if {$count >= 1} {
        delay_loads [lmap pin [dict get $leaves $net] {sta::sta_to_db_pin $pin}] $count
        incr added $count
      }
      set pins [dict get $leaves $net]
      while {$count <= -1 && [delay_driven $net]} {
        remove_delay $net
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        incr removed
        incr count
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set leaves [leaf_nets $clock]
    puts [format "balance %s, %s pass: %d leaf nets, means %.1f to %.1f ps, target %.1f, %d buffers added, %d removed" \
      $clock $pass [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target $added $removed]
  }
  set after [late_range [concat {*}[dict values $leaves]] $clock]
  puts [format "balance %s: late %.1f to %.1f ps before, %.1f to %.1f ps after" $clock {*}$before {*}$after]
}

proc tower_mean {clock} {
  set registers {}
  dict for {gate pins} [tower_groups $clock] {
    lappend registers {*}$pins
  }
  return [mean_arrival $registers $clock]
}

# The top's tree is delayed behind its mux until the mean of the top's
# registers lies the partition's own insertion after the mean partition
# pin. The delay sits below the generated clock's source pin, where
# each corner's latency is its own.
proc balance_tower {clock pin_clock pin_name mux_pin} {
  set pins [clocked_pins [get_pins g_subchannel*/$pin_name] $pin_clock]
  set target [expr {[mean_arrival $pins $pin_clock] + [partition_insertion $pin_name]}]
  set iterm [sta::sta_to_db_pin [get_pins $mux_pin]]
  set stage 27.0
  for {set round 0} {$round < 4} {incr round} {
    set short [expr {$target - [tower_mean $clock]}]
    set count [expr {int(floor($short / $stage + ($round ? 0.5 : 0.25)))}]
    if {$count < 1} {
      break
    }
    delay_chain $iterm $count
    estimate_parasitics -placement
    set after [expr {$target - [tower_mean $clock]}]
    puts [format "tower %s: %.1f ps short of %.1f, %d buffers, %.1f ps after" \
      $clock $short $target $count $after]
    set stage [expr {max(5.0, ($short - $after) / $count)}]
  }
  return $target
}

# In shift mode every domain runs on scan_clk. Each top mux's scan
# input should keep, against the partition's scan_clk pins, the offset
# that its functional input has against the domain's own pins. The scan
# branch to the muxes is longer than the core branch, so the scan trunk
# to the partitions is delayed first where a mux would need its scan
# input earlier, and each scan input is then delayed to its offset.
# scan_clk is held at 0 in this mode, so it gets a clock of its own
# while it is measured.
proc scan_targets {domains} {
  set scan_mean [mean_arrival [clocked_pins [get_pins g_subchannel*/scan_clk] scan_probe] scan_probe]
  set targets {}
  foreach {pin_name pin_clock mux} $domains {
    set pins [clocked_pins [get_pins g_subchannel*/$pin_name] $pin_clock]
    set functional [clock_late_arrival [get_pins $mux/A1] $pin_clock]
    lappend targets $mux [expr {$functional + $scan_mean - [mean_arrival $pins $pin_clock]}]
  }
  return $targets
}

proc balance_scan {domains trunk_root} {
  global leaf_stage
  unset_case_analysis [get_ports scan_clk]
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]

  set lateness 0.0
  foreach {mux target} [scan_targets $domains] {
    set lateness [expr {max($lateness, [clock_late_arrival [get_pins $mux/B1] scan_probe] - $target)}]
  }
  set count [expr {int(round($lateness / $leaf_stage))}]
  if {$count >= 1} {
    delay_chain [[[ord::get_db_block] findInst $trunk_root] findITerm A] $count
    estimate_parasitics -placement
  }
  puts [format "scan trunk: %d buffers for %.1f ps" $count $lateness]

  set scan_pins [clocked_pins [get_pins g_subchannel*/scan_clk] scan_probe]
  lassign [late_range $scan_pins scan_probe] low high
  set lines [list [format "%-10s %-22s %8.1f %8.1f %8.1f" scan_clk "partition pins" $low $high \
    [mean_arrival $scan_pins scan_probe]]]
  foreach {mux target} [scan_targets $domains] {
    set scan [clock_late_arrival [get_pins $mux/B1] scan_probe]
    set stage $leaf_stage
    set total 0
    for {set round 0} {$round < 3} {incr round} {
      set now [clock_late_arrival [get_pins $mux/B1] scan_probe]
      set count [expr {int(floor(($target - $now) / $stage + 0.25))}]
      if {$count < 1} {
        break
      }
      delay_chain [sta::sta_to_db_pin [get_pins $mux/B1]] $count
      estimate_parasitics -placement
      set stage [expr {max(5.0, ([clock_late_arrival [get_pins $mux/B1] scan_probe] - $now) / $count)}]
      incr total $count
    }
    set after [clock_late_arrival [get_pins $mux/B1] scan_probe]
    puts [format "scan %s: %.1f ps against %.1f, %d buffers, %.1f ps after" $mux $scan $target $total $after]
    lappend lines [format "%-10s %-22s %8.1f %8.1f %8s %8.1f" scan_clk "$mux/B1" $after $after "" $target]
  }
  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports scan_clk]
  return $lines
}

proc report_trunk {out clock pin_clock pin_name target} {
  set pins [clocked_pins [get_pins g_subchannel*/$pin_name] $pin_clock]
  lassign [late_range $pins $pin_clock] low high
  puts $out [format "%-10s %-22s %8.1f %8.1f %8.1f" $clock "partition pins" $low $high \
    [mean_arrival $pins $pin_clock]]
  if {$target eq ""} {
    return
  }
  set registers {}
  dict for {gate pins} [tower_groups $clock] {
    lappend registers {*}$pins
  }
  lassign [late_range $registers $clock] low high
  puts $out [format "%-10s %-22s %8.1f %8.1f %8.1f %8.1f" $clock "top registers" $low $high \
    [mean_arrival $registers $clock] $target]
}

proc after_tree {} {
  global build
  hold_muxes PLACED
  balance_leaves core_clk {first second}
  balance_leaves ring_clk {first second}
  set core_target [balance_tower core_clk core_clk_pin core_clk u_core_clock_mux.u_mux/Y]
  set ring_target [balance_tower ring_clk ring_clk_pin ring_clk u_ring_clock_mux.u_mux/Y]
  set scan_lines [balance_scan {core_clk core_clk_pin u_core_clock_mux.u_mux ring_clk ring_clk_pin u_ring_clock_mux.u_mux} \
    scan_trunk]
  detailed_placement
  estimate_parasitics -placement

  set out [open $build/reports/4_cts_trunks.rpt w]
  puts $out [format "%-10s %-22s %8s %8s %8s %8s" Clock Sinks "Late min" "Late max" "Mean" Target]
  report_trunk $out core_clk core_clk_pin core_clk $core_target
  report_trunk $out ring_clk ring_clk_pin ring_clk $ring_target
  for {set channel 0} {$channel < 4} {incr channel} {
    report_trunk $out phy_clk$channel phy_clk$channel phy_clk ""
  }
  puts $out [join $scan_lines \n]
  close $out
}

# The SRAM taps of the skew schedule load nets high in the tree, which
# makes the registers below them later, so the leaves get one more pass.
# The clock cells are then fixed, so that the repair buffers that follow
# are legalized around them and the balance holds.
# Pool SRAM delay
# The schedule taps each pool SRAM on a tree net of the macro tree, and
# the leaf balance after it delays the registers by about 200 ps more,
# so the taps come out early and the SRAM address paths missed setup by
# 165 ps (run 17). Each tap's buffer is then delayed to the domain's
# mean arrival plus the scheduled offset, measured as the schedule
# report measures it.
proc delay_pool_clocks {clock} {
  foreach entry [read_skew_schedule svendborg_wdb] {
    lassign $entry pattern entry_clock offset
    if {$entry_clock ne $clock} {
      continue
    }
    foreach pin [schedule_pins $pattern] {
      set stage 27.0
      for {set round 0} {$round < 2} {incr round} {
        set short [expr {[mean_clock_arrival $clock slow] + $offset - [clock_arrival $pin $clock slow]}]
        set count [expr {int(floor($short / $stage + 0.5))}]
        if {$count < 1} {
          break
        }
        set tap [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
        delay_chain [$tap findITerm A] $count
        estimate_parasitics -placement
        set after [expr {[mean_clock_arrival $clock slow] + $offset - [clock_arrival $pin $clock slow]}]
        puts [format "pool clock %s: %.1f ps early, %d buffers, %.1f ps after" \
          [get_full_name $pin] $short $count $after]
        set stage [expr {max(5.0, ($short - $after) / $count)}]
      }
    }
  }
}

# Pool SRAM trunks
# The schedule taps each pool SRAM on a net of the tree as it stands,
# and the leaf balance after the taps moves the registers. With the wire
# registers left out of the first balance (top-route-33), that balance
# took 1,027 delay buffers out and moved the registers' mean earlier,
# which left ten of the sixteen pool SRAM clocks later than their
# offsets, seven by 108 to 151 ps, and no net of the tree near an SRAM
# came early enough to tap again (trial top-cts-33b). The hold repair
# then padded the SRAMs' inputs with 9,382 hold buffers after the tree
# and 7,650 more after the first global route (hold buffers 11.98%).
# Each pool SRAM's tap buffer is therefore fed by a trunk of its own from
# the domain mux's output, which comes early everywhere in the tower, and
# the pool clock delays then bring it to its offset (top-route-34: the
# taps came 290 to 443 ps early and 12 to 18 delay buffers each brought
# them within 12 ps of it).
proc trunk_pool_clocks {clock mux} {
  global scheduled
  set root [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]
  set start [net_driver_center $root]
  set index 0
  foreach entry $scheduled {
    lassign $entry iterm root_net entry_clock offset
    if {$entry_clock ne $clock} {
      continue
    }
    set buffer [[net_driver [$iterm getNet]] getInst]
    set net [trunk_run pool_trunk_$index $start [iterm_center [$buffer findITerm A]] $root]
    move_input $buffer $net
    incr index
  }
  puts "pool trunks: $index SRAM taps fed from $mux"
}

proc after_schedule {} {
  balance_leaves core_clk {second}
  trunk_pool_clocks core_clk u_core_clock_mux.u_mux
  delay_pool_clocks core_clk
  detailed_placement
  estimate_parasitics -placement
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        [$iterm getInst] setPlacementStatus FIRM
      }
    }
  }
}
