Detailed route
==============

Run r1 is ``make route`` at eight threads on the database of run g4: filler cells (no decap), then
TritonRoute on Metal2 to Metal5. It was stopped unfinished when the session had to end, so there is no
routed database, DRC report, extracted timing or GDS from it. ``v2/`` holds the report excerpts of run v2,
copied from ``flow/report_stage.tcl`` and ``scripts/check_channels.tcl``.

Progress
--------

The router's own lines for the first three passes::

    [INFO DRT-0199]   Number of violations = 70982.      iteration 0, 36 min
    [INFO DRT-0199]   Number of violations = 34302.      iteration 1, 37 min
    [INFO DRT-0199]   Number of violations = 32787.      iteration 2, 36 min

The later passes route only around the markers and took 5 to 25 minutes each. The counts after
iterations 3 to 9 were 4,527, 1,862, 1,107, 821, 652, 558 and 544. The last ones fell by a few percent a
pass, so the run would not have ended with time left for the ECO stage and a sign-off run, and it was
stopped when the session ended.

What we found
-------------

Pin access reported 415 SRAM pins with no access on the routing grid::

    [WARNING DRT-0418] Term u_fifo0.u_mem/A_DIN[16] has no pins on routing grid

All of them belong to the mirrored 256-word macros (``u_sa_lo`` 157, ``u_fifo0`` to ``u_fifo2`` 86 each).
The pins are 0.26 um squares on Metal2 at the pin edge. A macro's origin sits on a row edge, which is on
the 0.42 um horizontal track grid, so an unmirrored macro's pin edge touches a track. Mirrored, the pin edge
is the top one, and 118.78 um is not a multiple of 0.42 um (remainder 0.34 um), so no track touches the
pins. The 64-word context macro (64.36 um, remainder 0.10 um) keeps its pins on a track and is not listed.

The violation count fell by half in the first pass and hardly at all in the second, which points at a
crowded layer rather than at single pins. Metal2, the first layer above the cell pins, had 50% of its
tracks as global routing capacity (adjustment 0.35) and used 57% of that, while Metal4 was at 24%. The
router's report of violation types was not written, since the run did not end, so the split between pin
access at the SRAMs and Metal2 crowding is not measured.

Changes for the next run
------------------------

``flow/macros.tcl`` now moves each mirrored macro up until its pin edge is on a horizontal track (0.08 um
for the 256-word macros, 0.32 um for the context macro). Channel widths change by less than 0.4 um.

Run v2 starts from the floorplan with that change. A first v2 global route also gave Metal2 and Metal3
more room (adjustments 0.50 and 0.40, for the router's crowding on Metal2); it still had overflow after 18
extra iterations, against 14 for run g3's 0.35 and 0.30, and was stopped. The flow keeps 0.35 and 0.30, so
the macro move is the only change from r1 to v2.

Run v2 to global route
----------------------

``make global-route BUILD=build/mstx-v2 THREADS=6`` from the synthesized netlist of run p5. Global route
ended without overflow (usage 57.5% on Metal2, 57.7% on Metal3, 24.8% on Metal4). A detailed route started
on its database and stopped after pin access reported no DRT-0418 warning, against 415 in run r1. The
router's violations were not measured further.

``v2/global_route.rpt`` (``flow/report_stage.tcl`` with STAGE=global_route)::

    cells                 91288, 1854585 um2 without fill
      clock_buffers       5198
      delay_buffers       346
      hold_buffers        3147
      diodes              265
    setup, slow           worst slack  -0.735 ns  TNS    -6.025 ns
    setup, fast           worst slack   1.978 ns  TNS     0.000 ns
    hold, slow            worst slack  -0.398 ns  TNS   -31.454 ns
    hold, fast            worst slack  -0.666 ns  TNS   -81.295 ns
    core_clk              14832 registers, clock arrival 3.766 to 5.475 ns, mean 4.290 ns
    fab_clk               203 registers, clock arrival 0.860 to 0.973 ns, mean 0.921 ns

Setup is 0.5 ns better than g4 and hold at fast 0.39 ns worse, and the core registers now spread over
1.71 ns (0.83 ns in c2): the same scripts build a different tree on a placement that moved a little. Both
misses are for the ECO stage on the routed database. The busiest macro-channel cut is 77.0% (SA channel,
Metal5, ``v2/channels.txt``).
