# =====================================================================
# svendborg_wdb.eco.tcl
# Top ECO settings
# =====================================================================

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
set slew_margin     20
set cap_margin      20
set setup_margin    10
set repair_tns      100
set max_utilization 80

# One round: on top-route-26 the second and third rounds left setup,
# hold and slews as the first did (-164.4, -167.8 and -164.4 ps at SS,
# hold +10.0 ps, 49 slews), at 25 minutes a round.
set repair_rounds 1

# The top's hold buffers stay under 10% of its cell area, against 8%
# in a partition, so the top repairs to the same margin.
set hold_margin       10
set shift_hold_margin 10

set port_buffer   BUFx4_ASAP7_75t_R
set delay_cell    HB4xp67_ASAP7_75t_L
set delay_cell_ps {slow 60 fast 30}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# Every net is routed globally again, with the route stage's track
# adjustments, and then in detail to the router's own end. Routed over
# the route stage's kept wires instead, the ECO's changed nets, a sixth
# of the top's nets and most of them in the tower, left 34,170
# violations after six rounds on top-route-35, where a route of every
# net left 3,865 after six on top-route-26.
set drc_rounds        1
set drc_halo          1.0
set reroute_all       1
set route_markers     0
set global_route_all  1
set drt_end_iteration {}

# Repair buffers can land over partitions, SRAMs or the notch, far from
# a row, as in placement.
set legal_displacement {-max_displacement {300 300}}

# ---------------------------------------------------------------------
# Repairs beside the shift hold chains
# ---------------------------------------------------------------------
# The shift hold chains are dont_touch through the repairs, so that no
# repair removes or resizes a chain cell. At the top, repair_design
# splits the loads of nets that feed a chain's first cell (pool SRAM
# write data), and a dont_touch load stops it with RSZ-3006
# (top-route-23's ECO stage, net u_pool.g_pair[5].low_line[3]). Each
# repair therefore runs with the chains released. Afterwards every chain
# cell must still be there: a resized one is given its delay cell back,
# and a removed one stops the stage. The chains are then held again. The
# partition's ECO stage has not met this case and keeps them held.
proc run_with_chains_released {command args} {
  global shift_cells delay_cell
  set held {}
  if {[info exists shift_cells]} {
    foreach cell $shift_cells {
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        unset_dont_touch $cell
        lappend held [get_full_name $cell]
      }
    }
  }
  set name [string map {_with_chains_held {}} $command]
  set code [catch {$command {*}$args} result options]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  set restored 0
  foreach cell_name $held {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      error "eco: shift hold chain cell $cell_name was removed by $name"
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
    set_dont_touch [get_cells $cell_name]
  }
  if {[llength $held]} {
    puts "eco: $name with [llength $held] shift hold chain cells released, $restored given their delay cell back"
  }
  return -options $options $result
}
foreach command {repair_design repair_timing} {
  rename $command ${command}_with_chains_held
  proc $command {args} "run_with_chains_released ${command}_with_chains_held {*}\$args"
}
