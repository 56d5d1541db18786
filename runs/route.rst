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

Run v2, detailed route
----------------------

``make route BUILD=build/mstx-v2 THREADS=8`` on the global-route database above: filler cells (no
decap), then TritonRoute on Metal2 to Metal5. Markers after each pass, from the router's DRT-0199 lines,
with the pass's elapsed time::

    pass   markers   minutes        pass   markers   minutes
       0    71,367      38.7           6       817       7.7
       1    33,654      38.6           7       704       7.9
       2    31,452      41.0           8       648      10.4
       3     4,440      22.7           9       572      19.2
       4     1,683      12.8          10       504      16.9
       5     1,187      11.2          11       451      17.8
                                      12       430      24.9

The marker types after pass 2 (router's table)::

    Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
    Metal Spacing    10908      0    424    363     20
    Short            16259      2   1731   1416    329

and after pass 7::

    Viol/Layer      Metal2 Metal3 Metal4
    Metal Spacing      394     29      1
    Short              252     25      3

Nine in ten markers are on Metal2, the layer on which the router reaches the cells' pins, and that share
held from the third pass to the eighth. The counts follow run r1's within a few percent (572 after the
tenth pass against r1's 544), so the 415 off-grid SRAM pins of r1 were not what kept its count up. The
later passes take longer than the middle ones (17 to 19 minutes from pass 9, against 8 to 10), because
fewer markers leave fewer parallel windows; the machine also ran runs x1 and x2 beside it from pass 9
on. At 5% fewer markers a pass and 20 to 25 minutes a pass, it would not have reached zero within the
router's 64 passes in any useful time, so it was stopped 34 minutes into pass 13 (424 markers at 90% of
that pass), 5.3 hours after it started. It left no database, marker report or timing.

ECO stage, trial on the global-route database
---------------------------------------------

``flow/eco.tcl`` had not run before. A copy of it that reads the v2 global-route database, times with the
router's estimates in place of extraction, and stops after ``global_route -end_incremental`` ran at four
threads:

- ``sta::max_fanout_violation_count`` crashed OpenSTA (signal 11 in ``CheckFanouts::check``). The stage
  now counts the electrical misses from ``report_check_types -violators``.
- ``repair_design`` then ``repair_timing -setup`` (margin 20 ps) took setup from -0.736 ns to +0.019 ns.
  ``repair_timing -hold`` took the fast-corner TNS from -81.8 ns to -14.6 ns but left the worst endpoint
  at -0.666 ns (RSZ-0064): removal at ``u_aes.round_key[66]``'s reset pin, launched by the reset
  synchronizer's second flop, which the tree clocks 1.25 ns before the cipher's key registers at fast.
  Recovery at the same pins had 6.1 ns to spare.
- The stage now puts a ``sg13g2_dlygate4sd3_1`` between each load pin still short of 20 ps and its net,
  up to eight pins a cell, where the pin's setup or recovery slack is at least four times the shortfall.
  Rounds: 54 pins and 50 cells, 21 pins and 20 cells, 5 pins and 5 cells. After them hold was +0.020 ns
  and setup +0.019 ns on the router's estimates.
- 1,460 nets had their wires marked for rerouting; the trial took 302 s to that point. Detailed routing,
  extraction and the final timing of the stage have not run.

Run x1
------

Cells padded by one site on their right in every detailed placement (place, clock tree, global route and
ECO stages), for one more Metal2 track beside each cell's pins. It starts from v2's global placement.
A first x1 also padded global placement (``-pad_right 1``): its wire length after legalization was
6.67 m against v2's 5.12 m and setup after placement -4.10 ns against -0.40 ns, so it was stopped.

With global placement unpadded, legalization at placement cost 0.8% of wire length (5.16 m, setup
+0.05 ns). Each later legalization costs more, since the clock and hold buffers find no free site
nearby in the dense regions: 5.69 to 6.39 m after the tree, 6.43 to 7.25 m after hold repair, and 7.34 m
before global route, against 6.29 m in v2.

Global route then needed more than 48 of its 60 extra iterations and had not removed the overflow
(run v2: 14), and the run was stopped. More wire and busier gcells outweigh the free sites at this
density, so the flow dropped the padding (commit 115f778).

Run x2
------

From v2's clock tree database, global route with Metal2 at an adjustment of 0.65 (a third of its tracks
left to global routes, 0.35 before) and Metal3 at 0.40 (0.30 before); Metal4 and Metal5 unchanged. The
aim is fewer global routes on the layer where nine in ten of the detailed router's markers were.

Global route had not removed its overflow after 40 of its 60 extra iterations (run v2: 14), and the
run was stopped. An earlier v2 trial with 0.50 and 0.40 had not converged
after 18. Taking tracks from Metal2, the only vertical layer below Metal4, leaves too little for the
north to south traffic past the SA store. The committed flow keeps 0.35 and 0.30.

Changes for the next run
------------------------

``flow/route.tcl`` now stops the router after pass 8 (``-droute_end_iter 8``, nine passes; in run v2
that was about three and a half hours and 648 markers) and writes the marker report after every pass
(``-drc_report_iter_step 1``), so that even a stopped run shows where its markers are. The ECO stage
reads that report and routes every net that it names again from fresh guides, with its timing repairs,
also bounded at eight passes. Neither change has run to its end yet: run r2 (``make route
BUILD=build/mstx-v2 THREADS=12``, on v2's global-route database) was started as these records were
written.

Run r2, first marker report
---------------------------

Run r2 repeats v2's passes exactly (71,367 and 33,654 markers after passes 0 and 1, at twelve threads
against eight). Its marker report after pass 1 holds 20,012 markers (the router's count of 33,654 is
larger; the difference was not traced). ``scripts/route_markers.py`` sums it up
(``v2/route_markers_pass1.txt``):

- 17,842 markers on Metal2, 1,050 on Metal4, 959 on Metal3 and 158 on Metal5, nearly all spacing and
  shorts.
- 3,261 markers name a clock net (``clknet_*``), 1,217 a supply net: a signal on Metal2 against a supply
  shape, such as ``u_regs.u_core.frames[233]`` against VSS at (29.7, 597.1).
- The ten busiest 100 um tiles hold 3,591 markers. Nine of them lie west and south-west of the SA store,
  x 100 to 600 um and y 1,200 to 1,500 um, where the north to south traffic passes the store; the tenth
  is at (700, 700).

This is an early pass; the markers that the router cannot clear are in the later reports, which this
session did not reach.

Run r2, marker report after pass 5
----------------------------------

The report after pass 5 holds the router's own count, 1,187 markers (``v2/route_markers_pass5.txt``):

- 1,072 on Metal2, 70 on Metal3, 28 on Metal4, 17 on Metal5.
- 726 of them in three 100 um tiles at the west edge, x 100 to 200 um and y 1,200 to 1,500 um, and 408
  in the tile at (100, 1400) alone.
- 649 name a clock net, most of them the root nets of gated clocks' trees (``clknet_0__0503NN_``); 20
  name a supply net.

The database of run v2 shows the cause. 715 clock nets carry the non-default rules that the tree builder
gives its root nets (``CTS_NDR_*``). ``clknet_0__050311_``, the net with the most markers, joins nine
``sg13g2_buf_16`` cells between x 87 and 181 um and y 1,187 and 1,482 um: the upper levels of several
gated clocks' trees stand together in that corner, each net with its wider spacing, on top of the logic.

For the next run: take the rules off the clock nets before global routing (``$net setNonDefaultRule
NULL``), which keeps the clock tree database, and judge that at global route and in the first marker
reports. Not done in this session.

Run r2 ended detailed routing after pass 8 with 648 markers, as v2 did at that pass, in 2 hours 8 minutes
at twelve threads (DRT-0198). Its antenna check, any antenna round and the writing of ``route.odb`` were
still to come when these records were written, close to the end of the session.

Run n1
------

Trial of the step that the pass-5 report pointed at: from v2's clock tree database, the tree builder's
non-default rules were taken off all 715 clock nets (``$net setNonDefaultRule NULL``) ahead of the
global route stage of commit 7588703, run as a scratch copy of ``flow/global_route.tcl`` at two threads.

- The first global route removed its overflow only after 47 of its 60 extra iterations (v2: 14), for a
  wire length of 9.50 m against 9.53 m, in 17.6 minutes against 10.5.
- Repair on the router's lengths left setup at -0.871 ns, at the clock gate of the key expansion
  (``u_keyexp.u_cg_key.u_cell/GATE``); v2 reached -0.166 ns at that point.
- The incremental route after the repair stopped the stage::

      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Taking the rules off before global routing made the global route worse, not better; the reason was not
traced. The flow keeps the rules up to detailed routing. The ECO stage (commit 201a0c3) takes them off only the clock nets that it routes again, which in
run r2 were the root nets with markers at the west edge.

Run r3
------

``make route BUILD=build/mstx-v2 THREADS=12`` with the route stage of commit 0dbdf0a, which differs from
r2's only in saving the routed database before its antenna round. It repeats r2 exactly: the marker
reports after passes 1 and 8 are byte for byte r2's. Detailed routing took 2 hours 15 minutes
(``DRT-0267 ... elapsed time = 02:14:54``) to 648 markers after pass 8.

The antenna check then found 44 nets (46 pins); 72 diodes went in, and the round's four passes (15
minutes) ended at 474 markers (r3's round, same passes: 3,280, 1,578, 1,501, 1,263) with 4 antenna nets
left (``eco_antenna.rpt``). Of the 474 markers (``route/eco5_markers.txt``), 274 lie in one 100 um tile
at (600, 1300) um; the west-edge corner that held 831 of r3's markers has 8. Shorts are 335 (Metal3 107,
Metal2 85, Metal4 82, Metal5 61).

Extracted timing of ``final.odb`` (``flow/report_stage.tcl`` with STAGE=final, ``route/eco5_final.rpt``;
the same extraction and corners as r3's ``route/r3_route.rpt``)::

                      r3 (route.odb)          ECO 5 (final.odb)
    setup, slow       -1.730 ns, TNS -58.6    -1.298 ns, TNS -206.6
    hold, fast        -0.277 ns, TNS -18.6    -0.058 ns, TNS -0.095
    hold, slow        -0.284 ns               -0.086 ns
    core_clk arrival  3.458 to 4.746 ns       3.457 to 4.898 ns
    cells             91,340                  92,009 (1,865,354 um2 without fill)

The repairs were judged on r3's wires and the whole design was then routed again, so the setup repair's
estimate (-0.388 ns) did not hold: the worst path is better, the total is worse, and the core clock's
latest arrival is 152 ps later (the 36 clock nets that lost their spacing rule). The layout picture is
``route/eco5_final.png``. ``make signoff`` continued from this database (run s2, ``signoff.rst``).

ECO route probe
---------------

ECO 4's fourth start ended its first pass with 1,477,606 markers, which we had put down to vias lost when
the router reads back the route stage's wires. ``scripts/probe_eco_route.tcl`` (four threads, on ECO 5's
``final.odb``, commit 3ebf6b9) counted every signal net's points and vias with the wire decoder before and
after, resized four data buffers (``sg13g2_buf_2`` to ``_4``, 8 nets touched), took the wires off the
touched nets only, and took the guides off every other net before the router::

    probe: read back 92256 nets, 22 without wire, 2658684 points, 804823 vias
    probe: 4 cells resized (place28851 place28852 place28856 place28857), 8 nets touched
    probe: guides cleared on 92248 nets
    [INFO DRT-0184] Done with 24 vertical wires in 7 frboxes and 28 horizontal wires in 5 frboxes.
    probe: after the router 92256 nets, 22 without wire, 2658702 points, 804823 vias
    probe: 0 untouched nets with a changed wire (first: )
    probe: 0 touched nets left without a wire
    probe: bad input seen (_000000_)

Nothing is lost on reading: the database read back has all 804,823 vias. The cause of ECO 4 is the
router's track assignment, which lays track wires for every net that has guides (ECO 4's log:
``Done with 303029 vertical wires``), while its first three passes skip nets that already have a wire, so
the track wires of all kept nets stayed on top of their wires as shorts (1,477,606 markers; its via total
after that pass was 821,247, not 82 as the run table first said). With the guides taken off the kept nets,
track assignment worked on 52 wires and no kept net's wire changed through nine passes. The last line is
the probe's own check seen to fail: one kept net's wire taken off behind its back is found.

The router in a new session reports about 1,730 markers on this database, against 474 when the ECO 5
session ended. A second probe read the same ``final.odb``, rerouted one two-pin net and ran one pass:
1,726 markers (Metal1 693 and Metal2 780 spacing among them). So the count comes with reading the database
back, not with the change, and passes 3 to 8 left it at 1,727, since the markers sit on kept nets that have
no guides to be routed again. Which count the layout really has is judged by signoff's routing and drc
checks (s2: 259 and 35). The whole probe took 1 hour 39 minutes at four threads, most of it in nine full
passes over the die.

The ECO stage (``flow/eco.tcl``) now takes the wires off only the nets whose pins changed or moved and the
nets with router markers, takes the guides off every other net, and counts every net's wire before and
after the router; it has not run as a stage yet.

Run m1, detailed route
----------------------

``make build/m1/route.odb BUILD=build/m1 THREADS=13`` on run m1's global-route database (revised RTL,
floorplan fp6, route stage of commit 0f933c9), started at 06:55. The router's markers after each pass,
against run r3's on the old RTL and floorplan (r1's counts from pass 3):

.. list-table::
   :header-rows: 1

   * - pass
     - m1
     - r3 (r1 from pass 3)
   * - 0
     - 69,433
     - 70,982
   * - 1
     - 34,271
     - 34,302
   * - 2
     - 32,134
     - 32,787
   * - 3
     - 4,127
     - 4,527
   * - 4
     - 1,450
     - 1,862
   * - 5
     - 953
     - 1,107
   * - 6
     - 763
     - 821
   * - 7
     - 638
     - 652
   * - 8
     - 546
     - 648 (r3)

Passes 0 to 2 took about 28, 23 and 21 minutes, pass 3 20 minutes and the later ones 5 to 10 minutes each,
1 hour 57 minutes in all (``DRT-0267 ... elapsed time = 01:57:22``; r3: 2 hours 15 minutes at twelve threads). After pass 8
(``route/m1_markers_pass8.txt``) 525 of the 546 markers are on Metal2 (380 spacing, 145 shorts). The tile at
x 600, y 1,300 um that held most of s2's markers, at the old SA store's west end, has none; the busiest tiles
now lie in the scheduler's dense logic west of the SA store (x 0 to 400 um, y 1,000 to 1,600 um: 72 markers
in tile (300, 1500), 65 in (0, 1000), 48 in (100, 1200)), and the root nets of gated branches with the tree
builder's spacing rule are again among the nets named most often. The antenna check after pass 8 found 55
nets (58 pins), and the stage's antenna round was still running when the session had to end, so there is
no ``route.odb``, antenna result or layout picture of this run yet.

Extracted timing of the database after pass 8 (``route_drt.odb``, ``flow/report_stage.tcl`` with
STAGE=route_drt, ``route/m1_route_drt.rpt``)::

    setup, slow           worst slack  -1.572 ns  TNS   -47.976 ns
    hold, slow            worst slack  -0.193 ns  TNS    -1.599 ns
    hold, fast            worst slack  -0.123 ns  TNS    -2.082 ns
    core_clk              15127 registers, clock arrival 2.269 to 2.931 ns, mean 2.652 ns

The worst setup paths all start at the scheduler's choice register ``u_sched.preemptable_taken_onehot[3]``
and end in the lane's state and IV registers in the SA channel (-1.572 to -1.085 ns): the scheduler sits in
the west, and its choice reaches the lane in the north across the scheduler's crowded tiles. Against r3 on
the old floorplan (-1.730 ns, TNS -58.6, hold -0.277 ns at fast) the worst and total setup and the hold are
better, and the clock is 0.8 ns shallower (mean 2.652 ns) but spreads 0.66 ns.

Run m1, antenna round
---------------------

The route stage was stopped in its antenna round, so the round ran again in a session of its own on the
database saved after pass 8 (``route_drt.odb``), with the stage's own commands at eight threads
(1 hour 16 minutes). The check found 55 nets (58 pins). ``repair_antennas`` ran its five iterations
(55, 3, 1 and 0 nets) although the tool warned against more than one on the detailed router's wires::

    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.

The router's passes then counted 3,951, 2,651, 2,600, 649, 470, 365, 343, 296 and 270 markers (546 before
the round), and one antenna net was left. The stage now runs one iteration. The first three counts are
those of a router started in a new session on a routed database, which this round was and the stage's
own round is not.

Run m1, ECO stage
-----------------

The ECO stage started on that database twice and stopped before its router both times, at the wire
guard::

    Error: eco.tcl, 257 eco: 2 kept nets with a changed wire (first: _007685_ _007697_), 0 nets to route again with a wire (first: )

Both are input nets of one NOR gate. Their connections were those of the start, but they had no wire:
the repair had swapped the gate's pins and swapped them back, and the incremental global route took the
wires of both nets off (a check before the global route found none; one after it found the two). Such
nets are now routed again with fresh guides.

The third start reached the router and stopped in its first pass on 38 nets that the stage had not
touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2116.8, 133.85) end=(2120.64, 136.8), layer Metal2 on net net468

The wire of ``net468`` is orthogonal in the database: a path from the SRAM pin at y 133.85 um, whose first
point carries an end extension, up to y 136.8 um, and a second path from there to x 2,120.64 um. This
router reads such a wire back as one diagonal segment (a known fault of its reader at a turn after an
extended point). 2,595 nets of the route stage's database carry extended points, most of them at SRAM and
block pins. The antenna round's session read the same wires with every net's guides loaded and did not
stop; the ECO stage clears the guides of kept nets, and then the router stops on them.
The ECO stages (``flow/eco.tcl``, ``flow/eco_revb.tcl``) now route every net with an extended point
again, and give it guides by taking one of its pins off and on inside the incremental global route.

With every net that has an extended point routed again (3,351 nets to route, 90,613 kept, the wire guard
passed), the fourth start ran its router's first pass and ended it with 1,559,499 markers (291,109 of them
minimum area on Metal2, 44,755 spacing on Metal2)::

    [INFO DRT-0184] Done with 10183 vertical wires in 7 frboxes and 12078 horizontal wires in 5 frboxes.
    [INFO DRT-0199]   Number of violations = 1559499.

Track assignment laid wires for the touched nets only, so these are not ECO 4's tracks over kept wires.
The run was stopped, and a probe (e2) ran the same stage, with its router stopped after the first pass,
on the database from before the antenna round (``route_drt.odb``, 3,409 nets to route): 1,552,329
markers. So the count does not come from the antenna round's wires. Its marker report names 31,911 markers
(``scripts/route_markers.py``: 7,937 minimum area on Metal2, 7,651 shorts on Metal3, 5,725 spacing on
Metal2), most in a band along the west side, the busiest 100 um tiles at x 100 um and y 400 to 900 um
(1,332 to 1,636 each), and VDD and VSS are the nets named most often (225 and 215). The ECO route probe on ECO 5's
database had routed 8 nets in a new session without such a count; what makes the first pass count so many
markers when some thousand nets are routed among kept wires without guides is not found yet. A probe
(e1) with the flow's new 1.0 ns transition limit on the same database stopped earlier, in the legalizer
(``DPL-0036``, one flop without a place among the locked cells, after 3,145 slew misses were repaired).

A third probe (e3) took the same database and routed again only the 179 nets that the route stage had left
with markers: no repair, no net with an extended point touched, every other net's guides cleared. Its
first pass ended with 5,718 markers and no DRT-1010. So the count of a million and a half comes with what
e2 adds to e3: the repairs' nets and the 2,595 nets with extended points, most of them at SRAM and block
pins, routed again all at once. A fourth probe (e4) routed the repairs' 825 nets without the extended
ones and stopped in its first pass with DRT-1010 on kept nets at SRAM and block pins again (``net308``,
``mac0_e_data[8]``), the same nets as the third ECO start. So with the repairs' nets routed the reader
fails on kept nets with extended points, and routing all of those again brings the million and a half.
The next attempt should route again only the extended nets that the reader fails on (the nets that
DRT-1010 names, or those within reach of a touched net), or rewrite their wires without the extension.

Run m1's route stage database therefore went to sign-off as it was (run s3, ``signoff.rst``).

ECO routing probes
------------------

The ECO stage reads the routed database, extracts it, repairs, and then routes only the nets whose pins
changed or moved. Its router stopped with DRT-1010 on nets it had not touched, or, once those were routed
again too, ended its first pass with about 1.55 million markers. Both come from the extraction at the
start of the stage, not from the router's handling of kept wires.

``extract_parasitics`` rewrites every signal net's wire in ordered form (93,703 nets of m1's
``route_drt.odb``), and the router cannot take that form back:

- The router's patches are gone: 169,424 patch rectangles before the extraction, none after it. This fits
  the 374,385 minimum-area markers of e2's first pass. Its 719,201 shorts on Metal3 were not traced
  further.
- Where a path turns into a point with an end extension, the router's reader does not end the segment at
  the turn, since it looks ahead for a turn only at points without an extension. It joins both legs into
  one diagonal and stops. On the route stage's wires no net has such a turn, and after the extraction
  1,216 nets have one.

The wire of ``net468`` as the route stage wrote it and as the extraction left it (opcodes of the wire
decoder: path 0, junction 1, point 4, point with extension 5, via 7, terminal 9)::

    before  0 5(2116800 133850 0) 4(2116800 136800) 0 4(2116800 136800) 4(2120640 136800) 0 ...
    after   0 4(2120160 212520) 9 7 4(2120640 212520) 4(2120640 136800) 4(2116800 136800) 5(2116800 133850 0) 9
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2116.8, 133.85) end=(2120.64, 136.8), layer Metal2 on net net468

The reader passes over the turn at (2116.8, 136.8) and takes (2120.64, 136.8) to (2116.8, 133.85) as one
segment. The antenna round of run m1 and probe e3 ran in sessions without an extraction, which is why
neither stopped, while e2, e4 and the third and fourth ECO starts extracted first.

The stages now copy each wire aside as the net's global wire before the extraction and put it back after
it (``extract_keeping_wires`` in ``flow/eco_wires.tcl``), which takes about two seconds. The wire census,
now taken over each wire's segments, vias and patches whatever the encoding, finds none of the 93,786
nets changed by the round trip. The nets with extended points are no longer routed again, and before
each router run every net that has a wire loses its guides. The router is not started while any wire is
still in ordered form.

Probe p1 (``scripts/probe_eco_order.tcl``, four threads, on a copy of ``route_drt.odb``) extracted with
the wires kept aside, resized four buffers at SRAM inputs and four elsewhere, moved two inverters, and
routed the 20 touched nets with the router stopped after its first pass. It read the stored access points
(``-no_pin_access``) to save the 18 minutes of pin access::

    probe: after extraction 0 ordered nets, 0 misread, 169424 patches, 0 nets with other pieces
    [INFO DRT-0184] Done with 89 vertical wires in 7 frboxes and 111 horizontal wires in 5 frboxes.
        Completing 100% with 2646 violations.
    [ERROR DRT-0206] checkConnectivity error.

No DRT-1010, and 2,646 markers after the first pass. The session then stopped because three touched nets
had a pin that their new wire did not reach, one of them ``u_fifo1.u_mem/A_DIN[16]`` (the SRAM pin we
looked at had no stored access point), so the kept wires were not counted in p1 and the stages keep pin
access.

Run x1, ECO stage
-----------------

``flow/eco.tcl`` of this section on a copy of m1's ``route.odb`` and its ``route_drc.rpt``, at four
threads, with the flow's other scripts of the same commit except ``flow/timing.tcl``, which was taken from
m1's commit 0f933c9: the 1.0 ns transition limit added since then would have the stage repair 3,145 slew
misses that m1 was not built for (probe e1 stopped in the legalizer on them). The stage's own lines::

    eco: setup -1.562 ns, hold -0.191 ns, 95 electrical misses
    eco: 270 router markers on 109 nets
    eco: 765 nets changed, with markers or without their wire after the global route (2), 33 clock nets taken to the default rule
    eco: 93199 nets keep their wires, none of the 765 nets to route again has one
    [INFO DRT-0199]   Number of violations = 8316.      pass 0
    [INFO DRT-0199]   Number of violations = 1613.      pass 4
    eco: after the router 765 nets routed again, 439 other nets with a changed wire (first: _052139_ ...)
    [INFO ANT-0002] Found 4 net violations.
    eco: 4 nets with new diodes routed again, guides taken off 93836 nets with a wire

The repair resized 126 cells, swapped pins on 60, added 58 buffers and 120 hold buffers. The 439 kept nets
with a changed wire are all clock nets with the tree builder's rule: the router wrote them back with the
rule on their vias as well, and their segments, vias and patches are the same as before (a comparison of
both databases' pieces, collinear segments merged). The census now leaves the rule of a via out. So every
kept wire kept its shapes.

The router ended with 1,613 markers, against the route stage's 270:

- 505 name a net that was routed again, 405 of them shorts on Metal2.
- 1,108 name kept nets only: 546 spacing on Metal2, 537 spacing on Metal1 and 25 on Metal3. 801 of them
  name a clock net, mostly the root nets with the tree builder's spacing rule.

A router started in a new session counts such markers on wires it did not lay (probe e3: 1,017 of its
5,718, 679 of them at clock nets), and it cannot clear them, since the kept nets have no guides. The
antenna round that followed (4 nets, 5 diodes) was stopped in its pin access when the session's time ran
out, so the stage's own timing after routing was not reached. Extracted timing of ``eco_drt.odb``, the
database saved after the first router run, in a session of its own with the same timing script::

    worst slack max -1.414
    worst slack min 0.009
    tns max -48.800

.. list-table::
   :header-rows: 1

   * - run
     - nets routed
     - after pass 0
     - at the end
     - kept wires changed
     - router time, four threads
   * - e2
     - 3,409
     - 1,552,329
     - first pass only
     - not counted
     - 32 min for pass 0
   * - e3
     - 179
     - 5,718
     - first pass only
     - not counted
     - 15 min pin access, 9 min pass 0 (six threads)
   * - e4
     - 825
     - stopped, DRT-1010
     - not reached
     - not counted
     - not reached
   * - p1
     - 20
     - 2,646
     - first pass only, then DRT-0206
     - not counted
     - 18 min for pass 0, no pin access
   * - x1
     - 765
     - 8,316
     - 1,613 after pass 4 (route stage 270)
     - 0 in shape (439 rewritten with their rule)
     - 18 min pin access, 69 min passes 0 to 4

Setup went from -1.562 to -1.414 ns and hold from -0.191 to +0.009 ns, although the repair's estimate
after its setup round was -0.351 ns. The round took 1 hour 34 minutes to the first router's end, so not
within an hour: pin access alone takes 18 minutes, and the first two passes cover the whole die however
few nets are routed.

The wire guard's probe (``scripts/probe_eco_guard.tcl`` on x1's copy of ``route.odb``, now with the fill
taken out ahead of its antenna repair, which had no room for a diode) ran with the new census: the good
input passed, and both bad inputs stopped the guard::

    probe case 1 stopped: eco: 3 kept nets with a changed wire (first: _000001_ _000008_ net31561), ...
    probe: 2 of 2 bad inputs stopped the guard

Probe n1 read x1's ``eco_drt.odb`` again, took the tree builder's rule off all 643 nets that still
carried it, cleared every guide, routed one two-pin net and stopped after the first pass (four threads, 19
minutes of pin access, 9 minutes for the pass)::

    [INFO DRT-0199]   Number of violations = 491.
    Metal Spacing  Metal2 57  Metal3 7  Metal5 2
    Short          Metal2 406 Metal3 17 Metal4 2

490 of the 491 markers name a net that x1 routed. The 537 spacing markers on Metal1 and nearly all of the
kept nets' markers are gone, so the markers that a new session counts on kept wires come from the tree
builder's rule on the clock nets. What is left are x1's own shorts on Metal2, which five passes did not
clear.

Not done: the antenna round of x1 and the stage's timing after it, and a round with the flow's current
1.0 ns transition limit. The next round should take the tree builder's rule off the kept clock nets for
the ECO router (their wires stay as laid, but new wires may then pass them at the default spacing) and give
the router more passes for the touched nets' shorts. Neither was tried in a full round.

Run m3, route stage
-------------------

Run m3's route stage (``make build/m3/route.odb`` at eleven threads, from its second global route) ran from
17:18 to 19:39. The router's passes counted::

    63985, 27586, 25991, 1676, 285, 87, 54, 53, 53

in 1 h 30 min (pin access 4 min), against m1's 546 after the same nine passes. The antenna check then found 84
nets; after the round of diodes the router's passes counted 5,299 down to 90, and 58 after post-processing,
and 5 antenna nets were left (``ANT-0002``). The final marker report (``scripts/route_markers.py``): 44
spacing and 10 shorts on Metal2, 3 spacing and 1 short on Metal3, with the most in the 100 um tile at x 400,
y 1,400 um (20), west of the SA channel, and clock roots of gate copies among the nets named most often.

``flow/report_stage.tcl`` (STAGE=route_drt) on the database before the antenna round, extracted::

    setup, slow           worst slack  -0.456 ns  TNS    -6.620 ns
    hold, slow            worst slack  -0.078 ns  TNS    -0.203 ns
    hold, fast            worst slack  -0.050 ns  TNS    -0.169 ns
    core_clk              15127 registers, clock arrival 2.139 to 2.927 ns, mean 2.393 ns

Against m1 after its route stage this is setup -0.456 against -2.214 ns in sign-off (s3) and a tenth of the
markers. The worst setup paths run from the scheduler's preemptable choice (``preemptable_taken_onehot``) into
the lane's state and ``op_hold``; slew misses at slow are on SRAM data and address pins of the FIFO macros
(worst 0.87 ns against 0.60 ns), and four repair buffers drive 12 to 20 loads against the fanout limit of 8.
The picture is ``route/m3_route_drt.png``.

Run m4, route stage
-------------------

Run m4's route stage (``flow/route.tcl`` at ten threads, from its second global route, flow of commit
6befa39) ran from 01:38 to 03:44 to the routed database before the antenna round; pin access and track
assignment took 25 minutes beside other runs. The router's passes counted::

    61844, 27546, 25568, 1609, 385, 178, 116, 107, 64

against m3's 53 after the same passes. The 64 markers (``route/m4_markers.txt``) are 57 spacing and 7 shorts,
all on Metal2, the most in the tiles at x 1,300, y 1,400 um (14, the east end of the lane) and x 1,100,
y 400 um (12), and two gate copies' clock roots among the nets named most often. The antenna check found 52
nets; after the round of diodes the router's passes counted::

    2881, 395, 295, 133, 117, 108, 99, 91, 91

and the stage ended at 04:38 (3 h 0 min in all) with 91 markers (75 spacing and 14 shorts on Metal2, 2
shorts on Metal3, ``route/m4_markers_final.txt``) and 2 antenna nets (m3: 58 and 5). Sign-off s6 ran on the
database before the round; ``route.odb`` after it has not been signed off or extracted.

``flow/report_stage.tcl`` (STAGE=route_drt) on the database before the antenna round, extracted with the
rules' nominal values (``route/m4_route_drt.rpt``)::

    setup, slow           worst slack   0.094 ns  TNS     0.000 ns
    hold, slow            worst slack   0.049 ns  TNS     0.000 ns
    hold, fast            worst slack  -0.075 ns  TNS    -2.563 ns
    core_clk              15127 registers, clock arrival 2.059 to 2.956 ns, mean 2.437 ns

m3 read -0.456 ns of setup at the same point. Sign-off run s6 on this database (``runs/signoff.rst``) reads
-0.239 ns at slow with its 1.12 times the nominal RC. The picture is ``route/m4_route_drt.png``.

The floorplan check fails two rules on this database: the three lane registers past the SA macro ends (see
the global route record, fixed in the flow since), and the context channel's cell density, 64.1% against
60%, which the SRAM input buffers at the context macros' pin edges and the rebuilt fanout trees raised. The
clock tree check reads a mean insertion of 2.437 ns and a spread of 0.896 ns (m3: 2.401 and 0.783 ns). The
430 buffers for far sinks add a level in front of the registers they drive, which can widen the spread; how
much of it they cause was not separated.

Run m3e, ECO stage on m3
------------------------

The ECO stage of the merged routing fix (``flow/eco.tcl``, three threads, beside sign-off run s5) started on
a copy of m3's route database at 19:39. Before its repairs it read setup -0.462 ns, hold -0.078 ns and 400
electrical misses against the flow's 1.0 ns transition limit; it then marked 656 nets to route again (2 of
them without a wire after the incremental global route, 9 clock nets taken to the default rule) and kept the
wires of 84,276. Its router counted 15,335 markers after the first pass and 4,506 after the second, where
x1 on m1 had 8,316 after its first. After its fifth pass it had 3,800 markers, and its wire guard found
1,503 kept nets with a changed wire (first ``_42460_`` to ``_42469_``), so on m3 the router did move wires of
nets it was not asked to route. The antenna round had routed 20 nets with new diodes when the run was stopped
at 22:20, 2 h 41 min in, as not converging; no final database was written.

ECO route with held wires
-------------------------

In the ECO session the detailed router rips up and reroutes kept nets next to the ones it is asked to route,
whatever their wire type (m3e above). The stage now routes the touched nets in a scratch session instead
(``route_held`` in ``flow/eco_wires.tcl``). The patched database is written as a DEF, and a second
``openroad`` reads it with the kit's LEFs. There every other signal net is made special and its wire is
turned into special boxes: segments with their end extensions, vias and patches. The scratch session then
runs a global route and ``detailed_route`` on the touched nets and writes its database. The main session
reads that database into a second ``dbDatabase`` and copies each routed net's wire with the wire encoder,
finding layers, vias and rules again by name. We check three things on the way:

- The router writes back no special net, so the scratch session stops if its count of special boxes
  changed.
- Each copied wire must have the same pieces as its source.
- The wire census (``census`` and ``rerouted``) must find no kept net with a changed wire. The stage stops
  otherwise.

Two details of the router's reader matter here. It reads a special box as a path along its longer side,
which needs an even width, so a box that is odd both ways goes in as two overlapping boxes one unit
narrower. It extends the ends of a special box of shape NONE by half a width, so the boxes are written as
COREWIRE, which it takes with square ends. The scratch global route counts special wiring of supply nets
only, so its guides do not see the held wires, and the detailed router has to find its way around them.

A held wire can lie on the only access to a touched pin. After a resize this is typically a kept Metal2 wire
over the new cell's pin, and the router cannot move it and leaves a short. Every net that the scratch
router's markers name, kept or touched, is therefore routed again in one more scratch round with all other
wires held, the new ones included. There are at most three rounds. Kept nets taken in this way count as
routed, not kept.

The scratch router counts no marker between two held wires, so the merged database is checked whole with
``drt::check_drc``. On m3's route database that check finds 3 markers in 399 s at four threads (1 spacing
and 2 shorts on Metal2, the same as sign-off s5's routing check), while the route stage's router reported
58. A first trial resized four buffers (8 nets, one round, 140 s): the scratch router left 4 shorts, and
the whole-die check found exactly those 4 and the 3 of the route database, so the held boxes stand for
the wires they replace.

Probe h1
~~~~~~~~

``scripts/probe_eco_held.tcl`` at four threads, on a copy of m3's ``route.odb`` whose gate copies' nets
were renamed as for s5 (``scripts/rename_clone_nets.tcl``). The edit is ``repair_timing -setup
-repair_tns 0`` with the stage's other settings, which resized 25 cells up and swapped pins on 10. That
touched 73 nets::

    eco: scratch round 1 routed 73 nets, 16 nets with markers, 8 of them kept
    eco: scratch round 2 routed 16 nets, 0 nets with markers, 0 of them kept
    probe: 81 nets routed (8 kept nets added for markers), 0 kept nets with a changed wire (first: ), route 19.05 min
    probe: 3 markers on the whole die (32.31666666666667 min)

The first round's 16 markers were all Metal2 shorts between a touched pin and a held wire, in pairs. The
second round's passes counted 84, 25, 7, 1, 1 and 0. The whole-die report is identical to the route
database's. The first round took 852 s, of which about 6 minutes were pin access, and the second 281 s.

.. list-table::
   :header-rows: 1

   * - figure
     - route database (m3)
     - after probe h1
   * - extracted setup WNS, TNS (ns)
     - -0.457, -5.838
     - -0.057, -0.111
   * - extracted hold WNS, both corners (ns)
     - -0.074
     - -0.079
   * - nets routed
     - not applicable
     - 81 (73 touched, 8 kept taken for markers)
   * - kept nets with a changed wire
     - not applicable
     - 0 of 84,750
   * - scratch router's markers at the end
     - 58 (route stage's router)
     - 0
   * - markers of the whole-die check
     - 3
     - 3, the same report
   * - time at four threads
     - not applicable
     - 19 min routing, 32 min with both extractions and the check

A second run (probe h1g) gave the scratch session the main session's guides from its incremental global
route, written as a guide file and read with ``read_guides``. The markers after the first pass fell from 678
to 347, but the first round ended on the same 16 nets and took 1,234 s on a busier machine, so the flow
keeps its own global route. This run's bad inputs were all seen::

    probe: bad input seen by the census (_00000_)
    probe: bad input seen by the special box guard: eco: 79966 special boxes before the router, 79965 after
    probe: wire comparison finds the copy of _00113_ equal to it and unequal to _07121_
    probe: 3 of 3 bad inputs seen

Run m3h, ECO stage with held wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -o build/x/route.odb BUILD=build/x THREADS=4 build/x/final.odb`` with the stage of this section,
on a build folder holding the renamed copy of m3's ``route.odb``, its ``route_drc.rpt`` and its stamps.
The ``-o`` keeps make from rebuilding the earlier stages, whose databases were not copied and whose tree
stage stamp no longer matches (the gate copies' net names). The repairs were m3e's: 105 cells resized and
63 buffers from the electrical repair, 25 resized and 7 pin swaps from the setup repair, 37 hold buffers.
Each scratch round's router, markers after each pass:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - markers after passes 0 to 8
     - time
   * - 1
     - 651
     - 11,405, 3,562, 3,019, 862, 611, 522, 453, 436, 424
     - 40 min (pin access 13 min)
   * - 2
     - 361
     - 6,533, 2,090, 1,584, 415, 277, 222, 212, 190, 175
     - 33 min
   * - 3
     - 75
     - 3,986, 1,342, 999, 478, 389, 348, 337, 309, 294
     - 23 min (pin access 8 min)

The rounds moved the markers around but did not clear them. After round 1, 386 of the 436 markers of pass
7 lay between a touched and a held net (193 held nets), 68 of the final 424 in the 100 um tile at x 1,200,
y 1,000 um. Round 3, which routed again only the 75 nets named after round 2, ended with more markers than
round 2 had left. The database after the router and before the antenna round (``eco_drt.odb``), checked
whole and extracted in a session of its own (``scripts/route_markers.py`` on the check's report, then the
stage's extraction)::

    markers: 289
         161  Short on Metal3
          48  Short on Metal2
          36  Short on Metal4
          25  Short on Metal5
         151  (1200, 1100)
         117  (1200, 1000)
    worst slack max -1.764
    worst slack min 0.020
    tns max -252.977

The worst setup path runs from ``op_valid`` through three new ``sg13g2_buf_1`` fanout buffers of the
stage's electrical repair (``fanout43808``, ``fanout43805``, ``fanout43802``), each driving 0.23 to 0.32 pF
at slews of 1.0 to 2.0 ns, into a clock gate's enable. The setup repair had estimated +0.012 ns. How much of
that comes from detours around held wires and how much from where the legalizer put the new buffers was not
separated.

The stage's own lines, from the repair to the end of its antenna round::

    eco: 651 nets changed, with markers or without their wire after the global route (2), 9 clock nets taken to the default rule
    eco: scratch round 1 routed 651 nets, 361 nets with markers, 190 of them kept
    eco: scratch round 2 routed 361 nets, 75 nets with markers, 30 of them kept
    eco: scratch round 3 routed 75 nets, 85 nets with markers, 26 of them kept
    eco: after the router 871 nets routed again, 0 other nets with a changed wire (first: )
    [INFO ANT-0002] Found 38 net violations.
    eco: scratch round 1 routed 38 nets, 60 nets with markers, 44 of them kept
    eco: scratch round 2 routed 60 nets, 84 nets with markers, 44 of them kept
    eco: scratch round 3 routed 84 nets, 102 nets with markers, 30 of them kept
    eco: 911 nets routed again, 0 other nets with a changed wire (first: )

The antenna round's three scratch rounds ended with 110, 333 and 535 markers, so there too each round left
more than the one before. It ended 2 h 37 min after the start with 7 antenna nets left (38 before it), and
the stage's whole-die check of the merged database then counted 563 markers (281 shorts on Metal3, 173 on
Metal2), against 289 before the antenna round. The stage wrote ``final.odb`` 2 h 48 min after the start::

    eco: after routing setup -1.732 ns, hold 0.020 ns

Comparing the wire census of ``route.odb`` with that of ``eco_drt.odb`` in a separate session, 763 of the
nets that existed before the repairs have another wire: 517 whose pins changed or moved, 244 named by the route stage's markers or by a scratch
round's, and ``u_out.g_port[2].u_ctrl.hdr_take`` and ``net36913``, which fit the stage's two nets left
without a wire by the incremental global route (m3e counted two as well, not traced by name). No other
wire changed, so the held route kept what it was built to keep.

The round as a whole did not meet its other two aims. The router's end came 1 h 42 min after the start
(m3e: stopped after 2 h 41 min), against a limit well under an hour, and the markers (289 on the whole die)
stand far above the route stage's (58 by its router, 3 by the whole-die check). A small edit, as in probe
h1, routes clean in two rounds.

Not done or not checked:

- The probes and m3h shared the machine (load 6 to 11 on fifteen cores), so their times are high.
- Two ideas were not tried: freeing every held net in a window around a cluster of markers rather than only
  the nets the markers name, and keeping the wires of the round with the fewest markers.
- ``flow/eco_revb.tcl`` still routes with ``route_touched`` in its own session.
