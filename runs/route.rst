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

The antenna check then found 44 nets (``ANT-0002``); 52 diodes went in and the router ran passes 0 to 8
again on the whole die in 70 minutes, from 3,280 markers after its pass 0 to 1,058 after pass 8, with no
antenna violation left. Passes 0 to 3 took 19 minutes (to 1,263) and passes 4 to 8 took 51.

The marker report of the routed database (``route/r3_route_markers.txt``, from ``scripts/route_markers.py``):
973 of 1,058 markers on Metal2, 831 in the three 100 um tiles at the west edge (x 100 to 200 um, y 1,200
to 1,500 um), and the most frequent sources are again the root nets of gated clocks' trees.

The database shows what stands in that corner. Sixteen of the 251 clock gates are in the tile at
(100, 1300), among them the gates of the scheduler's next-PN words (``u_sched.next_pn``): each gate clocks
one 32-bit word, and the three words looked up lie at x 16 to 296 um and y 1,099 to 1,564 um. The next-PN
store is placed in that corner, so its registers, their gates, the gated trees' root buffers and their
wider-spaced root nets all share it. A cure would lower the placement density there ahead of global
placement; it is not tried yet.

Extracted timing of the routed database (``flow/report_stage.tcl`` with STAGE=route, ``route/r3_route.rpt``):
setup -1.730 ns at slow (TNS -58.603 ns), hold -0.277 ns at fast (TNS -18.565 ns), against -0.735 and
-0.666 ns at global route. The worst setup paths run through nets far longer than the router's estimate,
for example a ``sg13g2_buf_1`` driving 0.355 pF with a slew of 2.25 ns on ``u_aes.state[81]`` to
``u_aes.state[103]``; ``u_aes.round_key[37]``'s output net carries 0.945 pF and a slew of 5.87 ns. The
ECO stage counted 259 electrical misses on this database. Recovery on the reset tree is -0.701 ns: after
the reset synchronizer's bypass mux the path passes two ``sg13g2_buf_16``, a ``buf_4``, a ``buf_2`` and nine
``sg13g2_buf_1`` in series, each of the nine with a fanout of 5 to 8.

The routed picture is ``route/route_r3.png``.

ECO stage on run r3
-------------------

The ECO stage of commit 1bf79eb (router passes 0 to 3) ran on r3's routed database at twelve threads.
Its own lines before routing::

    eco: setup -1.730 ns, hold -0.284 ns, 259 electrical misses
    eco: 1058 router markers on 204 nets
    eco: 1819 nets to route again, 36 of them clock nets taken to the default rule

The repairs resized 32 cells and added 28 buffers for slew and capacitance, resized 149 cells for setup
(-1.688 to -0.388 ns on the router's estimates for changed nets, the rest extracted; worst at the key
expansion's clock gate), and added 569 hold buffers (to +0.020 ns); 120 diodes and 3 jumpers went in
before routing. The router then stopped in its pass 0::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 815.22) end=(14.4, 815.64), layer Metal3 on net qm_ready[7]
    [ERROR DRT-1231] Pin pfrag_out\[20\]$_DFF_PN0_/SCD does not have access point
    Error: eco.tcl, 192 DRT-1010

47 nets had DRT-1010, none of them touched by the stage: nets to output ports (from the port buffers),
and nets to SRAM pins, the wire's end at the SRAM pin rows (y 133.85, 877.25, 1,460.63 and 1,663.33 um).
Seven of them were looked up in the routed database and in a database written just before the ECO's
routing (a scratch copy of the stage up to that point): same pins, wire kept, not touched. So the router,
reading back in a new session wires that it wrote itself at off-grid pins, rejects them; in the route
stage's antenna round, in the same session as the first routing, it did not. Five pins had no access point (DRT-1231), all scan inputs of flops and one
clock buffer output near cells that the repairs added or moved; that error did not stop the router.

Fix (commit 4245803): the stage routes again every net on a port or an SRAM pin, besides the nets it
changed and the nets with markers.

ECO 2 (six threads, beside sign-off run s1) took 4,415 nets off (2,596 of them only for a port or SRAM
pin, 38 clock nets to the default rule). No DRT-1010 came, but the same five pins had no access point,
and this time the router stopped on it::

    [ERROR DRT-1231] Pin ct_data\[60\]$_DFF_PN0_/SCD does not have access point
    Error: eco.tcl, 201 DRT-1231

Four of the five are scan inputs that a hold buffer now drives (``pfrag_out[20]``'s SCD from
``hold44080``), so their nets are new. In the database written just before routing, 1,195 of the 1,204
new nets carry a routed wire and guides, although the stage had taken the wires off every changed net
before the incremental global route and the antenna repair. One of those two drew them, most likely the
antenna repair, which needs wires to measure antenna ratios (not traced further); the router cannot match
such wires to its access points. Fix (commit 8bfa744): after the antenna repair, the wires of every net to
be routed again are taken off once more. ECO 3 (fourteen threads) was
started with it at 19:23.

ECO 3 (commit 8bfa744, fourteen threads) took the wires of 4,329 of its 4,415 nets off again after the
antenna repair, so nearly every net to be routed again had been given a wire between the stage's first
removal and the router. The router then reported 448,404 markers at 30% of its pass 0 (the route stage's
antenna round: 1,296 at that point) and stopped on one pin without an access point::

    [ERROR DRT-1231] Pin kw_data\[106\]$_DFF_PN0_/SCD does not have access point
    Error: eco.tcl, 212 DRT-1231

The cause of the 448,404 markers was not traced. The ECO stage has not produced a database on run r3.
Next step: the recipe that served elsewhere on this kit, every wire taken off with the guides kept, and
a full detailed route from them (about 2.2 hours here), or an ECO tried first on a copy with only the
hold buffers' nets.

A scratch copy of ECO 3's stage up to the router, at fourteen threads, wrote the database that the
router started from. In it 4,447 of 92,234 connected nets have no wire, and every net has guides. The
pin of ECO 3's DRT-1231, ``kw_data[106]``'s SCD, is on ``u_aes.round_key[107]``, a net the stage did not
touch: its wire is kept and the pin has one preferred access point in the database. So neither missing
guides nor a missing access point in the database explains the stop; what the router computes in its own
pin access for that cell was not looked at.

Cause of ECO 2 and 3 traced, and ECO 4
--------------------------------------

A wire census of run r3's routed database and of the database that ECO 3's router started from (wire
segment count of every net, written by a scratch OpenROAD script) showed that **no** net kept its wire:
of 92,256 nets, 3,872 had none and all 87,787 others had a different wire than the router had drawn
(``_000000_``: 34 segments before, 8 after). Nets that the stage never touched carried wires drawn from
their global routes: hence pins without access point on untouched nets (ECO 3's DRT-1231) and 448,404
markers in a pass that rips up and reroutes around those wires.

Between the two databases the stage ran the repairs, detailed placement, the wire removal, the
incremental global route and the antenna repair. A scratch session on r3's database (incremental global
route around one net whose wire was taken off, then the antenna repair, which found no violation) left
the other nets' wires as they were and gave the unrouted net a wire of 36 segments from its global
route. With violations (ECO 3: 83 nets, 142 diodes), the repair's log shows a second iteration that
inserted jumpers, which this version of the repair does only when it takes the global routes as its
source; that is the step where the routed wires were replaced. The antenna repair's source was read in
the public OpenROAD code (``RepairAntennas::checkAntennaViolations``: with detailed routes on some nets it
keeps the wires it draws for the others).

Fix (commits ebad9fe, f0ad7e3 and the one after): the ECO stage runs no antenna repair before its detailed
route; diodes go in after it, with one iteration, when every net has its router's wire, as in the route
stage's antenna round. A wire guard (``check_wires``) stops the stage before the router if a kept net has
a wire other than its own or a net to be routed again has one; it was run on bad inputs
(runs/checks.rst). ECO 4 (twelve threads) needed four starts:

1. Port and SRAM-pin nets no longer routed again (ECO 1's DRT-1010 read as a symptom of the drawn
   wires). The guard stopped the stage on 771 kept nets with changed wires.
2. Nets of resized cells routed again (a resized cell keeps its place and pin names, not its pin
   shapes). The guard stopped on 1,316 kept nets; a scratch copy with the guard's detail printed showed
   all of them without any wire, and none with a changed pin, cell or place. Which of the repairs' trial
   moves and the incremental global route took them off was not traced. A net without a wire gives the
   router nothing to misread, so the guard now allows it and counts it.
3. The guard passed (89,011 nets with their wires unchanged, 1,316 without, none on the 1,907 nets to
   route again). The router stopped reading the design with DRT-1010 on 16 nets to SRAM pins and ports,
   e.g. ``net1178`` from (946.56, 1460.63) to (945.6, 1525.86) on Metal2. Their wires have the same
   segment counts in the database saved right after the route stage's first detailed route as in its
   final one, so they are the router's own: ECO 1's diagnosis stands. Every net on a port or an SRAM pin
   is routed again, as in ECO 2.
4. With all of the above (4,502 nets to route again, 2,595 of them only for a port or SRAM pin; the
   guard passed with 86,485 nets keeping their wires). The router read the design without DRT-1010, ran
   track assignment over the whole design (303,029 vertical and 455,084 horizontal wires, as many as the
   route stage's), and ended its pass 0 after 25 minutes with 1,477,606 markers (Metal3 shorts 700,541,
   Metal2 minimum area 276,620) and 82 vias in the whole design, where the route stage's pass 0 ended
   with 71,367 markers and 790,418 vias, and its antenna round's pass 0, in the same session as the first
   route, with 3,280 markers and 802,386 vias. The run was stopped.

So a new session's router does not take back the route stage's wires on this design: it stops on some
(DRT-1010), and of the others it keeps wire without vias. In one session (the route stage's antenna round)
it carries on from its own routes. Why it loses the vias was not traced.

ECO 5 (commit after f0ad7e3, fourteen threads): the stage keeps its repairs and incremental global route,
then takes every wire off, keeps the guides, and routes the whole design again with the route stage's
nine passes, then one antenna round of four passes. The wire guard now checks that no net has a wire
before the router. Started at 22:47.
