# =====================================================================
# wdb_subchannel.func.sdc
# Partition constraints, functional mode (ps, fF)
# =====================================================================

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------
# Functional mode: every domain mux passes its own clock, scan is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable held low, flops take their data input.
set_case_analysis 0 [get_ports scan_en]
# Scan chains are idle while scan_en is low, so their inputs stay still.
set_case_analysis 0 [get_ports scan_in*]
# The scan clock is held low by the tester outside shift mode.
set_case_analysis 0 [get_ports scan_clk]

# ---------------------------------------------------------------------
# Domain roots
# ---------------------------------------------------------------------
# The output of the wdb_clock_mux whose functional input comes from a port
proc domain_root {port} {
  foreach root [get_pins -hierarchical *u_mux/Y] {
    set select [get_pins [regsub {/Y$} [get_full_name $root] /A1]]
    foreach start [get_fanin -to $select -flat -startpoints_only -trace_arcs all] {
      if {[get_full_name $start] eq $port} {
        return $root
      }
    }
  }
  error "no clock mux is fed from $port"
}

# ---------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------
create_clock -name core_clk_pin -period 1111 [get_ports core_clk]
# Generated at the mux output, which is the root of the domain's tree.
create_generated_clock -name core_clk -source [get_ports core_clk] -master_clock core_clk_pin \
  -divide_by 1 -combinational [domain_root core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ---------------------------------------------------------------------
# phy_clk
# ---------------------------------------------------------------------
create_clock -name phy_clk_pin -period 1250 [get_ports phy_clk]
# Generated at the mux output, which is the root of the domain's tree.
create_generated_clock -name phy_clk -source [get_ports phy_clk] -master_clock phy_clk_pin \
  -divide_by 1 -combinational [domain_root phy_clk]
set_clock_uncertainty -setup 40 [get_clocks phy_clk]
set_clock_uncertainty -hold  10 [get_clocks phy_clk]

# ---------------------------------------------------------------------
# ring_clk
# ---------------------------------------------------------------------
create_clock -name ring_clk_pin -period 5000 [get_ports ring_clk]
# Generated at the mux output, which is the root of the domain's tree.
create_generated_clock -name ring_clk -source [get_ports ring_clk] -master_clock ring_clk_pin \
  -divide_by 1 -combinational [domain_root ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold  10 [get_clocks ring_clk]

# ---------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
# The counter SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
# The counter SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# Scheduler sideband, core_clk
# ---------------------------------------------------------------------
# The top passes sch_ straight from its notch pins down the channel to
# the partition's west edge, so the partition takes the top's 450 ps
# and 100 ps for up to 250 um of repeated M4 and M5 in the top.
set core_outside [at_mean_arrival core_clk]

set sch_inputs  [get_ports sch_* -filter "direction == input"]
set sch_outputs [get_ports sch_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 550 $sch_inputs
set_input_delay  {*}$core_outside -min 0   $sch_inputs
set_output_delay {*}$core_outside -max 550 $sch_outputs
set_output_delay {*}$core_outside -min 0   $sch_outputs

# ---------------------------------------------------------------------
# Top interface, core_clk
# ---------------------------------------------------------------------
# The top launches enq_, lookup_ and pool_beat_ from flops at the tower
# edge and captures enq_credit, lookup_, pool_read_ and line_free_ there.
# Partition 0 lies about 500 um of repeated M6 away, about 250 ps at SS
# with the launch flop, so the top gets 700 ps and the partition the
# rest of the period for its pin to port flop paths (about 100 ps).
set top_inputs  [get_ports {enq_* lookup_* pool_* line_free_*} -filter "direction == input"]
set top_outputs [get_ports {enq_* lookup_* pool_* line_free_*} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 700 $top_inputs
set_input_delay  {*}$core_outside -min 0   $top_inputs
set_output_delay {*}$core_outside -max 700 $top_outputs
set_output_delay {*}$core_outside -min 0   $top_outputs

# ---------------------------------------------------------------------
# Drain data, phy_clk
# ---------------------------------------------------------------------
# drain_ goes from the partition's south edge straight down to the top's
# pins under it, so the partition takes the top's 560 ps and 40 ps for
# one top-level buffer.
set phy_outside [at_mean_arrival phy_clk]

set_output_delay {*}$phy_outside -max 600 [get_ports drain_*]
set_output_delay {*}$phy_outside -min 0   [get_ports drain_*]

# ---------------------------------------------------------------------
# Register ring, ring_clk
# ---------------------------------------------------------------------
# Between partitions the ring is one channel hop, so an output budget
# and the next node's input budget share one period: 2600 ps each covers
# 5000 ps plus the hop, and exceeds the top's own 2000 ps plus wiring.
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 2600 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2600 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# ---------------------------------------------------------------------
# Scan outputs, by the clock of the flop that ends each chain
# ---------------------------------------------------------------------
# Each scan_out is also the output of a functional flop. It is timed
# against that flop's own clock, so that no chain end looks like a
# crossing, with 100 ps outside: nothing samples it in this mode, and
# the chains are timed in shift mode.
proc launch_clock {port} {
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    foreach clock [get_property $start clocks] {
      return [get_full_name $clock]
    }
  }
  return core_clk
}

set chain_ends [dict create]
foreach port [get_ports scan_out*] {
  dict lappend chain_ends [launch_clock $port] $port
}
dict for {clock ports} $chain_ends {
  set outside [at_mean_arrival $clock]
  set_output_delay {*}$outside -max 100 $ports
  set_output_delay {*}$outside -min 0   $ports
}

# ---------------------------------------------------------------------
# Reset inputs
# ---------------------------------------------------------------------
# Each reset pin is asynchronous and reaches only its synchronizer. The
# zero input delay on its own domain clock only gives the timer a start.
set reset_ports [get_ports {rst_core_n rst_phy_n rst_ring_n}]
set_input_delay 0 -clock core_clk [get_ports rst_core_n]
set_input_delay 0 -clock phy_clk  [get_ports rst_phy_n]
set_input_delay 0 -clock ring_clk [get_ports rst_ring_n]
# Reset pins are bounded to under one core period from the pin.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Reset pins are asynchronous, so a hold check has no meaning.
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------
# Crossings between core_clk and phy_clk
# ---------------------------------------------------------------------
# Gray pointers, FIFO beats and the clear handshake. A bound under one
# PHY period keeps pointer bits within one capture edge of each other,
# and the beats settle before the synchronized pointer shows them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk]
# The clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
# Read pointer and clear acknowledge back into core_clk, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ---------------------------------------------------------------------
# Register transfer handshake. The value is held until the acknowledge,
# which takes two synchronizer stages, so it needs only a loose bound.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Acknowledge and read value back into ring_clk, bounded alike.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
