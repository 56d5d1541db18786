Runs
====

One row per run that decided something. Slack is in ns at the stage reached: with ideal clocks and
placement parasitics for placement runs, propagated clocks and placement parasitics for clock tree runs,
the router's lengths for global route runs, and extracted parasitics once routed. Setup is at the slow
corner, hold at the fast corner. Cells are placed instances (fill excluded). Runs c1 to s2 and fp0 to
fp7 use the RTL of commit 8fbdd03; t1 the last revision without the output unit's follow-ups, m1, b1 to b5
and k1 to k5 the RTL of commit 0448541, m2, m2k and m3 that of commit 2c8dde2 (output FIFO turns).

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS (fast)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - p1
     - first full RTL, GHASH_DIGIT 16, no synthesized clock gates
     - placement
     - +0.066
     - 0
     - -0.226
     - not routed
     - not run
     - 99,022
     - 1,638,017
   * - p2
     - clock gates on enable registers in synthesis, GHASH_DIGIT 12
     - placement
     - +0.133
     - 0
     - -0.218
     - not routed
     - not run
     - 74,639
     - 1,431,133
   * - p3
     - GHASH_DIGIT 16 (12 left a gap on port 0's express channel in the bench)
     - placement
     - +0.093
     - 0
     - -0.218
     - not routed
     - not run
     - 76,382
     - 1,448,673
   * - p4
     - output unit with header bypass and a write buffer per stream (commit ab17932)
     - placement
     - +0.079
     - 0
     - -0.228
     - not routed
     - not run
     - 82,178
     - 1,546,419
   * - p5
     - only an express frame's first operation aborts (commit 8fbdd03)
     - placement
     - +0.096
     - 0
     - -0.218
     - not routed
     - not run
     - 81,593
     - 1,540,988
   * - c1
     - clock tree, buffers 2/4/8 at 100 um, six-sink leaves
     - clock tree
     - +0.027 (repair's own figure)
     - not read
     - -0.038
     - not routed
     - not run
     - not read
     - not read
   * - c2
     - buffers 4/8/16 at 200 um, root buf_16 (in use)
     - clock tree
     - -1.400
     - -34.871
     - -0.026
     - not routed
     - not run
     - 90,495
     - 1,851,612
   * - g1
     - adjustments 0.65, 0.50, 0.15, 0.15 (trial)
     - global route, stopped
     - not read
     - not read
     - not read
     - not converged after 15 iterations
     - not run
     - 90,495
     - 1,851,612
   * - g2
     - adjustments 0.35, 0.30, 0.15, 0.15, 10 iterations (trial)
     - global route
     - not read
     - not read
     - not read
     - 817 (780 vertical, over ``u_sa_lo``)
     - not run
     - 90,495
     - 1,851,612
   * - g3
     - Metal4 at 0.05, 60 iterations (trial)
     - global route
     - -2.675
     - not read
     - -0.311
     - 0 after 14 iterations
     - not run
     - 90,495
     - 1,851,612
   * - g4
     - g3 with setup pass, repair on routed lengths and antenna diodes (in use)
     - global route
     - -1.253
     - -6.452
     - -0.280
     - 0
     - not run
     - 90,901
     - 1,857,069
   * - r1
     - filler cells, TritonRoute on the g4 database
     - detailed route, stopped unfinished
     - not read
     - not read
     - not read
     - 0
     - router violations 70,982 after the first pass, 544 after the tenth (see the record)
     - 90,901
     - 1,857,069
   * - v2
     - mirrored SRAMs moved onto the track grid, flow otherwise as g4 (commit 4d5d515)
     - global route
     - -0.735
     - -6.025
     - -0.666
     - 0
     - pin access: no off-grid SRAM pin (415 in r1)
     - 91,288
     - 1,854,585
   * - v2 route
     - TritonRoute on the v2 database, as r1
     - detailed route, stopped in pass 13 as not converging
     - not read
     - not read
     - not read
     - 0
     - router markers 71,367 after the first pass, 430 after pass 12; stopped after 5.3 hours (see the record)
     - 91,288
     - 1,854,585
   * - x1
     - one site of padding right of every cell in detailed placement (commit 94f6196); v2's global placement
     - global route, stopped with overflow after 48 extra iterations (v2: none after 14)
     - not read
     - not read
     - not read
     - not removed
     - not run
     - not read
     - not read
   * - x2
     - v2's tree; global route keeps a third of Metal2 (adjustment 0.65) and 60% of Metal3 (0.40), commit 115f778
     - global route, stopped with overflow after 40 extra iterations
     - not read
     - not read
     - not read
     - not removed
     - not run
     - not read
     - not read

   * - r2
     - route stage of commit 7588703 (passes 0 to 8, a marker report after each) on the v2 database, twelve threads
     - detailed route ended after pass 8 (2.1 hours); stopped by the end of the session in its antenna round, no database
     - not read
     - not read
     - not read
     - 0
     - router markers 648 after pass 8
     - 91,288
     - 1,854,585
   * - n1
     - v2's tree with the tree builder's non-default rules taken off all 715 clock nets before global route
     - global route: overflow removed after 47 extra iterations (v2: 14); the incremental route after repair stopped with GRT-0232
     - -0.871 (after repair, router's lengths)
     - not read
     - not read
     - 0, then congestion error
     - not run
     - not read
     - not read

   * - r3
     - r2 repeated with the route stage of commit 0dbdf0a (routed database saved before the antenna round), twelve threads
     - detailed route and antenna round (route.odb)
     - -1.730
     - -58.603
     - -0.277
     - 0
     - router markers 648 after pass 8, 1,058 after the antenna round; no antenna violation
     - 91,340
     - 1,854,868
   * - r3 ECO 1
     - ECO stage of commit 1bf79eb on r3's routed database, twelve threads
     - stopped in the router's pass 0 with DRT-1010 on 47 untouched port and SRAM-pin nets
     - -0.388 (after repair: extracted, estimates on changed nets)
     - not read
     - +0.020 (estimates after repair)
     - not read
     - not read
     - not read
     - not read
   * - r3 ECO 2
     - ECO stage of commit 4245803 (port and SRAM-pin nets routed again), six threads
     - stopped in the router with DRT-1231 on new hold-buffer nets that carried wires drawn from global routes
     - -0.388 (after repair, as ECO 1)
     - not read
     - +0.020 (estimates after repair)
     - not read
     - not read
     - not read
     - not read
   * - r3 ECO 3
     - ECO stage of commit 8bfa744 (drawn wires taken off again after the antenna repair), fourteen threads
     - stopped in the router's pass 0 with DRT-1231 after 448,404 markers at 30%; every net's wire had been replaced by one drawn from its global route
     - -0.388 (after repair)
     - not read
     - +0.020 (estimates after repair)
     - not read
     - not read
     - not read
     - not read
   * - r3 ECO 4
     - ECO stage of commits ebad9fe to f0ad7e3 (no antenna repair before the router, wire guard), twelve threads, four starts
     - guard stops (771, then 1,316 kept nets without wires), DRT-1010 on 16 router-written port and SRAM-pin nets, then pass 0 with 1,477,606 markers (track wires of every kept net on top of its wire; 821,247 vias after the pass): stopped
     - -0.388 (after repair)
     - not read
     - +0.020 (estimates after repair)
     - not read
     - 1,477,606 router markers after pass 0
     - not read
     - not read
   * - r3 ECO 5
     - ECO stage of commit ecf07c2 (repairs, every wire off, the whole design routed again from the guides: nine passes, then one antenna round of four), fourteen threads
     - final.odb
     - -1.298
     - -206.632
     - -0.058
     - 0
     - router markers 183 after pass 8, 474 after the antenna round; 4 antenna nets left
     - 92,009
     - 1,865,354
   * - s1
     - whole signoff run, both modes, on r3's route-stage database (no ECO stage), views by the commands of make views
     - sign-off: 7 checks fail (see signoff.rst)
     - -2.561
     - -244.7
     - -0.243
     - 0
     - signoff router check 239 markers, 49 shorts; LVS 32 shorts
     - 91,340
     - 1,854,868
   * - s2
     - make signoff (views, GDS, whole signoff run in both modes, own checks) on ECO 5's final.odb, stages before it reused from the kept build folder
     - sign-off: SIGNOFF FAIL (antenna failed; routing, drc, lvs, slack, clocks, electrical, constrained open)
     - -1.778
     - -669.3
     - -0.104
     - 0
     - signoff router check 259 markers, 104 shorts; DRC 35; LVS 21 shorts; 4 antenna nets
     - 92,009
     - 1,865,354
   * - ECO probe
     - ``scripts/probe_eco_route.tcl`` on ECO 5's final.odb (commit 3ebf6b9), four threads: four buffers resized, guides off the kept nets, nine passes
     - detailed route of 8 touched nets
     - not read
     - not read
     - not read
     - 0
     - 1,727 router markers on the database read back (474 in the session that wrote it); 0 kept nets changed
     - 92,009
     - not read
   * - readback probe
     - ECO 5's final.odb read back, one two-pin net routed again, one pass, five threads
     - detailed route of 1 net
     - not read
     - not read
     - not read
     - 0
     - 1,726 router markers
     - 92,009
     - not read
   * - fp0 to fp7
     - floorplan candidates for the SA store and the lane, RTL of commit e44cfb2, ``make place`` and a global route without repair (``floorplan.rst``)
     - global route (probe)
     - -0.94 to -3.33 (fp6 -1.23)
     - not read
     - not read
     - 0
     - not run
     - about 85,500
     - about 1,590,000
   * - t1
     - last RTL revision without the output unit's follow-ups, floorplan fp2, tree at 200 um (trial branch, commit 56a54e9)
     - clock tree
     - -1.638
     - -15.648
     - +0.028
     - not routed
     - not run
     - 92,957
     - 1,875,787
   * - A to E, T
     - tree settings on t1's placed database, no repair (``clock_tree.rst``)
     - clock tree
     - not read
     - not read
     - not read
     - not routed
     - not run
     - not read
     - not read
   * - m1
     - RTL of commit 0448541 (last revision), floorplan fp6, outline of the freeze, tree at 300 um with the fanout split, global route stage of commit 0f933c9, eight threads, from an empty folder
     - global route
     - -0.738
     - -11.479
     - -0.171
     - 0
     - not run
     - 93,525
     - 1,875,966
   * - revb bench
     - revision B's patches on the RTL of commit 0448541, signoff on the patched copy, two cores
     - bench, coverage, mutants
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not read
     - not read
   * - m1 route
     - run m1's global-route database, route stage of commit 0f933c9, thirteen threads
     - detailed route pass 8 (antenna round not finished); timing of route_drt.odb
     - -1.572
     - -47.976
     - -0.123
     - 0
     - router markers 546 after pass 8 (r3: 648); 55 antenna nets before the antenna round
     - not read
     - not read
   * - b1
     - run m1's databases, fanout buffering by gain before global placement, four threads
     - global route
     - -0.406
     - -4.513
     - -0.458
     - 0
     - not run
     - 93,306
     - 1,907,651
   * - b2
     - run m1's tree database, global route adjustments 0.65 on Metal2 and 0.50 on Metal3, three threads
     - global route (stopped in its twelfth extra congestion iteration after 17 minutes)
     - not read
     - not read
     - not read
     - not converged
     - not run
     - not read
     - not read
   * - b4
     - b1 and a flow transition limit of 1.0 ns, four threads
     - global route
     - -0.362
     - -7.267
     - -0.317
     - 0
     - not run
     - 94,224
     - 1,874,411
   * - b5
     - own fanout trees after global placement, none of the placer's buffers kept, three threads
     - placement (stopped at the tree stage)
     - -0.882 (ideal clocks)
     - -34.382
     - -0.066
     - not routed
     - not run
     - 86,907
     - 1,705,678
   * - k3
     - run m1's placed database, clock gates copied by region before the tree, three threads
     - clock tree (placement parasitics)
     - -0.558
     - not read
     - +0.030
     - not routed
     - not run
     - not read
     - not read
   * - m1 antenna
     - run m1's route_drt.odb, the route stage's antenna round in a session of its own (five iterations), eight threads
     - detailed route after the antenna round
     - not read
     - not read
     - not read
     - 0
     - router markers 270 (546 before), one antenna net
     - not read
     - not read
   * - m1 eco
     - run m1's route.odb, ECO stage of commits d56a0a6 to 8cf44da, eight threads
     - stopped: wire guard (twice), DRT-1010 on 38 nets, then 1,559,499 markers in the first pass
     - -1.562 before repair
     - not read
     - -0.191 before repair
     - 0
     - not finished
     - not read
     - not read
   * - m2
     - RTL of commit 2c8dde2 (output FIFO turns), flow of commit ee5cd49 (buffering of b4, one antenna iteration), four threads, from an empty folder
     - global route failed (GRT-0116, overflow 3 on one net at the west end of the context store channel)
     - not read
     - not read
     - not read
     - 3
     - not run
     - not read
     - not read
   * - e1
     - probe: run m1's route_drt.odb, ECO stage of commit 8cf44da with the flow's 1.0 ns transition limit, router stopped after its first pass, four threads
     - stopped in the ECO's legalization (DPL-0036) after repairing 3,145 slew misses
     - -1.572 before repair
     - not read
     - -0.194 before repair
     - 0
     - not reached
     - not read
     - not read
   * - e2
     - probe: run m1's route_drt.odb, ECO stage of run m1's flow with the fixes of 8cf44da, router stopped after its first pass, four threads
     - ECO router, first pass
     - -1.572 before repair
     - not read
     - -0.194 before repair
     - 0
     - 1,552,329 router markers after the first pass (3,409 nets routed again)
     - not read
     - not read
   * - e3
     - probe: run m1's route_drt.odb, only the 179 nets with router markers routed again, kept guides cleared, router stopped after its first pass, six threads
     - ECO router, first pass
     - not read
     - not read
     - not read
     - 0
     - 5,718 router markers after the first pass, no DRT-1010
     - not read
     - not read
   * - e4
     - probe: as e2, but the nets with extended points not routed again (825 nets from the repairs and markers), six threads
     - ECO router, first pass: stopped with DRT-1010 on kept nets at SRAM and block pins
     - -1.572 before repair
     - not read
     - -0.194 before repair
     - 0
     - not finished
     - not read
     - not read
   * - m2k
     - run m2's placed database, tree stage with the clock gates copied by region (commit 0678399), four threads
     - global route
     - -0.306
     - -1.307
     - -0.140
     - 0
     - not run
     - 94,553
     - 1,907,686
   * - s3
     - signoff of run m1's route.odb without the ECO stage (views by make, eight cores)
     - sign-off
     - -2.214
     - -219.7
     - -0.122
     - 0
     - routing check 95 spacing markers and 47 shorts, DRC 59, LVS 18 shorts, one antenna net
     - not read
     - not read
   * - m3
     - RTL of commit 2c8dde2, &nf mapper, lane registers held in the SA channel (commit 56d4bd9), eight threads from an empty folder
     - global route
     - -0.307
     - -1.154
     - -0.289
     - 0
     - not run
     - 84,145
     - 1,874,422
   * - m3 (second global route)
     - m3's tree database, global route stage repairing setup without buffering and hold on routed lengths
     - global route
     - -0.384
     - -1.203
     - -0.269
     - 0
     - not run
     - 84,582
     - 1,882,008
   * - m4 (second global route)
     - m3's synthesis and floorplan; flow of commits a1be87d and 6befa39 (RC per corner as sign-off, fanout trees rebuilt, SRAM input buffers, far clock sinks, gate-copy diodes, slew limit 0.8 ns), eight threads to placement, six to global route
     - global route
     - -0.156 (per-corner RC; m3's database read the same way -0.958)
     - -1.236
     - -0.073
     - 0
     - not run
     - 92,642
     - 2,012,723
   * - m4 (route)
     - m4's second global route, route stage at ten threads (commit 6befa39)
     - detailed route and antenna round
     - +0.094 (nominal RC, before the antenna round)
     - 0
     - -0.075
     - 0
     - 64 router markers after nine passes (m3 53), 52 antenna nets before the round; 91 markers and 2 antenna nets after it (m3 58 and 5)
     - 92,642
     - 2,012,723
   * - s6
     - signoff without drc and mutants of m4's route database before its antenna round (eleven cores)
     - sign-off, partial
     - -0.239
     - -1.90
     - -0.074
     - 0
     - routing check 23 spacing and 7 shorts, LVS 3 shorts, 52 antenna nets; grid and IR not judged (supply pins of late cells not yet joined in that database); SIGNOFF FAIL
     - 92,642
     - 2,012,723
   * - p1
     - probe on a copy of m1's route_drt.odb: 20 touched nets, wires kept aside through extraction, router stopped after its first pass
     - ECO probe
     - not read
     - not read
     - not read
     - 0
     - 2,646 router markers after the first pass (e2: 1,552,329)
     - not read
     - not read
   * - x1
     - ECO stage of the merged ECO routing fix on a copy of m1's route.odb (m1's flow constraints), four threads
     - ECO, router's end (antenna round stopped for time)
     - -1.414
     - -48.8
     - +0.009
     - 0
     - 1,613 router markers after pass 4 (route stage 270), 765 nets routed, every kept wire unchanged
     - not read
     - not read
   * - n1 (ECO)
     - x1's eco_drt.odb with the clock tree's spacing rule taken off 643 nets, one net routed, one pass
     - ECO probe
     - not read
     - not read
     - not read
     - 0
     - 491 router markers, 490 on nets that x1 routed
     - not read
     - not read
   * - m3 (route)
     - m3's second global route, route stage at eleven threads (commit 3c18cf6)
     - detailed route and antenna round
     - -0.456 (before the antenna round)
     - -6.620
     - -0.050
     - 0
     - 58 router markers after the antenna round (53 before it), 5 antenna nets
     - 84,582
     - 1,882,008
   * - s4
     - signoff of run m3's route database without the ECO stage (eight cores)
     - sign-off, stopped after eleven minutes
     - not read
     - not read
     - not read
     - 0
     - netlist checks stopped: a gate copy and its output net had one name; 475 nets without parasitics
     - 84,582
     - 1,882,008
   * - s5
     - s4 on m3's route database with the gate copies' nets renamed (eleven cores)
     - sign-off
     - -0.922
     - -57.3
     - -0.050
     - 0
     - routing check 1 spacing marker and 2 shorts, LVS 1 short, 5 antenna nets, DRC 1 (M2.b); SIGNOFF OPEN
     - 84,582
     - 1,882,008
   * - rb1
     - revision B's ECO stage with clock leaves, scan chains and scan hold cells, on a copy of run m3's final database, cut before routing, two threads
     - ECO placement and connection (touched nets not routed)
     - -0.012 (placement parasitics), +2.335 through the new cells
     - not read
     - -0.073, +0.051 on the new scan links
     - not routed
     - not run
     - 84,770
     - 1,884,341
   * - h1 (ECO)
     - probe on a copy of m3's route.odb (gate copies' nets renamed): worst-path setup repair, 73 nets routed in a scratch session with every other wire held, four threads
     - ECO probe
     - -0.057
     - -0.111
     - -0.079 (both corners)
     - 0
     - 0 scratch router markers, whole-die check 3 (route database 3), 0 of 84,750 kept wires changed
     - not read
     - not read
   * - m3h (ECO)
     - ECO stage with held wires on a copy of m3's route.odb (gate copies' nets renamed), m3e's repairs, three scratch rounds, four threads
     - ECO, final.odb (TNS at the router's end)
     - -1.732
     - -253.0
     - +0.020 (both corners)
     - 0
     - whole-die check 563 (289 at the router's end, route database 3), 7 antenna nets, 0 kept wires changed, 2 h 48 min
     - not read
     - not read
   * - p6
     - m4's floorplan database with the context channel's placement cap at 35%, global placement to the tree stage, four threads (flow of commit 9985a48 otherwise)
     - tree stage
     - -0.060
     - -0.206
     - +0.033
     - not routed
     - not run; context channel 59.0% (m4 62.1%)
     - 90,260
     - 1,992,714
   * - p7
     - as p6 with the cap at 25% (the flow's value since)
     - tree stage
     - -0.045
     - -0.090
     - +0.038
     - not routed
     - not run; context channel 57.5%
     - 90,387
     - 1,994,310
   * - e5 (ECO)
     - ECO stage on a copy of m4's route.odb, LEF via resistance, one SPEF a corner, repair to the flow's 0.8 ns slew limit
     - ECO repairs (the scratch session's harness lacked THREADS)
     - -0.204 before
     - not read
     - -0.049 before
     - 0
     - 788 nets to route, not routed
     - not read
     - not read
   * - e5b (ECO)
     - e5 with Liberty limits only, hold margin 0.035 ns
     - ECO, first scratch round
     - -0.204 before
     - not read
     - -0.049 before
     - 0
     - 263 scratch router markers after 8 passes (254 Metal2 shorts), stopped
     - not read
     - not read
   * - e5c (ECO)
     - e5b with SRAM input delay-cell swaps and held wires over changed pins freed, eight threads
     - ECO, final.odb
     - -0.183 (fresh extraction)
     - -0.638
     - -0.008
     - 0
     - 0 whole-die markers, 1 antenna net, 730 nets routed, 45 min
     - not read
     - not read
   * - e6 (ECO)
     - second round on e5c's final.odb, flow of commit 9985a48
     - ECO, final.odb (signed in s7)
     - -0.128
     - -0.892
     - +0.016
     - 0
     - 0 whole-die markers, 0 antenna nets, 154 nets routed, 34 min
     - 92,864
     - 2,015,376
   * - e7 (ECO)
     - third round on e6's final.odb, setup margin 0.15 ns, four threads
     - ECO, final.odb
     - -0.141
     - not read
     - +0.016
     - 0
     - 0 whole-die markers, 0 antenna nets, 166 nets routed, 51 min
     - not read
     - not read
   * - e8 (ECO)
     - round on e6's final.odb, setup by sizing only, hold margins 0.045 ns (SRAM pins 0.06 ns), six threads
     - ECO, final.odb
     - -0.428
     - -1.706
     - +0.034
     - 0
     - 0 whole-die markers, 835 nets routed, 48 min
     - not read
     - not read
   * - s7
     - whole signoff run on e6 (eleven cores)
     - sign-off
     - -0.104
     - -0.625
     - -0.010
     - 0
     - routing clean, LVS clean, 0 antenna nets, IR 0.11%, DRC clean (density not checked); SIGNOFF FAIL: slack open, record (s5's figures in signoff.csv) and five stale pending rows (antenna, clocks, routing, LVS, DRC), which s7b passes for four
     - 92,864
     - 2,015,376
   * - e9 (ECO)
     - round on e6's final.odb, corner scaling of capacitance only, setup by sizing only (42 resized), hold to 0.015 ns (48 buffers), eight threads
     - ECO, final.odb
     - -0.419
     - not read
     - +0.014
     - 0
     - 0 whole-die markers, 457 nets routed, 43 min; grown cells moved up to 85 um by the legalizer
     - not read
     - not read
   * - e10 (ECO)
     - as e9 with room made beside grown and new cells (88 kept in place, 347 neighbours pushed)
     - ECO, final.odb
     - -0.257
     - not read
     - -0.018
     - 0
     - 0 whole-die markers, 1,816 nets routed, 50 min
     - not read
     - not read
   * - e11 (ECO)
     - as e10, with useful skew on five capture registers, cells on nets over 300 um not resized, hold to 0.03 ns (flow of commit 4fa7485)
     - ECO, final.odb
     - -0.011
     - -0.035
     - -0.001
     - 0
     - 0 whole-die markers, 2,605 nets routed, 56 min; one delay cell left flipped
     - not read
     - not read
   * - s8
     - whole signoff run with --record on e11 (eleven cores)
     - sign-off
     - -0.011
     - -0.035
     - -0.0007
     - 0
     - SIGNOFF FAIL: slack open; grid, routing (1 short), LVS (1 short), DRC (52 well and implant markers) and IR at the flipped delay cell; record row stale (removed); figures written to signoff.csv
     - not read
     - 2,017,400
   * - rb3 (revision B)
     - revision B's layout ECO on e6's final.odb, held nets over new pins freed
     - ECO, final.odb
     - -0.130 (e6's misses, +1.117 through the new cells)
     - not read
     - -0.007
     - 0
     - 0 markers; sign-off --only: frozen, placement, routing, antenna, LVS, equiv, clocks, electrical, size pass
     - 82 added, 20 removed
     - 2,016,900
   * - s9
     - sign-off checks --only slack, grid, routing, lvs, antenna, clocks, electrical, placement, structure on e13 (four cores)
     - sign-off, partial
     - +0.018
     - 0
     - +0.021
     - 0
     - slack, grid, routing, LVS, clocks, electrical pass; antenna 1 net (ratio 242.7); stale slack row (removed); DRC and IR not run
     - 93,037
     - 2,018,048
   * - e12 (ECO)
     - round on e11's final.odb, e11's settings, four threads
     - ECO, final.odb
     - -0.016
     - not read
     - +0.022
     - 0
     - 0 whole-die markers, 840 nets routed, 62 min; 7 hold buffers left flipped
     - not read
     - not read
   * - e13 (ECO)
     - round on e12's final.odb, flipped cells turned, setup margin 0.1 ns (18 resized, 2 useful-skew cells), eight threads
     - ECO, final.odb
     - +0.018
     - 0
     - +0.021
     - 0
     - 0 whole-die markers, 511 nets routed, 40 min; 1 antenna net left
     - 93,037
     - 2,018,048
   * - e14 (ECO)
     - round on e13's final.odb, antenna repair repeated (three passes), no timing repair, eight threads
     - ECO, final.odb
     - +0.018
     - 0
     - +0.021
     - 0
     - 0 whole-die markers, 0 antenna nets, 44 nets routed, 43 min
     - 93,044
     - 2,018,105
   * - s10
     - sign-off checks as s9 on e14 (ten cores)
     - sign-off, partial
     - +0.018
     - 0
     - +0.021
     - 0
     - placement, structure, antenna, grid, electrical, slack, clocks, routing, LVS pass; DRC, IR and function checks not run
     - 93,044
     - 2,018,105
   * - g5
     - m4's tree database, global route stage with Metal2 and Metal3 derated 0.65 and 0.50 (flow of commit b48c178 otherwise), four threads
     - global route, stopped
     - not read
     - not read
     - not read
     - not cleared after 74 extra iterations (52 min; m4: 10)
     - not routed
     - not read
     - not read
   * - s11
     - whole sign-off with ``--record`` on e14 (eleven cores, 2 h 6 min)
     - sign-off, whole
     - +0.018
     - 0
     - +0.021
     - 0
     - SIGNOFF PASS, 29 checks (DRC, LVS, routing, antennas clean; IR 0.105% VDD, 0.103% VSS); own checks: floorplan and clock tree targets fail (pending)
     - 93,044
     - 2,018,105
   * - rb4 (revision B)
     - revision B's layout ECO on e14's final.odb (flow of commit 4c702c1), four threads, 80 min
     - ECO, final.odb
     - +0.013 (+1.147 through the new cells)
     - 0
     - +0.021
     - 0
     - 0 markers, 442 nets routed; sign-off --only: frozen (76 added, 0 moved), placement, routing, antenna, LVS, equiv, slack, clocks, electrical, size, bench pass; goals open (offer latency, pending)
     - 79 added, 20 removed
     - 2,019,600
   * - s12 (revision B)
     - whole sign-off of revision B with ``--record`` on rb4 (six cores, 1 h 53 min)
     - sign-off, whole
     - +0.013
     - 0
     - +0.021
     - 0
     - SIGNOFF OPEN: 29 checks pass (DRC, LVS, routing, antennas clean; IR 0.105%), goals open on the locked offer latency (pending)
     - 79 added, 20 removed
     - 2,019,600
   * - s13
     - sign-off with ``--release`` on e14 (five cores)
     - sign-off, release
     - +0.018
     - 0
     - +0.021
     - 0
     - SIGNOFF PASS, 30 checks, record compared (20 items)
     - 93,044
     - 2,018,105
   * - m5
     - ``make route THREADS=8`` from an empty folder, clean clone of commit 4c702c1
     - global route, stopped by GRT-0116
     - -0.144 (repair on routed lengths)
     - not read
     - not read
     - 200 edges on the second global route (first: 0, 11.0 m of wire, m4 9.85 m)
     - not routed; context channel 60.6% after the tree
     - not read
     - 2,030,711 (tree stage)
   * - e15 (ECO)
     - make's first round (``eco1.odb``) on m4's route.odb, flow of commit b1932b6, eight threads, 66 min
     - ECO, eco1.odb
     - -0.145 (-0.205 before)
     - not read
     - -0.043 (-0.073 before)
     - 0
     - 0 whole-die markers, 4,872 nets routed, 0 other wires changed; 1 antenna net left
     - not read
     - not read
   * - g6
     - m5's tree database, global route stage with the repairs on routed lengths between ``global_route -start_incremental`` and ``-end_incremental`` (flow of commit 3c06019 otherwise), four threads
     - global route, stopped
     - -0.381 (repair on routed lengths)
     - not read
     - not read
     - not cleared after 60 incremental iterations (NDR taken off a clock net, a second round begun; 1 h 1 min)
     - not routed
     - not read
     - not read
   * - g7
     - as g6 with a whole second global route and region adjustments meant to give Metal2 more room in the corridors beside ``u_sa_lo``
     - global route, stopped
     - not read
     - not read
     - not read
     - first global route not cleared after 75 extra iterations; the region adjustment lowered Metal2's resource further (488,966 to 484,028), so it did not test the idea
     - not routed
     - not read
     - not read
   * - g8
     - m5's tree database, global route stage without slew, capacitance and fanout repair on routed lengths (flow of commit 3c06019 otherwise), four threads, 46 min
     - global route
     - -0.637 (TNS -31.5)
     - -31.5
     - -0.303 (worst of slow and fast)
     - 0 (second global route converged after 26 iterations, 11.14 m)
     - not routed
     - not read
     - not read
   * - g9
     - as g8 with slew, capacitance and fanout repair and without hold repair on routed lengths, four threads
     - global route, stopped
     - -0.144 (repair on routed lengths)
     - not read
     - not read
     - not cleared after 30 iterations of the second global route (stopped for cores)
     - not routed
     - not read
     - not read
   * - e15 (ECO, rounds 2 and 3)
     - make's second and third rounds on e15's eco1.odb (commit 3c06019), four threads, 2 h 24 min
     - ECO, final.odb
     - -0.065 (round 2: -0.221)
     - not read
     - +0.033 (round 2: +0.026)
     - 0
     - 0 whole-die markers, 829 and 912 nets routed, 0 other wires changed, 0 antenna nets
     - not read
     - not read

   * - p8
     - m5's grid database with partial blockages of 50% over the corridors beside ``u_sa_lo``, global placement to the global route stage of commit 9b1be55, four threads
     - tree stage, stopped by DPL-0036
     - not read
     - not read
     - not read
     - not routed
     - not routed; corridor bands 35.9% and 35.3% placed (m5 68.1% and 57.7%), 522 nets across ``u_sa_lo`` (m5 539)
     - not read
     - not read

   * - m6
     - route stage of commit 9b1be55 on g8's global route database (m5's tree database), ten threads, 2 h 49 min
     - detailed route, database not written (disk full)
     - not read
     - not read
     - not read
     - 0 (g8)
     - 133 router markers after pass 8 (91 spacing, 42 shorts; m4 64), 85 at the west end of ``u_sa_lo``; antenna round not run
     - not read
     - not read
   * - m8
     - RTL of commit 275783b (first beat admitted with room for 15 words, PREEMPTS by own port), flow of
       commit 9b1be55 to 14ec259 (unchanged since), ``make global-route`` from an empty folder in a clean
       clone at eight threads, 18:35 to 19:56
     - global route
     - -0.604
     - -3.688
     - -0.036
     - 0 (both global routes; 10.60 m of wire)
     - not routed at this row
     - 91,925
     - 2,040,808
   * - m8 route
     - route stage of commit 14ec259 on m8's global route database, twelve threads, 20:01 to 23:11
     - detailed route and antenna round, ``route.odb`` written
     - not read
     - not read
     - not read
     - 0
     - 49 router markers after pass 8 (Metal2: 37 spacing, 11 shorts in the report), 55 after the antenna
       round's route, 5 antenna nets
     - not read
     - not read
   * - s14
     - sign-off's timing checks (``--only slack,clocks,electrical,corners,parasitics``) on m8's route
       database, three cores, 21 minutes
     - detailed route, sign-off's extraction
     - -0.841
     - -13.76 (91 endpoints)
     - -0.049 (13 endpoints)
     - 0
     - not checked; electrical: 6 slew and 25 capacitance misses at slow
     - not read
     - not read
   * - e16 (ECO)
     - make's first ECO round (stage of commit 1c6226a) on m8's route database, twelve threads, 01:03 to
       04:48, stopped
     - ECO repairs and three scratch routing rounds; database not written
     - -0.841 before, -0.488 after repair (unrouted)
     - not read
     - -0.049 before, +0.031 after repair
     - 0
     - 8,684 nets routed again; 249 nets with markers (2,106 markers, 1,988 at the east end of
       ``u_sa_lo``) after the third scratch round
     - not read
     - not read
   * - e17 (ECO)
     - make's three rounds with long-net drivers over 0.8 ns free to be resized and the held nets marked
       as ground for the scratch global route, on m8's route database, twelve threads, from 04:48
     - first round, ``eco1.odb`` written 06:43; rounds 2 and 3 lost unread with the build folder
     - -0.055 after repair (unrouted), -1.647 after routing
     - not read
     - +0.031 after repair, -0.182 after routing
     - 0
     - 8,720 nets routed again; 0 markers on the whole die, 0 antenna nets
     - not read
     - not read
   * - m9
     - m8 again from an empty folder (RTL of commit 275783b, flow of commit 22214da, unchanged up to the
       route stage since 14ec259), ``make global-route`` at eight threads in a clean clone, 18:22 to 19:39
     - global route
     - -0.604
     - -3.691
     - -0.036
     - 0 (both global routes; 10.60 m of wire)
     - not routed at this row
     - not read
     - not read
   * - m9 route
     - route stage on m9's global route database, twelve threads, 19:39 to 22:17
     - detailed route and antenna round, ``route.odb`` written
     - -0.841 (ECO stage's and stage report's extraction)
     - -13.757
     - -0.049 at fast
     - 0
     - 48 router markers after pass 8, 55 after the antenna round's route (44 Metal2 spacing, 11 Metal2
       shorts), 5 antenna nets
     - 91,988 (stage report)
     - 2,041,151 without fill
   * - e18 (ECO)
     - make's rounds with the scratch global route derating no layer (commit fe7d5b2), on m9's route
       database, twelve threads; round 3 run again after the session's end had stopped it; rounds 4 and 5
       added to make (commits bf79254, 8d8479d)
     - round 1 ``eco1.odb`` 00:09, round 2 01:13, round 3 03:37, round 4 04:28, round 5 05:09
     - -0.841 before; after routing -0.141, -0.275, -0.036, -0.083, +0.005 (ECO stage's extraction)
     - -13.76 before, not read after
     - -0.049 before; after routing -0.094, -0.021, +0.009, +0.022, -0.002
     - 0
     - nets routed 8,723, 3,045, 2,993, 1,073, 404; whole-die markers 10, 2, 0, 0, 0; antenna nets left 0,
       0, 1, 1, 0
     - not read
     - not read
   * - s15
     - sign-off's timing checks (``--only slack,clocks,electrical,corners,parasitics``) on e18's round 5
       database, three cores, 05:14 to 05:33
     - detailed route, sign-off's extraction
     - +0.0046
     - 0
     - -0.0019 (1 endpoint)
     - 0
     - not checked; electrical: 10 capacitance misses at slow (up to 334.1 fF against 300)
     - not read
     - not read
   * - s16
     - whole sign-off (``signoff run -j 7``, without ``--record``) on e18's round 5 database, from m9's clone
       (``lock`` N/A there), 05:29 to 07:13
     - sign-off
     - +0.0046
     - 0
     - -0.0019 (1 endpoint)
     - 0
     - DRC, LVS, routing and antenna pass; 26 of 29 checks pass; fails slack, electrical (10 capacitance
       misses) and record (wire length)
     - not read
     - 2,050,800
   * - f1, f2, f3 (ECO)
     - the last step (``flow/eco_finish.tcl``) on e18's round 5 database, outside make: f1 with diodes
       beside gates as the only antenna remedy (four threads), f2 as committed at 1f355fa (six threads), f3
       the same step on f2's output (eight threads)
     - f1 stopped after its third pass; f2 ``out.odb`` 07:03; f3 08:06
     - f2 and f3: +0.005 after routing (ECO stage's extraction)
     - not read
     - f2: +0.035; f3: +0.034
     - 0
     - f1: 342 nets routed, then 11, 9 and 4 antenna nets left; f2: 342 and 11 nets routed, 0 antenna nets,
       0 whole-die markers, 3 drivers over 0.30 pF; f3: 92 and 85 nets routed, 1 antenna net, 1 whole-die
       short, 1 driver over 0.30 pF
     - not read
     - not read
   * - m10
     - m9 again from an empty folder on a new build machine (RTL of commit 275783b, flow of commit 9030673),
       ``make global-route`` at eight threads (15:33 to 16:54), route stage at twelve (16:54 to 19:58)
     - detailed route and antenna round, ``route.odb`` written, archived as ``checkpoints/mstx_route.tar.xz``
     - -0.604 at global route; -0.841 on the route database (ECO stage's extraction)
     - -3.691 at global route
     - -0.036 at global route; -0.049 on the route database
     - 0 (10,602,964 um of wire, as m9)
     - 48 router markers after pass 8, 55 after the antenna round's route (44 spacing, 11 shorts), 5 antenna
       nets, as m9
     - not read
     - not read
   * - e19 (ECO)
     - make's rounds on m10's route database (flow of commit 9030673), twelve threads
     - round 1 ``eco1.odb`` 22:20, archived as ``checkpoints/mstx_eco1.tar.xz``; round 2 stopped with the
       session
     - -0.841 before; -0.141 after routing (ECO stage's extraction), as e18
     - not read
     - -0.049 before; -0.094 after routing, as e18
     - 0
     - 8,723 nets routed again; 10 whole-die markers on 8 nets; 0 antenna nets
     - not read
     - not read

Records: ``express.rst`` (the express bound, from 47 to 29 cycles), ``synthesis.rst`` (cell counts by digit and unit, the size against the plan) and
``placement.rst`` (outline, placement timing, scan, floorplan check), ``floorplan.rst`` (runs fp0 to fp7, the context channel trials p6 and p7),
``clock_tree.rst`` (runs c1, c2, t1, the tree settings, the own trunk t0 to t8 and the gate copies k1 to k5),
``buffering.rst`` (runs b1 to b5), ``out_turns.rst`` (the output FIFO turns and their bench case),
``global_route.rst`` (runs g1 to g9, p8, m1, m2, m2k, m3, m4, m5, m8, the cause of m5's overflow and the macro-channel tracks), ``route.rst`` (runs r1, v2, x1, x2, r2, n1, r3, m1, m3, m3e, m3h, the ECO stage and its probes, h1 among them, and the ECO rounds e5 to e15 on m4, runs m6, m8, m9 and m10, rounds e16 and e17 on m8 and e18 on m9),
``signoff.rst`` (sign-off runs, whole and partial), ``revision_b.rst`` (revision B's patches, bench, ECO trial and runs
rb1 to rb4).

``signoff.csv`` is generated: ``signoff run --record`` (called by ``scripts/signoff.sh``, so by ``make
signoff``) writes each recorded run's main figures to it, a row per figure, named by the run's
configuration.
