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
set schedule_buffers {}
set hold_margin     10
set hold_cells      [get_lib_cells */HB*xp67_ASAP7_75t_L]
set scan_delay_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 17 HB4xp67_ASAP7_75t_L 30}
set clock_mux_cell     ""
set clock_gate_cell    ""
set root_driver        ""
set tree_clustering    {}
set trim_delay_buffers 0
set scan_clock_balance 0
set crossing_hold_cells {}
set scan_balance_cells  {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set scan_input_cells    {}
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
# Domain roots
# ---------------------------------------------------------------------
# The domain muxes of the RTL wrappers, each with the port it selects
proc domain_muxes {} {
  set muxes {}
  foreach port [get_ports -quiet {core_clk phy_clk* ring_clk}] {
    foreach mux [get_cells -hierarchical *u_mux] {
      set select [get_pins [get_full_name $mux]/A1]
      foreach start [get_fanin -to $select -flat -startpoints_only -trace_arcs all] {
        if {[get_full_name $start] eq [get_full_name $port]} {
          lappend muxes [list [get_full_name $port] [sta::sta_to_db_inst $mux]]
        }
      }
    }
  }
  return $muxes
}

# The placer leaves each mux where its few data pins pull it, up to
# 90 um from its port, and its two-input cell then drove the wire to the
# tree (140 ps of the core tree's insertion at SS). Each mux is moved
# beside its port buffer and drives one strong buffer there, which
# takes the wire.
if {$clock_mux_cell ne "" || $root_driver ne ""} {
  foreach entry [domain_muxes] {
    lassign $entry port mux
    if {$clock_mux_cell ne ""} {
      $mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]
    }
    if {$root_driver eq ""} {
      continue
    }
    set pin_box [[sta::sta_to_db_port [get_ports $port]] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    $mux setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $mux setPlacementStatus PLACED
    estimate_parasitics -placement
    set name [regsub -all {\W+} $port _]
    insert_buffer -net [[[$mux findITerm Y] getNet] getName] -buffer_cell $root_driver \
      -location [list $x $y] -buffer_name ${name}_root -net_name ${name}_root
  }
}

# ICGx1 drives a gated tree of up to 512 flops, and a stronger gate of
# the same function shortens every gated branch.
if {$clock_gate_cell ne ""} {
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr gates
    }
  }
  puts "clock gates: $gates to $clock_gate_cell"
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
  -sink_clustering_enable {*}$tree_clustering -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
if {[info procs after_tree] ne ""} {
  after_tree
}
report_cts -out_file $build/reports/4_cts_tree.rpt

# ---------------------------------------------------------------------
# Delay buffer trim
# ---------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A buffer's loads go back onto its input net.
proc remove_tree_buffer {buffer} {
  set upstream [[$buffer findITerm A] getNet]
  set downstream [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach load [$downstream getITerms] {
    $load disconnect
    $load connect $upstream
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $downstream
  estimate_parasitics -placement
}

proc late_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# The tree builder pads short branches with whole delay buffers of 30 to
# 40 ps each, and overshoots. The delay buffers above the latest sink
# are taken out, nearest first, while that narrows the domain's spread.
proc trim_delay_buffers {clock} {
  set removed 0
  for {set round 0} {$round < 400} {incr round} {
    set arrivals [dict create]
    set latest ""
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrivals [$iterm getName] $arrival
        if {$latest eq "" || $arrival > [dict get $arrivals [$latest getName]]} {
          set latest $iterm
        }
      }
    }
    set values [dict values $arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]

    # Delay buffers above the latest sink, nearest first
    set buffers {}
    set iterm $latest
    while {1} {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[string match delaybuf_* [$inst getName]]} {
        lappend buffers $inst
      }
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set iterm [$inst findITerm CLK]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        break
      }
    }

    set chosen ""
    foreach buffer $buffers {
      set input [$buffer findITerm A]
      set output [$buffer findITerm Y]
      set delay [expr {[late_arrival [$output getName]] - [late_arrival [$input getName]]}]
      set below [dict create]
      foreach name [sinks_below [$output getNet]] {
        dict set below $name 1
      }
      set low Inf
      set high -Inf
      dict for {name arrival} $arrivals {
        if {[dict exists $below $name]} {
          set arrival [expr {$arrival - $delay}]
        }
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
      if {$high - $low < $spread - 1.0} {
        set chosen $buffer
        break
      }
    }
    if {$chosen eq ""} {
      break
    }

    remove_tree_buffer $chosen
    incr removed
  }
  puts [format "delay buffers: %d removed on %s" $removed $clock]
}

proc clock_spread {clock} {
  set values {}
  set earliest ""
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      if {![llength $values] || $arrival < [tcl::mathfunc::min {*}$values]} {
        set earliest $pin
      }
      lappend values $arrival
    }
  }
  return [list [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $earliest]
}

# A gated branch that the builder left early gets one buffer ahead of
# its clock gate, kept only where it narrows the domain's spread.
proc pad_early_gates {clock cell} {
  set padded 0
  for {set round 0} {$round < 20} {incr round} {
    lassign [clock_spread $clock] spread earliest
    set iterm [sta::sta_to_db_pin $earliest]
    set gate ""
    while {$gate eq ""} {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
      }
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        break
      }
    }
    if {$gate eq ""} {
      break
    }
    set input [sta::find_pin [[$gate findITerm CLK] getName]]
    set location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [get_full_name [get_nets -of_objects $input]] \
      -load_pins [list $input] -buffer_cell $cell -location $location \
      -buffer_name gate_pad_$round -net_name gate_pad_$round]]
    estimate_parasitics -placement
    if {[lindex [clock_spread $clock] 0] > $spread - 1.0} {
      remove_tree_buffer $buffer
      break
    }
    incr padded
  }
  puts [format "gate pads: %d on %s" $padded $clock]
}

if {$trim_delay_buffers} {
  foreach clock [lsort -unique [lmap entry [domain_muxes] {lindex $entry 0}]] {
    trim_delay_buffers $clock
    pad_early_gates $clock $tree_root
    trim_delay_buffers $clock
  }
  detailed_placement
  estimate_parasitics -placement
}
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
# delay comes nearest the target are then tried, each with every size in
# schedule_buffers, and the net and size with the smallest measured miss
# are kept. A tap's wire also sets the buffer's input slew, so the
# prediction only ranks the nets. Offsets are set and measured at the
# slow corner.
if {![llength $schedule_buffers]} {
  set schedule_buffers [list $schedule_buffer]
}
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
    foreach cell $schedule_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set miss [expr {abs([clock_arrival $pin $clock slow] - $target)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_net $net
        set best_cell $cell
      }
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_cell]
  move_input $buffer $best_net
  puts [format "skew schedule: %s on %s through %s, %.1f ps from its offset" \
    [get_full_name $pin] [$best_net getName] $best_cell $best_miss]
}
if {[info procs after_schedule] ne ""} {
  after_schedule
}

# ---------------------------------------------------------------------
# Scan clock balance
# ---------------------------------------------------------------------
# In shift mode every domain tree runs from scan_clk behind its mux, and
# a shorter tree launches into a longer one's registers ahead of their
# clock (the ring and PHY trees were 120 to 165 ps ahead of the core
# tree). Buffers on the scan_clk input of each earlier mux bring its
# mean register arrival to the latest domain's, which leaves the
# functional clocks as they are. Arrivals are taken at the slow corner
# through a probe clock on scan_clk, which this mode otherwise holds.
# Delay cells served at SS but gave a third of their delay at FF, where
# the trees keep about 60%, so the balance is built from tree buffers.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

if {$scan_clock_balance} {
  set balance_tolerance 8.0

  # Tree and mux delay of each domain, from its functional clock
  estimate_parasitics -placement
  set behind_mux [dict create]
  foreach entry [domain_muxes] {
    lassign $entry clock mux
    set mux_name [$mux getName]
    set mux_delay [expr {[pin_arrival $mux_name/Y] - [pin_arrival $mux_name/A1]}]
    set tree [expr {[mean_register_arrival $clock] - [pin_arrival $mux_name/Y]}]
    dict set behind_mux $mux_name [expr {$mux_delay + $tree}]
  }

  unset_case_analysis [get_ports scan_clk]
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  proc shift_arrival {mux_name} {
    global behind_mux
    return [expr {[pin_arrival $mux_name/B1] + [dict get $behind_mux $mux_name]}]
  }
  set latest -Inf
  dict for {mux_name delay} $behind_mux {
    set latest [expr {max($latest, [shift_arrival $mux_name])}]
  }

  set count 0
  dict for {mux_name delay} $behind_mux {
    set before [shift_arrival $mux_name]
    while {$latest - [shift_arrival $mux_name] > $balance_tolerance && $count < 40} {
      set input [get_pins $mux_name/B1]
      set cell_index 0
      set name scan_balance_$count
      set location [lmap value [[[ord::get_db_block] findInst $mux_name] getLocation] {ord::dbu_to_microns $value}]
      set cell [sta::sta_to_db_inst [insert_buffer -net [get_full_name [get_nets -of_objects $input]] \
        -load_pins [list $input] -buffer_cell [lindex $scan_balance_cells 0] -location $location \
        -buffer_name $name -net_name $name]]
      incr count
      estimate_parasitics -placement
      # Step down to smaller delay cells where the last one overshoots.
      while {[shift_arrival $mux_name] - $latest > $balance_tolerance &&
             $cell_index < [llength $scan_balance_cells] - 1} {
        incr cell_index
        $cell swapMaster [[ord::get_db] findMaster [lindex $scan_balance_cells $cell_index]]
        estimate_parasitics -placement
      }
      # Even the smallest cell overshoots: keep it only if that is nearer.
      set over [expr {[shift_arrival $mux_name] - $latest}]
      if {$over > $balance_tolerance} {
        set delay [expr {[pin_arrival [$cell getName]/Y] - [pin_arrival [$cell getName]/A]}]
        if {$delay - $over < $over} {
          remove_tree_buffer $cell
          incr count -1
        }
        break
      }
    }
    puts [format "scan clock balance: %s %.1f ps -> %.1f ps (latest %.1f ps)" \
      $mux_name $before [shift_arrival $mux_name] $latest]
  }
  puts "scan clock balance: $count buffers"

  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports scan_clk]
  detailed_placement
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------
# Synchronizer inputs
# ---------------------------------------------------------------------
# With the trees balanced, the first stages of the core side's
# synchronizers still missed shift-mode hold by up to 36 ps at SS and
# 30 ps at FF, since they sit late in the core tree and their launch
# flops early in the PHY and ring trees. The functional mode bounds
# these paths by set_max_delay alone, so delay cells on every first
# stage fed from another domain cost nothing there.
proc crossing_inputs {} {
  set inputs {}
  foreach pin [get_pins -quiet *stage1_q*/D] {
    set capture [get_property [get_pins [regsub {/D$} [get_full_name $pin] /CLK]] clocks]
    set capture_names [lmap clock $capture {get_name $clock}]
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      foreach clock [get_property $start clocks] {
        if {[get_name $clock] ni $capture_names} {
          lappend inputs $pin
          break
        }
      }
      if {[lindex $inputs end] eq $pin} {
        break
      }
    }
  }
  return $inputs
}

# Each pin gets its own chain of the given delay cells, beside its cell.
proc delay_pins {pins cells prefix} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  set count 0
  foreach pin $pins {
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] \
      {ord::dbu_to_microns $value}]
    foreach cell $cells {
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -buffer_cell $cell -location $location -buffer_name ${prefix}_$count \
        -net_name ${prefix}_$count
      incr count
    }
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  detailed_placement
  estimate_parasitics -placement
  return $count
}

if {[llength $crossing_hold_cells]} {
  set count [delay_pins [crossing_inputs] $crossing_hold_cells crossing_hold]
  puts "synchronizer inputs: $count delay cells"
}

# ---------------------------------------------------------------------
# Scan inputs
# ---------------------------------------------------------------------
# Shift mode times scan_in against the mean register arrival, and a
# chain's first flop late in the core tree missed hold by 28 ps at SS.
# The functional mode leaves these paths unconstrained, so the flow's
# hold repair never sees them.
if {[llength $scan_input_cells]} {
  set first {}
  foreach port [get_ports -quiet scan_in*] {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend first $pin
      }
    }
  }
  set count [delay_pins $first $scan_input_cells scan_input_hold]
  puts "scan inputs: $count delay cells"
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
