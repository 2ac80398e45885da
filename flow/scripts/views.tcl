# =====================================================================
# views.tcl
# Hand-off LEF, Liberty and SDC of a level
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

set source [expr {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne "" ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $build/$source.odb
set design [[ord::get_db_block] getName]
set views $build/views
file mkdir $views

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# Read before any constraint, because at_mean_arrival picks its
# reference register from the clock arrivals at that moment. A database
# before routing is timed on placement estimates.
set_estimates
if {$source eq "6_final"} {
  foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
  }
} else {
  estimate_parasitics -placement
}

if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  # -------------------------------------------------------------------
  # Constraints of one mode
  # -------------------------------------------------------------------
  # The project's SDC is read as sign-off reads it, with the tree built,
  # and written back by the tool. Each port delay then stands as a number
  # against the register that at_mean_arrival picked at every loaded
  # corner, and the file sources nothing.
  set mode $::env(MODE)
  set ::clock_tree_built 1
  read_sdc $root/flow/constraints/$level.$mode.sdc
  write_sdc -no_timestamp $views/$design.$mode.sdc
} else {
  # -------------------------------------------------------------------
  # Timing model and abstract
  # -------------------------------------------------------------------
  # One corner a session, because with several corners loaded every
  # model gets the slow corner's clock to output delay. As in the
  # partition's abstract, every clock port gets its clock and test_mode
  # and scan_en stay free, so the model serves both modes, and no
  # derates, uncertainty or clock drivers are set, since the next level
  # applies its own.
  set corner [lindex $corners 0]
  set periods {core_clk 1111 phy_clk 1250 ring_clk 5000 scan_clk 10000}
  foreach port [get_ports *clk*] {
    create_clock -period [dict get $periods [regsub {\[\d+\]$} [get_name $port] {}]] $port
  }
  set_load 5 [all_outputs]
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
}
