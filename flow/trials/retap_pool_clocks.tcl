# =====================================================================
# retap_pool_clocks.tcl
# Trial: move late pool SRAM taps up the tree (not run by the flow)
# =====================================================================

# The trials top-cts-33b (the tree settings of commit f49e3ae) and
# top-cts-33c (the same with the clock wires estimated on M5) had this
# proc in flow/settings/svendborg_wdb.cts.tcl and called it in
# after_schedule, between balance_leaves and delay_pool_clocks, as
# 'retap_late_pool_clocks core_clk' (runs/2026-12-25-top-route-33.rst).
# On top-cts-33b it left ten of the sixteen pool SRAM clocks more than
# 15 ps late (up to 143.1 ps), as no net of the tree near an SRAM came
# early enough; the flow feeds each tap from a trunk of its own instead
# (trunk_pool_clocks).
proc retap_late_pool_clocks {clock} {
  global scheduled
  foreach entry $scheduled {
    lassign $entry iterm root_net entry_clock offset
    if {$entry_clock ne $clock} {
      continue
    }
    set pin [sta_pin $iterm]
    set target [expr {[mean_clock_arrival $clock slow] + $offset}]
    set late [expr {[clock_arrival $pin $clock slow] - $target}]
    if {$late < 15.0} {
      continue
    }
    set buffer [[net_driver [$iterm getNet]] getInst]
    set tap_net [[$buffer findITerm A] getNet]
    set tap_delay [expr {[clock_arrival $pin $clock slow] - [clock_arrival [sta_pin [net_driver $tap_net]] $clock slow]}]
    set candidates {}
    foreach net [ungated_tree_nets $root_net] {
      set predicted [expr {[clock_arrival [sta_pin [net_driver $net]] $clock slow] + $tap_delay}]
      lappend candidates [list [expr {abs($predicted - $target)}] $net]
    }
    set best_miss [expr {abs($late)}]
    set best_net $tap_net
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
    puts [format "pool clock %s: %.1f ps late, retapped on %s, %.1f ps from its offset" \
      [get_full_name $pin] $late [$best_net getName] $best_miss]
  }
}
