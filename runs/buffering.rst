Buffering trials
================

At run m1's global route the worst setup paths ran through buffer chains that the flow had built itself.
The scheduler's op select (``u_sched.preemptable_taken_onehot[3]``, one bit of a one-hot select that
drives about 250 AND terms of the context multiplexer) reached its loads through seven buffers in a row,
five of them ``sg13g2_buf_1`` at 0.4 to 0.6 ns each::

     7    0.028    0.163    0.439    3.058 v u_sched.preemptable_taken_onehot[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     6    0.089    0.240    0.349    3.408 v place41495/X (sg13g2_buf_2)
     8    0.121    0.317    0.458    3.865 v place41489/X (sg13g2_buf_2)
     8    0.098    0.508    0.585    4.450 v place41483/X (sg13g2_buf_1)
     7    0.083    0.432    0.578    5.028 v place41482/X (sg13g2_buf_1)
     8    0.056    0.296    0.460    5.487 v place41481/X (sg13g2_buf_1)
     7    0.076    0.391    0.491    5.978 v place41480/X (sg13g2_buf_1)
     4    0.043    0.231    0.402    6.380 v place41478/X (sg13g2_buf_1)

The ``place*`` buffers are the fanout repair that timing-driven global placement keeps (m1: 14,413 buffers
in 2,414 nets). Each buffer drives seven loads and the next buffer, so a net of a few hundred loads becomes
a chain rather than a tree. The trials below start from m1's databases (RTL of commit 0448541, floorplan
fp6) at four threads, with the stage scripts of the flow except for the change named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement setup
     - utilization
     - hold buffers at the tree
     - global route setup (TNS)
     - global route hold, fast
     - routing demand
   * - m1
     - flow as committed
     - -0.294
     - 60.8%
     - 2,044
     - -0.738 (-11.5)
     - -0.171
     - 966,413 (36.2%)
   * - b1
     - fanout trees by gain before global placement
     - +0.024
     - 62.1%
     - 152
     - -0.406 (-4.5)
     - -0.458
     - 1,051,994 (39.4%)
   * - b2
     - global route adjustments 0.65 on Metal2 and 0.50 on Metal3
     - (m1)
     - (m1)
     - (m1)
     - stopped
     - stopped
     - stopped
   * - b4
     - b1 and a transition limit of 1.0 ns in the flow
     - +0.070
     - 61.4%
     - 1,358
     - -0.362 (-7.3)
     - -0.317
     - 976,304 (36.5%)
   * - b5
     - no buffers kept from global placement; own fanout trees of ``sg13g2_buf_4`` in groups of eight
     - -0.882
     - 64.1%
     - stopped
     - stopped
     - stopped
     - stopped

b1 runs ``repair_design -pre_placement -buffer_gain 4.0`` ahead of ``global_placement``. It buffered
5,536 nets with 12,484 buffers, and the placer's own repair then kept only 509 (``RSZ-0149`` warns that
the option is deprecated; it still ran). The select bit itself still reaches its far loads through chains
of up to ten ``sg13g2_buf_1`` (a walk of the net at b1's global route), so the gain buffering did not make
a tree of that net. Setup at global route improved by 0.33 ns and TNS by 7 ns, for 1.3 points of
utilization and 9% more routing demand (Metal2 60.6% of its global routing capacity against 57.2%).
Global route had no overflow. Hold at the fast corner was worse, on scan data pins between registers
whose clocks differ by up to 0.7 ns (core register arrivals 2.52 to 3.55 ns at global route against
2.57 to 3.27 in m1). The tree builder spread the registers of this placement further, and the tree stage
inserted 152 hold buffers against m1's 2,044, judged on placement parasitics of the clock nets.

After b1 the 32 endpoints under zero at global route fall into three groups: the output unit's turn
registers in all five ports (about 20, to -0.32 ns, about 40 logic levels from the front end's header
select; fixed in the RTL, see the record of the output FIFO turns), clock gate enables (five, to -0.41 ns,
a gate sees its clock up to 1.9 ns before the registers that launch its enable, and the enables are
driven by ``sg13g2_nand4_1`` and ``o21ai_1`` cells at slews of 0.9 to 2.1 ns), and a few scheduler and hash
unit paths.

b2 takes the adjustments that ``signoff help closing`` reports as halving detailed routing time on another
design. On this floorplan Metal2 then has 268,207 tracks of global routing capacity for 279,440 of demand
at m1, and the router was still in its twelfth extra congestion iteration after 17 minutes, so the run was
stopped. The flow keeps 0.35 and 0.30.

Chains of single-fanout ``rebuffer`` cells are the other kind of chain. m1's global route database holds
243 such cells, in chains of up to 27 ``sg13g2_buf_1`` on the path from the front end's header buffer to
FIFO 3's data input (the worst path of m1 at global route, -0.738 ns). In a probe on that database,
removing the 73 cells of chains of three or more made the worst slack worse, -0.482 to -0.599 ns with
placement parasitics, and a repair without buffering reached -0.576 ns: the chains stand on long wires,
and without them the wire is undriven. The probe was not carried further, and b1 builds no such chain on
that path.

b4 adds ``set_max_transition 1.0`` to the flow's constraints (not to the sign-off SDC), so that repair
buffers the nets that a NAND4 or O21AI, which the kit has in one strength only, drives across the logic.
At global route it has the best worst slack of the three and the least wire (1% over m1), hold at the
fast corner 0.14 ns better than b1, and a TNS 2.8 ns worse than b1's, all of it on the output unit's turn
registers, which the RTL change takes away. Its worst paths all start at the front end's header word
register and end at those turn registers.

b5 tried to replace the chains by trees built for the purpose: global placement kept none of its repair
buffers (``-keep_resize_below_overflow 0``), and after it every net of more than eight loads that is not a
clock got a tree of ``sg13g2_buf_4``, its loads halved along the longer side of their box, one buffer at
each group's centre (13,969 buffers on 1,844 nets). Placement setup came out at -0.882 ns (TNS -34.4 ns)
with 2.3 points more utilization than b4, because the trees take no account of which loads are
critical, so the run was stopped at the tree stage.

The flow now takes b4's two changes (``flow/global_place.tcl``, ``flow/timing.tcl``).

Files
-----

``buffering/`` holds the placement and global route reports of b1 and b4, copied from ``place.rpt``
and ``flow/report_stage.tcl`` (STAGE=global_route), and b4's worst setup paths at global route.
