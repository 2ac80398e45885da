# =====================================================================
# setup.tcl
# Kit views, corners and parasitic estimates for every stage
# =====================================================================

set level      $::env(LEVEL)
set build      $::env(BUILD_DIR)
set root       $::env(PROJECT_ROOT)
set platform   $::env(FLOW_HOME)/platforms/asap7
set corners    [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set thresholds {L R}
# The partition's views that the top reads: abstract_early up to the
# top's route stage, abstract (the routed partition's) after it.
set partition_abstract $build/../wdb_subchannel/[expr {[info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) ne "" ? $::env(ABSTRACT_DIR) : "abstract"}]

# ---------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------
# Read only by the first stage; later stages take them from the database.
proc read_physical_views {} {
  global platform thresholds level partition_abstract
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "wdb_subchannel"} {
    read_lef $platform/lef/fakeram_256x64.lef
  } else {
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $partition_abstract/wdb_subchannel.lef
  }
}

# ---------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------
# SS at 0.63 V and 100 C for setup, FF for hold, TT for the typical view.
# The SRAMs have a typical view only, used at every corner with the
# SDC's 10% derate.
set corner_tags {slow SS fast FF typ TT}

source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $thresholds {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/$lib
    }
  }
  if {$level eq "wdb_subchannel"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  } else {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
    read_liberty -corner $corner $partition_abstract/wdb_subchannel_$corner.lib
  }
}

# ---------------------------------------------------------------------
# Cells kept out of synthesis and repair
# ---------------------------------------------------------------------
# DFFHQx4 has no scan twin; SDF and ICG cells are placed by script only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# ---------------------------------------------------------------------
# Parasitic estimates
# ---------------------------------------------------------------------
# The kit's clock wire estimate (51 ohm/um) is nearly three times M5's,
# where the tree is routed.
proc set_estimates {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The flow times the functional mode but leaves the scan enable and the
# scan inputs free, so that repair buffers their nets, which fan out to
# every flop, and later hold repair sees the shift paths.
proc open_stage {database} {
  global build level root
  read_db $build/$database
  read_sdc $root/flow/constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_in*]
  apply_dont_use
  set_estimates
}
