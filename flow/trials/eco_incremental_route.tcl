# =====================================================================
# eco_incremental_route.tcl
# Top ECO route over the route stage's wires (trial top-route-35)
# =====================================================================

# The routing section of flow/settings/svendborg_wdb.eco.tcl at commits
# ea847d9 to 53721a3. On top-route-35 the detailed route over the kept
# wires stood at 34,170 violations after six rounds
# (runs/2026-12-26-top-route-35.rst).

# Unchanged nets keep the route stage's wires. The global router is
# opened in incremental mode before the first edit, so that it holds
# every net's guides from the route stage, and on closing it routes only
# the nets that the ECO changed, around the others. The detailed router
# then routes those nets and clears the markers that the route stage
# left. Its first round over a routed partition with 20 nets changed
# took 2.3 minutes, where a route of every net took 22 minutes a round
# at the top.
set drc_rounds        1
set drc_halo          1.0
set reroute_all       0
set route_markers     0
set global_route_all  0
set drt_end_iteration {}

global_route -start_incremental
set eco_route_open 1

# The late shift hold chains reopen the incremental route: the stage
# estimates placement parasitics just ahead of them.
rename global_route global_route_stock
proc global_route {args} {
  if {!$::eco_route_open} {
    return [global_route_stock {*}$args]
  }
  set ::eco_route_open 0
  set options {}
  set report [lsearch -exact $args -congestion_report_file]
  if {$report >= 0} {
    lappend options -congestion_report_file [lindex $args [expr {$report + 1}]]
  }
  if {"-allow_congestion" in $args} {
    lappend options -allow_congestion
  }
  return [global_route_stock -end_incremental {*}$options]
}

rename estimate_parasitics estimate_parasitics_stock
proc estimate_parasitics {args} {
  if {!$::eco_route_open && $args eq "-placement"} {
    global_route_stock -start_incremental
    set ::eco_route_open 1
  }
  return [estimate_parasitics_stock {*}$args]
}

# The incremental route keeps the route stage's track adjustments.
rename set_global_routing_layer_adjustment set_global_routing_layer_adjustment_stock
proc set_global_routing_layer_adjustment {args} {
  if {$::eco_route_open} {
    return
  }
  return [set_global_routing_layer_adjustment_stock {*}$args]
}

