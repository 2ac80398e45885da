RTL freeze
==========

The RTL is frozen as it stands in ``rtl/`` at commit ``999ea32``, whose
change gathers the forward read data per tower logic channel
(``2026-12-20-top-tower.rst``). No file in ``rtl/`` has changed since.
From here an RTL change needs a reason from a report, a review finding or
a failing test, and its commit states the reason.

The runs that led here are the partition's second pass
(``2026-12-20-partition-second-pass.rst``, run ``partition-route-5``),
its ECO stage (``2026-12-20-partition-eco.rst``) and the top's runs 13 to
16 (``2026-12-20-top-tower.rst``). The reports leave two paths that
may call for an RTL change after the freeze: ``host_valid`` into the
ingest capture gate's enable, 73.2 ps short at SS after the top's tree,
and the partition's write-queue paths from ``row_hold`` to ``queued``,
17.1 ps short at SS after routing. Both are first left to the ECO stage.

Partition area
--------------

The table gives the partition's area from its synthesized netlist to its
routed database, run ``partition-route-5``. Both figures include the two
table SRAMs (1,404 um²) and the routed one the taps.

=====================================  ==========  ==========================================
Stage                                  Area (um²)  Source
=====================================  ==========  ==========================================
Synthesized netlist                    7,372.7     Yosys, ``1_synth_stat.txt``
Routed, ``6_final``                    9,079       OpenROAD ``report_design_area``
Growth                                 +23.1%      SRAMs left out: 5,968.7 to 7,675, +28.6%
=====================================  ==========  ==========================================

The partition is 59.184 x 282.96 um (16,747 um²) and its routed
utilization is 54.3%, which is the specification's 54%, so its size
stands.

Outline
-------

The outline that follows is built by ``flow/scripts/floorplan_top.tcl``
and given in the specification, section "Outline".

=====================================  ======================================
Item                                   Value
=====================================  ======================================
Die                                    604.8 x 591.12 um, 357,509 um²
Partition                              59.184 x 282.96 um, eight in a row
Partition row                          x 8.64 to 542.592, y 4.32 to 287.28
Tower foot                             x 423.36 to 604.8 at y 300.24
                                       (181.44 um)
Tower                                  181.44 x 290.88 um
Notch                                  x 0 to 423.36, y 300.24 to 591.12
=====================================  ======================================

The die area joins the top's sign-off configuration as a goal
(``[[goal]]`` on ``die_area_um2``, at most 357,510 um², in
``signoff/svendborg_wdb.toml``), since the locked limits file is not the
project's to change.

Not done
--------

The top had not been routed when the RTL was frozen, so its routed area,
utilization and timing do not enter this record. The partition's area
and utilization are those of run ``partition-route-5``, before its ECO
stage, which adds cells.
