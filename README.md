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
`runs/global_route.rst`), global route run v2, detailed route run r3 and ECO stage run ECO 5
(`runs/route.rst`), and the whole `signoff` runs s1 (on r3's route-stage database) and s2 (`make
signoff` on ECO 5's database; `runs/signoff.rst`). Runs c2, g4 and r1 used the flow of commit 6ec62ae;
v2 the flow of commit 5ef951f (global route: setup -0.735 ns, hold -0.666 ns at fast, no overflow, worst
channel cut 77.0%); r3 the route stage of commit 0dbdf0a on v2's global-route database; ECO 5 the ECO
stage of commit ecf07c2 on r3's database; s2 the sign-off configuration and scripts of commit ecf07c2,
with the pending rows brought to its figures afterwards.

Nothing is signed off: only a whole `signoff` run that ends in SIGNOFF PASS counts. Run s2 is the first
`make signoff` run, both modes, on the ECO stage's routed GDS (the kept build folder's stages
reused by their content stamps, so not from a clean checkout). Its misses: slack (setup -1.778 ns at
slow on 1,708 endpoints, hold -0.104 ns at fast), electrical, clock-pin slew, four antenna nets, router
markers and shorts, LVS shorts, and the scan ports' budgets; each stands in `signoff/pending` with its
figure; the antenna nets got their row after the run, so s2's verdict is SIGNOFF FAIL (failed: antenna;
open: routing, drc, lvs, slack, clocks, electrical, constrained). s2's drc: 35 markers (s1: 79). The
project's own checks after it passed, six of six.

The ECO stage repairs on the routed database's extracted parasitics (hold buffers, resizing, slew and
capacitance), takes every wire off, keeps the guides and routes the whole design again with the route
stage's nine passes, then one antenna round. Its way there (ECO 1 to 4, `runs/route.rst`): an antenna
repair run with some nets unrouted replaced every routed wire by one drawn from its global route, and
the router in a new session does not take back the route stage's wires (DRT-1010 on wires it wrote
itself; the rest kept without vias, 1,477,606 markers after one pass). ECO 5 ended with 183 router
markers after nine passes (r3: 648) and 474 after the antenna round (r3: 1,058).

| target | specification | measured | where |
|---|---|---|---|
| core clock | 7.5 ns at slow, 1.08 V, 125 C | s2 (ECO 5): setup -1.778 ns at slow, 1,708 endpoints, TNS -669.3 ns, worst to a clock gate's enable; recovery -0.401 ns on the reset tree. s1 (r3, no ECO): -2.561 ns, 917 endpoints, TNS -244.7 ns | runs/signoff.rst |
| hold | 50 ps uncertainty, slow and fast | s2: -0.104 ns at fast (41 endpoints, to an SRAM data pin), output hold -0.041 ns at fast (32 ports), removal -0.084 ns in shift; the ECO stage added 569 hold buffers. s1: -0.243 ns at fast (416 endpoints) | runs/signoff.rst, runs/route.rst |
| clock tree | fanout 8; six sinks near the suspend decision; clock-pin slew at typical at most 150 ps | leaves of six everywhere; 90 buffers within 50 um of the suspend decision, largest 6 sinks (c2); s2: one clock buffer drives 32 pins (`clkbuf_0__050271_`), 6 clock pins over 150 ps at typical (worst 206.5 ps); port-path registers within the window | runs/clock_tree.rst, runs/signoff.rst |
| macro channels after global route | at most 90% of tracks | worst cut 77.0% in run v2 (SA channel, Metal5), 74.8% in g4 | runs/route.rst, runs/global_route.rst |
| throughput | at least 1,400 Mb/s | 1,691 Mb/s (`FIGURE mbps`) | bench, test=workload |
| block cycles | at most 11 | 10 (`FIGURE block_cycles`) | bench, test=workload |
| express latency | at most 32 cycles | 29 worst, 26 to 28 typical (`FIGURE express_latency`); two review cases outside the bench's sweep are open | bench, test=express; runs/express.rst |
| size | about 31,000 placed cells (planned) | 66,703 synthesized, 90,901 placed after the tree and repairs: the plan is corrected, see the record | runs/synthesis.rst |
| utilization | 50% at the first floorplan | 49.8% of the L-shaped core at the floorplan, 59.4% placed | runs/placement.rst |
| scan | eight core chains within 10%, fabric flops on their own | eight chains of 1,854 core flops, a ninth of 203 fabric flops; all nine flushed in simulation on the placed netlist | runs/placement/scan_chains.rpt, runs/checks.rst |
| bench, gates and mutants | every run passes; mutant bars | 15 of 15 bench items; gatesim 22 of 22 on the routed netlist (s2); mutants pass, one survivor listed below | signoff run (s2) |
| equivalence | netlist equals the synthesized netlist and the RTL | equiv 6 of 6 and rtl 6 of 6 on the routed netlist (s2) | runs/signoff.rst |
| clock crossings | every crossing listed and of its scheme | 7 of 7 on the routed netlist (s2) | runs/signoff.rst |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches, in CI | signoff --only coverage |
| routing and layout | no router marker, short or open; DRC and LVS clean | s2: 259 rule markers of signoff's router check (152 in one 100 um tile at x 600, y 1,300 um) and 104 shorts; LVS 21 shorts, among them VDD with signal nets; 4 nets over the antenna ratio (worst 324.5 against 200); DRC 35 markers (M2.b 22, M3.b 2, M4.b 11) where the router left markers. s1: 239 markers, 49 shorts, LVS 32 shorts, DRC 79 markers in the west-edge corner | runs/signoff.rst |
| static IR drop | 3% per rail | s2: 0.18% on VDD, 0.12% on VSS (static, ideal supplies at the TopMetal1 pins) | runs/signoff.rst |

Open:

- Timing after the ECO stage: setup -1.778 ns at slow on 1,708 endpoints (s2). The stage's repairs are
  judged on the route stage's wires (setup estimate -0.388 ns), and the full route after them changes
  every wire, so the estimate did not hold; the core clock's latest arrival also grew by 152 ps where
  36 clock nets lost the tree builder's spacing rule. A second repair round on ECO 5's own extracted
  parasitics, or the route and the ECO in one session (where the router carries on from its own routes,
  as in the route stage's antenna round), is the next step. Hold (-0.104 ns), recovery and removal,
  slew, capacitance (SRAM data outputs over their 64 fF pin limit) and one clock buffer of fanout 32
  are open too (`signoff/pending`).
- Router markers and shorts: 474 after ECO 5, 274 in one 100 um tile at x 600, y 1,300 um (the AES key
  registers); signoff's router check finds 259 markers and 104 shorts, LVS 21 shorts. Four antenna nets
  were left by the ECO stage's single antenna round (s2's antenna check failed; a pending row was added
  after the run).
- DRC: 35 spacing markers on Metal2 to Metal4 in s2, at the router's unresolved markers.
- Why the router in a new session loses the vias of the wires it reads back was not traced; the ECO
  stage therefore routes the whole design again (1 hour 50 minutes at fourteen threads).
- `make signoff` has run to its end only on a kept build folder (s2); from an empty one it rebuilds
  every stage (about six hours here, estimated from the stages' run times), which has not been run.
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
