# Caura-MSTX

Caura-MSTX is the MACsec egress engine with frame preemption of an automotive zonal switch. It takes
frames from the queue manager, encrypts and authenticates them with GCM-AES-128 (SecTAG with SCI, 16-byte
ICV) and hands them to the MAC merge sublayers of one 1000BASE-T1 backbone port and four 100BASE-T1 ports,
each with an express and a preemptable channel. Express blocks take the cipher lane first; a preemptable
frame is suspended at a block boundary and resumed later. The block is one flat level, `mstx`, in IHP
SG13G2 at 7.5 ns, with nine SRAM macros, an AHB-Lite register port on a second clock and full scan.

![placed layout](runs/placement/placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) records the
review of the plan. Run records are in [runs/](runs/); `runs/checks.rst` lists the project's own checks and
how each was seen to fail.

## Status

The RTL is frozen at commit 8fbdd03: from here on an RTL change needs a reason from a report, a review
finding or a failing test. Measured outline at freeze: die bounding box 2,339.52 x 1,799.28 um
(4,209,452 um2), L-shaped die 3,621,332 um2; core bounding box 2,308.80 x 1,769.04 um (4,084,360 um2),
L-shaped core 3,496,240 um2.

Figures below come from that RTL: clock tree run c2 and global route run g4 (`runs/clock_tree.rst`,
`runs/global_route.rst`), detailed route runs r1 and v2 (`runs/route.rst`), and `signoff run` on the
sources (design, bench, coverage, mutants) and on the global-route netlist of run g4 (crossings,
structure, equiv, rtl, gatesim, size). Runs c2, g4 and r1 used the flow of commit 6ec62ae; run v2 the flow
of commit 5ef951f, which puts the mirrored SRAMs on the track grid (global route: setup -0.735 ns, hold
-0.666 ns at fast, no overflow, worst channel cut 77.0%, no SRAM pin off the routing grid).

Nothing is signed off: only a whole `signoff` run that ends in SIGNOFF PASS counts, and none has been made.
There is no routed database yet, so no GDS from the router, hand-off view or whole sign-off run. The
detailed route of run v2 ran for 5.3 hours at eight threads, reached 430 router markers after pass 12,
falling by about 5% a pass, and was stopped in pass 13 as not converging; nine in ten markers are on
Metal2. Its count follows run r1's, so the SRAM pin fix did not shorten the route. Two trials aimed at
Metal2 did not pass global route: one site of padding beside every cell (run x1) lengthened the wires by
a sixth and kept overflow after 48 extra iterations, and leaving global routes a third of Metal2 (run
x2) kept overflow after 40 (v2: none after 14); both were stopped. The committed flow to global route is v2's
(`runs/route.rst`).

| target | specification | measured | where |
|---|---|---|---|
| core clock | 7.5 ns at slow, 1.08 V, 125 C | global route of run v2: worst setup slack -0.735 ns, TNS -6.03 ns (g4: -1.253 ns); for the ECO stage on the routed database | runs/route.rst |
| hold | 50 ps uncertainty, slow and fast | global route of run v2: -0.666 ns at fast, -0.398 ns at slow, removal on the reset tree; the ECO stage's trial on that database reached +0.020 ns | runs/route.rst |
| clock tree | fanout 8; six sinks near the suspend decision | leaves of six everywhere; 90 buffers within 50 um of the suspend decision, largest 6 sinks; core registers within 0.83 ns, tree about 4 ns deep | runs/clock_tree.rst |
| macro channels after global route | at most 90% of tracks | worst cut 77.0% in run v2 (SA channel, Metal5), 74.8% in g4 | runs/route.rst, runs/global_route.rst |
| throughput | at least 1,400 Mb/s | 1,691 Mb/s (`FIGURE mbps`) | bench, test=workload |
| block cycles | at most 11 | 10 (`FIGURE block_cycles`) | bench, test=workload |
| express latency | at most 32 cycles | 29 worst, 26 to 28 typical (`FIGURE express_latency`); two review cases outside the bench's sweep are open | bench, test=express; runs/express.rst |
| size | about 31,000 placed cells (planned) | 66,703 synthesized, 90,901 placed after the tree and repairs: the plan is corrected, see the record | runs/synthesis.rst |
| utilization | 50% at the first floorplan | 49.8% of the L-shaped core at the floorplan, 59.4% placed | runs/placement.rst |
| scan | eight core chains within 10%, fabric flops on their own | eight chains of 1,854 core flops, a ninth of 203 fabric flops; all nine flushed in simulation on the placed netlist | runs/placement/scan_chains.rpt, runs/checks.rst |
| bench, gates and mutants | every run passes; mutant bars | 15 of 15 bench items; gatesim 22 of 22 on the global-route netlist; 29 of 30 mutants and 20 of 20 control mutants caught | signoff --only bench,gatesim,mutants |
| equivalence | netlist equals the synthesized netlist and the RTL | equiv 6 of 6 and rtl 6 of 6 on the global-route netlist (rtl first failed on design.json's fabric reset flag, which was wrong) | signoff --only equiv,rtl |
| clock crossings | every crossing listed and of its scheme | 7 of 7 on the global-route netlist | signoff --only crossings |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches, in CI | signoff --only coverage |
| static IR drop | 3% per rail | not run (needs the routed database) | |

Open:

- Detailed routing, the ECO stage, GDS, hand-off views and the whole sign-off run in both modes
  (`make signoff`). The detailed route converges too slowly on Metal2 to end in a session (runs r1 and
  v2, `runs/route.rst`), and neither padding nor a Metal2 adjustment passed global route. The router now
  stops after eight passes and the ECO stage routes the nets with markers again; run r2 applies them to
  v2's global-route database and was started at the end of the session, so neither has a result. Its
  marker report after pass 5 (1,187 markers) puts 726 in three 100 um tiles at the west edge and 649 on
  clock nets, mostly root nets of gated clocks' trees, which carry the tree builder's non-default rules
  (715 nets). Taking those rules off before global routing is the next step; it is not done. The
  ECO stage has run only as a trial up to its incremental reroute, on the global-route database.
- A `signoff run --only drc` on a GDS streamed from the unrouted global-route database (no filler yet)
  found only NW.b (7,608) and pSD.b (175) markers in one-site gaps between cells, which filler closes, and
  took 64 minutes at six cores with the kit's extra rules.
- At global route of run v2 (slow corner, router's lengths; the fast corner was not measured), eleven
  clock gates whose enables come from ports are clocked 0.53 to 0.71 ns before the mean register
  arrival; every flop on a port path is within 0.4 ns of it. If `clocks` counts a clock gate at a port
  as a register, they break its 500 ps window.
- Two express-bound cases from the third review are not fixed and not in the bench (`signoff/pending`):
  a preemptable result waiting for the hash queue, and an express first beat behind a preemptable header
  in the front end's single header buffer.
- The locked limits give the scan ports no budget in functional mode, so the `constrained` check fails
  on them (listed in `signoff/pending`).
- One mutant survives: the ICV closing port 1's preemptable frame in the output unit (`frame_open`). No
  port-visible behaviour was found to show it, because no ciphertext can reach that window between a frame's
  ICV and the next frame's descriptor word. It is listed, not waived.
- The four-state check cannot see a missing reset on a flop that is reloaded every cycle (found while
  writing it, `runs/checks.rst`).
- The core clock tree is about 4 ns deep, set by the balancing of gated branches (`runs/clock_tree.rst`).
- The design is about three times the planned size. The specification's size rule corrects the plan
  rather than cutting function. GHASH_DIGIT is 16, because 12 starved port 0's express channel.
- Revision B (the minimum-fragment ECO) is not built. Its rules are in the specification and in the
  protocol model.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`; `make model` also needs rumur
(Debian package `rumur`).

## Use

| command | does |
|---|---|
| `make ci` | the test command (about 20 minutes on 15 cores): reference model against published vectors, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through legal placement with its checks, `signoff run --early` and the floorplan check; it ends with `N passed, M failed` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make views` | the flow stages, each saving its database in `build/mstx/`; `route` ends with the ECO stage (`final.odb`), `views` writes GDS, LEF, Liberty, netlist, SPEF and SDC to `build/mstx/views/` |
| `make signoff` | rebuilds what changed up to the views, then runs `signoff run signoff/mstx.toml` and the project's own checks (scan flush, four-state simulation, floorplan and clock leaves, channel tracks, TopMetal2, LEF pins); outside CI |
| `make units` | cell count of each unit |
| `make model` | the Murphi models of the preemption protocol and of the scheduler pipeline |
| `python3 tests/cases/gen_vectors.py` | regenerates the bench vectors from the reference model |

`build/` is where every stage writes; it is not part of the repository.
