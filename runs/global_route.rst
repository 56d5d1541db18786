Global route
============

All runs start from the clock-tree database of run c2 and route Metal2 to Metal5 with FastRoute. Runs g1
to g3 were trials at four threads, each stopped after global routing. Run g4 is ``make global-route`` at
eight threads, the stage in use.

Runs g1 to g3
-------------

The first trial (g1) took the adjustments that had served another large IHP design, 0.65 on Metal2,
0.50 on Metal3 and 0.15 above. Overflow stayed after 15 extra iterations at about 30 s each, and we
stopped it. Run g2 gave Metal2 and Metal3 more room (0.35 and 0.30) and stopped after 10 iterations with
the congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          489077        279118           57.07%             0 /  1 / 349
    Metal3          655124        371531           56.71%             4 /  0 / 26
    Metal4          656163        178374           27.18%             0 /  5 / 431
    Metal5          769516        164411           21.37%             3 /  0 / 11
    Total          2569880        993434           38.66%             7 /  6 / 817

Total usage was under 40%, so the overflow was local. Of the 817, 780 were vertical and most sat in
gcells with no capacity at all, over ``u_sa_lo`` between y = 1339 and 1454 um: about 45 nets stacked
across the macro. They are the cipher lane's key registers (``u_aes.first_key``, ``last_key`` and
``round_key``), which the placer put in the SA channel next to the SRAM read pins, as the floorplan
intends, while the lane itself sits below the SA store. Their nets must pass the SA store by the
corridors at its ends. The east corridor, 115 um between the macro and the notch, also holds the key
expansion unit and carried the rest of the overflow. No vertical layer crosses an SRAM (Metal2 to Metal4
are blocked, Metal5 runs east to west and TopMetal1 holds only the grid).

Run g3 kept nearly all of Metal4 (adjustment 0.05) for that north to south traffic and allowed 60
iterations. Overflow was gone after 14 iterations (5 minutes)::

    Metal2          489077        281364           57.53%             0 /  0 /  0
    Metal3          655124        365018           55.72%             0 /  0 /  0
    Metal4          760915        182688           24.01%             0 /  0 /  0
    Metal5          769516        169924           22.08%             0 /  0 /  0

Setup on the router's lengths was -2.675 ns. The worst path ends at ``kw_data[4]``, where an
``sg13g2_o21ai_1`` drives 0.27 pF of detour wire with a 4 ns slew.

Run g4
------

``flow/global_route.tcl`` takes g3's adjustments and adds three steps: a setup pass on the tree's
database before routing (for the frame counters and the reset tree, see the clock tree record), slew and
capacitance repair on the router's lengths followed by setup repair with an incremental reroute, and
antenna repair (203 diodes, 153 jumpers). No overflow before or after the incremental reroute.

``global_route.rpt`` (``flow/report_stage.tcl`` with STAGE=global_route)::

    cells                 90901, 1857069 um2 without fill
      clock_buffers       5338
      delay_buffers       347
      hold_buffers        3193
      diodes              203
    setup, slow           worst slack  -1.253 ns  TNS    -6.452 ns
    setup, fast           worst slack   1.915 ns  TNS     0.000 ns
    hold, slow            worst slack  -0.213 ns  TNS    -3.411 ns
    hold, fast            worst slack  -0.280 ns  TNS   -28.064 ns
    core_clk              14832 registers, clock arrival 3.605 to 4.754 ns, mean 4.159 ns
    fab_clk               203 registers, clock arrival 0.884 to 0.986 ns, mean 0.944 ns

The setup repair itself had reached -0.487 ns on two endpoints. The antenna jumpers moved some long nets,
and ``kw_data[4]`` came back at -1.253 ns (the same weak ``o21ai_1`` on a detour net, now 0.18 pF).
Eleven endpoints miss, five of them by more than 0.1 ns. We started detailed routing on this database,
and the routed database's ECO stage repairs slew, setup and hold with extracted parasitics.

Macro channels
--------------

``scripts/check_channels.tcl`` counts, at every gcell boundary across each channel, the guides that
cross it on each layer against the free tracks there (tracks under a supply strap excluded). Run on g4::

    ok   SA      channel Metal2 worst cut  45.0% (y 1577 um, 736 of 1635 tracks)
    ok   SA      channel Metal3 worst cut  63.1% (x 626 um, 304 of 482 tracks)
    ok   SA      channel Metal4 worst cut  30.6% (y 1577 um, 500 of 1635 tracks)
    ok   SA      channel Metal5 worst cut  74.8% (x 634 um, 345 of 461 tracks)
    ok   context channel Metal2 worst cut  23.2% (y 922 um, 379 of 1635 tracks)
    ok   context channel Metal3 worst cut  57.1% (x 1548 um, 164 of 287 tracks)
    ok   context channel Metal4 worst cut   2.7% (y 914 um, 44 of 1635 tracks)
    ok   context channel Metal5 worst cut  64.4% (x 1548 um, 177 of 275 tracks)
    ok   FIFO    channel Metal2 worst cut  29.1% (y 230 um, 1398 of 4810 tracks)
    ok   FIFO    channel Metal3 worst cut  44.4% (x 986 um, 170 of 383 tracks)
    ok   FIFO    channel Metal4 worst cut   5.1% (y 288 um, 246 of 4810 tracks)
    ok   FIFO    channel Metal5 worst cut  17.8% (x 1512 um, 62 of 349 tracks)
    channel track usage: every channel within 90.0% of its tracks

The busiest cut is the SA channel's west mouth, where the key registers' nets leave on Metal3 and Metal5.
With the limit set to 60% (``TRACK_LIMIT=0.60``) the same database fails on three cuts and the script
exits 1. A first version of the script counted every guide in a gcell as a used track and every piece of
a supply strap again, and reported 138% on Metal2 and negative capacity on Metal5; the counting was
corrected before this run was judged.

Files
-----

``global_route/global_route.rpt``, ``worst_setup.txt`` and ``worst_hold.txt`` are copied from the reports
that ``flow/report_stage.tcl`` (STAGE=global_route) wrote for run g4, and ``channels.txt`` is the output of
``scripts/check_channels.tcl`` on it.

Run m1
------

``make global-route BUILD=build/m1 THREADS=8`` from an empty folder of its own, on the RTL of its last
revision and floorplan fp6, at commit 031913a with the global route stage of the commit after it. Its first
start grew the die with the new cell area (2,358.72 x 1,814.40 um) and was stopped at the tree; the outline
is fixed since. Its second start stopped in the global route stage with a counting fault of the router's
incremental state during the setup repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (85, 76) usage=65483 limit=3400

The stage now repairs on the routed lengths without the incremental state and routes the whole design
again (52 s). The third start ran from the tree to the end of the stage: floorplan to placed database in
about 7 minutes, the tree stage 7 minutes, the global route stage 16 minutes. ``global_route/m1_global_route.rpt``
(``flow/report_stage.tcl`` with STAGE=global_route)::

    cells                 93525, 1875966 um2 without fill
      clock_buffers       5202
      delay_buffers       219
      diodes              375
      hold_buffers        2044
    setup, slow           worst slack  -0.738 ns  TNS   -11.479 ns
    hold, slow            worst slack  -0.168 ns  TNS    -2.029 ns
    hold, fast            worst slack  -0.171 ns  TNS    -9.630 ns
    core_clk              15127 registers, clock arrival 2.567 to 3.265 ns, mean 2.971 ns

No overflow (Metal2 57.2%, Metal3 55.0%, Metal4 24.3%, Metal5 18.4%, 9.05 m of wire), and every macro
channel within 90% of its tracks, the corridor to the notch closest (Metal4 79.7%; SA channel 52.0%,
context channel 62.5%, FIFO channel 53.5%). The reset no longer shows up: its worst recovery path, from the
lane's release flop, has 1.93 ns to spare (s2: -0.401 ns). Hold buffers are 2,044 against 3,197 at c2.

The setup misses are 20 endpoints in three classes, all long paths between units that the new floorplan
put apart:

- the front end's header word and stream registers (west) to the output unit of port 4 and its FIFO macro
  (east): ``u_front.g_header[0].word[2]`` to ``u_fifo3.u_mem`` -0.738 ns, ``u_front.g_header[1].stream[1]``
  to ``u_out.g_port[4].u_ctrl.preempt_slot`` -0.705 ns, to ``express_turn`` and ``write_turn`` -0.66 ns;
- the scheduler's express choice to the lane's state register, now in the SA channel in the north:
  ``u_sched.express_taken_onehot[1]`` to ``u_aes.state[57]`` -0.625 ns.

Against run v2 (old RTL and floorplan) setup is the same at the worst (-0.738 against -0.735 ns) and
worse in total (-11.5 against -6.0 ns), hold at fast better (-0.171 against -0.666 ns). The clock tree at
the routed lengths keeps the spread of the trial runs (0.70 ns), short of the specification's 0.35 ns.

Runs m2 and m2k
---------------

Run m2 is ``make global-route`` at four threads from an empty folder with the RTL of commit 2c8dde2 (output
FIFO turns) and the flow of commit ee5cd49 (buffering of trial b4, ``buffering.rst``). Its global route
stopped with three overflowing edges on one net (``_018562_``, from the context store's channel to the
logic west of it), in gcells of no capacity at the north-west corner of ``u_ctx_hi``::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run m2k takes m2's placed database through the tree stage with the clock gates copied by region (commit
0678399, 253 gates and 493 copies) and the global route stage, at four threads. It ended without overflow,
and ``flow/report_stage.tcl`` (STAGE=global_route, ``global_route/m2k_global_route.rpt``) reads::

    setup, slow           worst slack  -0.306 ns  TNS    -1.307 ns
    hold, fast            worst slack  -0.140 ns  TNS   -13.597 ns
    core_clk              15127 registers, clock arrival 2.553 to 3.339 ns, mean 2.860 ns

Against m1 (-0.738 ns, TNS -11.5 ns, hold -0.171 ns, 2,044 hold buffers) setup is 0.43 ns better with a
tenth of the TNS, and the tree stage inserted 969 hold buffers. The worst setup path is now in the
scheduler (``pn_value[1]`` to ``u_sched.in_use[63]``, ``global_route/m2k_worst_setup.txt``). Routing demand
is 1,084,071 of 2,673,309 (40.6%, m1 36.2%), and every macro channel stays within 74.7% of its tracks
(``global_route/m2k_channels.txt``). The clock spread at global route is 0.786 ns (m1: 0.698 ns), against
0.519 ns for trial k3 at the tree stage's placement parasitics on m1's placement, so the copies' gain at
the tree stage is not seen at global route. Whether m2's overflow would come back in a run from an empty
folder with the copies was not tried.

Run m3
------

Run m3 is ``make global-route`` at eight threads from an empty folder with the RTL of commit 2c8dde2, the
&nf mapper and the lane registers held between the SA macro ends (commit 56d4bd9). The floorplan check
passes on its placed database (starting utilization 50.0%, 2 lane registers moved back, 0 outside), and
placement ends at +0.054 ns. Its first global route (``global_route/m3_first_global_route.rpt``) had no
overflow but read::

    setup, slow           worst slack  -0.307 ns  TNS    -1.154 ns
    hold, slow            worst slack  -0.355 ns  TNS    -3.841 ns
    hold, fast            worst slack  -0.289 ns  TNS   -13.126 ns

The setup repair on the router's lengths had reported +0.001 ns, but it had strung twelve ``sg13g2_buf_1``
(``rebuffer43323`` to ``rebuffer43334``) within about 40 um on the path from ``mac0_p_ready`` into a FIFO
controller's ``reserved`` register (``global_route/m3_first_chain.txt``): 1.45 ns of buffers, and -0.307 ns
once the design was routed again. Hold had last been repaired at the tree stage on placement parasitics, and
the routed clock nets moved it by up to 0.3 ns. The stage now repairs setup on the routed lengths without
buffering (sizing, pin swaps and cloning) and repairs hold there too, with the tree stage's margin of
0.05 ns. The second global route (commit of the stage change, ``global_route/m3_global_route.rpt``)::

    setup, slow           worst slack  -0.384 ns  TNS    -1.203 ns
    hold, slow            worst slack  -0.113 ns  TNS    -0.113 ns
    hold, fast            worst slack  -0.269 ns  TNS    -3.183 ns
    core_clk              15127 registers, clock arrival 2.511 to 3.472 ns, mean 2.775 ns

Hold at the fast corner fell from -13.1 to -3.2 ns of TNS with 486 more hold buffers (1,539). The worst
setup path (``global_route/m3_worst_setup.txt``, ``ct_stream[0]`` to ``u_aes.op_hold``) has 0.60 ns of clock
skew against it (launch 3.248 ns, capture 2.646 ns); the worst hold path (``u_aes.round_key_sa[3]`` to
``hk_sa[2]``) is a short path between branches of the tree. Both come from the tree's spread of 0.96 ns, the
open clock tree target. Every macro channel stays within 90% of its tracks, the worst cut at 86.9% on Metal4
in the corridor to the notch (``global_route/m3_channels.txt``; m2k 74.7%).

Run m4
------

Run m4 takes m3's synthesis and floorplan (same RTL, same scripts) through global placement, placement,
the tree and global route at eight and six threads with the flow of commits a1be87d and 6befa39. Its
changes answer what sign-off run s5 found on m3:

- The flow's wire RC is taken per corner as sign-off takes it: 1.12 times the platform's layer and wire
  values at slow, 0.88 times at fast, and the technology LEF's 20 ohms per Via1 to Via4 cut
  (``flow/rc.tcl``). m3's own extraction had read -0.456 ns where sign-off read -0.922 ns.
- The tree stage rebuilds every fanout tree deeper than its load count needs. Electrical repair had met the
  fanout limit of 8 by chaining ``sg13g2_buf_1``: each of the scheduler's choice registers reached its 230
  loads through nine to thirteen levels (3.5 ns in s5's worst path), the core resets through up to
  thirteen. The loads are now halved by location into groups of at most eight within 100 um, each with a
  ``sg13g2_buf_4`` at its centre, the buffers grouped again with ``sg13g2_buf_8`` and ``sg13g2_buf_16`` up to
  the driver, and a ``sg13g2_buf_16`` beside a driver whose tree spans more than 200 um. 261 trees were
  rebuilt with 9,947 buffers. On m3's tree database the choice register's tree went from 3.5 ns to 0.79 ns.
- Every switching SRAM input gets a ``sg13g2_buf_4`` 5 um outside its pin edge (532 buffers), against s5's
  38 pin slews over 0.595 ns.
- Clock sinks more than 100 um from their leaf buffer get a buffer at their centroid (430 buffers; s5's
  worst clock pin was 246 um from its leaf, across the SA store), and the four leaves within 50 um of the
  suspend decision with more than six sinks were split.
- Every gate copy gets a diode beside its enable and scan enable pins (1,510), against s5's five antenna
  nets at those pins.
- The flow's own slew limit is 0.8 ns (was 1.0): s5's worst path had a ``sg13g2_buf_2`` driving 392 fF at
  1.02 ns into a ``nor2_1`` (1.35 ns).

The stage stopped twice on the global route's parasitics estimate (``EST-0104 inconsistent parasitics
state``) because the diodes were created after the first placement estimate. A three-thread trial on the
tree database without the setup pass ran clean with and without diodes; the diodes now go in before the
first estimate (commit 6befa39), and the third start ran through.

Setup at placement was +0.060 ns and +0.054 ns after the tree's repair (scaled RC, from -1.118 ns before
it). The first global route read -1.393 ns (``ct_valid``), which sizing and pin swaps took to 0.000 ns. After
the second global route (``global_route/m4_global_route.rpt``)::

    setup, slow           worst slack  -0.156 ns  TNS    -1.236 ns
    hold, slow            worst slack   0.037 ns  TNS     0.000 ns
    hold, fast            worst slack  -0.073 ns  TNS    -0.334 ns
    core_clk              15127 registers, clock arrival 2.452 to 3.385 ns, mean 2.819 ns

Read with the same per-corner RC, m3's second global route database gives -0.958 ns (TNS -30.0 ns), so the
changes gained about 0.8 ns at global route. The worst path (``global_route/m4_worst_setup.txt``) ends at a
gate copy's enable: launched at 2.856 ns, its gate is clocked at 1.849 ns, so a gate high in the tree costs
1.0 ns of the period. m4 has 92,642 cells (m3 84,582), 1,093 hold buffers (m3 1,539) and no overflow; every
macro channel is within 90% of its tracks, the worst cut 84.6% on Metal4 in the corridor to the notch
(``global_route/m4_channels.txt``).

The floorplan check fails one rule on m4's placed database: three lane state registers stand 40 to 45 um
past the east end of the SA macros, since the move back to 20 um past the end stacked them on one spot and
the legalizer spread them. CI failed on the same rule. The move now goes to the macro end (commit
12815c9); on m4's placement database moved that way and placed again, the check passes. m4 itself keeps
the three registers outside, and its own checks list the miss.

Trial g5: lower layers derated further
--------------------------------------

Detailed routing takes most of the flow's time (m4: 2 h 8 min to the route database, its first pass 30
minutes with 61,844 markers). At m4's global route the lower layers carried the wire and the upper ones were
nearly empty::

    Layer         Resource        Demand        Usage (%)
    Metal2          488966        304454           62.26%
    Metal3          655340        403220           61.53%
    Metal4          759786        198803           26.17%
    Metal5          769217        167635           21.79%

g5 ran the global route stage (four threads, ``flow/global_route.tcl`` of commit b48c178) on m4's tree
database with the Metal2 and Metal3 adjustments raised from 0.35 and 0.30 to 0.65 and 0.50, Metal4 and Metal5
as before, to move wire up to Metal4 and Metal5 and give the detailed router emptier pin layers. The
derated resources became 268,207 on Metal2 and 478,396 on Metal3. The router did not clear its overflow:
it was stopped after 74 extra iterations in 52 minutes, where m4's first global route needed 10 (3.4
minutes). The vertical resource (Metal2 and Metal4) falls from 1.25 to 1.03 million, and north to south
traffic passes the SA store only through its corridors, where Metal4 was already the binding layer (84.6%
in the corridor to the notch). The flow keeps 0.35 and 0.30; the detailed route's time stays open.

Run m5: make route from an empty build folder
---------------------------------------------

m5 ran ``make route THREADS=8`` in a clean clone of commit 4c702c1 with an empty build folder, the first run
of the committed flow from synthesis on (RTL of commit 2c8dde2, the context channel's placement cap of 25%
and the lane registers' move to the macro ends included). Stage starts from the make log: synthesis
22:04, floorplan to the grid 22:06 (20 s), global placement 22:06 (35 min), placement 22:41, the tree stage
22:43 (23 min), global route 23:07. The global route stage stopped at 01:59, after 2 h 52 min, on its
second global route, the one after the repairs on routed lengths::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          488966        307661           62.92%             0 /  1 / 128
    Metal3          655340        432329           65.97%             1 /  1 / 11
    Metal4          759786        250202           32.93%             0 /  2 / 50
    Metal5          769217        239397           31.12%             2 /  0 / 11
    Total          2673309       1229589           46.00%             3 /  4 / 200
    [INFO GRT-0018] Total wirelength: 11263845 um
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its first global route had routed without overflow in 7 min 24 s (11.0 m of wire, 44.9% of the derated
resource), against m4's 9.85 m and 39.8%. Of the 197 congested gcells in the router's report
(``global_route_repaired.rpt``), 172 lie between x 400 and 1,100 um and y 1,000 and 1,300 um, around
``u_sa_lo`` (placed at x 470, y 1,062 um) and east of it toward the notch, 13 at x 1,200 to 1,600 um beside
the context store, and 12 at the die's west edge. The setup repair on routed lengths started from
-1.709 ns (m4 -1.393 ns) and stopped at -0.144 ns, and 790 endpoints needed hold repair.

The floorplan check on m5's tree database (``scripts/check_floorplan.tcl``) passes the lane register rule
(the move to the macro ends) and fails the context channel at 60.6% against 60% (m4 62.1% at the same
stage, trial p7 57.5%); placed utilization is 73.4%.

So the committed flow does not reach detailed routing from an empty folder: the route databases of the
sign-off runs come from m4, whose stages were run by hand from m3's synthesis.

A first look at the longer wire: the half-perimeter wire length of the tree databases, summed by the
driving cell's unit (a probe script in an OpenROAD session, one thread, not part of the flow; nets driven by cells
without a unit prefix counted as "other"), is 7.12 m on m5 against 6.56 m on m4 (+8.5%). The scheduler's
nets grew most (0.377 to 0.453 m, +20%), then the hash unit's (+16%), while the cipher lane, the output unit,
the clock tree and the context store's own nets stayed within 4%; the unprefixed nets, most of the wire,
grew 9.7%. The scheduler reads the context store, whose channel the lower placement cap (25%, m4 45%) keeps
emptier, which fits the scheduler's growth but was not shown. No run has tried a fix.

m5's overflow: nets that cross the SA store
-------------------------------------------

Of the 197 congested gcells in m5's report, 168 have no capacity at all: 13 nets were left running straight
across ``u_sa_lo``, 17 gcells each. Each joins cells south of the macro (y about 800 to 1,010 um) with cells
in the lane's channel north of it (y about 1,240 to 1,570 um), for example ``net34287`` from
``place34288`` (x 885, y 990 um) to ``_69272_`` (x 955, y 1,474 um). No vertical layer crosses an SRAM,
so such a net has to go round the macro's ends, through the west corridor (x 0 to 470 um) or the east one
(x 1,255 to 1,521 um, up to the notch).

A probe script (an OpenROAD session, not part of the flow) counted the nets with pins both south and north
of ``u_sa_lo`` whose pins' x range overlaps the macro, on the tree databases:

.. list-table::
   :header-rows: 1

   * - tree database
     - nets across ``u_sa_lo``
     - clock nets among them
     - sum of the detours to the nearer end (um)
   * - m4
     - 474
     - 25
     - 178,991
   * - p7 (m4's floorplan, placement cap 25%)
     - 474
     - 18
     - 179,388
   * - m5
     - 606
     - 29
     - 234,865

Grouped by the units named on each net, the growth is in nets between unnamed cells (252 to 305), the
hash unit's (49 to 74) and the gate copies' (6 to 31). The registers lie on the same sides in both runs:
the scheduler has 2,714 of its 5,698 registers north of the macro in m4 and 2,649 in m5, the hash unit
138 and 123 of 1,148, the lane 696 and 695 of 913.

The placement cap is not the cause: p7 (cap 25%) gives m4's count. The global placement logs of m4, p7 and
m5 start from the same netlist (the same synthesis file, by checksum) and run alike up to the first
timing-driven reweighting at iteration 322 (HPWL 5.31 m in all three); at iteration 340 m4 and p7 read
4.74 m and m5 5.05 m, and m5 stays 6 to 7% longer to the end. Between p7's flow (commit 9985a48) and m5's,
the only change read by global placement is the wire resistance at the corners (the ECO stage's commit
4fa7485: resistance as extracted at slow and fast, where it had been scaled by 1.12 and 0.88). So a
small change of the timing seen by the timing-driven reweighting moved about 130 nets across the macro.
This has not been tried the other way (m5's floorplan placed with the old scaling), and no placement
constraint that keeps the crossing count down has been tried.

Trials g6 to g9: the second global route
----------------------------------------

All four start from m5's tree database, four threads each; the first global route is m5's (0 overflow
after 17 iterations, 11.0 m).

- g6 kept the router's incremental state through the repairs (``global_route -start_incremental`` ahead of
  them, ``-end_incremental`` after the legalizer), as the stock flow does. It ran the full 60 iterations
  without clearing the overflow, took the non-default rule off a clock net (``GRT-0273``) and began a
  second round; stopped after 1 h 1 min.
- g7 tried to give Metal2 more room in the corridors beside ``u_sa_lo`` with
  ``set_global_routing_region_adjustment`` 0.10. The tool applies a region adjustment on top of the layer's
  (Metal2's resource fell from 488,966 to 484,028), and the first global route no longer cleared in 75
  iterations. Stopped; it did not test the idea.
- g8 left out the slew, capacitance and fanout repair on routed lengths (593 buffers on 465 nets in m5:
  345 slew misses, 146 fanout misses from the diodes at gate copies, which sign-off counts as capacitance
  and not as fanout). The second global route converged after 26 iterations (9 min 8 s)::

      Total          2673309       1216087           45.49%             0 /  0 /  0
      [INFO GRT-0018] Total wirelength: 11141258 um

  After the antenna round: setup -0.637 ns (TNS -31.5 ns) and hold -0.303 ns, the worst of the slow and
  fast corners on the router's lengths (m4's stage: -0.156 ns and -0.073 ns). The setup repair on routed
  lengths had ended at -0.487 ns.
- g9 kept that repair and left out the hold repair instead. Its second global route had not cleared after
  30 iterations when it was stopped to free cores for the route of g8's database.

The flow takes g8's stage from commit 9b1be55: slew and capacitance are repaired to the Liberty
limits by the ECO stage on extracted wires. g9 did not run long enough to show whether the repair's
buffers alone push the second global route over. The setup and hold left at g8's global route are larger
than m4's, and "timing nearly met" at global route is not reached on this placement.

Trial p8: partial blockages over the corridors beside ``u_sa_lo``
----------------------------------------------------------------

The crossing nets have to pass ``u_sa_lo`` through the corridors at its ends, and the placer had filled
them: in a band from 60 um below to 60 um above the macro, the rows west of it (100,424 um2) held 79.6%
cells on m4's tree database and 84.0% on m5's, the rows east of it up to the notch (50,434 um2) 67.6% and
67.1%, against 73% placed utilization over the core (a probe script in an OpenROAD session, not part of
the flow). p8 took m5's grid database, added two partial blockages of 50% over those bands (a probe script
writing the database; not in ``flow/macros.tcl``), and ran global placement, scan stitching, placement,
the tree stage and the global route stage of commit 9b1be55 at four threads from 06:48.

At placement the bands held 35.9% and 35.3% (m5 68.1% and 57.7%), global placement's wire length was m5's
(HPWL 5.22 m at iteration 460, m5 5.23 m), and 522 nets crossed the macro (m5's placed database 539). The
tree stage then stopped in its legalization::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  u_sched.entry_data\[1093\]$_DFF_PN0_
    [INFO DPL-0035]  u_sched.entry_data\[709\]$_DFF_PN0_
    [INFO DPL-0035]  _60160_
    [ERROR DPL-0036] Detailed placement failed.

So the blockages emptied the corridors but did not reach global route; why three cells found no site was
not looked into (the cells that left the bands raise the density elsewhere, and the tree stage adds its
buffers and about 770 hold buffers). The flow does not take the blockages.

Run m8: make global-route from an empty folder, RTL of commit 275783b
----------------------------------------------------------------------

After the front end's admission change (a first beat needs room for 15 words) and the PREEMPTS change, the
layout was made again from an empty build folder, in a clean clone whose flow is that of commit 9b1be55
(the global route stage without slew, capacitance and fanout repair; unchanged up to 14ec259), at eight
threads: synthesis 18:35, global placement 18:37 to 19:00, scan stitching and placement to 19:01, the tree
stage to 19:18, the global route stage to 19:56.

Both global routes converged with 0 overflow, the first after 10 extra iterations and the second, after
setup and hold repair, after 11::

    Metal2          488966        313200           64.05%             0 /  0 /  0
    Metal3          655340        419812           64.06%             0 /  0 /  0
    Metal4          759786        220826           29.06%             0 /  0 /  0
    Metal5          769217        204520           26.59%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 10602964 um

The stage report (``runs/global_route/m8_global_route.rpt``, with the router's lengths):

.. list-table::
   :header-rows: 1

   * - figure
     - m4 (hand-run stages)
     - g8 (m5's tree database, stage of 9b1be55)
     - m8
   * - wire (m)
     - 9.9
     - 11.14
     - 10.60
   * - setup WNS / TNS at slow (ns)
     - -0.156 / not kept
     - -0.637 / -31.5
     - -0.604 / -3.688
   * - hold WNS / TNS at fast (ns)
     - not kept
     - -0.303 / not kept
     - -0.036 / -0.210
   * - core register arrivals at slow (ns)
     - not kept
     - not kept
     - 2.587 to 3.493, mean 2.892

The macro-channel check (``scripts/check_channels.tcl``) passes on m8's global route database: worst cut
85.2% (corridor to the notch, Metal4), context channel 53.8% on Metal5, FIFO channels 57.2% at most. Scan
stitching gave eight core chains of 1,891 or 1,892 flops and the fabric chain of 203. The floorplan check
(``scripts/check_floorplan.tcl``) passes on m8's placed database (context channel 49.0%) and on its global
route database (58.9% against 60%, no lane register outside the SA channel, 741 clock gates with none
behind another, the suspend decision's leaves at 6 sinks at most). Crossing nets over
``u_sa_lo`` were not counted on m8 (the probe scripts of the m5 analysis are not in the repository). Its
route stage started at 20:01 at twelve threads (``runs/route.rst``).
