Sign-off runs
=============

Run s16
-------

s16 is the whole ``signoff run signoff/mstx.toml -j 7`` (without ``--record``) on the same database as s15
(e18's round 5), from m9's clone, 05:29 to 07:13 beside the ECO trials. The clone lies outside the project's
usual place, so its ``lock`` check was N/A there (no limits to compare); the locked limits in that clone
equal the repository's. Its output is ``runs/signoff/s16.log``: 26 checks pass, among them DRC (the kit's
decks, 104 minutes; density not checked, the tool's note), LVS, routing, antenna, grid, macros, placement,
crossings, equiv, rtl, gatesim 22 of 22, bench 15 of 15, coverage, mutants, power (87.0 mW) and ir (0.125%
worst static drop). It fails slack and electrical with s15's figures (hold -0.0019 ns at one scan input,
ten capacitance misses), and ``record``: the wire length, 8.505 m, against the 7.806 m that the last
recorded run (s11, of the RTL before commit 275783b) wrote. Figures: cell area 2,050,800 um2, setup
+0.0046 ns, 95,275 timed endpoints.

Run s15
-------

s15 is ``signoff run signoff/mstx.toml -j 3 --only slack,clocks,electrical,corners,parasitics`` on run e18's
round 5 database (``final.odb`` written by make at commit a9304f0, where the last step found no antenna
net and wrote round 5's database unchanged), in m9's clone, 05:14 to 05:33. Its output is
``runs/signoff/s15.log``: setup +0.0046 ns at slow, hold -0.0019 ns at fast at one endpoint of 31,913 (the
scan input of ``u_ghash.slot1[85]``, from ``u_ghash.slot0[85]``, in both modes), and 10 drivers over the
0.30 pF limit at slow in both modes (worst ``u_aes.last_key[7]``'s output, 334.1 fF); parasitics, corners
and clocks pass. The round's own extraction had read +0.005 ns and -0.002 ns. The ten drivers are nine
``sg13g2_sdfrbpq_1`` outputs and one ``sg13g2_buf_1`` (``place33325``) that round 5's start had listed
too (12 electrical misses): its ``repair_design`` estimates wires from placement and does not see the
routed detours that took them over the limit.

Run s14
-------

s14 is ``signoff run signoff/mstx.toml -j 3 --only slack,clocks,electrical,corners,parasitics`` on run m8's
route database (``route.odb``, RTL of commit 275783b, before any ECO round), in a clean clone of commit
7a8d039 with ``files.odb`` pointing at that database, 04:08 to 04:29 beside ECO round e16. Its output is
``runs/signoff/s14.log`` (its log folder written as ``build/signoff/s14``)::

    PASS  parasitics   3 of 3 items passed, 514 s
    FAIL  electrical   11 of 19 items passed, 514 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst done_sa[0]$_DFF_PN0_/D 2.771 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 25 pins over; worst place42026/X 433.2 fF (at most 300)
    PASS  corners      12 of 12 items passed, 517 s
    FAIL  slack        39 of 42 items passed, 518 s
            fail setup/func/slow_1p08V_125C: -0.84104 ns (at least 0), ...length[0]$_DFF_PN0_/Q to
              u_out.g_port[4].u_ctrl.write_turn$_DFF_PN1_/D; 91 of 32058 endpoints miss, by 13.76 ns in all
            fail hold/func/fast_1p32V_m40C: -0.04922 ns (at least 0); 13 of 31913 endpoints miss
    PASS  clocks       16 of 16 items passed, 1244 s
    SIGNOFF FAIL mstx (not signed off): 3 passed; failed: slack, electrical; not run: ...

(Lines shortened; the shift mode fails the same items with the same figures.) The ECO stage's own
extraction of the same database (round e16) read -0.841 ns of setup and -0.049 ns of hold, equal to
sign-off's. The worst setup path runs through ``place32604``, an ``sg13g2_buf_1`` from placement's
repair that drives 0.29 pF at a slew of 1.83 ns (1.49 ns of delay); the second, -0.645 ns at the port 4
FIFO macro's data pin, through ``place31464`` (``sg13g2_buf_1``, 0.34 pF, 2.14 ns, 1.59 ns of delay).
Both slews lie within Liberty's 2.507 ns, so no electrical repair touches them. The electrical misses
(slew and capacitance over Liberty's limits) are of the kind the ECO rounds repair.

The project's own checks on the same database with s14's parasitics (``build/m8rt`` links the database and
the three SPEF files as a build folder's ``final.odb`` and ``views/mstx_CORNER.spef``):

- ``scripts/check_reset_bound.sh``: 15,132 reset pins timed in each of 6 sessions, none over 7.5 ns; worst
  3.800 ns in ``func`` at slow (typ 2.465, fast 1.707 ns), 3.224 ns in ``shift`` at slow; the fabric
  side's synchronizer at 1.456 ns (``func``) and 1.802 ns (``shift``) at slow. Passes.
- ``scripts/check_clock_tree.tcl``: ``core_clk`` 15,141 registers, mean insertion 2.460 ns (limit 2.00),
  spread 0.942 ns (limit 0.35), fails as on every earlier layout (``signoff/pending``); ``fab_clk`` 203
  registers, mean 1.302 ns, spread 0.081 ns.

Run s13
-------

s13 is ``signoff run signoff/mstx.toml -j 5 --release`` on the same database as s11 (e14), run beside
revision B's whole run s12, without ``--record``, so that its record check compares the figures that s11
wrote::

    PASS  slack        42 of 42 items passed, 816 s
    PASS  antenna      1 of 1 items passed, 827 s
    ...
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.01765 hold_slack_ns=0.020842 ...
    SIGNOFF PASS mstx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars nothing of revision A is open. This is no release of the project: revision B's
whole run s12 ends SIGNOFF OPEN on its locked goal, neither revision has passed from one clean
``make signoff``, and two of the project's own checks fail (``signoff/pending``).

Run s11
-------

s11 is a whole run with ``--record`` (``signoff run signoff/mstx.toml -j 11 --record``, signoff 1.6d) on
e14, run m4's route database after the ECO rounds e5c, e6 and e11 to e14 (RTL of commit 2c8dde2, flow of
commit 4c702c1), with ``build/mstx`` pointing at e14. It started at 22:01 and ended after 7,530 s, most of
it in DRC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 53 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  antenna      1 of 1 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  electrical   19 of 19 items passed, 699 s
    PASS  slack        42 of 42 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 869 s
            note: survivor 100 (control): rtl/mstx_out_fifo.v:676: u_out.g_port[0].u_ctrl.g_channel[0].available_open stuck at 1
    PASS  clocks       16 of 16 items passed, 1407 s
    PASS  power        4 of 4 items passed, 1609 s
    PASS  gatesim      22 of 22 items passed, 1820 s
    PASS  ir           2 of 2 items passed, 2047 s
    PASS  routing      6 of 6 items passed, 2440 s
    PASS  lvs          12 of 12 items passed, 2504 s
    PASS  drc          3 of 3 items passed, 7530 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=86.154 period_ns=7.5 setup_slack_ns=0.01765 hold_slack_ns=0.020842 timed_endpoints=95273 ...
    SIGNOFF PASS mstx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(Lines of the 29 checks shortened to the ones above; the others, design, size, structure, coverage,
macros, crossings, parasitics, corners, exceptions, constrained, sdc and rtl, pass as well.) The static
drop is 0.105% on VDD (1.26 mV) and 0.103% on VSS. Setup slack +0.018 ns at slow and hold +0.021 ns at
fast equal s10's.

This is revision A's first SIGNOFF PASS. It holds for the database e14, which came from ECO rounds run by
hand while the stage's settings changed (``signoff/pending``, ``eco_routing``), not from a ``make signoff``
in an empty build folder. The project's own checks on e14 (run by the same script beside it): scan shift
through every chain, four-state simulation, TopMetal2, LEF pins and channels pass; the floorplan check
fails on the context channel's density (65.7% against 60%) and three lane registers placed past the SA
macro ends, and the clock tree check on its targets (mean insertion 2.553 ns against 2.0, spread 0.822 ns
against 0.35), both listed in ``signoff/pending``.

Run s10
-------

s10 ran the same checks as s9 (ten cores) on e14, e13's database after one more ECO round that repeated the
antenna repair and repaired no timing (``runs/route.rst``), with the antenna row taken out of the pending
list::

    PASS  placement    3 of 3 items passed, 33 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 119 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed, 510 s
    PASS  clocks       16 of 16 items passed, 843 s
    PASS  routing      6 of 6 items passed, 1169 s
    PASS  lvs          12 of 12 items passed, 1197 s
    figures: ... cell_area_um2=2.0181e+06 wire_length_um=7.8064e+06 period_ns=7.5 setup_slack_ns=0.01765 hold_slack_ns=0.020842
    SIGNOFF PARTIAL mstx (not signed off): 9 passed

DRC, IR, power, the bench and the other function checks, and the record were not run on e14. A whole run
on it is what remains for revision A's sign-off on this database.

Run s9
------

s9 ran the timing and layout checks (``--only slack,grid,routing,lvs,antenna,clocks,electrical,placement,
structure``, four cores) on e13, the database after two more ECO rounds on e11 (e12 as e11, e13 with the
flipped cells turned and a 0.1 ns setup margin; ``runs/route.rst``). ``build/mstx`` pointed at e13, and the
pending list still held s7's slack row::

    PASS  placement    3 of 3 items passed, 32 s
    PASS  structure    7 of 7 items passed, 46 s
    FAIL  antenna      0 of 1 items passed, 122 s
            fail nets: 1 nets break an antenna rule: net44279 on Metal3 at hx_h[25]$_DFF_PN0_/D (ratio 242.70, at most 200.00)
    PASS  grid         7 of 7 items passed, 140 s
    PASS  electrical   19 of 19 items passed, 636 s
    FAIL  slack        42 of 43 items passed, 636 s
            fail pending/*: nothing fails under the pending row mstx:slack: remove the row
    PASS  clocks       16 of 16 items passed, 1076 s
    PASS  routing      6 of 6 items passed, 1233 s
    PASS  lvs          12 of 12 items passed, 1473 s
    figures: ... cell_area_um2=2.018e+06 wire_length_um=7.8058e+06 period_ns=7.5 setup_slack_ns=0.017767 hold_slack_ns=0.020829
Every setup, hold, recovery, removal and pulse-width item passes in both modes at all three corners; the
stage's own extraction read the same +0.018 ns and +0.021 ns on the same database. The slack
row is removed. The antenna net is one that e13 routed again after its diode: the stage's own check after
its single antenna repair named it, and the stage went on. It now repeats the repair up to three times
(run e14, on e13's database, was started for it). DRC, IR, the bench and the other function checks
were not run on e13.

Run s8
------

s8 is a whole ``signoff run`` with ``--record`` (eleven cores) on e11, run m4's route database after the
ECO rounds e5c, e6 and e11 (``runs/route.rst``; flow of commit 4fa7485, RTL of commit 2c8dde2). Its
summary lines::

    PASS  lock, design, size, bench, placement, structure, antenna, equiv, crossings, coverage, macros,
          electrical, parasitics, corners, constrained, exceptions, clocks, sdc, power, gatesim, mutants, rtl
    FAIL  grid         5 of 7 items passed, 128 s
    OPEN  slack        39 of 42 items passed, 486 s
    FAIL  routing      5 of 6 items passed, 1509 s
    FAIL  lvs          11 of 12 items passed, 1627 s

Slack, with the stage's own extraction now reading the same figures::

    fail setup/func/slow_1p08V_125C: -0.010902 ns, u_sched.pnw_pending_sa[1]$_DFF_PN0_/Q to _87074_/GATE;
         4 of 32062 endpoints miss, by 0.03546 ns in all
    fail hold/func/fast_1p32V_m40C: -0.000744 ns, u_ghash.slot0[47]$_DFF_PN0_/Q to hx_h[122]$_DFF_PN0_/SCD;
         1 of 31917 endpoints miss

Grid, routing and LVS fail on one cell, the clock delay cell that e11 put on ``u_ghash.product[7]``'s clock
(``skew_363552``), placed R0 in an MX row, so that its rail pins lie on the wrong rails::

    fail connected/VDD: 6 pins and shapes are cut off: skew_363552/VDD, Metal1 (1404.000um, 884.300um) ...
    fail shorts: 1 shorts: VDD to VSS on Metal1 at 1404.570 880.740 um
    fail shorts: 1 shorts: VDD [_42676_/VDD (1650.00, 190.89)] with VSS [_42676_/VSS (1650.00, 190.89)]

The room-making step of the ECO stage kept the orientation of a new cell that already stood on a row, and
then locked it, so the legalizer did not turn it. The step now gives every new cell its row's orientation,
the stage turns any cell found out of it (7 hold buffers of e12 and this cell in e13) and stops if
legalization leaves one.

Run s7
------

s7 is the first whole ``signoff run`` (every check, at eleven cores) on a database that went through the
ECO stage: run m4's route database after two ECO rounds, e5c and e6 (``runs/route.rst``, ECO rounds on m4;
RTL of commit 2c8dde2, e6's flow that of commit 9985a48), with views and GDS from ``flow/views.tcl`` and
``flow/stream_gds.sh`` (the views now carry one SPEF a corner, and each timing model reads its own). The
summary lines as the tool wrote them, before the decks ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        15 of 15 items passed, 51 s
    PASS  placement    3 of 3 items passed, 63 s
    PASS  structure    7 of 7 items passed, 88 s
    FAIL  antenna      1 of 2 items passed, 171 s
    PASS  crossings    7 of 7 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 299 s
    PASS  grid         7 of 7 items passed, 371 s
    PASS  macros       15 of 15 items passed, 531 s
    PASS  parasitics   3 of 3 items passed, 547 s
    PASS  electrical   19 of 19 items passed, 548 s
    PASS  corners      12 of 12 items passed, 555 s
    OPEN  slack        39 of 42 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 850 s
    PASS  exceptions   3 of 3 items passed, 1071 s
    PASS  constrained  19 of 19 items passed, 1071 s
    FAIL  clocks       16 of 17 items passed, 1072 s
    PASS  sdc          21 of 21 items passed, 1073 s
    PASS  power        4 of 4 items passed, 1162 s
    PASS  gatesim      22 of 22 items passed, 1558 s
    FAIL  routing      6 of 7 items passed, 1584 s
    PASS  ir           2 of 2 items passed, 1609 s
    FAIL  lvs          12 of 13 items passed, 1733 s
    PASS  rtl          6 of 6 items passed, 1957 s

antenna, clocks, routing and lvs failed only on their pending rows, which named misses that are gone: the
antenna check finds no net over the ratio, no register clock pin is over 150 ps at typical (the far-sink
split of the ECO stage), the routing check finds no short, spacing marker or open, and LVS matches. The rows
are removed, and run s7b repeats those four checks with the list as committed. IR: 0.11% worst static drop
on VDD (1.26 mV), 0.11% on VSS. Slack, from the tool's lines::

    fail setup/func/slow_1p08V_125C: -0.10398 ns, u_sched.express_taken_onehot[2]$_DFF_PN0_/Q to
         u_aes.op_hold$_DFF_PN0_/D; 15 of 32062 endpoints miss, by 0.6252 ns in all
    fail hold/func/fast_1p32V_m40C: -0.009665 ns, u_aes.round_iv[13]$_DFF_PN0_/Q to hx_iv[13]$_DFF_PN0_/D;
         7 of 31917 endpoints miss, by 0.01936 ns in all
    fail hold/shift/fast_1p32V_m40C: the same 7 endpoints

Hold at slow and typical and every recovery and removal check pass. The ECO stage read the same setup path
at -0.128 ns and the hold path at +0.023 ns: the data delays agree to the picosecond, and sign-off's capture
clock at ``hx_iv[13]`` arrives 48 ps later (1.333 against 1.284 ns) through ``clkfar_2161531``, which was not
traced further.

Against s6 (m4's route database before its antenna round, no ECO)::

    item                    s6                                  s7
    setup, slow             -0.239 ns, 22 endpoints, -1.90      -0.104 ns, 15 endpoints, -0.625
    hold, fast              -0.074 ns, 71 endpoints             -0.010 ns, 7 endpoints
    hold, typical           -0.012 ns, 5 endpoints              met
    clock pins over 150 ps  6 (worst 214.5 ps)                  0
    routing check           23 spacing, 7 shorts                clean
    LVS                     3 shorts                            clean
    antenna                 52 nets                             0
    grid, IR                not judged                          pass, 0.11%

The decks (6,446 s) and the end of the run::

    FAIL  drc          3 of 4 items passed, 6446 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       17 of 20 items passed, 0 s
    SIGNOFF FAIL mstx (not signed off): 23 passed; failed: routing, antenna, drc, lvs, clocks, record; open: slack; not applicable: frozen, rebuilt, levels, faults

DRC failed only on its pending row: the kit's decks and the extra rules find no marker (density was not
checked). The record check compares the run's figures with ``runs/signoff.csv``, which still holds s5's,
since s7 was started by hand without ``--record``; a pending row names it until a recorded run.

Run s7b (``--only antenna,clocks,routing,lvs``, six cores, on the same database with the stale rows taken
out of the pending list) passed all four: antenna 1 of 1, clocks 16 of 16, lvs 12 of 12, routing 6 of 6.

Run s6
------

s6 judges run m4's route database before its antenna round (``route_drt.odb``, RTL of commit 2c8dde2, flow of
commit 6befa39, ``runs/route.rst``), copied to ``final.odb`` without the ECO stage, with the views and GDS
of ``flow/views.tcl`` and ``flow/stream_gds.sh``. It ran at eleven cores with ``--only`` every check but drc
and mutants, for time: the decks take over two hours, and mutants judge the RTL, which is the one s5 ran
(30 of 30 there). The antenna round was still running beside it. The tool's summary lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  placement    3 of 3 items passed, 69 s
    PASS  bench        15 of 15 items passed, 72 s
    PASS  structure    7 of 7 items passed, 95 s
    FAIL  grid         6 of 7 items passed, 168 s
    OPEN  antenna      0 of 1 items passed, 217 s
    PASS  crossings    7 of 7 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  parasitics   3 of 3 items passed, 468 s
    FAIL  electrical   19 of 20 items passed, 469 s
    PASS  coverage     3 of 3 items passed, 485 s
    PASS  corners      12 of 12 items passed, 487 s
    OPEN  slack        37 of 42 items passed, 488 s
    PASS  macros       15 of 15 items passed, 491 s
    PASS  exceptions   3 of 3 items passed, 952 s
    PASS  constrained  19 of 19 items passed, 955 s
    OPEN  clocks       14 of 16 items passed, 958 s
    PASS  sdc          21 of 21 items passed, 973 s
    PASS  power        4 of 4 items passed, 1126 s
    ERROR ir           0 of 1 items passed, 1127 s
    PASS  gatesim      22 of 22 items passed, 1513 s
    PASS  rtl          6 of 6 items passed, 1864 s
    OPEN  lvs          11 of 12 items passed, 1908 s
    OPEN  routing      4 of 7 items passed, 2389 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL mstx (not signed off): 19 passed; failed: grid, ir, electrical; open: routing, antenna, lvs, slack, clocks; not applicable: frozen; not run: mutants, drc, rebuilt, levels, faults, record

The electrical check failed only on its pending row, which named misses that are gone; the grid and IR
failures are explained below.

Against s5 on m3:

.. list-table::
   :header-rows: 1

   * - item
     - s5 (m3, route database after its antenna round)
     - s6 (m4, before its antenna round)
   * - setup at slow
     - -0.922 ns, 280 endpoints, TNS -57.3 ns
     - -0.239 ns, 22 endpoints, TNS -1.90 ns
   * - hold at fast
     - -0.050 ns, 17 endpoints
     - -0.074 ns, 71 endpoints, TNS -1.58 ns
   * - hold at slow and typical
     - -0.081 ns at slow, 3 endpoints
     - met at slow, -0.012 ns at typical, 5 endpoints
   * - electrical at every corner
     - 38 slew and 7 capacitance misses
     - none
   * - clock pins over 150 ps at typical
     - 23, worst 251.0 ps
     - 6, worst 214.5 ps (``hk_sa[1]``)
   * - antenna nets
     - 5
     - 52 (before the round)
   * - LVS shorts
     - 1
     - 3, the router's (one of them with VDD)
   * - routing check
     - 1 spacing marker and 2 shorts on Metal2
     - 23 spacing markers and 7 shorts on Metal2, most at gate copies' clock roots and rebuilt tree nets

The remaining setup misses are an output FIFO controller's length count into its write turn (-0.239 ns),
clock gate enables from the scheduler's pending SA (to -0.168 ns) and one path from the express choice
into ``u_aes.op_hold`` (-0.153 ns). The hold misses at fast end mostly at the context store's data pins,
from the hash unit's product and H (-0.074 ns). The electrical check has nothing left under its pending row
and asks for the row to go, so it is removed.

The grid check's failure and the IR check's error are of this database, not of the layout: the route stage
joins the supply pins of late cells (``global_connect``) only before it writes ``route.odb``, and
``route_drt.odb`` is written before that, so 842 cells added at global route (hold buffers among them) have
their supply pins on no net (``307784 supply pins are on no net of their kind``; ``the current of hold63157
... cannot be counted``). s5, on a database after that step, passed both.

The project's own checks on the same folder: scan shift through every chain, the four-state simulation,
TopMetal2, the hand-off LEF pins and the macro channels pass. The floorplan check fails the context
channel's density (64.1% against 60%) and the three lane registers past the SA macro ends; its suspend-leaf
rule now passes (99 buffers, largest 6). The clock tree check reads 2.437 ns mean insertion and 0.896 ns
spread at slow.

Runs s4 and s5
--------------

Both judge run m3's route stage database (RTL of commit 2c8dde2, the flow of commit 3c18cf6 built from an
empty folder, ``runs/route.rst``), taken as ``final.odb`` without the ECO stage, with its views and GDS
written by the commands of ``make views`` and ``signoff run signoff/mstx.toml --record``. Revision B was not
built.

s4 (eight cores) stopped its netlist checks at once::

    ERROR rtl          0 of 1 items passed, 25 s
            error run: yosys exited with 1: .../layout/final.v:261709: ERROR: Cannot add cell
            `\clkgate_clone_0' because a signal with the same name was already created at .../final.v:77338.7-77338.22!

and its parasitics check found 475 nets without parasitics, all of them gate copies' outputs. The tree stage
had given each gate copy and its output net the same name, which Verilog does not allow. The stage now names
the net ``clkgate_clone_N_gclk``, and ``scripts/rename_clone_nets.tcl`` renamed the 493 nets of m3's route
database, which is otherwise unchanged. s4 was stopped after eleven minutes; s5 is the same run on the renamed
database at eleven cores.

s5 ran 8,238 s, most of it in the kit's decks, and ended in ``SIGNOFF OPEN``: every check that failed is on
the pending list. The tool's summary lines, in its order::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        15 of 15 items passed, 57 s
    PASS  placement    3 of 3 items passed, 76 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 160 s
    OPEN  antenna      0 of 1 items passed, 207 s
    PASS  crossings    7 of 7 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 419 s
    PASS  parasitics   3 of 3 items passed, 459 s
    OPEN  electrical   9 of 19 items passed, 473 s
    PASS  corners      12 of 12 items passed, 508 s
    OPEN  slack        35 of 42 items passed, 508 s
    PASS  macros       15 of 15 items passed, 527 s
    PASS  exceptions   3 of 3 items passed, 965 s
    OPEN  clocks       14 of 16 items passed, 968 s
    PASS  constrained  19 of 19 items passed, 969 s
    PASS  sdc          21 of 21 items passed, 979 s
    PASS  power        4 of 4 items passed, 1163 s
    PASS  gatesim      22 of 22 items passed, 1661 s
    PASS  ir           2 of 2 items passed, 1693 s
    PASS  mutants      2 of 2 items passed, 1783 s
    OPEN  lvs          11 of 12 items passed, 2100 s
    OPEN  routing      4 of 7 items passed, 2152 s
    PASS  rtl          6 of 6 items passed, 2212 s
    OPEN  drc          3 of 4 items passed, 8238 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.c
    SIGNOFF OPEN mstx (not signed off): 22 passed; open: routing

The misses by class:

- setup at slow: -0.922 ns on 280 endpoints (TNS -57.3 ns), from the scheduler's preemptable choice
  (``u_sched.preemptable_taken_onehot[1]``) into the lane's state. The choice reaches its loads through a
  tree of eight ``sg13g2_buf_1`` and ``_2`` (3.5 ns), and a ``sg13g2_buf_2`` then drives 392 fF at a slew of
  1.0 ns into a ``nor2_1`` (1.35 ns). The flow's own extraction read -0.456 ns on the same wires before the
  antenna round: sign-off takes the maximum RC as 1.12 times the rules' nominal capacitance, and the flow
  does not.
- hold: -0.081 ns at slow (3 endpoints) and -0.050 ns at fast (17 endpoints, TNS -0.25 ns), scan data pins
  of FIFO controller registers; s3 had -0.135 and -0.122 ns.
- electrical: 38 pins over the slew limit at slow, SRAM data and address pins of the FIFO macros (worst
  ``u_fifo2.u_mem/A_DIN[29]`` 0.975 ns against 0.595 ns), 4 of them at typical; 7 over the capacitance limit
  at slow (worst ``place38822/X`` 381.5 fF, ``u_aes.first_key[14]`` 359.4 fF against 300 fF).
- clocks: 23 register clock pins over 150 ps at typical, worst 251.0 ps at ``u_sched.g_stream[5].last0``,
  behind gate copies, whose single strength drives its sinks directly.
- antenna: 5 nets over the ratio, each at a gate copy's GATE or SCE pin (worst 329.0 against 200).
- routing and LVS: 1 spacing marker and 2 shorts on Metal2 (a gate copy's clock root
  ``clknet_0_clkgate_clone_33`` against ``u_sched.entry_data[481]`` at x 325, y 1,657 um, and
  ``clknet_0__42515_`` against ``net33149`` at x 156, y 1,390 um); LVS finds the same short.
- drc: one M2.b marker (Metal2 space or notch) at x 156.42, y 1,389.96 um, the routing check's spacing
  marker; the other decks are clean (density not checked, the tool's note). s3 had 59.

Recovery and removal, the constrained scan ports, equivalence, crossings, structure, parasitics and the
bench pass.

The project's own checks on the same folder: scan shift through every chain of the final netlist, the
four-state simulation, TopMetal2, the hand-off LEF pins and the macro channels pass. The floorplan check
fails one rule, ``clock buffers within 50 um of the suspend decision drive at most 6 sinks (86 buffers,
largest 7)``, and the clock tree check reads a mean insertion of 2.401 ns and a spread of 0.783 ns at slow
(limits 2.00 and 0.35).

Run s3
------

``signoff run signoff/mstx.toml -j 8 --record`` on run m1's route stage database, taken as ``final.odb``
without the ECO stage, which could not route on it (``route.rst``), with the views and GDS written by
``make views`` at eight threads (4.5 minutes). The sources are those of commit 0448541; the flow is that of
run m1 with the ECO fixes of commits d56a0a6 to 8cf44da, in a work tree of its own. So s3 judges a layout
that had no repair after detailed route, and it is not ``make signoff`` from an empty folder. Revision B
was not built, since its layout ECO needs the same routing. The run ended in ``SIGNOFF OPEN``: every check
that failed is on the pending list.

The tool's summary lines, in its order::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  bench        15 of 15 items passed, 61 s
    OPEN  antenna      0 of 1 items passed, 170 s
    PASS  crossings    7 of 7 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  grid         7 of 7 items passed, 265 s
    PASS  placement    3 of 3 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  parasitics   3 of 3 items passed, 413 s
    OPEN  electrical   9 of 19 items passed, 415 s
    PASS  corners      12 of 12 items passed, 439 s
    OPEN  slack        35 of 42 items passed, 439 s
    PASS  macros       15 of 15 items passed, 439 s
    PASS  exceptions   3 of 3 items passed, 793 s
    PASS  constrained  19 of 19 items passed, 794 s
    OPEN  clocks       14 of 16 items passed, 796 s
    PASS  sdc          21 of 21 items passed, 803 s
    PASS  power        4 of 4 items passed, 1045 s
    OPEN  lvs          11 of 12 items passed, 1735 s
    PASS  ir           2 of 2 items passed, 2004 s
    OPEN  routing      4 of 9 items passed, 2184 s
    PASS  gatesim      22 of 22 items passed, 2195 s
    PASS  mutants      2 of 2 items passed, 2286 s
    PASS  rtl          6 of 6 items passed, 2481 s
    OPEN  drc          3 of 5 items passed, 7558 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mstx (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record


The misses by class:

- setup at slow: -2.214 ns on 654 endpoints (TNS -219.7 ns). The worst paths run from the scheduler's
  choice ``u_sched.preemptable_taken_onehot[3]`` through its buffer chain and a ``sg13g2_nand4_1`` that
  drives the lane's inputs into the lane's state and IV registers. The flow's own extraction of the
  database before the antenna round read -1.572 ns (TNS -48.0 ns); the difference was not traced.
  Recovery at slow passes with 1.643 ns (worst path of the asynchronous group), removal in shift at fast
  with 0.092 ns.
- hold: -0.135 ns at slow (13 endpoints, the key expansion's S-box input register to the SA store's data
  pin), -0.122 ns at fast (106 endpoints, scan data pins in the lane).
- electrical: 79 pins over the slew limit at slow (worst 4.325 ns, the same ``nand4_1`` net), 26 over the
  capacitance limit (worst an input buffer, 376.2 fF against 300), one SRAM data pin at typical.
- clocks: 7 clock pins over 150 ps at typical (worst 229.8 ps, ``ct_data[4]``).
- routing: 89 spacing markers on Metal2 and 6 on Metal3, 47 shorts (46 on Metal2, mostly against the
  fabric clock's delay nets and gated clock roots in the scheduler's area), 20 shorts in its own count.
- LVS: 18 shorts, the router's shorts above.
- antenna: one net on Metal4 at a ratio of 202.8 against 200 (``net31561``).
- DRC: 53 markers of M2.b and 6 of M3.b (spacing or notch); the first ones listed lie at x 74 to 137 um,
  y 1,079 to 1,098 um, in the scheduler's area west of the SA store where the routing check's markers
  are. Density was not checked. The run took 7,558 s, most of it in DRC.

The pending rows of s2 (the RTL before the last revision) are replaced by s3's. Equivalence, gate-level
simulation, crossings, the grid, IR drop and the constrained scan ports pass.

Run s2
------

The first ``make signoff`` run to its end (``make BUILD=build/mstx THREADS=4 signoff``, started at 01:00
by a script that waited for ECO 5): ``make`` found every stage up to the route stage current by its
content stamps and reused the kept build folder's databases (run v2's global route, run r3's route), took
ECO 5's ``final.odb``, wrote the hand-off views and GDS (3 minutes), and ran ``scripts/signoff.sh``:
``signoff run signoff/mstx.toml -j 14 --record`` in both modes, then the project's own checks. So it is
``make signoff`` on a kept build folder, not on a clean checkout; the stages it reused were built by the
same committed scripts.

The tool's summary lines, in its order::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  structure    7 of 7 items passed, 84 s
    FAIL  antenna      0 of 1 items passed, 180 s
    PASS  placement    3 of 3 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  crossings    7 of 7 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  mutants      2 of 2 items passed, 366 s
    PASS  macros       15 of 15 items passed, 417 s
    PASS  parasitics   3 of 3 items passed, 620 s
    OPEN  electrical   1 of 19 items passed, 620 s
    PASS  corners      12 of 12 items passed, 626 s
    OPEN  slack        30 of 42 items passed, 626 s
    PASS  gatesim      22 of 22 items passed, 795 s
    PASS  exceptions   3 of 3 items passed, 946 s
    OPEN  clocks       14 of 16 items passed, 946 s
    OPEN  constrained  17 of 19 items passed, 946 s
    PASS  sdc          21 of 21 items passed, 947 s
    PASS  power        4 of 4 items passed, 948 s
    PASS  ir           2 of 2 items passed, 1128 s
    PASS  rtl          6 of 6 items passed, 1310 s
    OPEN  lvs          11 of 12 items passed, 1521 s
    OPEN  routing      4 of 12 items passed, 1635 s
    OPEN  drc          3 of 6 items passed, 6925 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mstx (not signed off): 21 passed; failed: antenna; open: routing, drc, lvs, slack, clocks, electrical, constrained; not applicable: frozen, rebuilt, levels, faults, record

OPEN marks a miss that stands in ``signoff/pending`` (the run is named ``mstx``, so the rows apply);
FAIL a miss without a row. The rows were brought to s2's figures after the run, and ``mstx:antenna`` was
added.

Misses, with the tool's figures, against s1 (route stage's database, no ECO stage):

- antenna: 4 nets over the ratio of 200 on Metal3 (worst 324.5 on ``_006569_`` at ``place34110/A``);
  s1 had none. ECO 5's one antenna round left them (its own check: 4 nets).
- slack: setup -1.778 ns at slow in ``func`` (1,708 of 30,970 endpoints, -669.3 ns in all; s1: -2.561 ns,
  917 endpoints, -244.7 ns), worst from ``ct_stream[0]`` to a clock gate's enable (``_101880_/GATE``);
  recovery -0.401 ns (142 endpoints; s1 -1.076 ns); hold -0.104 ns at fast (41 endpoints; s1 -0.243 ns,
  416), -0.049 ns at typical (1), worst from ``u_ghash.side_h[40]`` to an SRAM data input; output hold
  -0.041 ns at fast on 32 ports; removal -0.084 ns in ``shift`` from ``core_rst_n``; hold in ``shift`` at
  slow -0.017 ns (2 endpoints, from ``scan_in_2``).
- electrical: slew at slow 95 pins (worst 3.976 ns; s1 254 pins, 7.678 ns); capacitance at slow 109
  pins (worst 466.1 fF on ``place38099/X``; SRAM data outputs over their 64 fF pin limit, worst 219.6 fF
  on ``u_sa_hi.u_mem/A_DOUT[25]``); SRAM address and enable pins over their slew limits at typical (9
  pins, worst 0.613 ns against 0.476) and fast (7 pins); ``clkbuf_0__050271_`` with a fanout of 32.
- clocks: 6 clock pins over 150 ps at typical, worst 206.5 ps at ``pfrag_left[45]`` (s1: 5, 217.5 ps).
- constrained: the scan ports have no delay in ``func``, as in s1 (the locked limits give them no budget).
- routing: 259 rule markers of the router check (spacing: 35 on Metal2, 2 on Metal3, 13 on Metal4;
  shorts: 57 on Metal2, 61 on Metal3, 52 on Metal4, 39 on Metal5), 152 of them in the 100 um tile at
  x 600, y 1,300 um, where the router left 274 of its 474 markers; and 104 shorts. The west-edge corner
  of s1 has 18 (tile x 300, y 1,200).
- lvs: 21 shorts (s1: 32), among them VDD with signal nets; the SRAMs are black boxes.
- drc (the kit's decks with the extra rules, 115 minutes): M2.b 22, M3.b 2, M4.b 11 (s1: M2.a 4, M2.b 65,
  M3.b 10), the named ones at x 399 to 404 um and x 619 to 624 um, y 1,215 to 1,346 um, where the router
  left markers, and one at (403.5, 619.7) um. Density was not checked (the tool's note).

The recorded figures (``signoff.csv``, rows named ``mstx``) include setup slack -1.778 ns, hold slack
-0.104 ns, cell area 1,865,350 um2, wire length 7.513 m and power 79.7 mW.

The project's own checks, run by ``scripts/signoff.sh`` after it: all six passed (scan shift through
every chain of the final netlist; four-state simulation; floorplan, utilization and clock leaves, with
the context channel at 53.5% and the SA channel at 88.6%; macro-channel tracks; no TopMetal2 shape;
hand-off LEF pins). The script printed ``own checks: 6 passed, 0 failed; signoff: open`` and ``make``
ended with status 2, as the verdict was not PASS; it named every verdict other than PASS "open", and now
prints the tool's own word (FAIL here).

Passes worth noting: ``ir`` (static, ideal supplies at the TopMetal1 pins), gatesim 22 of 22, equiv and
rtl 6 of 6 each on ECO 5's netlist, crossings 7 of 7, bench 15 of 15, coverage, and mutants (the one
survivor listed in the README).

Run s1
------

The first whole ``signoff run`` in both modes (``func``, ``shift``) on a routed layout: run r3's route
stage database (1,058 router markers, no ECO stage), with hand-off views and GDS written by the commands
of ``make views`` into a scratch build folder, and the project's configuration copied with its
``[files]`` pointed there (so the run is named ``mstx_r3``). Started by ``scripts/signoff.sh`` with
``CONFIG``, ``OUT`` and eleven cores beside the ECO stage at six threads; ``--record`` wrote its figures to
``signoff.csv``. It is not ``make signoff``: that needs the ECO stage's ``final.odb``.

The tool's summary lines (signoff 1.6d), in its order::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   1 of 19 items passed
    PASS  corners      12 of 12 items passed
    FAIL  slack        27 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       14 of 16 items passed
    FAIL  constrained  17 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  lvs          11 of 12 items passed
    FAIL  routing      4 of 11 items passed
    FAIL  drc          3 of 6 items passed, 6359 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mstx_r3 (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical, constrained; not applicable: frozen, rebuilt, levels, faults, record

The verdict is FAIL rather than OPEN because the run's name is ``mstx_r3`` (its configuration's file
name), so the rows of ``signoff/pending``, which name ``mstx``, did not apply to it; ``constrained`` fails
on the scan ports for the same reason.

Misses, with the tool's figures:

- slack: setup -2.561 ns at slow in ``func`` (917 of 30,970 endpoints, -244.7 ns in all), worst
  ``u_aes.round_key[37]`` to ``u_aes.state[37]``; recovery -1.076 ns at slow (121 endpoints) from the
  reset synchronizer; hold -0.243 ns at fast (416 endpoints), -0.217 ns at slow (39), -0.221 ns at typical
  (121), on scan inputs such as ``kw_data[77]``'s; output hold -0.051 ns at fast on 35 ports; removal
  -0.099 ns at fast and, in ``shift``, -0.071 ns from ``core_rst_n``.
- electrical: 254 pins over the slew limit at slow (worst 7.678 ns on ``_083258_/A``, limit 2.507 ns),
  150 over the capacitance limit (worst 1,059 fF on ``u_aes.round_key[37]``'s output, limit 300 fF),
  and ``clkbuf_0__050271_`` with a fanout of 32 (limit 8), in both modes.
- clocks: 5 clock pins over 150 ps at typical, worst 217.5 ps at ``pfrag_left[45]``; the registers on
  port paths are within the window (the clock gates at ports noted at global route did not fail it).
- constrained: the scan ports have no delay in ``func`` (the locked limits give them no budget; in
  ``signoff/pending``).
- routing: signoff's router check finds 114 spacing and 103 short markers on Metal2, 8 and 8 on Metal3,
  2 shorts on Metal4 and 4 on Metal5 (239 in all against the router's 1,058; the tool notes that nets
  with a non-default rule are held to the LEF's spacing, not the rule's), 206 of them in the three
  100 um tiles at the west edge (x 100 to 200 um, y 1,200 to 1,500 um); and 49 shorts, the five that the
  summary names at x 140 to 147 um, y 1,361 to 1,405 um.
- drc (the kit's decks with the extra rules, 106 minutes beside the ECO stage): M2.a 4, M2.b 65 and
  M3.b 10 markers, all named ones at x 129 to 157 um, y 1,253 to 1,423 um, the router's west-edge corner.
  The NW.b and pSD.b markers of the unrouted probe are gone, as filler closes those gaps. Density was not
  checked (the tool's note).
- lvs: 32 shorts, among them VDD and VSS with clock nets (``clknet_0__050299_``,
  ``clknet_1_1_0__050150_``); the SRAMs are black boxes.

Passes worth noting: ``ir`` 0.12% worst static drop on VDD and on VSS; gatesim 22 of 22 and equiv and rtl
6 of 6 each on the routed netlist; crossings 7 of 7; one mutant survives (``mstx_out_fifo.v`` line 305,
the ICV closing port 1's preemptable frame, listed in the README) within the mutant bar.

The recorded figures (``signoff.csv``, written by ``signoff run --record``; rows named ``mstx_r3``)
include setup slack -2.561 ns, hold slack -0.243 ns, cell area 1,854,870 um2, wire length 7.503 m and
power 79.6 mW.

The project's own checks, run by ``scripts/signoff.sh`` after it on the same folder: scan shift through
every chain of the routed netlist, the four-state simulation, macro-channel tracks, TopMetal2 and the
hand-off LEF pins passed; the floorplan check failed on the context channel's density (100.0%), because it
counted filler. With filler left out (``runs/checks.rst``) it reads 53.4% on the same database and passes;
the SA channel reads 88.5% and the FIFO channel 63.1% (not bounded).
