Own checks and their failing inputs
===================================

Each check the project writes was run once on a bad input and failed, as listed here. The sign-off's own
checks are not tested here.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``tests/check_model.py`` (model against published vectors)
     - a copy of the fixtures with three values changed; a copy of the model with the GHASH reduction
       constant 0xE1 changed to 0xE3
     - ``23 passed, 3 failed`` and ``17 passed, 9 failed``, exit 1 both times
   * - ``scripts/check_floorplan.tcl``
     - a copy of the placed database with ``u_sa_hi`` flipped to MX; the global placement before
       legalization
     - pin edges not facing the channel and halo spacing, exit 1; ``FAIL no row, cell or grid shape in
       the notch (6 found)``
   * - ``flow/ci_checks.tcl`` (unconstrained endpoints, queries that match nothing, macros, supplies)
     - a copy of the functional SDC with ``key_ready`` misspelled
     - failed on the empty query and on the unconstrained endpoint
   * - ``scripts/run_models.sh`` (``make model``)
     - the preemption model with revision B counting whole frames, run on every ``make model`` and
       expected to fail
     - ``ok   preempt_revb_frame: error as expected`` (rumur reports a deadlock)
   * - ``model/lane.m``
     - a copy in which an abort forgets the in-flight count
     - ``invariant "an operation in the lane matches its queue entry" failed``

   * - ``scripts/check_floorplan.tcl``, clock leaves at the suspend decision (DR-14)
     - the tree's database, with a name pattern that missed the escaped bus brackets of the suspend nets
     - ``FAIL the suspend decision is found (0 cells)``, exit 1; with the pattern mended, 90 buffers
       within 50 um, largest 6 sinks
   * - ``scripts/check_floorplan.tcl``, channel density on a routed database
     - run r3's routed database with filler, in sign-off run s1
     - ``FAIL context channel cell density 100.0% under 60%``, exit 1: filler was counted as cells. Filler
       (``CORE SPACER``) is no longer counted; on the same database the check then reads 53.4% and passes
   * - ``scripts/check_channels.tcl`` (macro-channel tracks after global route)
     - run g4's database with the limit at 60% (``TRACK_LIMIT=0.60``)
     - ``channel track usage: 3 cuts over 60.0%``, exit 1
   * - ``scripts/xcheck.sh`` (four-state simulation after reset)
     - ``--selftest``: a copy of the RTL without the reset of ``ahb_hreadyout``
     - ``XCHECK ERROR 60.00 ns: ahb_hreadyout = x`` and ``XCHECK FAIL 155 errors``, exit 1
   * - ``scripts/check_topmetal2.py``
     - ``--selftest``: a GDS with one TopMetal2 box, at the top and one level down
     - ``TopMetal2 134/0: 1`` and ``check_topmetal2: FAIL, 1 shapes on TopMetal2``, exit 1
   * - ``scripts/check_lef_pins.py`` (hand-off LEF against the RTL ports)
     - a LEF with ``key_ready`` renamed, and one with ``irq`` turned into an input
     - ``in RTL, not in LEF: key_ready``, ``irq: LEF INPUT, RTL OUTPUT`` and ``check_lef_pins: FAIL``
   * - ``scripts/scan_flush.sh`` (scan shift through all nine chains, Verilator)
     - copies of the placed netlist made by ``scripts/scan_flush/break_chain.sh``: chain 3 with its first
       flop bypassed, chain 8 with a scan input tied to 0
     - ``3      core_clk      1854      1853  FAIL`` and ``8      fab_clk        203      none  FAIL``,
       ``scan flush: 8 passed, 1 failed``, exit 1
   * - ``flow/eco.tcl``, wire guard (``check_wires``: a kept net has the router's wire or none, a net to
       be routed again has none), run by ``scripts/probe_eco_guard.tcl`` on run r3's routed database
     - the wires of ``_000001_`` and ``_000008_`` taken off, an incremental global route, one
       antenna-repair iteration; case 1 with neither net touched, case 2 with both touched. Case 0, the
       database untouched, must pass. Run again with the wire census (commit 3ebf6b9 onwards)
     - ``probe case 0 passed``; ``probe case 1 stopped: eco: 2 kept nets with a changed wire (first:
       _000001_ _000008_)``; ``probe case 2 stopped: eco: 0 kept nets with a changed wire (first: ), 2
       nets to route again with a wire (first: _000001_ _000008_)``: the antenna repair drew wires from the
       global routes on the unrouted nets. ``probe: 2 of 2 bad inputs stopped the guard``
   * - ``flow/route.tcl``, free space beside the build folder (at least ``ROUTE_MIN_FREE_GB``, 5 by
       default), added after run m6 lost its database to a full disk
     - ``ROUTE_MIN_FREE_GB=10000`` on an empty build folder; then 5 as a control
     - ``route: 32.5 GB free beside /var/cache/mstx-build/dfcheck, less than 10000 GB``, stopped; with 5 it
       printed ``route: 32.5 GB free`` and went on to read the (missing) database

Weakness found while writing the four-state check: removing the reset of ``output_valid`` (the MAC
``valid`` flops) is not caught, because the FIFO clock gate is enabled during reset and the flop loads 0
on the first gated edge. The check cannot see a missing reset on any flop that is reloaded every cycle.

The SDC sets no transition limit on clock paths, so there is no clock-tree slew check of our own; the
clock-pin slew at typical (150 ps) is judged by the sign-off's clocks check.
   * - ``scripts/check_floorplan.tcl``, rules added with the new floorplan and the revised RTL
     - the placed database of the old floorplan and RTL (``build/mstx/placed.odb``)
     - ``FAIL u_sa_hi pins bottom and u_sa_lo pins top face a 202.4 um channel (plan 480)``, ``FAIL the
       lane's state and key registers lie in the SA channel (87 of 512 outside ...)``, ``FAIL key pins
       from y 1408.1 to 1472.2 um face the SA channel``, ``FAIL no clock gate behind another (251 gates,
       106 behind a gate ...)``, exit 1; the placed database of run m1 passes (253 gates, none behind a
       gate)
   * - ``scripts/check_channels.tcl``, with the corridor to the notch
     - floorplan fp0's global route; fp6's with ``TRACK_LIMIT=0.80``
     - ``FAIL corridor channel Metal4 worst cut  91.3%``; fails at the lower limit, exit 1 both
   * - ``scripts/check_clock_tree.tcl`` (mean insertion and register spread at slow)
     - ECO 5's final.odb with its SPEF (the tree before the revision)
     - ``FAIL core_clk 14841 registers, arrival 3.457 to 4.898 ns, mean 4.032 ns (limit 2.00), spread
       1.441 ns (limit 0.35)``, exit 1
   * - ``scripts/probe_eco_route.tcl`` (kept nets' wires unchanged through an ECO route)
     - one kept net's wire taken off after the router
     - ``probe: bad input seen (_000000_)``
   * - ``scripts/revb_sources.sh``
     - revision B's earlier patch that also named ``rtl/mstx_out_fifo.v``; a patch with a corrupted hunk
     - refused with exit 1 both times
   * - ``flow/eco_revb.tcl`` (ECO size)
     - the size limit set to 50 on run t1's database
     - ``89 instances added or moved, more than 50``, stage stopped
   * - ``scripts/port_arcs.py`` (``make port-arcs``, timing models against port budgets)
     - run m1's views with the MAC ready inputs' maximum delay raised from 3.8 to 4.0 ns; the key port's
       output delays removed
     - ``BREAKS slow mac4_p_ready ... slack -0.056`` and three ``MISMATCH`` lines, exit 1 both times
   * - ``scripts/rename_clone_nets.tcl`` (nets named like an instance)
     - run m3's placed database with net ``_00100_`` renamed to the instance name ``_42776_``
     - ``Error: rename_clone_nets.tcl, 18 nets named like an instance: _42776_``, no database written
   * - ``scripts/check_reset_bound.sh`` (assertion of ``core_rst_n`` through the clear arcs to every core
       reset pin and the fabric side's synchronizer, both modes, three corners)
     - run m8's tree stage database with ``RESET_BOUND_NS=1.0``; a copy with one scheduler
       flop's ``RESET_B`` disconnected; SPEF files holding one net
     - ``15130 over 1.00 ns``; ``15131 timed`` and ``FAIL func slow: no path from core_rst_n to
       u_sched.entry_data[849]$_DFF_PN0_/RESET_B``; ``3405 drivers on reset paths without parasitics``;
       ``6 of 6 sessions failed``, exit 1 each time. The same database passes (worst 3.832 ns at slow)
