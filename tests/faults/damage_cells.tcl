# =====================================================================
# damage_cells.tcl
# Partition copies that break the cell targets
# =====================================================================

# Usage: IN=partition.odb OUT=damaged.odb FAULT=utilization|slvt|hold
#        openroad -exit -no_init -threads 1 tests/faults/damage_cells.tcl
#   utilization  every second logic cell removed, so the core is half empty
#   slvt         every third logic cell swapped to its SLVT twin
#   hold         8,000 unplaced HB4xp67 cells named as hold repair names them

read_db $::env(IN)
set block [ord::get_db_block]
set fault $::env(FAULT)

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend logic $inst
  }
}

switch $fault {
  utilization {
    set index 0
    foreach inst $logic {
      if {[incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  slvt {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set db [ord::get_db]
    set index 0
    foreach inst $logic {
      if {[incr index] % 3 != 0} {
        continue
      }
      set twin [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL]
      set master [$db findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
  hold {
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    for {set index 1} {$index <= 8000} {incr index} {
      odb::dbInst_create $block $master hold[expr {900000 + $index}]
    }
  }
  default {
    error "unknown FAULT $fault"
  }
}

write_db $::env(OUT)
