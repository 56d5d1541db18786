Revision B
==========

Revision B adds the minimum-fragment rule to revision A as a patch to the suspend decision only
(``eco/revb/rtl.patch``), with the bench's changes as a second patch (``eco/revb/tb.patch``); ``make
revb-sources`` applies both to a copy in ``build/mstx_revb/src`` and fails on any reject. The records below
are of the patches at this commit on revision A's RTL of commit 0448541.

Synthesis
---------

The flow's synthesis of both revisions (``make synth`` on the copy):

.. list-table::
   :header-rows: 1

   * - ``mstx_sched_suspend``
     - before the hook
     - revision A
     - revision B
   * - cells
     - 6
     - 11
     - 89
   * - flops
     - 0
     - 0
     - 0

The sheet estimated about 80 gates and two flops. The rule is built without flops, so none has to join a
clock leaf or a scan chain. Whole-design counts of the two revisions differ by a few hundred cells more
than the module does, because ABC maps the rest of the flattened netlist a little differently each time.

Bench
-----

``signoff run signoff/mstx_revb.toml -D revb=build/m1_revb -D reva=build/m1 --only lock,design,bench`` on
the patched copy::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 81 s
    figures: ... bench_express_latency=1035 bench_express_latency_allowed=30

The twelfth run, ``+test=fragment``, holds the protocol models' counterexamples (M-1 and R2-3) and express
requests around 64 bytes out and left; ``express_latency_allowed`` counts from the cycle the rule allows
suspension and is within 32 in every run. Counted from the offer an express frame can wait 1,035 cycles
behind port 0's preemptable frame, whose first 384 bytes are held back before any leaves, which the rule
allows; the locked goal on express latency counts from the offer and stands in ``signoff/pending``.
``--only coverage,mutants`` on the same copy: lines 99.76%, branches 99.27%, mutants 100% (one of them in
the suspend decision, caught by ``test=keys``). The new checks were seen to fail on revision A's RTL: the
suspension check 25 times and the resume bar 13 times in ``test=fragment``.

Layout ECO
----------

``flow/eco_revb.tcl`` ran on the tree database of trial t1 (not routed): 20 cells of revision A's suspend
decision removed, 89 added at the centre of their boundary pins, none moved, 204 nets touched; with the
size limit set to 50 it stopped. ``signoff run signoff/mstx_revb.toml --only lock,design,frozen,equiv`` on
that trial passed (frozen 9 of 9, equiv 15,329 registers). The worst setup path through the new cells read
-1.004 ns at placement parasitics after resizing them (review R4-4). No routed revision A database of the
current RTL existed for the stage's routing part.

Registered gate
---------------

For R4-4 the gate is now registered: each port samples the rule one and two cycles back and whether its
bytes-out count was above zero one cycle back, 15 flops in all, and suspension is allowed when either sample
allows it. Registered without the hold, the gate loops as R4-1 describes (accept and abort every 5 cycles with
48 data bytes left, a gap in valid at byte 668 of frame 118); with the hold the accept and abort windows of
``runs/revb_bench.rst`` pass. On the combinational gate the loop did not form, because the scheduler drops
the choice made in the cycle after an accept. The specification's revision B section derives why a sample
one or two cycles old needs no more margin.

``signoff run signoff/mstx_revb.toml -D revb=build/m3_revb -D reva=build/m3 --only
lock,design,bench,coverage,mutants -j 2`` on the patched copy of commit 5a355e9 (run m3's sources)::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  mutants      2 of 2 items passed, 977 s
    figures: ... bench_express_latency=1036 bench_express_latency_allowed=29

Each accept and abort window still shows both outcomes (port 2: 19 express offers served within 32 cycles,
13 after the frame; port 0: 21 and 11), so the windows still reach the condition. The flow's synthesis
(``make revb-synth``, &nf mapper) gives the suspend decision 75 cells, 15 of them flops, and the whole design
60,025 cells against revision A's 59,947.

Clock leaves and scan chains
----------------------------

The registered gate adds 15 flops, three per port, and ``flow/eco_revb.tcl`` now builds them into revision
A's clock tree and scan chains. Each flop is created as the scan flop that the flow swaps in after synthesis
(``sg13g2_sdfrbpq_1``). Its clock, reset and scan enable pins stay open while the new cells are placed, so
the places follow the data nets alone. Before, the clock pins sat on ``core_clk`` ahead of the tree and
pulled the flops toward the clock port.

After placement each open pin joins the buffer tree that revision A grew from its boundary net:

- A clock pin takes a leaf, a net reached from ``core_clk`` through buffers only that drives register clock
  pins and no further buffer. The flop thus stays on the free branch and shares the leaf's insertion delay.
- Reset and scan enable pins take any net of the ``sched_rst_n`` and ``scan_en`` trees. Their roots drive
  buffers only, and 15 more loads there would break the fanout limit.
- A net takes a pin only while it has fewer than 8 sinks (the Liberty fanout, antenna diodes included).
  The nearest such net whose driver lies within 50 um of a new cell is taken, else the nearest one.

Each flop then goes into the chain that holds the nearest flop of revision A, beside that flop on the side
that adds the least wire. The chains are traced in the database and must match revision A's chain report.
The stage writes revision B's own report (``scan_chains.rpt`` in the revision B folder) and stops if the
chains of one clock end up more than 10% apart. A new link is a bare wire, and the flop after it is often
clocked later, so at placement parasitics 10 of the 15 links out of a new flop missed hold, by up to
0.129 ns. Every scan data pin at either end of a new flop that is short of the flow's 0.05 ns margin now
gets a delay cell (``sg13g2_dlygate4sd3_1``) in front of it, as the flow's hold repair gave revision A's
links.

The stage's timing of the new cells looked them up with one ``get_cells`` on a list of names, which misses
escaped names such as ``g_port\[0\]``, so the flops were left out. The names now go one at a time. The
worst setup path through the new cells is the same either way.

Run rb1
~~~~~~~

We tested the stage on a copy of run m3's final database, with its netlist, chain report and stamps, and
with revision B's netlist from ``make BUILD=build/y revb-synth``, which is identical to the one of
``build/m3_revb``. The run used a copy of the stage cut after the database that it writes before routing
(``eco_placed.odb``), because the ECO router is being reworked. It took 4 minutes at two threads::

    eco_revb: 75 cells of revision B created, 15 of them scan flops
    eco_revb: 45 pins of 15 flops joined to their trees (list in build/y_revb/eco_leaves.rpt)
    eco_revb: worst setup slack through the new cells 2.335 ns
    eco_revb: 12 delay cells on new scan links, worst hold slack of the links 0.051 ns
    eco_revb: 87 instances added, 20 removed, 0 moved before routing (list in build/y_revb/eco_cells.rpt)

The slacks below are at placement parasitics with propagated clocks, setup at slow and hold at fast. Both
columns come from the same estimate, on the copy of m3 and on the stage's database.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (m3)
     - revision B (rb1)
   * - cells of the suspend decision
     - 20
     - 87 (75 and 12 delay cells)
   * - instances added and moved
     - none
     - 87 and 0
   * - placed cells, cell area (um2)
     - 84,703, 1,882,667
     - 84,770, 1,884,341
   * - scan flops, all on chains
     - 15,330
     - 15,345
   * - chains 3 and 4
     - 1,891 and 1,891
     - 1,895 and 1,902
   * - core chains
     - 1,890 to 1,891
     - 1,890 to 1,902
   * - setup, hold through the new cells (ns)
     - no path
     - +2.335, +0.051
   * - design setup, hold WNS (ns)
     - -0.012, -0.073
     - -0.012, -0.073

The 15 clock pins went to six leaves of the free branch:

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks in revision A
     - new flops
     - sinks after
   * - ``clknet_leaf_56_core_clk_regs``
     - 3
     - 3
     - 6
   * - ``clknet_leaf_63_core_clk_regs``
     - 2
     - 5
     - 7
   * - ``clknet_leaf_67_core_clk_regs``
     - 5
     - 3
     - 8
   * - ``clknet_leaf_68_core_clk_regs``
     - 6
     - 2
     - 8
   * - ``clknet_leaf_69_core_clk_regs``
     - 4
     - 1
     - 5
   * - ``clknet_leaf_99_core_clk_regs``
     - 6
     - 1
     - 7

From each flop to the nearest pin of its net the distance is 62 um on average and 108 um at most for the
clock, 25 and 84 um for the reset and 57 and 110 um for the scan enable. The new cells spread from (504,
344) to (856, 881) um, and every chosen net's driver lies within 50 um of one of them. The latest clock
arrival at the new flops is 2.62 to 2.74 ns.

Checks on rb1:

- With the limit set to 10 in a copy of the stage, it stopped with ``87 instances added or moved before
  routing, more than 10``.
- ``scripts/scan_flush.sh`` on the netlist written from ``eco_placed.odb`` with revision B's chain report
  passed all nine chains. With revision A's report, chains 3 and 4 failed (1,891 reported, 1,895 and 1,902
  measured). Revision B's scan flush in the sign-off script must therefore read revision B's report, and it
  still reads revision A's.
- ``scripts/check_floorplan.tcl`` on ``eco_placed.odb`` found nine chains from port to port, core chains
  within 10% and every scan flop on a chain (15,345). Its rule that clock buffers within 50 um of the
  suspend decision drive at most 6 sinks failed (92 buffers, largest 8). The rule keeps room in revision A,
  and the stage fills leaves up to the fanout limit.

The touched nets were not routed, so neither the wires of the new links and leaves nor the hold of the links
after extraction were measured. We ran no sign-off check on rb1 (``frozen`` with its ``clock_tree`` item and
``equiv`` would be next), and no timing in the shift mode's SDC.

Runs rb2 and rb3: the layout ECO routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage now frees the kept wires over the pins of its new cells, as the closing ECO does, and takes
touched clock nets to the default rule. rb2 ran it on e6's routed database (revision A's best routed
database at the time, four threads) and stopped after its first scratch round (431 nets, 10 markers,
33 min) with ``invalid command name "NULL"``: the nets removed with revision A's cells were handed to the
router with the touched nets. They are now counted as touched but not routed. rb3 repeated the run::

    eco_revb: 20 cells of revision A removed, 10 nets left without pins removed
    eco_revb: 75 cells of revision B created, 15 of them scan flops
    eco_revb: 76 new, moved or resized cells, 190 kept nets over their pins routed again
    eco: scratch round 1 routed 421 nets, 12 nets with markers, 6 of them kept
    eco: scratch round 2 routed 12 nets, 0 nets with markers, 0 of them kept
    eco_revb: 82 instances added, 20 removed, 0 moved at the end
    eco_revb: 437 nets routed again, 0 other nets with a changed wire
    eco_revb: worst setup slack through the new cells 1.117 ns after routing

Sign-off on rb3 (``--only frozen,placement,routing,antenna,lvs,equiv,slack,clocks,electrical,size``, four
cores, with ``reva`` at e6 and ``revb`` at rb3): frozen, placement, routing, antenna, LVS, equivalence
against the patched RTL, clocks, electrical and size pass. Slack fails with e6's own misses (setup
-0.130 ns on 18 endpoints, hold -0.007 ns at fast on 5), none through the new cells. The bench, goals,
DRC and the remaining groups were not run on rb3, and its views were written but its timing models were
not.

Run rb4: the layout ECO on revision A's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rb4 ran the stage (``flow/eco_revb.tcl`` of commit 4c702c1, four threads, 80 minutes) on e14, the database
that passed revision A's whole sign-off run s11, with m3's patched sources and their synthesis::

    eco_revb: 20 cells of revision A removed, 10 nets left without pins removed
    eco_revb: 75 cells of revision B created, 15 of them scan flops
    eco: scratch round 1 routed 424 nets, 14 nets with markers, 7 of them kept
    eco: scratch round 2 routed 14 nets, 2 nets with markers, 1 of them kept
    eco: scratch round 3 routed 2 nets, 0 nets with markers, 0 of them kept
    eco_revb: 2 nets with new diodes routed again
    eco_revb: 79 instances added, 20 removed, 0 moved at the end (list in build/rb4/eco_cells.rpt)
    eco_revb: 442 nets routed again, 0 other nets with a changed wire
    eco_revb: worst setup slack through the new cells 1.147 ns after routing

Views, GDS and the three timing models (one corner a session, without the SDC's driving cells) were then
written from its database. Sign-off's checks on it (``signoff run signoff/mstx_revb.toml -D reva=build/e14
-D revb=build/rb4 --only frozen,placement,routing,antenna,lvs,equiv,slack,clocks,electrical,size,goals,bench``,
four cores)::

    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  placement    3 of 3 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  antenna      1 of 1 items passed, 411 s
    PASS  electrical   19 of 19 items passed, 490 s
    PASS  slack        42 of 42 items passed, 496 s
    PASS  frozen       9 of 9 items passed, 502 s
            note: clock_tree: frozen.except allows 15 changes
            note: placement: frozen.except allows 20 changes
    PASS  clocks       16 of 16 items passed, 911 s
    PASS  routing      6 of 6 items passed, 1206 s
    PASS  lvs          12 of 12 items passed, 1398 s
            fail bench_max_express_latency: 1036 (at most 32) [open: the locked goal counts revision B's express latency from the offer, ...]
    figures: ... bench_express_latency=1036 bench_express_latency_allowed=29 synth_cells=60091 ... setup_slack_ns=0.012934 hold_slack_ns=0.020856 eco_cells=76
    SIGNOFF PARTIAL mstx_revb (not signed off): 11 passed; open: goals; ...

Sign-off counts 76 cells added and 0 moved (its goal ``eco_cells`` at most 200) and 438 nets rerouted;
every frozen item (ports, clock tree, placement, pins, pin order, outline, TopMetal1, TopVia1) shows 0
changes outside the suspend decision. Setup is +0.013 ns at slow (revision A +0.018 ns) and hold +0.021 ns
at fast. The only open item is the locked goal on the express latency from the offer.

The project's own checks on rb4 (the same scripts as ``make signoff`` runs for revision B): scan shift
through every chain of its netlist, four-state simulation of the patched RTL, TopMetal2 and LEF pins pass;
the floorplan check fails the two rules that revision A fails (context channel 65.7%, three lane
registers), and the clock tree check its targets (mean 2.581 ns, spread 0.823 ns at slow).

Run s12: revision B's whole sign-off run on rb4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mstx_revb.toml -D reva=build/e14 -D revb=build/rb4 -j 6 --record`` (signoff 1.6d),
the whole configuration with DRC, 6,778 s beside revision A's release run::

    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  bench        16 of 16 items passed, 241 s
    PASS  grid         7 of 7 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 462 s
    PASS  slack        42 of 42 items passed, 760 s
    PASS  frozen       9 of 9 items passed, 769 s
    PASS  coverage     3 of 3 items passed, 1002 s
    PASS  lvs          12 of 12 items passed, 1722 s
    PASS  routing      6 of 6 items passed, 2737 s
    PASS  ir           2 of 2 items passed, 3147 s
    PASS  gatesim      24 of 24 items passed, 5236 s
    PASS  mutants      2 of 2 items passed, 5299 s
    PASS  drc          3 of 3 items passed, 6778 s
            fail bench_max_express_latency: 1036 (at most 32) [open: the locked goal counts revision B's express latency from the offer, ...]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mstx_revb (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

(Shortened; lock, design, placement, antenna, crossings, parasitics, electrical, corners, macros,
exceptions, constrained, clocks, sdc, power and rtl pass too.) Every check passes but the goals, which stay
open on the locked goal ``bench_max_express_latency`` (1,036 cycles from the offer, ``signoff/pending``);
the goal on ``bench_express_latency_allowed`` (29, at most 32) and ``eco_cells`` (76, at most 200) pass.
Setup +0.013 ns at slow, hold +0.021 ns at fast, static drop 0.105% on VDD and 0.103% on VSS. The run wrote
revision B's figures to ``runs/signoff.csv`` (rows ``mstx_revb``). Revision B is therefore not signed off:
SIGNOFF OPEN is not a pass, and its database comes from revision A's hand-run ECO rounds.

Open
----

R4-2 (a first op in rounds counts as started) follows the rule as specified and is not changed. R4-4 is
fixed in the RTL and routed on revision A's final database (rb4, +1.147 ns through the new cells, sign-off's
slack passing at +0.013 ns).
The check for a fragment shorter than 64 bytes and the dry-channel check of the MAC merge model were not
seen to fail.

Bench with the release check
----------------------------

Revision A's bench gained the release check and the stalled-header case of ``test=express`` (commit
aeceba4), and the output FIFO's requests were restructured (commit 2c8dde2). The bench patch then applied
with fuzz in three hunks of the testbench, and the REVB rows of the run list were rejected because the new
``release`` row stood where they attached. We rebased the patch on the current bench. Only its context
changed, and it adds the same lines as before: the fragment rule's constants follow the new
release constants, the lane watch stays right after the express-active check (now behind the MAC stall)
and the REVB rows follow the ``release`` row. The patch applies with no fuzz, offset or reject. The
patched generator writes the same ``fragment.hex`` and leaves ``express.hex`` and the other vector files
as revision A has them, because the new phase word is zero in every other case.

The release check and the new case are kept unchanged. Revision B changes only the suspend decision,
which can hold back an express frame's first operation or bar a resume but never moves a header release
earlier, so both bounds of the check still hold. The new case puts no express frame of the held frame's
port in the lane, because the frames that keep the queue manager busy are for an invalid SA and are
discarded.

``make revb-sources``, then ``signoff run signoff/mstx_revb.toml --only lock,design,bench,coverage,mutants
-j 3`` on the patched copy::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 522 s
            note: survivor 100 (control): .../rtl/mstx_out_fifo.v:676: u_out.g_port[0].u_ctrl.g_channel[0].available_open stuck at 1
    figures: ... bench_express_latency=1035 bench_express_latency_allowed=30

.. list-table::
   :header-rows: 1

   * - result
     - before the release check
     - with it
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - express_latency_allowed (cycles)
     - 30
     - 30
   * - lines, branches covered
     - 99.76%, 99.27%
     - 99.76%, 99.27%
   * - mutants caught, all and control
     - 100%
     - 30 of 30, 19 of 20
   * - first MAC beat after the fourth beat, preemptable and express (cycles)
     - not measured
     - 20 and 8

Mutant 28 (``header_read`` stuck at 1 in ``released_read``, port 1) is caught by ``test=express`` at the
held frame 1857, which shows its first beat with 2 of its beats taken, so the release check is seen to
fail on revision B as well. The survivor is the ``available_open`` mutant that the Output FIFO turns
record explains as equivalent. The suspension check judged 109 express first beats in ``test=fragment``, 10 in
``test=preempt`` and 4 in ``test=slowports``.
