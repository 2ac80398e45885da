# =====================================================================
# floorplan_top.tcl
# L outline, partition row, pool SRAMs, pins, taps and grid
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
read_physical_views

read_verilog $build/1_synth.v
link_design svendborg_wdb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------
# Eight partitions in one row along the south edge, with channels of
# 8.64 um on both sides of each. A 4.32 um strip under the row holds the
# drain_ port buffers. A 12.96 um strip over it holds the sch_ pins and
# repeaters, and carries the partitions' north-edge buses west of the
# tower on M2, M4 and M6; at 4.32 um they overflowed at the notch's
# corner. The tower is 290.88 um tall: four rows of pool SRAMs with a
# gap of 17.28 um under each (256.3 um) and 34.6 um over them for ingest
# and forward. It is 181.44 um wide, four SRAM columns and two logic
# channels of 24.2 um, since channels of 16 um overflowed the global
# route on every layer beside the SRAM pins. The notch takes the western
# 70% of the width, which sets the die's width and leaves a margin of
# 62 um east of the row. All sizes are multiples of the site and track
# grids (0.432 um by 2.16 um).
set partitions [instances_of wdb_subchannel]
if {[llength $partitions] != 8} {
  error "expected eight partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

set channel     8.64
set row_bottom  4.32
set row_top     [expr {$row_bottom + $partition_height}]
set notch_y     [expr {$row_top + 12.96}]
set tower_width 181.44
set die_width   [expr {0.432 * round($tower_width / 0.3 / 0.432)}]
set die_height  [expr {$notch_y + 290.88}]
set tower_x     [expr {$die_width - $tower_width}]
if {8 * $partition_width + 9 * $channel > $die_width} {
  error "the partition row does not fit in $die_width um"
}

# The core starts one row above the die's south edge and ends one row
# below its north edge, so that no supply rail runs half outside the die
# (review F22).
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------
# Constant drivers and scan flops
# ---------------------------------------------------------------------
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
source $root/flow/scripts/scan_swap.tcl

# ---------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------
# The command scheduler owns the notch: no rows, cells, wires or straps
# of this block. It is blocked for placement and on every routing layer.
set notch [list 0 $notch_y $tower_x $die_height]
set notch_dbu [lmap value $notch {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$notch_dbu
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_dbu
  }
}

# Rows under the notch start at the tower. So does the last row below
# it, whose upper rail would run along the notch's edge, half inside its
# obstruction (review F22).
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y + 2 * [ord::microns_to_dbu $row_height] > [lindex $notch_dbu 1] && $x < [lindex $notch_dbu 2]} {
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set kept [expr {([[$row getBBox] xMax] - [lindex $notch_dbu 2]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $notch_dbu 2] $y $orient HORIZONTAL $kept $spacing
  }
}

# ---------------------------------------------------------------------
# Partition row
# ---------------------------------------------------------------------
# Partition s sits at the s-th place from the west, its sch_ pins facing
# the channel on its west side.
foreach part $partitions {
  regexp {g_subchannel\\?\[(\d+)\\?\]} [$part getName] -> index
  set x [expr {$channel + $index * ($partition_width + $channel)}]
  place_fixed $part $x $row_bottom R0
  set partition_x($index) $x
}

# ---------------------------------------------------------------------
# Pool SRAMs
# ---------------------------------------------------------------------
# Four columns of four, pins (all on one side, M4) facing the two logic
# channels: west column mirrored, east of it unmirrored, and the same
# again. A pair is the low and high SRAM of one subchannel, side by side
# across a channel. The pairs of the four farthest partitions take the
# bottom rows, 0 and 1 in the west channel and 2 and 3 in the east, so
# that their beat registers sit at the tower's foot and their buses
# leave it at once, split between the two channels. Left higher, the
# repeaters of those buses fell in the notch and were legalized into the
# strip under it. Pairs 5 and 6 take the upper rows of the west channel
# and pairs 4 and 7 those of the east.
set srams [instances_of fakeram7_64x256]
if {[llength $srams] != 16} {
  error "expected sixteen pool SRAMs, found [llength $srams]"
}
set sram_master  [[lindex $srams 0] getMaster]
set sram_width   [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height  [ord::dbu_to_microns [$sram_master getHeight]]
set logic_width  [expr {($tower_width - 4 * $sram_width) / 2}]
# Over an SRAM only M6 runs horizontally, so the gaps under the rows
# carry the tower's crossing traffic on M2, M4 and M6: the forward data
# between the two channels and the buses fanning out to the drop. With
# gaps of 4.32 um the horizontal overflow over the SRAMs was the largest
# part of the top's global route overflow, and at 12.96 um the rows'
# pin edges still overflowed.
set sram_row_gap 17.28
set sram_bottom  [expr {$notch_y + $sram_row_gap}]

set column_x [list $tower_x \
  [expr {$tower_x + $sram_width + $logic_width}] \
  [expr {$tower_x + 2 * $sram_width + $logic_width}] \
  [expr {$tower_x + 3 * $sram_width + 2 * $logic_width}]]
set pair_place {0 {0 0} 1 {0 1} 2 {1 0} 3 {1 1} 4 {1 2} 5 {0 2} 6 {0 3} 7 {1 3}}

foreach sram $srams {
  regexp {g_pair\\?\[(\d+)\\?\]\.u_(low|high)} [$sram getName] -> pair half
  lassign [dict get $pair_place $pair] channel_index row
  set column [expr {2 * $channel_index + ($half eq "high")}]
  set orient [expr {$half eq "low" ? "MY" : "R0"}]
  # SRAM pins lie on the M4 grid when y is a multiple of 0.048 um.
  set y [expr {$sram_bottom + $row * ($sram_height + $sram_row_gap)}]
  place_fixed $sram [lindex $column_x $column] $y $orient
}

# ---------------------------------------------------------------------
# Tower fence
# ---------------------------------------------------------------------
# Global placement keeps the top's own cells in the tower. Left free,
# the drain feed follows the pool_beat_ and pool_read_ pins of the
# nearer partitions into the channels and row strips, where its cells
# are legalized up to 143 um away. The bands along the tower's north and
# east edges stay outside the fence for the host_ and fwd_ port buffers,
# which placement adds later. The fence is dropped before legalization
# (flow/settings/svendborg_wdb.place.tcl), so that repair buffers can
# stay where repair puts them.
#
# The global placer counts every placement blockage against a fence's
# free area, wherever the blockage lies, so the notch is made part of
# the fence: it has no rows and stays blocked. The pool SRAMs join the
# group, because the placer sees only the group's own fixed cells.
set port_band 6.48
set fence_top [expr {$die_height - $port_band}]
set fence [list $tower_x $notch_y [expr {$die_width - $port_band}] $fence_top]
set tower_region [odb::dbRegion_create $block tower]
foreach box [list $fence [list 0 $notch_y $tower_x $fence_top]] {
  odb::dbBox_create $tower_region {*}[lmap value $box {ord::microns_to_dbu $value}]
}
set tower_group [odb::dbGroup_create $tower_region tower_logic]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$partition_master getName]} {
    $tower_group addInst $inst
  }
}
puts "tower fence: [llength [$tower_group getInsts]] cells"

# ---------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------
# Rows stop 1.08 um short of every macro, so no cell abuts one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# Channel rows are too short for the flow's taps; each gets one at its
# west end if the endcaps left none, so no cell is over 30 um from one.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set taps_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set tap [odb::dbInst_create $block $tap_master "channel_tap_$taps_added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIXED
    incr taps_added
  }
}
puts "channel taps added: $taps_added"

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
source $root/flow/scripts/pdn_top.tcl

# ---------------------------------------------------------------------
# Pins inside the die
# ---------------------------------------------------------------------
# The scheduler sideband of partition s leaves on the notch's south edge
# above the channel west of that partition, on M7; for partitions 6 and
# 7, under the tower, on the notch's east edge, on M6. core_clk and
# rst_core_n enter at the notch corner. Each pin reaches 1.08 um into the
# die from the notch's edge. At 0.4 um every access point lay within
# spacing of the notch's obstruction, and the detailed router found no
# path out of two of them (DRT-0255, run 17).
proc subchannel_pins {subchannel} {
  set names {}
  foreach bus {sch_act_valid sch_act_bank sch_act_row sch_rfm_req sch_rfm_done_valid
               sch_rfm_done_bank sch_drain_credit sch_drain_valid sch_drain_bank sch_drain_row
               sch_drain_column sch_drain_flush} {
    set bits [llength [get_ports $bus*]]
    set width [expr {$bits / 8}]
    for {set bit [expr {$subchannel * $width}]} {$bit < ($subchannel + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

# Pin centres lie on their layer's tracks. Half a pitch off, as from
# the channel's edge, the router found no path out of some (DRT-0255).
proc on_track {layer_name axis value} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]
  return [ord::dbu_to_microns [ord::microns_to_dbu [expr {$origin + $step * ceil(($value - $origin) / $step - 1e-6)}]]]
}

# Pins are as wide as a wire of their layer. At 0.064 um, a width that
# M6's and M7's width table does not allow, every wire that joined a pin
# made a shape that is not a rectangle, against the layers' rectangle
# rule: 1,542 of route top-route-21's violations, one at each pin.
set pitch      0.128
set pin_length 1.08
set pin_width  [ord::dbu_to_microns [[$tech findLayer M7] getWidth]]
if {$pin_width != [ord::dbu_to_microns [[$tech findLayer M6] getWidth]]} {
  error "M6 and M7 wires differ in width"
}
set pin_inset  [expr {$pin_length / 2}]
for {set subchannel 0} {$subchannel < 8} {incr subchannel} {
  set names [subchannel_pins $subchannel]
  if {$subchannel < 6} {
    set x [on_track M7 x [expr {$partition_x($subchannel) - $channel + 0.4}]]
    foreach name $names {
      place_pin -pin_name $name -layer M7 -location [list $x [expr {$notch_y - $pin_inset}]] \
        -pin_size [list $pin_width $pin_length]
      set x [expr {$x + $pitch}]
    }
  } else {
    set y [on_track M6 y [expr {$notch_y + 4 + ($subchannel - 6) * 16}]]
    foreach name $names {
      place_pin -pin_name $name -layer M6 -location [list [expr {$tower_x - $pin_inset}] $y] \
        -pin_size [list $pin_length $pin_width]
      set y [expr {$y + $pitch}]
    }
  }
}
place_pin -pin_name core_clk   -layer M7 -location [list [on_track M7 x [expr {$tower_x - 2}]] [expr {$notch_y - $pin_inset}]] \
  -pin_size [list $pin_width $pin_length]
place_pin -pin_name rst_core_n -layer M7 -location [list [on_track M7 x [expr {$tower_x - 4}]] [expr {$notch_y - $pin_inset}]] \
  -pin_size [list $pin_width $pin_length]

# ---------------------------------------------------------------------
# Pins on the die edge
# ---------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

set tower_left  [format %.3f [expr {$tower_x + 2}]]
set tower_right [format %.3f [expr {$die_width - 2}]]
set tower_high  [format %.3f [expr {$die_height - 2}]]
set west_high   [format %.3f [expr {$notch_y - 2}]]

set_io_pin_constraint -region top:$tower_left-$tower_right -pin_names [port_names host_*]
# The fwd_ pins are shared out in order over the four gaps under the
# SRAM rows and the band above them. Left to follow the rough placement,
# they gathered in the three lowest gaps, 219 of them beside the gap
# over row 1, where the east channel held 3,864 of route top-route-21's
# 22,317 violations.
set fwd_names   [port_names fwd_*]
set fwd_regions {}
for {set row 0} {$row < 4} {incr row} {
  set low [expr {$notch_y + $row * ($sram_height + $sram_row_gap) + 0.5}]
  lappend fwd_regions [list $low [expr {$low + $sram_row_gap - 1.0}]]
}
lappend fwd_regions [list [expr {$sram_bottom + 4 * $sram_height + 3 * $sram_row_gap + 0.5}] $tower_high]
set fwd_share [expr {int(ceil([llength $fwd_names] / double([llength $fwd_regions])))}]
foreach region $fwd_regions {
  lassign $region low high
  set_io_pin_constraint -region right:[format %.3f $low]-[format %.3f $high] \
    -pin_names [lrange $fwd_names 0 [expr {$fwd_share - 1}]]
  set fwd_names [lrange $fwd_names $fwd_share end]
}
set_io_pin_constraint -region left:2-$west_high \
  -pin_names [port_names {ring_* rst_ring_n test_mode scan_en scan_clk scan_in* scan_out*}]

# drain_ under its partition; phy_clk and rst_phy_n of channel c in the
# channel between partitions 2c and 2c+1.
for {set subchannel 0} {$subchannel < 8} {incr subchannel} {
  set names [list "drain_valid\[$subchannel\]"]
  for {set bit [expr {256 * $subchannel}]} {$bit < 256 * ($subchannel + 1)} {incr bit} {
    lappend names "drain_data\[$bit\]"
  }
  set low  [format %.3f [expr {$partition_x($subchannel) + 1}]]
  set high [format %.3f [expr {$partition_x($subchannel) + $partition_width - 1}]]
  set_io_pin_constraint -region bottom:$low-$high -pin_names $names
}
for {set channel_index 0} {$channel_index < 4} {incr channel_index} {
  set low  [format %.3f [expr {$partition_x([expr {2 * $channel_index}]) + $partition_width + 1}]]
  set high [format %.3f [expr {$low + $channel - 2}]]
  set_io_pin_constraint -region bottom:$low-$high \
    -pin_names [list "phy_clk\[$channel_index\]" "rst_phy_n\[$channel_index\]"]
}

# Pins follow a rough placement of the cells, which is then dropped.
# The pool SRAMs reach the tower's east edge, so the 562 fwd_ pins have
# only the gaps between the SRAM rows and the space above them: at two
# tracks apart 540 places were left, and pins go one track apart.
global_placement -skip_io -density 0.55
place_pins -hor_layers M6 -ver_layers M7 -min_distance 1 -min_distance_in_tracks

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
