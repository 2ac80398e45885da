# =====================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# =====================================================================

# Usage: LEVEL=wdb_subchannel ODB=build/.../3_place.odb
#        openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
# Prints one line per item and FLOORPLAN CHECK PASS or FAIL last. Any
# error, missing object or unparsed setting is a failure.

set level $::env(LEVEL)
set root  [file normalize [file dirname [info script]]/..]
read_db $::env(ODB)

set block [ord::get_db_block]
set failures 0

proc report {item ok text} {
  global failures
  if {$ok} {
    puts "pass  $item: $text"
  } else {
    puts "FAIL  $item: $text"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------
# From the specification: partition utilization 54% once routed, so no
# more at placement; channels of at most 10 um; chains of at most 1,000
# flops; signal layers up to M5 in a partition and M7 at the top.
set max_utilization 0.54
set max_channel     10.0
set max_chain       1000
set chain_count     [dict get {wdb_subchannel 12 svendborg_wdb 8} $level]
set top_layer       [dict get {wdb_subchannel M5 svendborg_wdb M7} $level]
set sram_master     [dict get {wdb_subchannel fakeram_256x64 svendborg_wdb fakeram7_64x256} $level]
set sram_count      [dict get {wdb_subchannel 2 svendborg_wdb 16} $level]
set sram_halo       [dict get {wdb_subchannel 2.0 svendborg_wdb 0.0} $level]

# Port prefixes and the die edge each must lie on
set partition_sides {
  sch_       left
  ring_out_  left
  ring_in_   right
  drain_     bottom
  phy_clk    bottom
  rst_phy_n  bottom
  enq_       top
  lookup_    top
  pool_read_ top
  pool_beat_ bottom
  line_free_ top
}
set top_sides {
  host_      top
  fwd_       right
  drain_     bottom
  phy_clk    bottom
  rst_phy_n  bottom
  ring_      left
  scan_      left
  test_mode  left
  sch_       notch
}
set sides [dict get [list wdb_subchannel $partition_sides svendborg_wdb $top_sides] $level]

# ---------------------------------------------------------------------
# Outline and objects
# ---------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

set srams {}
set partitions {}
set cell_area 0
set macro_area 0
set unplaced 0
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {$name eq $sram_master} {
    lappend srams $inst
  }
  if {$name eq "wdb_subchannel"} {
    lappend partitions $inst
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE_WELLTAP" && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFF[HL]QN} $name]} {
    incr plain_flops
  }
  if {[regexp {^SDF[HL]x} $name]} {
    lappend scan_flops $inst
  }
}

report placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ---------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------
# The free core area excludes placement blockages (the notch at the top).
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set core_area [expr {$core_area - [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$level eq "wdb_subchannel"} {
  report utilization [expr {$utilization <= $max_utilization}] \
    [format "%.1f%% of the core (target at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
} else {
  puts [format "info  utilization: %.1f%% of the free core" [expr {100 * $utilization}]]
}

# ---------------------------------------------------------------------
# Macros: count, orientation, keep-outs
# ---------------------------------------------------------------------
report sram_count [expr {[llength $srams] == $sram_count}] "[llength $srams] of $sram_count $sram_master"

foreach sram $srams {
  set box [$sram getBBox]
  set inside [expr {[$box xMin] >= $die_x0 && [$box xMax] <= $die_x1 && [$box yMin] >= $die_y0 && [$box yMax] <= $die_y1}]
  report "inside/[$sram getName]" $inside "within the die"
  # The pins are on the west side of the master; R0 faces them west and
  # MY faces them east, towards the logic.
  set orient [$sram getOrient]
  report "orientation/[$sram getName]" [expr {$orient in {R0 MY}}] "$orient"
}

if {$level eq "wdb_subchannel"} {
  # Both tables against the east edge, pins facing west
  foreach sram $srams {
    set box [$sram getBBox]
    set gap [expr {[um [expr {$die_x1 - [$box xMax]}]]}]
    report "east_edge/[$sram getName]" [expr {[$sram getOrient] eq "R0" && $gap < 1.0}] \
      [format "%s, %.2f um from the east edge" [$sram getOrient] $gap]
  }
}

# Macros overlap nothing else that is a macro, and sit on the
# manufacturing grid (1 nm)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set overlaps 0
set off_grid 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  lassign [[lindex $macros $i] getLocation] x y
  set grid [ord::microns_to_dbu 0.001]
  if {$x % $grid != 0 || $y % $grid != 0} {
    incr off_grid
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      incr overlaps
    }
  }
}
report macro_overlap [expr {$overlaps == 0 && $off_grid == 0}] \
  "$overlaps overlapping macro pairs, $off_grid macros off the grid"

# Every supply pin of every instance is on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
    }
  }
}
report supplies [expr {$loose == 0}] "$loose supply pins not on a supply net of their kind"

# No standard cell inside a SRAM's halo
set halo [ord::microns_to_dbu $sram_halo]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
report sram_keepout [expr {$intruders == 0}] "$intruders cells inside a SRAM halo of $sram_halo um"

# ---------------------------------------------------------------------
# Top: partition row, channels, notch
# ---------------------------------------------------------------------
if {$level eq "svendborg_wdb"} {
  report partition_count [expr {[llength $partitions] == 8}] "[llength $partitions] of 8 partitions"
  set row {}
  foreach part $partitions {
    # Database names escape the brackets of a generate block.
    if {![regexp {g_subchannel\\?\[(\d+)\\?\]} [$part getName] -> index]} {
      report "partition_name/[$part getName]" 0 "no subchannel index in the name"
      continue
    }
    lappend row [list $index [$part getBBox] [$part getOrient]]
  }
  set row [lsort -integer -index 0 $row]
  set previous ""
  foreach entry $row {
    lassign $entry index box orient
    report "partition_orientation/$index" [expr {$orient eq "R0"}] $orient
    report "partition_south/$index" [expr {[um [expr {[$box yMin] - $die_y0}]] < 10.0}] \
      [format "%.2f um above the south edge" [um [expr {[$box yMin] - $die_y0}]]]
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      report "channel/[expr {$index - 1}]_$index" [expr {$channel > 0 && $channel <= $max_channel}] \
        [format "%.2f um (at most %.0f)" $channel $max_channel]
    }
    set previous $box
  }

  # The notch: a placement blockage and an obstruction on every routing
  # layer over the same box, and no instance inside it.
  set blockages [$block getBlockages]
  report notch_blockage [expr {[llength $blockages] >= 1}] "[llength $blockages] placement blockages"
  if {[llength $blockages] >= 1} {
    set notch [[lindex $blockages 0] getBBox]
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin] &&
          [$box xMax] == [$notch xMax] && [$box yMax] == [$notch yMax]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set routing 0
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        incr routing
      }
    }
    report notch_obstructions [expr {[llength [lsort -unique $layers]] == $routing}] \
      "[llength [lsort -unique $layers]] of $routing routing layers blocked"
    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$notch xMin] && [$box xMin] < [$notch xMax] &&
          [$box yMax] > [$notch yMin] && [$box yMin] < [$notch yMax]} {
        incr inside
      }
    }
    report notch_empty [expr {$inside == 0}] "$inside instances in the notch"
    set notch_x1 [$notch xMax]
    set notch_y0 [$notch yMin]
  }
}

# ---------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------
# A pin is on an edge when its shape reaches that edge. The notch's pins
# reach 1.08 um into the die from its edge.
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1 notch_x1 notch_y0
  set box [$bterm getBBox]
  set tolerance [ord::microns_to_dbu 0.01]
  if {[$box xMin] - $die_x0 <= $tolerance} { return left }
  if {$die_x1 - [$box xMax] <= $tolerance} { return right }
  if {[$box yMin] - $die_y0 <= $tolerance} { return bottom }
  if {$die_y1 - [$box yMax] <= $tolerance} { return top }
  if {[info exists notch_x1] && ((abs([$box xMax] - $notch_x1) <= $tolerance && [$box yMin] >= $notch_y0)
                               || (abs([$box yMax] - $notch_y0) <= $tolerance && [$box xMax] <= $notch_x1))} {
    return notch
  }
  return inside
}

dict for {prefix side} $sides {
  set total 0
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} {
      continue
    }
    incr total
    if {[$bterm getBBox] eq "NULL" || [pin_side $bterm] ne $side} {
      incr wrong
    }
  }
  report "pins/$prefix" [expr {$total > 0 && $wrong == 0}] "$wrong of $total pins off the $side edge"
}

# Every signal pin on a layer no higher than the top routing layer; the
# top's supply pins lie on its M9 straps, under the bumps.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
report pin_layers [expr {$high == 0}] "$high pin shapes above $top_layer"

# ---------------------------------------------------------------------
# Routing layers in the flow's settings
# ---------------------------------------------------------------------
set place_script [open $root/flow/scripts/place.tcl]
set text [read $place_script]
close $place_script
if {[regexp {set top_layer \[dict get \{([^\}]*)\} \$level\]} $text -> table] && [dict exists $table $level]} {
  set flow_layer [dict get $table $level]
  report flow_layers [expr {$flow_layer eq $top_layer}] "flow routes signals up to $flow_layer (target $top_layer)"
} else {
  report flow_layers 0 "top routing layer not found in flow/scripts/place.tcl"
}

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
# Every flop is a scan flop, and the chains from scan_in to scan_out
# hold at most 1,000 flops each.
report scan_flops [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain_flops plain flops"

set chains 0
set longest 0
set unchained 0
set stitched 0
foreach flop $scan_flops {
  set si [[$flop findITerm SI] getNet]
  set qn [[$flop findITerm QN] getNet]
  if {$si ne "NULL" && $qn ne "NULL" && [$si getName] ne [$qn getName]} {
    incr stitched
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set length 0
  set seen [dict create]
  # Follow the chain through repair buffers and lockup latches.
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      if {[regexp {^SDF[HL]x} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        dict set seen [$inst getName] 1
        incr length
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[regexp {^(BUF|INV|HB|DLL)} $master_name]} {
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
        break
      }
    }
    set net $next
  }
  if {$length > 0} {
    incr chains
  }
  set longest [expr {max($longest, $length)}]
}
if {$stitched == 0} {
  # Before stitching, each chain's share of the flops must still fit.
  set share [expr {int(ceil(double([llength $scan_flops]) / $chain_count))}]
  report chains [expr {$share <= $max_chain}] \
    "not stitched yet; $chain_count chains would hold $share flops each (at most $max_chain)"
} else {
  report chains [expr {$chains == $chain_count && $longest <= $max_chain}] \
    "$chains of $chain_count chains stitched, longest $longest flops (at most $max_chain)"
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
if {$failures == 0} {
  puts "FLOORPLAN CHECK PASS"
} else {
  puts "FLOORPLAN CHECK FAIL ($failures items)"
  exit 1
}
