# =====================================================================
# svendborg_wdb.shift.sdc
# Top constraints, scan shift mode (ps, fF)
# =====================================================================

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------
# Shift mode: every domain mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan enable held high, flops take their scan input.
set_case_analysis 1 [get_ports scan_en]
# Resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_phy_n* rst_ring_n}]
# The functional clocks are stopped by the tester in shift mode.
set_case_analysis 0 [get_ports {core_clk phy_clk* ring_clk}]

# ---------------------------------------------------------------------
# Domain roots
# ---------------------------------------------------------------------
# The output of the wdb_clock_mux whose functional input comes from a port.
# The search stays at the top's own level: in a flat netlist the
# partitions' muxes are fed from the same ports.
proc domain_root {port} {
  foreach root [get_pins *u_mux/Y] {
    # The tree's scan trunk buffers match the pattern too, and have no A1.
    set select [get_pins -quiet [regsub {/Y$} [get_full_name $root] /A1]]
    if {[llength $select] == 0} {
      continue
    }
    foreach start [get_fanin -to $select -flat -startpoints_only -trace_arcs all] {
      if {[get_full_name $start] eq $port} {
        return $root
      }
    }
  }
  error "no clock mux is fed from $port"
}

# ---------------------------------------------------------------------
# scan_clk
# ---------------------------------------------------------------------
# The partitions take scan_clk at their own clock pins. The top's two
# mux outputs get clocks of their own names so that its shift paths
# report by domain; all share scan_clk's edges.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# Generated at the core mux output, the root of that domain's tree.
create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -combinational [domain_root core_clk]
# Generated at the ring mux output, the root of that domain's tree.
create_generated_clock -name scan_clk_ring -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -combinational [domain_root ring_clk]

set_clock_uncertainty -setup 35 [get_clocks {scan_clk scan_clk_core scan_clk_ring}]
set_clock_uncertainty -hold  10 [get_clocks {scan_clk scan_clk_core scan_clk_ring}]

# ---------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The partitions' and SRAMs' views give their input pins no slew limit,
# so a long net from the tower into a partition went unbuffered to a
# 2.9 ns slew. Every pin is held to the kit's own 320 ps.
set_max_transition 320 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
# The pool SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
# The pool SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# Every port, scan_clk
# ---------------------------------------------------------------------
# The tester drives and samples every port against scan_clk; 20% of the
# shift period each way.
set core_outside [at_mean_arrival scan_clk_core]
set ring_outside [at_mean_arrival scan_clk_ring]

set core_inputs  [get_ports {host_* fwd_* sch_* scan_in*} -filter "direction == input"]
set core_outputs [get_ports {host_* fwd_* sch_* drain_* scan_out*} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set_input_delay  {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]
