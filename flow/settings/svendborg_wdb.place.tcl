# =====================================================================
# svendborg_wdb.place.tcl
# Top placement settings
# =====================================================================

# The top's congestion comes from the buses between its macros, whose
# pins the placer cannot move, and routability mode only inflates its
# few cells without end: the top is placed for timing alone.
#
# Timing-driven placement keeps no buffers of its own. Its buffers join
# no group, so those of the tower's nets are kept out of the fence and
# crowd its edges: with them the placer oscillated near 0.5 overflow.
set place_density     0.55
set place_routability {-keep_resize_below_overflow 0}

# Repair puts some of the top's buffers over partitions, SRAMs or the
# notch, up to 150 um from the nearest row, so the top allows that move.
set legal_displacement {-max_displacement {300 300}}

# ---------------------------------------------------------------------
# Pool bus repeaters and beat registers
# ---------------------------------------------------------------------
# Repair puts the repeaters of a pool bus on the straight line from the
# tower to the partition, and legalization moves them into the nearest
# channel, so all six westward buses ran in one diagonal band over
# partitions 3 to 5, where M6 overflowed. Each wire of the buses for
# partitions 0 to 5 is given its own height instead, spread over the
# row and interleaved between buses, with a repeater in every channel
# it crosses at that height and one low in the channel east of its
# partition, from which it reaches its pin on the south edge.
#
# The beat registers' output stages are placed in the tower's foot west
# of x = 470 um, and with the first repeater of every wire in channel 6
# all 1,548 wires came down between x = 386 and 470 um, where the row
# gives about 1,100 vertical tracks. Each wire therefore gets a first
# repeater at the tower's foot and comes down beside it to its height.
# Each bus takes a sixth of the foot's width, the farthest partition
# the west end, so that its long paths make no detour east. Repair
# buffers the runs as it needs.
#
# Left in the tower, a beat register drives up to 700 um of repeated
# wire to its partition in one core cycle (review F31: -188.5 ps at SS
# after the tree on top-route-32), while its own input, from the pool
# SRAM's read data through one mux, had 677 ps to spare at placement.
# The register and its output stage are therefore moved to the place on
# the wire's planned course nearest the middle of the course from the
# register's placed site to the partition pin, the tower's foot at the
# farthest: the places on the partition's side of it carry repeaters on
# the register's output, the others on its input. This runs right after
# global placement, ahead of scan stitching, so that the chains follow
# the registers' new sites.
set beat_register_fraction 0.5

proc beat_register_of {load} {
  set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  set stage [get_cells -of_objects $driver]
  if {[llength [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == input"]] != 1} {
    return {}
  }
  if {![regexp {^(INV|BUF)} [get_property $stage ref_name]]} {
    return {}
  }
  set input [get_pins -of_objects $stage -filter "direction == input"]
  set flop_pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  set flop [get_cells -of_objects $flop_pin]
  if {![regexp {^SDFH} [get_property $flop ref_name]]} {
    return {}
  }
  return [list [get_full_name $stage] [get_full_name $flop]]
}

proc db_location {name} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc move_to {name place} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  lassign $place x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# A chain of repeaters in front of one input pin, nearest first
proc repeat_into {load places} {
  foreach place $places {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $load -location $place \
      -buffer_name bus_repeater -net_name bus_wire
    set load [get_pins -of_objects [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]] \
      -filter "direction == input"]
  }
}

proc plan_pool_buses {} {
  global beat_register_fraction
  set channel_pitch 67.824
  set lowest        12.0
  set highest       276.0
  set drop_height   60.0
  set block         [ord::get_db_block]
  set notch         [[lindex [$block getObstructions] 0] getBBox]
  set foot_left     [expr {[ord::dbu_to_microns [$notch xMax]] + 1.8}]
  set foot_right    [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] - 2.2}]
  set foot_bottom   [expr {[ord::dbu_to_microns [$notch yMin]] + 0.6}]
  set foot_rows     8

  set wires {}
  foreach cell [get_cells -hierarchical *u_subchannel] {
    regexp {g_subchannel\[(\d+)\]} [get_full_name $cell] -> subchannel
    if {$subchannel > 5} {
      continue
    }
    set bit 0
    foreach pin [get_pins [get_full_name $cell]/pool_beat_*] {
      lappend wires [list $bit $subchannel $pin]
      incr bit
    }
  }
  set wires [lsort -integer -index 0 $wires]

  # A driver that global placement left west of the tower, over the
  # notch, is legalized into the strip under it. A planned chain would
  # take that wire east to the foot and back (136 ps late on
  # pool_beat_valid of partition 0), so such wires are left to repair.
  set skipped 0
  set moved 0
  set slot 0
  foreach wire $wires {
    lassign $wire bit subchannel load
    set y [expr {$lowest + ($highest - $lowest) * ($slot + 0.5) / [llength $wires]}]

    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set driver_place [db_location [get_full_name [get_cells -of_objects $driver]]]
    if {[lindex $driver_place 0] < $foot_left} {
      incr skipped
      incr slot
      continue
    }

    # Heights and places within the bus's part of the foot are paired by
    # a golden-ratio sequence, so every height band comes down spread.
    set fraction [expr {($subchannel + fmod($bit * 0.6180339887, 1.0)) / 6.0}]
    set foot_x [expr {$foot_left + ($foot_right - $foot_left) * $fraction}]
    set foot_y [expr {$foot_bottom + 1.08 * ($slot % $foot_rows)}]
    set first [expr {int($foot_x / $channel_pitch)}]
    incr slot

    set places {}
    if {$y > $drop_height + 20} {
      lappend places [list [expr {($subchannel + 1) * $channel_pitch + 4.32}] $drop_height]
    }
    for {set channel [expr {$subchannel + 1}]} {$channel <= $first} {incr channel} {
      lappend places [list [expr {$channel * $channel_pitch + 4.32}] $y]
    }
    lappend places [list $foot_x $foot_y]

    # The place nearest the middle of the course, from the pin over the
    # planned places to the register's placed site, takes the register.
    set pin_box [[sta::sta_to_db_pin $load] getBBox]
    set point [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
    set stages [beat_register_of $load]
    set split [llength $places]
    if {[llength $stages]} {
      lassign $stages stage flop
      set lengths {}
      set length 0.0
      foreach place [concat $places [list [db_location $flop]]] {
        set length [expr {$length + [distance $point $place]}]
        lappend lengths $length
        set point $place
      }
      set middle [expr {$length * $beat_register_fraction}]
      set best 0
      for {set index 1} {$index < [llength $places]} {incr index} {
        if {abs([lindex $lengths $index] - $middle) < abs([lindex $lengths $best] - $middle)} {
          set best $index
        }
      }
      set split $best
      set site [lindex $places $split]
      move_to $stage $site
      move_to $flop $site
      repeat_into [get_pins [get_full_name [get_cells $flop]]/D] [lrange $places [expr {$split + 1}] end]
      incr moved
    }
    repeat_into $load [lrange $places 0 [expr {$split - 1}]]
  }
  puts "pool bus repeaters: [expr {[llength $wires] - $skipped}] wires, $skipped left to repair, $moved beat registers moved onto their wires"
}

rename global_placement global_placement_alone
proc global_placement {args} {
  global_placement_alone {*}$args
  plan_pool_buses
}

proc before_repair {} {}

# ---------------------------------------------------------------------
# Tower fence
# ---------------------------------------------------------------------
# The detailed placer keeps every cell outside a group out of its
# region, so the repair buffers in the tower would be pushed out of it.
# Global placement has put the fenced cells in the tower by now, and the
# fence is dropped, with the channel blockages below, which the detailed
# placer takes as hard (DPL-0033 on the first try).
proc before_legalization {} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# ---------------------------------------------------------------------
# Channel density beside SRAM rows 0 to 2
# ---------------------------------------------------------------------
# The detailed router left 40,175 violations in the two channels beside
# SRAM row 1 (review F24), which held four times the cell area of those
# beside row 2. Partial blockages of 25% cap the channels' density from
# the notch's edge to the middle of the gap over row 1, so that global
# placement moves logic up the channels; they are dropped before
# legalization with the fence. On the committed floorplan the short
# global route then left 533 overflows after five rounds, against 1,701
# in run 17.
proc before_global_placement {} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend srams [$inst getBBox]
    }
  }
  set bottoms [lsort -integer -unique [lmap box $srams {$box yMin}]]
  set tops    [lsort -integer -unique [lmap box $srams {$box yMax}]]
  set lefts   [lsort -integer -unique [lmap box $srams {$box xMin}]]
  set rights  [lsort -integer -unique [lmap box $srams {$box xMax}]]
  set notch   [[lindex [$block getObstructions] 0] getBBox]
  set band_top [expr {[lindex $tops 1] + ([lindex $bottoms 2] - [lindex $tops 1]) / 2}]

  # The channels lie between the first and second, and the third and
  # fourth, SRAM columns.
  foreach {left right} [list [lindex $rights 0] [lindex $lefts 1] [lindex $rights 2] [lindex $lefts 3]] {
    set region [lmap value [list $left [$notch yMin] $right $band_top] {ord::dbu_to_microns $value}]
    create_blockage -region $region -max_density 25
    puts "channel blockage: $region, 25%"
  }

  # The east channel beside SRAM row 2 (pair 4) holds its pair's pins,
  # the east half of the forward gather and pair 7's read data on their
  # way down. Capped only below, it took the logic that the lower band
  # pushed up: the short global route of top-route-31's placement left
  # 492 overflows after five rounds, 425 of them at x = 540 to 580 um,
  # y = 440 to 520 um. A cap of 35% up to the middle of the gap over row
  # 2 left 35.
  set row2_top [expr {[lindex $tops 2] + ([lindex $bottoms 3] - [lindex $tops 2]) / 2}]
  set region [lmap value [list [lindex $rights 2] $band_top [lindex $lefts 3] $row2_top] {ord::dbu_to_microns $value}]
  create_blockage -region $region -max_density 35
  puts "channel blockage: $region, 35%"
}
