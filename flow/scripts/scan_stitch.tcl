# =====================================================================
# scan_stitch.tcl
# Stitches scan chains by clock domain and location
# =====================================================================

# Chains follow the clock domains (the registers behind one
# wdb_clock_mux) and cross from one to another only through a lockup
# latch. Chains take at most 1,000 flops, are ordered in a serpentine
# over bands of rows, and never end on a synchronizer's first stage.
# SDFH has only QN, so every chain inverts at each flop.

set stitch_block [ord::get_db_block]
set chain_limit  1000
set band_height  [ord::microns_to_dbu 5.4]

# The domain root of a clock pin: through gates and buffers up to the mux
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match *u_mux [$inst getName]]} {
      return [$inst getName]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return [$inst getName]
    }
    set iterm $next
  }
  return ""
}

# Scan ports in index order
proc scan_ports {prefix} {
  global stitch_block
  set ports {}
  foreach bterm [$stitch_block getBTerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports [list $index $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

proc net_of {iterm} {
  global stitch_block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $stitch_block "scan_[[$iterm getInst] getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------
# Flops by domain
# ---------------------------------------------------------------------
set domains [dict create]
foreach inst [$stitch_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_domain [$inst findITerm CLK]] $inst
}

set chain_inputs  [scan_ports scan_in]
set chain_outputs [scan_ports scan_out]
if {[info exists ::scan_chain_count]} {
  set chain_inputs  [lrange $chain_inputs 0 [expr {$::scan_chain_count - 1}]]
  set chain_outputs [lrange $chain_outputs 0 [expr {$::scan_chain_count - 1}]]
}
set chain_count [llength $chain_inputs]

# ---------------------------------------------------------------------
# Chains for each domain
# ---------------------------------------------------------------------
# Each domain gets chains in proportion to its flops. When there are
# more domains than the chains allow, the smallest domains share one
# chain, joined by a lockup latch on the launching domain's clock.
proc group_size {group} {
  global domains
  set size 0
  foreach domain $group {
    incr size [llength [dict get $domains $domain]]
  }
  return $size
}

proc chains_needed {groups} {
  global chain_limit
  set needed 0
  foreach group $groups {
    incr needed [expr {int(ceil(double([group_size $group]) / $chain_limit))}]
  }
  return $needed
}

set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}

set groups [lmap domain [dict keys $domains] {list $domain}]
while {[chains_needed $groups] > $chain_count && [llength $groups] > 1} {
  set groups [lsort -integer -command {apply {{a b} {expr {[group_size $a] - [group_size $b]}}}} $groups]
  set groups [linsert [lrange $groups 2 end] 0 [concat [lindex $groups 0] [lindex $groups 1]]]
}
if {[chains_needed $groups] > $chain_count} {
  error "scan stitch: $chain_count chains of $chain_limit flops cannot hold $total flops"
}

set shares {}
set given 0
foreach group $groups {
  set size [group_size $group]
  set share [expr {max(int(ceil(double($size) / $chain_limit)), int(double($size) * $chain_count / $total))}]
  lappend shares $share
  incr given $share
}
set largest 0
foreach group $groups index [lsearch -all $groups *] {
  if {[group_size $group] > [group_size [lindex $groups $largest]]} {
    set largest $index
  }
}
lset shares $largest [expr {[lindex $shares $largest] + $chain_count - $given}]

# Serpentine order over bands of rows
proc serpentine {flops} {
  global band_height
  set order {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    lappend order [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $entry 2}]
}

set chains {}
foreach group $groups count $shares {
  if {[llength $group] > 1} {
    # One shared chain; each domain's flops in turn, lockups between.
    set chain {}
    foreach domain $group {
      if {[llength $chain]} {
        lappend chain lockup
      }
      lappend chain {*}[serpentine [dict get $domains $domain]]
    }
    lappend chains $chain
    continue
  }
  set flops [dict get $domains [lindex $group 0]]
  set by_height [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  set size [expr {int(ceil(double([llength $by_height]) / $count))}]
  for {set first 0} {$first < [llength $by_height]} {incr first $size} {
    lappend chains [serpentine [lrange $by_height $first [expr {$first + $size - 1}]]]
  }
}

# No chain ends on a synchronizer's first stage.
set chains [lmap chain $chains {
  if {[string match *stage1_q* [[lindex $chain end] getName]] && [llength $chain] > 2} {
    linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]
  } else {
    set chain
  }
}]

# ---------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------
# A lockup latch is open while its clock is low, so the next domain's
# first flop takes the value launched half a cycle earlier.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0

foreach chain $chains input $chain_inputs output $chain_outputs {
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $stitch_block [$input getName]]
    $input connect $previous
  }
  set last_flop ""
  foreach flop $chain {
    if {$flop eq "lockup"} {
      set latch [odb::dbInst_create $stitch_block $lockup_master "scan_lockup_[incr lockups]"]
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $stitch_block "scan_lockup_[set lockups]_q"]
      [$latch findITerm Q] connect $previous
      lassign [$last_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      continue
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [$flop findITerm QN]]
    set last_flop $flop
  }

  # The RTL ties each scan_out low until this point.
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
}

puts "scan stitch: [llength $chains] chains over [dict size $domains] clock domains, $lockups lockup latches"
foreach chain $chains output $chain_outputs {
  set flops [llength [lsearch -all -not $chain lockup]]
  puts [format "  %-14s %5d flops, from %s" [$output getName] $flops [[lindex $chain 0] getName]]
}

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------
# buffer_ports runs before stitching, while scan_in has no loads and
# scan_out is tied, so it passes over the scan ports. Where the level
# names a buffer, each stitched port gets one beside its pin.
if {[info exists scan_port_buffer]} {
  foreach port [concat $chain_inputs $chain_outputs] {
    set pin_box [$port getBBox]
    set location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
    set name [string trim [regsub -all {\W+} [$port getName] _] _]
    set sta_port [get_ports [$port getName]]
    if {[$port getIoType] eq "INPUT"} {
      insert_buffer -net [[$port getNet] getName] -buffer_cell $scan_port_buffer -location $location \
        -buffer_name ${name}_input -net_name ${name}_input
    } else {
      insert_buffer -net [[$port getNet] getName] -load_pins [list $sta_port] \
        -buffer_cell $scan_port_buffer -location $location \
        -buffer_name ${name}_output -net_name ${name}_output
    }
  }
  puts "scan stitch: [expr {[llength $chain_inputs] + [llength $chain_outputs]}] port buffers"
}
