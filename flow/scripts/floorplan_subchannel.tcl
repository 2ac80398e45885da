# =====================================================================
# floorplan_subchannel.tcl
# Partition outline, SRAMs, pins, taps and power grid
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
read_physical_views

read_verilog $build/1_synth.v
link_design wdb_subchannel

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------
# The width is set by the top's row: eight partitions and nine channels
# of 8.64 um in about 550 um. The height gives 54% utilization once
# routed, where the scan flops add about 9% to the synthesized cell area
# and the tree and repairs about 16%. The width is a multiple of the
# site and the M5 pitch (0.432 um), the height of the row and the M4
# pitch (2.16 um), so every copy in the top sits on the same grids.
set width 59.184

set block [ord::get_db_block]
set cell_area  0.0
set table_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set table_area [expr {$table_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set routed_area [expr {$cell_area * 1.09 * 1.16 + $table_area}]
set height [expr {ceil($routed_area / 0.54 / $width / 2.16) * 2.16}]
puts [format "outline: %.0f um2 of cells, %.0f um2 of SRAM, %.3f x %.3f um" \
  $cell_area $table_area $width $height]

# The core stops one row short of the north and south edges. A rail on
# the die edge is cut in half, so pdngen gives it no via to the straps,
# and every tap and filler in those rows lost its ground.
set row_height 0.270
set core_top   [expr {$height - $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------
# Constant drivers
# ---------------------------------------------------------------------
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# ---------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------
source $root/flow/scripts/scan_swap.tcl

# ---------------------------------------------------------------------
# Counter table SRAMs
# ---------------------------------------------------------------------
# Both tables are stacked against the east edge at the north, with their
# pins (all on the west side, M4) facing the permutation and the logic.
# Their y positions are multiples of the M4 pitch, so every pin lies on
# a track. The lowest pin of the upper table is 0.048 um above its edge,
# and where the tables abutted its M4 access broke the spacing rule to
# the lower table's obstruction, so ten M4 tracks are left between them.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend tables $inst
  }
}
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]
if {[llength $tables] != 2} {
  error "expected two counter table SRAMs, found [llength $tables]"
}

set table_master [[lindex $tables 0] getMaster]
set table_width  [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set table_x      [expr {floor(($width - $table_width) / 0.054) * 0.054}]
set table_gap    0.480
set table_top    $core_top

foreach table $tables {
  set y [expr {floor(($table_top - $table_height) / 0.048) * 0.048}]
  $table setOrient R0
  $table setLocation [ord::microns_to_dbu $table_x] [ord::microns_to_dbu $y]
  $table setPlacementStatus FIRM
  set table_top [expr {$y - $table_gap}]
}
set tables_bottom [expr {$table_top + $table_gap}]

# ---------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------
# Rows stop 2 um short of the SRAMs, which leaves room for the hold
# buffers on their inputs and for pin access on M4.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
source $root/flow/scripts/pdn_subchannel.tcl

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------
# Every bus is kept together and in bit order, so the top can route it
# as a bundle. Pins stay off the power straps on their layer.
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# A group must fit between two straps, so wide buses go in slices of 48.
proc pin_group {region patterns} {
  set names [ports_named $patterns]
  for {set first 0} {$first < [llength $names]} {incr first 48} {
    set slice [lrange $names $first [expr {$first + 47}]]
    set_io_pin_constraint -region $region -pin_names $slice -group -order
  }
}

# West: scheduler sideband on M4, then test, clock and ring out.
set west_top [format %.3f [expr {$height - 4}]]
pin_group left:4-$west_top {sch_act_* sch_rfm_done_* sch_drain_credit}
pin_group left:4-$west_top {sch_rfm_req*}
pin_group left:4-$west_top {sch_drain_valid sch_drain_bank* sch_drain_row* sch_drain_column* sch_drain_flush}
pin_group left:4-$west_top {core_clk ring_clk scan_clk test_mode scan_en rst_core_n rst_ring_n}
pin_group left:4-$west_top {scan_in*}
pin_group left:4-$west_top {scan_out*}
pin_group left:4-$west_top {ring_out_*}

# East: ring in, below the SRAMs.
set east_top [format %.3f [expr {$tables_bottom - 4}]]
pin_group right:4-$east_top {ring_in_*}

# South: the PHY FIFO's two 256-bit buses on M5, the pool beats in and
# the drain data out, with phy_clk and rst_phy_n. The beats enter here
# rather than at the north so that they do not cross the partition's
# height: with them at the north, a global route of the placed design
# overflowed on every vertical track around the SRAMs (28,000 overflow).
# The top drops them from its M6 buses on M7.
set south_end [format %.3f [expr {$width - 1}]]
set_io_pin_constraint -region bottom:1-$south_end \
  -pin_names [ports_named {phy_clk rst_phy_n drain_* pool_beat_*}]

# North: the rest of the top's interface, over the logic west of the
# SRAMs.
set north_end [format %.3f [expr {$table_x - 2}]]
set_io_pin_constraint -region top:1-$north_end \
  -pin_names [ports_named {enq_* lookup_* pool_read_* line_free_*}]

# Pins follow a rough placement of the cells, which is then dropped.
global_placement -skip_io -density 0.62

set excluded {}
foreach {low high} $strap_spans {
  lappend excluded -exclude top:$low-$high -exclude bottom:$low-$high
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
