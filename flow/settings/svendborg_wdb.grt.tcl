# =====================================================================
# svendborg_wdb.grt.tcl
# Top global routing settings
# =====================================================================

# ---------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------
# M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------------
# Global routing capacity
# ---------------------------------------------------------------------
# M2 to M4 keep a quarter of their tracks for the cells' pin access and
# the SRAMs' M4 pins. M5 and M7 carry long straight bus wires with no
# pins, so they keep a tenth.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5    0.10
set_global_routing_layer_adjustment M7    0.10

# The global router halves M6 over every macro that blocks M5, because
# it takes M6 for a layer where an M5 to M6 via is wider than the
# pitch. No signal via lands on M5 inside a partition, so over the
# partitions all M6 tracks between the top's straps are free for the
# pool buses, and the halving would leave 1,490 tracks over the row's
# height for about as many wires. M6 capacity is therefore doubled
# everywhere and taken down again outside the partitions. M6 holds no
# pins anywhere in the top, and its straps are taken out as
# obstructions.
set_global_routing_layer_adjustment M6 -1.0

set block           [ord::get_db_block]
set die             [$block getDieArea]
set gcell           [ord::microns_to_dbu 0.57]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wdb_subchannel"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set row_bottom [lindex [lsort -integer [lmap box $partition_boxes {$box yMin}]] 0]
set row_top    [lindex [lsort -integer [lmap box $partition_boxes {$box yMax}]] end]
set notch      [[lindex [$block getObstructions] 0] getBBox]

# Areas outside the partitions, the notch left out
set outside [list \
  [list [$die xMin] [$die yMin] [$die xMax] $row_bottom] \
  [list [$die xMin] $row_top [$die xMax] [$notch yMin]] \
  [list [$notch xMax] [$notch yMin] [$die xMax] [$die yMax]]]
set edges [lsort -integer [concat [$die xMin] [$die xMax] \
  [lmap box $partition_boxes {$box xMin}] [lmap box $partition_boxes {$box xMax}]]]
foreach {left right} $edges {
  if {$right > $left} {
    lappend outside [list $left $row_bottom $right $row_top]
  }
}

# A region adjustment takes a fixed number of tracks off the routing
# cells along its edges, and wraps an edge that has no capacity, such as
# one under an M6 strap pair or past the die's last routing cell, to
# 65,535 tracks (GRT-0113). Each area is therefore cut into bands
# between the straps, one routing cell clear of them, and stops two
# cells short of the die's east edge. The cells beside the straps keep the doubled capacity, about a
# tenth of the cells, which the band's larger cut makes up for.
set strap_spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend strap_spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set strap_spans [lsort -integer -index 0 -unique $strap_spans]

foreach area $outside {
  lassign $area x_min y_min x_max y_max
  set x_min [expr {$x_min + $gcell}]
  set x_max [expr {$x_max - 2 * $gcell}]
  set y_min [expr {max($y_min, [$die yMin] + $gcell)}]
  set y_max [expr {min($y_max, [$die yMax] - $gcell)}]
  set band_bottom $y_min
  foreach span [concat $strap_spans [list [list $y_max $y_max]]] {
    lassign $span strap_bottom strap_top
    if {$strap_top < $y_min} {
      continue
    }
    set band_top [expr {min($strap_bottom - $gcell, $y_max)}]
    if {$band_top - $band_bottom >= 2 * $gcell} {
      set_global_routing_region_adjustment \
        [lmap value [list $x_min $band_bottom $x_max $band_top] {ord::dbu_to_microns $value}] \
        -layer M6 -adjustment 0.55
    }
    set band_bottom [expr {$strap_top + $gcell}]
    if {$band_bottom >= $y_max} {
      break
    }
  }
}

# ---------------------------------------------------------------------
# Congestion rounds
# ---------------------------------------------------------------------
# Over the tower's SRAM rows M6 is the only horizontal layer, and the
# forward read's halves cross the middle SRAM column there. The router
# spends 3 to 4 minutes a round on them past the tenth round and had not
# cleared them after 28 rounds (two hours on run 17's placement, 1,701
# overflows after five), so the detailed router takes over after ten
# rounds with up to 3,000 overflows left. The tree's leaf delay buffers
# add to the placement's count.
set grt_rounds       10
set grt_overflow_cap 3000

# ---------------------------------------------------------------------
# Repair parasitics
# ---------------------------------------------------------------------
# With the global route's parasitics every repeater that repair_design
# adds routes its nets again, and each such route counts the overflow
# over the whole grid: run 17's repair made no progress line in 40
# minutes. The top repairs on placement parasitics, as in its tree
# stage, and the gate below reads the global route's.
set repair_parasitics placement

# ---------------------------------------------------------------------
# Detailed route gate
# ---------------------------------------------------------------------
# After the tree the top missed setup by 64.1 ps at SS (beat data from
# the tower to partition 0, about 500 um). On the global route's
# parasitics, before repair, run 17 read -298.7 ps there and -207.8 ps
# on core_clk, from the detours around SRAM row 1 and the long beat
# wires. The top's first detailed route is taken from that state, for
# its routing violations and its extracted timing, which the ECO stage
# then repairs, and the gate stops only a run that is far worse.
set route_setup_floor -400
