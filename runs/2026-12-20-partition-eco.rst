Partition ECO on the routed database
====================================

The ECO stage (``flow/scripts/eco.tcl``, ``make eco-wdb_subchannel``)
was run four times on a copy of ``partition-route-1``'s
``5_route.odb`` at 4 threads. Runs 2 and 4 were followed by ``make
final-wdb_subchannel`` and ``signoff run signoff/wdb_subchannel.toml
--only slack,electrical,routing``. The copy's synthesis stamp was made
in another checkout, so the earlier stages were held with ``make -o
route-wdb_subchannel`` (and ``-o eco-wdb_subchannel`` for the final
stage). The stage's own figures (``reports/5_eco.rpt``) use the final
stage's extraction and one OpenROAD session for each mode and corner.

Stage
-----

The stage extracts the routed database and times both modes at SS and
FF. It then adds a buffer to each signal port left on a flop or on
several loads, and puts a chain of HB4 delay cells in front of each pin
that misses hold in shift mode, sized for both corners. Repair rounds
(``repair_design``, setup and hold ``repair_timing``) follow in the
functional mode with scan_en free, on extracted parasitics for the
unchanged nets and placement estimates for the changed ones. Only new
and resized cells are legalized, the changed nets and the nets at the
route stage's DRC marker lose their wires, and global and detailed
routing, fill and ``global_connect`` close the stage. A marker that a
new route of its nets has already left in place is not routed again.

Runs
----

Run 1 was stopped after 11 minutes. The stage extracted in its main
session, and extraction drops the router's patches from the database
it works on: a DEF written after ``extract_parasitics`` held 778
``RECT`` statements against 82,790 before, and 47 MB against 77 MB.
Extraction now runs in a session of its own (``extract.tcl``).

Run 2 (49.5 minutes) closed the functional mode, and sign-off agreed
within 0.5 ps (setup +1.3 ps at SS, hold +0.5 ps at FF), with no
electrical miss. It failed in two ways:

.. code-block:: text

   fail opens: 124 of 47397 signal nets open: scan_out[1] (scan_out_1__output7123/Y on M1 at 0.306 15.624 um
     does not reach port scan_out[1]), ...
   fail hold/shift/SS: -0.10669 ns (at least 0), u_ring_node.frame_q[21]$_DFFE_PP_/QN to
     u_settings.epoch_length[5]$_SDFFE_PN0P_/D; 123 of 19970 endpoints miss

The 124 open nets had neither wires nor guides. The repairs run before
``global_route -start_incremental`` (inside it, ``repair_timing`` stops
with ``GRT-0703``), and the incremental router rerouted only some of
the nets that they changed. Run 3 moved each new cell one site before
legalization and still left 144 nets without guides, so the stage now
routes every net globally after legalization. Detailed routing keeps
the wires that are left in place: in run 3 it took 13.6 minutes at 4
threads, against 18 minutes at 8 threads for the route stage's first
route.

The stage's shift-mode session had seen 7 of the 123 hold misses. With
scan_en held at 1, OpenSTA passes no edge through a clock gate whose SE
is 1, and it leaves the D inputs of the scan flops untimed; sign-off
times both. With scan_en free in that session, the stage read
-106.69 ps and 123 endpoints, as sign-off did. The misses are
functional D inputs of core_clk flops fed from ring_clk and phy_clk
flops. When all three trees run on scan_clk, the other trees reach
their flops long before the core tree does (268 ps against 492 ps at
SS on the worst path).

Run 3 (39.3 minutes) closed every mode but one shift pin at FF:

.. code-block:: text

   u_ring_node.response_refused_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  263.92  263.43   -0.49 (VIOLATED)

Its chain of two cells had been sized at 35 ps a cell at FF. Its final
stage was stopped to leave time for run 4, which sized the chains at
60 ps a cell at SS and 30 ps at FF and routed every net globally
without the incremental attempt. Run 4 took 36.9 minutes (12.8 in
detailed routing) and added 715 cells: 7 port buffers, 440 delay cells
in 164 chains, and the repairs' buffers. 24 cells were resized and
1,209 nets routed again. Hold cells are 6.72% of
the cell area (526.1 um2), against 5.99% before, and utilization is
55.7%.

DRC marker
----------

Every detailed route left the route stage's one marker:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_tracker.u_table_b.u_sram.u_ram net:u_tracker.u_table_a.read_word\[0\]
     bbox = (42.4440, 240.9600) - (42.4680, 241.0080) on Layer M4

``rd_out[0]`` of the upper SRAM lies on M4 at 0.048 to 0.072 um above
the macro's lower edge (``fakeram_256x64.lef``), the two SRAMs abut,
and the lower SRAM's M4 obstruction covers its whole outline. Any
access to that pin meets the obstruction, and two routes of the nets
within 1 um of the marker (run 2) did not clear it. The floorplan needs
a gap between the SRAMs.

Results
-------

The table gives the worst slack in ps from the stage's own report, by
mode and corner, before and after each completed run. Shift mode is
read with scan_en free.

============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Database      func setup  func hold   func setup  func hold   shift hold  shift hold  slew/cap    DRC
              SS          SS          FF          FF          SS          FF          misses
============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
5_route       -16.7       -10.5       +207.3      -14.2       -140.0      -99.3       3/1         1
Run 3         +17.2       +24.9       +207.3      +6.2        +20.0       -0.5        0/0         1
Run 4         +12.7       +24.8       +207.3      +6.2        +19.6       +7.5        0/0         1
============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Sign-off
--------

``signoff run signoff/wdb_subchannel.toml --only
slack,electrical,routing`` on run 4's ``6_final`` took 14 minutes and
ended ``SIGNOFF FAIL``. Electrical passed every item and failed only
because its pending row was still listed (now removed). Routing had no
open net and the one M4 marker. Slack passed 35 of 36 items:

.. code-block:: text

   fail hold/shift/FF: -0.001522 ns (at least 0), scan_in[9] to lookup_addr_q[14]$_DFF_P_/SI; 1 of 19970 endpoints miss

The table gives sign-off's worst slack in ps before the ECO (first
sign-off run, ``partition-route-1``) and after run 4.

==========  ==========  ==========  ==========  ==========  ==========  ==========
Run         Func setup  Func hold   Func hold   Shift hold  Shift hold  Shift hold
            SS          SS          FF          SS          TT          FF
==========  ==========  ==========  ==========  ==========  ==========  ==========
Before      -16.7       -6.6        -13.9       -140.0      --          --
Run 4       +12.7       +24.8       +5.7        +8.3        +4.0        -1.5
==========  ==========  ==========  ==========  ==========  ==========  ==========

The stage read that path at +16.9 ps. Its shift session frees scan_en
only after the SDC has set the port delays, and ``at_mean_arrival`` has
then taken the mean arrival over the ungated registers alone, so the
input arrives 18 ps later there than in sign-off (249.5 against
231.0 ps at the port buffer's input). The chains were sized from that
session, and the pin, at +4.0 ps at FF in it before the ECO, was
within the margin and left to the functional repair, in which
``scan_in`` has no input delay. The stage's shift figures for port paths are therefore not
sign-off's.

Not run
-------

The top has no routed database, so its ECO settings
(``flow/settings/svendborg_wdb.eco.tcl``) have not been run. On the
ECO's database, sign-off ran only slack, electrical and routing. DRC,
LVS, antennas, crossings (the delay chains sit in front of the first
synchronizer stages), equivalence, gate-level simulation, clocks and
placement, the scan shift simulation and the own target scripts have
not been run on it.

Second pass
-----------

On the second pass's routed partition (run ``partition-route-5``, in a
build of its own) the stage's repair round ended at setup +22.1 ps and
hold +10.0 ps with no slew or capacitance miss, adding 452 cells and
resizing 34. Its detailed route then stopped on a pin without an access
point, on a cell that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_write_queue.g_address\[12\].entry_address_q\[4\]$_DFF_P_/SI does not have access point

The stage now destroys the wires of that cell's nets and routes again,
at most three more times. The first two runs of that retry stopped on
the same pin, first because the log file had not been written when it
was read for the pin's name (the router's messages are now kept with
``utl::teeStringBegin``), then because the name was looked up without
its escapes. The third run got past the stop and ended after 48
minutes, but its result is worse than the route it started from, and
it is not used:

.. code-block:: text

   Slack after (ps), the stage's own sessions
   func   slow  setup wns    -38.8 ps  tns    -667.2 ps  endpoints    55
   func   fast  hold  wns      2.3 ps
   shift  fast  hold  wns      0.0 ps
   eco: detailed route 1, 160 violations (29.9 min)
   eco: detailed route 2, 160 violations (44.0 min)

Setup fell from -17.1 to -38.8 ps, and the detailed route left 160
violations (75 shorts, 48 end-of-line keep-outs, 18 spacing, 15
end-of-line spacing, 3 cut spacing and 1 cut short), which its second
round did not reduce. Hold and slew were met. The cause was not found
in this session: neither the shorts' nets nor the setup paths were read.
No sign-off run was made on this database.
