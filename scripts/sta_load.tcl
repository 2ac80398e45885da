# =====================================================================
# sta_load.tcl
# One mode and corner of a level, in sta
# =====================================================================

# Sourced by flat_timing.tcl and check_clocks.tcl, with LEVEL, MODE,
# CORNER, PARTITION_NETLIST and PARTITION_SPEF set, and TOP_NETLIST and
# TOP_SPEF for the top. LEVEL=svendborg_wdb links every partition copy
# into the top. CONSTRAINTS names another folder of SDCs.
#
# TRIAL=1 marks netlists and parasitics that are not sign-off's (a SPEF
# may then be "none"). The calling script then never passes. A load that
# can't be completed stops with exit 1.

set root [file normalize [file dirname [info script]]/..]

proc load_fail {text} {
  puts "LOAD FAIL: $text"
  exit 1
}

foreach name {LEVEL MODE CORNER PARTITION_NETLIST PARTITION_SPEF} {
  if {![info exists ::env($name)]} {
    load_fail "$name is not set"
  }
}
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set trial  [expr {[info exists ::env(TRIAL)] && $::env(TRIAL) eq "1"}]
if {$level ni {svendborg_wdb wdb_subchannel} || $mode ni {func shift} || $corner ni {slow fast}} {
  load_fail "unknown level, mode or corner: $level $mode $corner"
}
set flat [expr {$level eq "svendborg_wdb"}]

set netlists [list wdb_subchannel $::env(PARTITION_NETLIST)]
set spefs    [list wdb_subchannel $::env(PARTITION_SPEF)]
if {$flat} {
  foreach name {TOP_NETLIST TOP_SPEF} {
    if {![info exists ::env($name)]} {
      load_fail "$name is not set"
    }
  }
  lappend netlists svendborg_wdb $::env(TOP_NETLIST)
  lappend spefs    svendborg_wdb $::env(TOP_SPEF)
}
dict for {owner path} $netlists {
  if {![file exists $path]} {
    load_fail "no $owner netlist at $path"
  }
}
dict for {owner path} $spefs {
  if {$path eq "none" && $trial} {
    continue
  }
  if {![file exists $path]} {
    load_fail "no $owner parasitics at $path"
  }
}
if {$trial} {
  puts "TRIAL: inputs are not sign-off's final netlists and parasitics; no result of this run stands"
}

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
# Every threshold flavour, as the netlist may use any. The SRAMs have a
# typical view only, used at both corners.
set platform /opt/orfs/flow/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $corner]
catch {suppress_msg 1212}
foreach vt {LVT RVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner_tag}_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$flat} {
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
}

# ---------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------
# A module or cell that is not found is an error, never a black box.
set link_make_black_boxes 0
dict for {owner path} $netlists {
  puts "netlist $owner: $path"
  read_verilog $path
}
if {[catch {link_design $level} message] || [llength [get_cells -quiet *]] == 0} {
  load_fail "link_design $level: $message"
}

set partitions {}
if {$flat} {
  set partitions [get_cells -quiet -filter "ref_name == wdb_subchannel" *]
  if {[llength $partitions] != 8} {
    load_fail "[llength $partitions] partition copies in the top netlist, not 8"
  }
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# A SPEF from a flat layout may use another divider; it is set for each
# read alone.
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $path} message]
  sta::set_path_divider /
  if {$failed} {
    load_fail "read_spef $path: $message"
  }
}

set partition_spef [dict get $spefs wdb_subchannel]
if {$partition_spef eq "none"} {
  puts "parasitics wdb_subchannel: none"
} elseif {$flat} {
  foreach partition $partitions {
    puts "parasitics [get_full_name $partition]: $partition_spef"
    read_parasitics $partition_spef -path [get_full_name $partition]
  }
} else {
  puts "parasitics wdb_subchannel: $partition_spef"
  read_parasitics $partition_spef
}
if {$flat} {
  set top_spef [dict get $spefs svendborg_wdb]
  puts "parasitics svendborg_wdb: $top_spef"
  if {$top_spef ne "none"} {
    read_parasitics $top_spef
  }
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
# The level's own SDC for the mode, read from the project root as in
# sign-off, with the tree built.
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? [file normalize $::env(CONSTRAINTS)] : "$root/flow/constraints"}]
set sdc $constraints/$level.$mode.sdc
puts "constraints $sdc"
set here [pwd]
cd $root
if {[catch {source $sdc} message]} {
  load_fail "$sdc: $message"
}
cd $here

if {$flat} {
  # A generated clock of the top's SDC on a partition's own mux would
  # time the top's registers from the wrong root.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[string match g_subchannel* [get_full_name $source]]} {
        load_fail "clock [get_name $clock] is created at [get_full_name $source], inside a partition"
      }
    }
  }

  # The partition's counter SRAMs have a typical view only, so they take
  # 10% each way here too.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

if {$flat && $mode eq "func"} {
  # The partitions' PHY FIFO crossings, bounded as in the partition's own
  # SDC. Their registers take the top's port clocks here.
  set core_clocks [get_clocks {core_clk core_clk_pin}]
  set phy_clocks  [get_clocks phy_clk*]
  set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to $phy_clocks
  # The clocks are asynchronous, so a hold check has no meaning.
  set_false_path -hold -from $core_clocks -to $phy_clocks
  set_max_delay 1000 -ignore_clock_latency -from $phy_clocks -to $core_clocks
  # The clocks are asynchronous, so a hold check has no meaning.
  set_false_path -hold -from $phy_clocks -to $core_clocks
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "loaded $level, mode $mode, corner $corner"
