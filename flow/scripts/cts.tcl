# =====================================================================
# cts.tcl
# Clock trees, skew schedule and timing repair
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $root/flow/scripts/stage_reports.tcl

set tree_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_root       BUFx12_ASAP7_75t_L
set port_buffer     BUFx4_ASAP7_75t_L
set schedule_buffer BUFx4_ASAP7_75t_L
set hold_margin     10
set hold_cells      [get_lib_cells */HB*xp67_ASAP7_75t_L]
set scan_delay_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 17 HB4xp67_ASAP7_75t_L 30}
set settings $root/flow/settings/$level.cts.tcl
if {[file exists $settings]} {
  source $settings
}

open_stage 3_place.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Clock port buffers
# ---------------------------------------------------------------------
# buffer_ports leaves clock inputs alone, so each clock port gets its
# buffer here, beside its pin.
foreach port [get_ports -quiet {core_clk phy_clk* ring_clk scan_clk}] {
  set bterm [sta::sta_to_db_port $port]
  set pin_box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set name [regsub -all {\W+} [$bterm getName] _]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name ${name}_input -net_name ${name}_input
}

# ---------------------------------------------------------------------
# Scheduled sinks off the tree
# ---------------------------------------------------------------------
# The tree builder puts SRAM clock pins on its macro tree with the clock
# gates and balances them against nothing. The scheduled pins are taken
# off before the tree and hung on it afterwards at their offsets.
set scheduled {}
foreach entry [read_skew_schedule $level] {
  lassign $entry pattern clock offset
  foreach pin [schedule_pins $pattern] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend scheduled [list $iterm [$iterm getNet] $clock $offset]
    $iterm disconnect
  }
}

# ---------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------
# Every domain root is a wdb_clock_mux output, so one tree serves its
# functional clock and scan_clk. Non-default rules on the root nets stop
# the repair after the tree with ODB-0445, so the tree has none.
if {[info procs before_tree] ne ""} {
  before_tree
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
if {[info procs after_tree] ne ""} {
  after_tree
}
report_cts -out_file $build/reports/4_cts_tree.rpt
write_db $build/4_1_tree.odb

# ---------------------------------------------------------------------
# Skew schedule
# ---------------------------------------------------------------------
# The nets of a tree above its clock gates, reached through its
# buffers but not through the schedule's own
proc ungated_tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          || [string match schedule_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
}

proc sta_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
}

proc move_input {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
}

# Each pin gets a buffer of its own beside it, first fed from the root
# net. The delay from the root's first loads to the pin stands for the
# wire and buffer delay of any tap. The tree nets whose arrival plus that
# delay comes nearest the target are then tried, and the one with the
# smallest measured miss is kept. A tap's wire also sets the buffer's
# input slew, so the prediction only ranks the nets. Offsets are set and
# measured at the slow corner.
set count 0
foreach entry $scheduled {
  lassign $entry iterm root_net clock offset
  set pin [sta_pin $iterm]
  set target [expr {[mean_clock_arrival $clock slow] + $offset}]

  set pin_box [$iterm getBBox]
  set location [list [expr {[ord::dbu_to_microns [$pin_box xMin]] - 3.0}] \
    [ord::dbu_to_microns [$pin_box yMin]]]
  # insert_buffer stops with EST-0104 on a net whose pins changed since
  # the last estimate.
  $iterm connect $root_net
  estimate_parasitics -placement
  set buffer [sta::sta_to_db_inst [insert_buffer -net [$root_net getName] -load_pins [list $pin] \
    -buffer_cell $schedule_buffer -location $location \
    -buffer_name schedule_$count -net_name schedule_$count]]
  incr count
  estimate_parasitics -placement

  set root_arrival [clock_arrival $pin $clock slow]
  set root_start Inf
  foreach load [$root_net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $buffer} {
      set root_start [expr {min($root_start, [clock_arrival [sta_pin $load] $clock slow])}]
    }
  }
  set tap_delay [expr {$root_arrival - $root_start}]

  set candidates [list [list [expr {abs($root_arrival - $target)}] $root_net]]
  foreach net [lrange [ungated_tree_nets $root_net] 1 end] {
    set predicted [expr {[clock_arrival [sta_pin [net_driver $net]] $clock slow] + $tap_delay}]
    lappend candidates [list [expr {abs($predicted - $target)}] $net]
  }
  set best_miss Inf
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
    set net [lindex $candidate 1]
    move_input $buffer $net
    set miss [expr {abs([clock_arrival $pin $clock slow] - $target)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_net $net
    }
  }
  move_input $buffer $best_net
  puts [format "skew schedule: %s on %s, %.1f ps from its offset" \
    [get_full_name $pin] [$best_net getName] $best_miss]
}
if {[info procs after_schedule] ne ""} {
  after_schedule
}

# ---------------------------------------------------------------------
# Constraints with the tree
# ---------------------------------------------------------------------
# Port budgets count from the registers' mean arrival, which the SDC
# finds once the tree is built.
set ::clock_tree_built 1
read_sdc $root/flow/constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_reports 4_cts_tree

# ---------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80

# ---------------------------------------------------------------------
# Scan path hold
# ---------------------------------------------------------------------
# Most hold misses are scan paths, a flop's QN straight into the next
# flop's SI across branches of the tree. repair_timing runs a full
# timing update for each buffer it adds, which took over 40 minutes for
# 5,500 endpoints, so each scan input short of the margin first gets one
# delay cell, the smallest whose delay covers the miss. repair_timing
# then mends the rest.
proc scan_delay_cell {miss} {
  global scan_delay_cells
  foreach {cell delay} $scan_delay_cells {
    if {$delay >= $miss} {
      return $cell
    }
  }
  return $cell
}

estimate_parasitics -placement
sta::worst_slack_cmd min
set scan_inputs {}
foreach pin [sta::all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {[get_property $pin lib_pin_name] eq "SI" && $slack ne "" && $slack < $hold_margin} {
    lappend scan_inputs [list $pin [expr {$hold_margin - $slack}]]
  }
}

set index 0
foreach entry $scan_inputs {
  lassign $entry pin miss
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {[$block findInst hold$index] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster [scan_delay_cell $miss]]
  set delay [odb::dbInst_create $block $master hold$index]
  lassign [[$iterm getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block hold${index}_out]
  $iterm disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $iterm connect $delayed
}
puts "scan path hold: [llength $scan_inputs] delay cells"
detailed_placement
estimate_parasitics -placement

# The platform keeps the delay cells from every repair, but for hold
# they give more delay than a buffer in less area.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
set_dont_use $hold_cells

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $build/4_cts.odb

stage_reports 4_cts
