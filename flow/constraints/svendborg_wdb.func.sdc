# =====================================================================
# svendborg_wdb.func.sdc
# Top constraints, functional mode (ps, fF)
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
# core_clk
# ---------------------------------------------------------------------
# The partitions take core_clk_pin at their own clock pins; the top's
# registers take the clock generated at its own mux.
create_clock -name core_clk_pin -period 1111 [get_ports core_clk]
# Generated at the mux output, which is the root of the top's own tree.
create_generated_clock -name core_clk -source [get_ports core_clk] -master_clock core_clk_pin \
  -divide_by 1 -combinational [domain_root core_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk_pin core_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk_pin core_clk}]

# ---------------------------------------------------------------------
# phy_clk
# ---------------------------------------------------------------------
# The top has no PHY logic: each channel clock goes from its pin to the
# two partitions of that channel.
for {set channel 0} {$channel < 4} {incr channel} {
  create_clock -name phy_clk$channel -period 1250 [get_ports phy_clk\[$channel\]]
}
set_clock_uncertainty -setup 40 [get_clocks phy_clk*]
set_clock_uncertainty -hold  10 [get_clocks phy_clk*]

# ---------------------------------------------------------------------
# ring_clk
# ---------------------------------------------------------------------
create_clock -name ring_clk_pin -period 5000 [get_ports ring_clk]
# Generated at the mux output, which is the root of the top's own tree.
create_generated_clock -name ring_clk -source [get_ports ring_clk] -master_clock ring_clk_pin \
  -divide_by 1 -combinational [domain_root ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {ring_clk_pin ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {ring_clk_pin ring_clk}]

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
# Host ingest and forward return, core_clk
# ---------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set host_inputs  [get_ports {host_* fwd_*} -filter "direction == input"]
set host_outputs [get_ports {host_* fwd_*} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 550 $host_inputs
set_input_delay  {*}$core_outside -min 0   $host_inputs
set_output_delay {*}$core_outside -max 550 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# ---------------------------------------------------------------------
# Scheduler sideband, core_clk
# ---------------------------------------------------------------------
# These pass straight to the partitions' port flops.
set sch_inputs  [get_ports sch_* -filter "direction == input"]
set sch_outputs [get_ports sch_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 450 $sch_inputs
set_input_delay  {*}$core_outside -min 0   $sch_inputs
set_output_delay {*}$core_outside -max 450 $sch_outputs
set_output_delay {*}$core_outside -min 0   $sch_outputs

# ---------------------------------------------------------------------
# Drain data, phy_clk
# ---------------------------------------------------------------------
# Subchannels 2c and 2c+1 drain on channel c's clock.
for {set subchannel 0} {$subchannel < 8} {incr subchannel} {
  set phy_outside [at_mean_arrival phy_clk[expr {$subchannel / 2}]]
  set first [expr {256 * $subchannel}]
  set ports [get_ports drain_valid\[$subchannel\]]
  for {set bit $first} {$bit < $first + 256} {incr bit} {
    lappend ports [get_ports drain_data\[$bit\]]
  }
  set_output_delay {*}$phy_outside -max 560 $ports
  set_output_delay {*}$phy_outside -min 0   $ports
}

# ---------------------------------------------------------------------
# Register ring, ring_clk
# ---------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# ---------------------------------------------------------------------
# Scan outputs, by the clock of the flop that ends each chain
# ---------------------------------------------------------------------
# Each scan_out is also the output of a functional flop. It is timed
# against that flop's own clock, so that no chain end looks like a
# crossing, with 100 ps outside: nothing samples it in this mode, and
# the chains are timed in shift mode.
#
# A partition's chain end is launched by the port clock that enters the
# partition ahead of the top's mux, and the top has no register on a
# port clock, so its mean arrival would be the ideal edge and drop the
# tree's insertion. The top's domain clock stands in, because the
# tower's registers are built to the partitions' insertion.
proc launch_clock {port} {
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    foreach clock [get_property $start clocks] {
      set name [get_full_name $clock]
      if {[regsub {_pin$} $name {} domain] && [llength [get_clocks -quiet $domain]] > 0} {
        return $domain
      }
      return $name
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
# Each reset pin is asynchronous and reaches only synchronizers, in the
# top and in the partitions. The zero input delay on a clock of its own
# domain only gives the timer a start.
set reset_ports [get_ports {rst_core_n rst_phy_n* rst_ring_n}]
set_input_delay 0 -clock core_clk_pin [get_ports rst_core_n]
for {set channel 0} {$channel < 4} {incr channel} {
  set_input_delay 0 -clock phy_clk$channel [get_ports rst_phy_n\[$channel\]]
}
set_input_delay 0 -clock ring_clk_pin [get_ports rst_ring_n]
# Reset pins are bounded to under one core period from the pin.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Reset pins are asynchronous, so a hold check has no meaning.
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ---------------------------------------------------------------------
# Ring root register transfer handshake. The partitions' pins are
# clocked by the port clocks and the top's own flops by the generated
# ones, so both are named. The value is held until the acknowledge,
# which takes two synchronizer stages.
set core_clocks [get_clocks {core_clk core_clk_pin}]
set ring_clocks [get_clocks {ring_clk ring_clk_pin}]
set_max_delay 2000 -ignore_clock_latency -from $ring_clocks -to $core_clocks
# The clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from $ring_clocks -to $core_clocks
# Acknowledge and read value back into ring_clk, bounded alike.
set_max_delay 2000 -ignore_clock_latency -from $core_clocks -to $ring_clocks
# The clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from $core_clocks -to $ring_clocks
