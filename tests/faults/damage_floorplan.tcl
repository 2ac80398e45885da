# =====================================================================
# damage_floorplan.tcl
# Deliberate test bug: a turned SRAM and a stray pin
# =====================================================================

# Usage: IN=placed.odb OUT=damaged.odb openroad -exit -no_init damage_floorplan.tcl
# check_floorplan.tcl must fail on the result.

read_db $::env(IN)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# One counter table SRAM turned away from the logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# One scheduler pin moved to the south edge
set port [$block findBTerm sch_act_valid]
foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $pin [$tech findLayer M5] 20000 0 20100 100
}

write_db $::env(OUT)
