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
`runs/global_route.rst`), global route run v2 and detailed route run r3 (`runs/route.rst`), and the first
whole `signoff run`, s1, on run r3's routed database (`runs/signoff.rst`). Runs c2, g4 and r1 used the
flow of commit 6ec62ae; v2 the flow of commit 5ef951f (global route: setup -0.735 ns, hold -0.666 ns at
fast, no overflow, worst channel cut 77.0%); r3 the route stage of commit 0dbdf0a on v2's global-route
database. Run s1 used commit 201a0c3's sign-off configuration with its files pointed at r3's folder.

Nothing is signed off: only a whole `signoff` run that ends in SIGNOFF PASS counts. Run r3 is the first
routed database: nine router passes (2.2 hours at twelve threads) to 648 markers, then an antenna round
to 1,058, 831 of them in three 100 um tiles at the west edge where the scheduler's next-PN store, its
clock gates and the root nets of their gated trees stand together. Run s1 is a whole sign-off run in both
modes on that database, streamed to GDS with its views by the commands of `make views`, not by `make
signoff`; its misses are in the table and the list below.

The ECO stage has not yet produced a database. Its runs on r3 (ECO 1 to 4, `runs/route.rst`) showed two
faults, both now handled in the stage: an antenna repair run with some nets unrouted replaced every
routed wire by one drawn from its global route (the stage now repairs antennas only after its router,
and a wire guard stops it before the router if a wire is left), and the router in a new session does not
take back the route stage's wires (DRT-1010 on wires it wrote itself; of the rest it kept no vias, 82 in
the whole design, and reported 1,477,606 markers after one pass). The stage therefore repairs, takes
every wire off, keeps the guides and routes the whole design again (run ECO 5, started at 22:47 at
fourteen threads, about 2.5 hours).

| target | specification | measured | where |
|---|---|---|---|
| core clock | 7.5 ns at slow, 1.08 V, 125 C | s1 (r3 routed, no ECO): setup -2.561 ns at slow, 917 endpoints, TNS -244.7 ns, worst on nets far longer than at global route (up to 1,059 fF); recovery -1.076 ns on the reset tree | runs/signoff.rst |
| hold | 50 ps uncertainty, slow and fast | s1: -0.243 ns at fast (416 endpoints), -0.217 ns at slow, output hold -0.051 ns at fast (35 ports), removal -0.099 ns; the ECO stage adds 569 hold buffers (+0.020 ns on estimates) but has not finished on r3 | runs/signoff.rst, runs/route.rst |
| clock tree | fanout 8; six sinks near the suspend decision; clock-pin slew at typical at most 150 ps | leaves of six everywhere; 90 buffers within 50 um of the suspend decision, largest 6 sinks (c2); s1: one clock buffer drives 32 pins (`clkbuf_0__050271_`), 5 clock pins at 217.5 ps at typical; port-path registers within the window | runs/clock_tree.rst, runs/signoff.rst |
| macro channels after global route | at most 90% of tracks | worst cut 77.0% in run v2 (SA channel, Metal5), 74.8% in g4 | runs/route.rst, runs/global_route.rst |
| throughput | at least 1,400 Mb/s | 1,691 Mb/s (`FIGURE mbps`) | bench, test=workload |
| block cycles | at most 11 | 10 (`FIGURE block_cycles`) | bench, test=workload |
| express latency | at most 32 cycles | 29 worst, 26 to 28 typical (`FIGURE express_latency`); two review cases outside the bench's sweep are open | bench, test=express; runs/express.rst |
| size | about 31,000 placed cells (planned) | 66,703 synthesized, 90,901 placed after the tree and repairs: the plan is corrected, see the record | runs/synthesis.rst |
| utilization | 50% at the first floorplan | 49.8% of the L-shaped core at the floorplan, 59.4% placed | runs/placement.rst |
| scan | eight core chains within 10%, fabric flops on their own | eight chains of 1,854 core flops, a ninth of 203 fabric flops; all nine flushed in simulation on the placed netlist | runs/placement/scan_chains.rpt, runs/checks.rst |
| bench, gates and mutants | every run passes; mutant bars | 15 of 15 bench items; gatesim 22 of 22 on the routed netlist (s1); mutants pass, one survivor listed below | signoff run (s1) |
| equivalence | netlist equals the synthesized netlist and the RTL | equiv 6 of 6 and rtl 6 of 6 on the routed netlist (s1) | runs/signoff.rst |
| clock crossings | every crossing listed and of its scheme | 7 of 7 on the routed netlist (s1) | runs/signoff.rst |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches, in CI | signoff --only coverage |
| routing and layout | no router marker, short or open; DRC and LVS clean | s1: 239 rule markers of signoff's router check (217 on Metal2) and 49 shorts; LVS 32 shorts, among them VDD and VSS with clock nets; DRC 79 markers (M2.a, M2.b, M3.b), all in the west-edge corner | runs/signoff.rst |
| static IR drop | 3% per rail | s1: 0.12% on VDD and on VSS (static, ideal supplies at the TopMetal1 pins) | runs/signoff.rst |

Open:

- The ECO stage on the routed database: run ECO 5, with a full detailed route after the repairs, was
  running at this commit. Why the router loses the vias of wires it reads back was not traced.
- `make signoff` as one command has not run to its end: it needs the ECO stage's `final.odb`. Run s1
  is the whole sign-off run in both modes, on r3's route-stage database; its misses (setup, hold, recovery, slew, capacitance, one clock buffer of fanout 32, clock-pin slew, router
  markers, shorts, DRC, LVS shorts and the scan ports' budgets; verdict SIGNOFF FAIL, since the run's
  name did not match the pending rows) are in `runs/signoff.rst` and stand in `signoff/pending` with
  their figures, a row for each failing check. The project's own checks after it: five of six passed;
  the floorplan check failed by counting filler in a channel's density, was mended, and passes on the
  same database (53.4%).
- Router markers: 1,058 after the route stage, 831 of them at the west edge (x 100 to 200 um, y 1,200 to
  1,500 um), where the scheduler's next-PN store and sixteen clock gates stand with the wide-spaced root
  nets of their gated trees. Taking the tree builder's rules off every clock net before global routing
  (trial n1) made global routing fail; lowering the placement density in that corner is the next trial.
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
