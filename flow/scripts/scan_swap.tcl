# =====================================================================
# scan_swap.tcl
# Replaces every plain flop by its scan twin
# =====================================================================

# The kit's scan_replace crashes on ASAP7, and dbInst swapMaster refuses
# masters with more pins, so each flop is rebuilt under its own name:
# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN, with the same
# D, CLK and QN nets. SE goes to scan_en. SI is tied to the flop's own
# QN until the chains are stitched after global placement.

set scan_block  [ord::get_db_block]
set scan_db     [ord::get_db]
set scan_enable [[$scan_block findBTerm scan_en] getNet]
set swapped     0

foreach flop [$scan_block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set twin [$scan_db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$flop getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$flop findITerm $term] getNet]
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $scan_block $twin $name]
  dict for {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
