Floorplan of the SA store and the cipher lane
============================================

Runs fp0 to fp7 are ``make place`` at four threads on one netlist (commit e44cfb2, GHASH_DIGIT 16), each
followed by a probe of its placed database: global route with the layer adjustments of the global route
stage (0.35, 0.30, 0.05, 0.15 on Metal2 to Metal5, 60 extra iterations), no repair, then
``estimate_parasitics -global_routing`` and setup at the slow corner with ideal clocks. fp0 is the
floorplan of commit e44cfb2, fp6 the one now in ``flow/macros.tcl``.

Cause
-----

In fp0 the 200 um SA channel holds only the pin-edge registers (round key, K0, K10 and the key
expansion's write register), and the lane's state register and rounds sit below ``u_sa_lo``. Every round
key bit therefore leaves the channel through its west mouth or the 100 um corridor to the notch, and the
round key nets measure 1,129 um on average and 2,398 um at worst. The busiest tile is the channel's west
mouth (tile 600, 1500: 92.2%), and Metal4 across the corridor is at 91.3%, over the 90% limit::

    FAIL corridor channel Metal4 worst cut  91.3% (y 1454 um, 190 of 208 tracks)

Fix
---

The SA pair now stands around a 480 um channel that holds the whole lane, 250 um west of the notch, so
that the stack reaches from the north edge to the notch corner. The placement stage holds the round key,
K0 and K10 flops at the read pins and the key expansion's write flops at the write pins as before, and the
state register and the round logic now sit between the two pin edges. The key pins on the notch's west
edge are level with the channel. What leaves the channel is the lane's traffic to the scheduler (west
end) and to the hash unit, the output unit and the key expansion (east end, down the 250 um corridor).

Candidates
----------

- fp1: 480 um channel, 100 um west of the notch
- fp2: 480 um channel, 200 um west of the notch
- fp3: fp1 with 40% partial placement blockages 100 um beyond each end of ``u_sa_lo``
- fp4: 480 um channel, 300 um west of the notch
- fp5: the pair side by side in the row under the notch (pins down, 120 um gap under the notch corner),
  the context store moved to the SA store's old place on the north edge, key pins at the foot of the
  notch's west edge
- fp6: 480 um channel, 250 um west of the notch (chosen)
- fp7: 440 um channel, 250 um west of the notch

Channel figures are ``scripts/check_channels.tcl`` with the corridor added (for fp5 the "SA" row is the
gap between the two macros). The tile figure is the busiest 100 um tile within 100 um of the SA macros,
the router's usage over capacity of one direction's layers (reserved tracks count as used, tiles under
macros left out). The key distance is from each round key flop to the state flop of the same bit. Lane
slack is the worst core-clock setup path ending in, or starting from, a lane register.

.. list-table::
   :header-rows: 1

   * - run
     - overflow (extra iterations)
     - worst channel cut
     - busiest SA tile
     - DOUT load worst / mean
     - round key nets mean / worst
     - key to state mean / worst
     - lane slack in / out
     - utilization
   * - fp0
     - 0 (11)
     - 91.3% corridor Metal4
     - 92.2%
     - 27.9 / 23.8 fF
     - 1,129 / 2,398 um
     - 300 / 568 um
     - -0.79 / -0.79 ns
     - 59.5%
   * - fp1
     - 0 (8)
     - 91.8% corridor Metal4
     - 94.0%
     - 27.8 / 23.7 fF
     - 701 / 1,908 um
     - 179 / 346 um
     - -0.93 / -0.72 ns
     - 59.4%
   * - fp2
     - 0 (9)
     - 88.2% corridor Metal4
     - 92.2%
     - 28.7 / 23.6 fF
     - 521 / 1,944 um
     - 210 / 461 um
     - -0.38 / -0.62 ns
     - 59.5%
   * - fp3
     - 0 (8)
     - 90.4% corridor Metal4
     - 91.9%
     - 27.2 / 23.6 fF
     - 662 / 2,030 um
     - 181 / 404 um
     - -1.10 / -0.54 ns
     - 59.4%
   * - fp4
     - 0 (6)
     - 79.2% corridor Metal4
     - 92.9%
     - 27.0 / 23.6 fF
     - 517 / 1,253 um
     - 242 / 669 um
     - -0.71 / -0.20 ns
     - 59.5%
   * - fp5
     - 0 (8)
     - 87.6% gap Metal4
     - 90.2%
     - 26.1 / 23.0 fF
     - 753 / 1,649 um
     - 270 / 1,105 um
     - -0.58 / -0.01 ns
     - 59.6%
   * - fp6
     - 0 (6)
     - 82.0% corridor Metal4
     - 92.6%
     - 27.1 / 23.6 fF
     - 486 / 1,058 um
     - 217 / 524 um
     - -0.80 / -0.14 ns
     - 59.4%
   * - fp7
     - 0 (9)
     - 77.2% corridor Metal4
     - 89.9%
     - 28.2 / 23.8 fF
     - 573 / 1,418 um
     - 199 / 454 um
     - -2.56 / -0.46 ns
     - 59.5%

Other figures of fp0 and fp6: global route wire length 8.03 m and 7.67 m; open gcells with a direction at
100% of capacity 552 and 622, at 90% or more 2,934 and 2,408; key write data nets 262 and 322 um on
average (706 and 900 um at worst); worst setup of the whole design on the same parasitics -1.100 and
-1.230 ns (an output unit counter in both). fp5 lost the hash unit's paths to its moved context store
(whole design -3.326 ns at ``icv_data[73]``), and fp7 the scheduler's handshake into the lane (-2.56 ns).

fp6's floorplan check (``make check-floorplan``) passes, with the lane's 512 state and key flops inside the
SA channel and the SA channel 67.8% full of cells. The same check fails on fp0 (exit 1)::

    FAIL u_sa_hi pins bottom and u_sa_lo pins top face a 202.4 um channel (plan 480)
    FAIL the lane's state and key registers lie in the SA channel (87 of 512 outside: ...)
    FAIL key pins from y 1408.1 to 1472.2 um face the SA channel (1460.8 to 1663.2 um)

Not done
--------

- No clock tree, global route stage with its repairs, detailed route or sign-off on the new floorplan, so
  the router's markers in tile (600, 1300) and the 219.6 fF SRAM output load of run s2 are not
  re-measured. At the probe every SRAM output drives 23 to 29 fF in every run, because the placement stage
  holds its flops at the pin; the loads of s2 came after detailed routing and the ECO stage.
- The probe's timing has no repair, and its worst paths are single weak drivers on long nets, which move
  by several tenths of a nanosecond from one placement to the next (the whole-design worst ranged from
  -0.94 to -2.17 ns over the 480 um runs).
- The busiest tiles moved from the west end of ``u_sa_lo`` to its east end rather than easing (92.2% to
  92.6%). The corridor's Metal4 is the closest channel figure to the limit (82.0%).
- fp5's grid reported ``PDN-0110`` (no Metal5 to TopMetal1 via) at the west edge of ``u_sa_lo``.

Pictures of fp6: ``floorplan/fp6_placed_lane.png`` (placed, lane registers and units coloured) and
``floorplan/fp6_congestion.png`` (global route usage of the probe, drawn from the router's gcell data, since
the congestion map of the GUI does not work without a display).

Context channel density, trials p6 and p7
-----------------------------------------

The plan keeps the context channel's cell density under 60%, so that revision B's cells land there
without moving others (``scripts/check_floorplan.tcl``, which counts standard-cell area over row area
between the two context macros; the 120 um channel keeps 40 um of rows between its halos). Run m4 failed
it at 64.1% on its route database. The same check on m4's earlier databases::

    stage                  m4 (cap 45%)   p6 (cap 35%)   p7 (cap 25%)
    global placement       44.5%          40.5%          36.0%
    legal placement        54.0%          50.3%          48.8%
    tree stage             62.1%          59.0%          57.5%
    global route           64.1%          not run        not run

Cause, from the cells inside the channel on m4's databases (area over the channel's rows): after global
placement 26 points are the context macros' pin-edge read registers (129 flops, held there by the flow)
and the rest logic that the placer drew in up to the partial blockage's cap of 45%; legal placement adds
the SRAM input buffers (142 cells, 6.5 points); the tree stage adds clock buffers (4.7 points), rebuilt
fanout trees (2.8) and hold buffers; the global route stage's repairs 2 more.

Trials p6 and p7 ran ``global_place``, ``scan_stitch``, ``place`` and ``cts`` at four threads on m4's
floorplan database with only the blockage's cap changed (flow of commit 9985a48 apart from that value).
The tree stage's report (``flow/report_stage.tcl``, placement parasitics)::

    p6   setup, slow   worst slack  -0.060 ns  TNS  -0.206 ns   hold, fast   0.033 ns   656 hold buffers
    p7   setup, slow   worst slack  -0.045 ns  TNS  -0.090 ns   hold, fast   0.038 ns   740 hold buffers

The flow's cap is now 25% (``flow/macros.tcl``). The placer keeps it loosely, since the fixed registers
count against it. With the 2 points that m4's global route stage added, p7 would end near 59.5%, within
the plan's 60% but with little room; no run from the changed floorplan has reached global route yet.
