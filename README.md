# Caura-MSTX

Caura-MSTX is the MACsec egress engine with frame preemption of an automotive zonal switch. It takes
frames from the queue manager, encrypts and authenticates them with GCM-AES-128 (SecTAG with SCI, 16-byte
ICV) and hands them to the MAC merge sublayers of one 1000BASE-T1 backbone port and four 100BASE-T1 ports,
each with an express and a preemptable channel. Express blocks take the cipher lane first; a preemptable
frame is suspended at a block boundary and resumed later. The block is one flat level, `mstx`, in IHP
SG13G2 at 7.5 ns, with nine SRAM macros, an AHB-Lite register port on a second clock and full scan.

![routed layout of run m4](runs/route/m4_route_drt.png)

The picture is run m4's layout after its ninth detailed route pass, before the antenna round (RTL of commit
2c8dde2, flow of commit 6befa39):
the SA store's two macros around the cipher lane at the top left, the context store under the notch, the
five FIFO macros in the south. The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the notes for the chip top in
[doc/integration.rst](doc/integration.rst), and [doc/design_review.rst](doc/design_review.rst) records the
reviews. Run records are in [runs/](runs/); `runs/checks.rst` lists the project's own checks and how each
was seen to fail.

## Status

Nothing is signed off: only a whole `signoff` run that ends in SIGNOFF PASS counts. The newest sign-off run,
s6, judges run m4's route database before its antenna round: the RTL of commit 2c8dde2 (unchanged since s5)
and the flow of commit 6befa39, run stage by stage from m3's synthesis and floorplan, without the ECO
stage. It left out the DRC decks and the mutants for time and ended in SIGNOFF FAIL: besides the open
checks, the grid and IR checks could not judge a database written before the route stage joins the supply
pins of late cells. Against s5 (run m3) setup went from -0.922 ns on 280 endpoints to
-0.239 ns on 22, every electrical limit is met, and clock pins over 150 ps fell from 23 to 6; hold at fast
is -0.074 ns on 71 endpoints, and LVS finds 3 of the router's shorts. Figures below and in
`runs/signoff.rst`. Two flow fixes came after m4 was placed and are not in its layout (lane registers moved
back to the SA macro ends, no SRAM input buffer beside a near driver). CI passed all six steps in a clean
clone of commit 12815c9; the commits after it change the ECO stages (which CI does not run), the Makefile's
ECO stamp, records, this file and the pending list.

The RTL was frozen at commit 0448541 with the reasons listed here, and changed once after that, at commit
2c8dde2, for timing:

- Output FIFO turns: at global route about 20 endpoints in all five ports' FIFO controllers missed setup
  by up to 0.32 ns, about 40 logic levels behind the front end's header select. The read requests and
  turn flags are now prepared from registers for every way the frontier can move, and the header take only
  selects among them (header inputs to turn registers 21 to 23 cells deep before, 7 to 11 after). The
  change is combinational: `scripts/equiv_out_fifo.sh` proves the module equivalent to that of commit
  0448541 for each port, and bench, coverage and mutants pass. The bench gained a release check and a
  directed case that kill a mutant the new logic let survive (`runs/out_turns.rst`).
- Express bound (review cases R3-3 and R3-4, which the bench reproduces): a header buffer for express
  streams in the front end, a credit in the hash queue so that a preemptable result never holds the lane's
  result stage ahead of an express one, and an output unit that writes a started preemptable header ahead of
  its buffers so that an express header of the same port is not held for up to 16 cycles. The express run
  (R2-6 sweep, R3-3, R3-4, R3-4 under load) measures 32 cycles at worst, at the bound.
- Clock gating: the output unit's port gates (each in front of 21 synthesized gates) and the hash unit's hand
  gate are gone; every register is behind one gate at most, and the logic ahead of the gates' enables was
  shortened (output unit 25 to about 10 levels, key expansion 17 to 2, lane completion fields 10 to 2).
- Deep logic: the statistics counters count in two halves with a registered carry (30 to 16 levels); the key
  register's source is chosen by state flops instead of the SA compare.
- Core reset: one release flop per unit and per FIFO controller (eleven), so the synchronizer no longer
  drives 14,830 reset pins through one tree; units leave reset one cycle later.
- FRAGMENT registers: the bytes-out count restarts at every express beat, as the interface document
  specifies.
- Revision B hook: the suspend decision gets every input that the minimum-fragment rule needs and returns a
  resume permission (all ones here), so that revision B changes only that module.

Outline: die 2,339.52 x 1,799.28 um (bounding box 4,209,452 um2), L-shaped core 3,496,240 um2, fixed at its
size of the first freeze (`flow/floorplan.tcl`). The SA store stands around a 480 um channel that holds the
whole cipher lane, 250 um west of the notch (runs fp0 to fp7, `runs/floorplan.rst`).

Flow changes since the freeze, each judged at placement, the tree or global route:

- Fanout buffering by gain before global placement, and a 1.0 ns transition limit in the flow's own
  constraints: the placer's fanout repair had built chains of `sg13g2_buf_1`, and cells that the kit has
  in one strength only drove long nets at slews of 2 to 4 ns. Trial b4 at global route: setup -0.362 ns
  against m1's -0.738 ns, 1% more wire (`runs/buffering.rst`).
- Clock gates copied by region before the tree (253 gates become 773), each copy by its registers, and the
  free registers' tree aligned with the gated ones. Trial k3 after the tree stage, placement parasitics:
  mean insertion 2.655 ns (was 2.900), spread 0.519 ns (was 0.657), 1,126 hold buffers (was 2,044); an own
  H-tree trunk (t0 to t8) did no better (`runs/clock_tree.rst`).
- Synthesis maps with ABC's `&nf` after `&dch`: 44,300 gates and 454,700 um2 of logic against 55,100 and
  493,200 um2 with `map -B 0.9`, so the current RTL starts at 50.0% in the fixed outline
  (`runs/synthesis.rst`). Lane registers that the placer draws past the SA macro ends move back before scan
  stitching.
- The global route stage repairs setup on routed lengths without buffering (its buffering had strung twelve
  `sg13g2_buf_1` on one path) and repairs hold there too (m3: hold TNS at fast -13.1 to -3.2 ns,
  `runs/global_route.rst`).
- The tree stage names each gate copy's output net apart from the copy, since one name for both made the
  written netlist illegal (sign-off run s4).
- One antenna repair iteration on routed wires. The ECO stages keep the routed wires through extraction,
  which had rewritten them in a form this router reads as diagonals (DRT-1010), and route only the nets
  they touch (`runs/route.rst`, ECO routing probes).
- After sign-off run s5 (run m4, `runs/global_route.rst`): the flow's wire RC per corner as sign-off takes
  it (1.12 and 0.88 of the platform's values, the LEF's via resistance); fanout trees that electrical
  repair had chained from `sg13g2_buf_1` rebuilt by location in the tree stage (the scheduler's choice
  registers: nine to thirteen levels, 3.5 ns, to three levels); a buffer at every SRAM input driven from
  more than 50 um; clock sinks more than 100 um from their leaf on a buffer of their own; leaves at the
  suspend decision split to six sinks; diodes at gate copies' enable pins; the flow's slew limit at 0.8 ns.
  m4 at global route: -0.156 ns, where m3's database read with the same RC gives -0.958 ns.

Revision B is built as a patch to the suspend decision (`eco/revb/`), which now registers the gate with a
one-cycle hold, and its own bench patch with the accept and abort windows of review finding R4-1 and the
case of R4-2 (signoff on the patched copy of m3's sources: bench 16 of 16, `FIGURE express_latency_allowed`
29, coverage 99.8/99.3%, mutants 30 of 30; `runs/revision_b.rst`, `runs/revb_bench.rst`), make targets
`revb-sources`, `revb-synth`, `revb-eco`, `revb-views`, a layout ECO stage (`flow/eco_revb.tcl`) and its own
sign-off configuration (`signoff/mstx_revb.toml`). The layout ECO puts the registered gate's 15 flops on
existing clock leaves and into the existing scan chains (run rb1, up to connection); it has not run on a
routed database.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.5 ns at slow | s6: -0.239 ns at slow (22 endpoints, TNS -1.90 ns), no repair after detailed route; the flow's own extraction (nominal RC) read +0.094 ns; s5 on m3: -0.922 ns | s6 (`runs/signoff.rst`), m4 (`runs/route.rst`) |
| hold | 50 ps, slow and fast | s6: met at slow, -0.012 ns at typical (5 endpoints), -0.074 ns at fast (71 endpoints) | s6 |
| clock tree | fanout 8; mean insertion at most 2.0 ns, spread at most 0.35 ns at slow; clock-pin slew at typical at most 150 ps | m4 route database, extracted: mean 2.437 ns, spread 0.896 ns (m3: 2.401 and 0.783 ns); s6: 6 clock pins over 150 ps at typical (worst 214.5 ps); not met after three attempts | m4 (`scripts/check_clock_tree.tcl`), s6, `runs/clock_tree.rst` |
| macro channels after global route | at most 90% of tracks | m4: worst cut 84.6% (corridor to the notch, Metal4); m3: 86.9% | m4, m3 |
| throughput | at least 1,400 Mb/s | 1,673.5 Mb/s (`FIGURE mbps`) | bench, test=workload, commit 2c8dde2 |
| block cycles | at most 11 | 10 | bench, test=workload |
| express latency | at most 32 cycles | 32 worst (R3-4 under load), 29 over the R2-6 sweep | bench, test=express |
| revision B express latency | at most 32 cycles from the cycle suspension is allowed | 29 (`express_latency_allowed`); 1,036 from the offer behind port 0's hold-back (the locked goal counts from the offer, pending) | revision B bench on m3's sources |
| size | about 31,000 placed cells (planned) | 59,947 synthesized with the macros, 84,582 placed at global route: the plan is corrected, see the record | m3, `runs/synthesis.rst` |
| utilization | 50% at the first floorplan | 49.8% at the freeze; 50.0% with the current RTL and the &nf mapper in the same outline, 61.6% placed | m3 (floorplan check) |
| scan | eight core chains within 10%, fabric flops on their own | eight chains of 1,890 or 1,891 core flops and a ninth of the fabric flops; shift through every chain of the final netlist passes | m3, floorplan check, scan flush |
| bench, coverage, mutants | every run passes; 90% lines and branches; mutant bars | 15 of 15 bench items; lines 99.8%, branches 99.3%; 30 of 30 mutants caught, 19 of 20 control mutants (the survivor is the equivalent `available_open` mutant, below) | signoff `--only` on commit aeceba4, CI |
| routing, DRC, LVS, antennas, IR | clean; 3% per rail | s6 (before the antenna round): routing 23 spacing and 7 shorts, LVS 3 shorts, 52 antenna nets, IR not judged (supply pins of late cells not joined in that database), DRC not run; m4 after its antenna round: 91 router markers, 2 antenna nets; s5 on m3: routing 1 spacing and 2 shorts, LVS 1 short, 5 antenna nets, IR passes, DRC 1 marker (M2.b) | s6, s5 (`runs/signoff.rst`) |

Open:

- Timing: s6 misses setup by 0.239 ns on 22 endpoints (an output FIFO controller's length count into its
  write turn, clock gate enables from the scheduler's pending SA, the express choice into `op_hold`) and
  hold by 0.074 ns at fast on 71 endpoints (the context store's data pins from the hash unit) and 0.012 ns
  at typical on 5. These are small classes for an ECO round on m4's routed database, which has not run.
  Gate enables lose about 1.0 ns to the depth of the tree below the gate copies.
- ECO stage: it routes the touched nets in a scratch session that holds every other wire as fixed shapes
  and copies only their new wires back (`runs/route.rst`, ECO route with held wires). On m3's route
  database a worst-path repair of 73 nets (probe h1) left every other wire unchanged and the whole-die
  check at the route database's 3 markers, with setup from -0.457 to -0.057 ns in 19 minutes. The full
  repair round of 651 nets (m3h) also kept every other wire but ended with 563 whole-die markers and 7
  antenna nets after 2 h 48 min, with setup at -1.732 ns through new fanout buffers: routing only the
  nets that markers name does not converge in the crowded tile east of the SA store. No ECO database has
  gone to sign-off, so neither the closing repairs after detailed route nor revision B's layout ECO are
  signed off.
- Routing and layout: m4's router ended at 64 markers (m3 53), and s6 on that database before the antenna
  round found 23 spacing markers and 7 shorts on Metal2 in its routing check, 3 LVS shorts (one with VDD)
  and 52 antenna nets. After its antenna round the route stage ended with 91 router markers and 2 antenna
  nets (not signed off), and DRC did not run on m4. s5 on m3: 1 spacing and 2 shorts, 1 LVS short, 1 DRC
  marker, 5 antenna nets.
- Clock tree: the targets (mean 2.0 ns, spread 0.35 ns) are not met after three attempts (the builder's
  settings, an own H-tree trunk, gate copies by region); m4 reads 2.437 ns and 0.896 ns (m3 2.401 and
  0.783 ns). The free registers' own tree and the clock port's wire to the root set the mean; 6 register
  clock pins are over 150 ps at typical (m3 23).
- Floorplan check on m4: the context channel's cell density is 64.1% against 60% (the SRAM input buffers at
  the context macros and the rebuilt fanout trees), and three lane registers stand past the SA macro ends
  (fixed in the flow after m4 was placed). The suspend-leaf rule now passes (largest leaf 6 sinks).
- `make signoff` from an empty build folder has not been run in one piece: m4's stages were run by hand
  from m3's synthesis (global placement to global route about 90 minutes beside other runs, the tree stage
  with its fanout rebuild 17 minutes, detailed route 2 h 6 min at ten threads to the database before the
  antenna round), and s6's views and sign-off by hand on it.
- Revision B: the gate is now registered, with a one-cycle hold against the accept and abort loop of
  review finding R4-1 (R4-4 fixed in the RTL, not yet timed in a routed layout). R4-2 (a first op in rounds
  counts as started, so an express frame waits behind the port's previous preemptable frame: 2,186 to 2,194
  cycles from the offer in the bench case) follows the rule as specified and is not changed. The layout ECO
  stage puts the gate's 15 new flops on free `core_clk` leaves and into the nearest scan chains (run rb1 on a
  copy of m3, up to connection: 87 instances added, 0 moved), but it has not routed on a routed database
  yet. The locked goal on express latency counts from the offer, which the specification does not do for
  revision B.
- A control mutant survives: `available_open` stuck at 1 in port 0's preemptable channel. The read count
  cannot pass the written frontier, so the compare is always true in operation and no test can kill it;
  signoff's equivalence proof of mutants does not settle it, and no proof of our own was written.
- The four-state check cannot see a missing reset on a flop that is reloaded every cycle (found while
  writing it, `runs/checks.rst`).
- The design is about three times the planned size. The specification's size rule corrects the plan
  rather than cutting function. GHASH_DIGIT is 16, because 12 starved port 0's express channel.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`; `make model` also needs rumur
(Debian package `rumur`).

## Use

| command | does |
|---|---|
| `make ci` | the test command (about 20 minutes on 15 cores): reference model against published vectors, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through legal placement with its checks, `signoff run --early` and the floorplan check; it ends with `N passed, M failed` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make views` | the flow stages, each saving its database in `build/mstx/`; `route` ends with the ECO stage (`final.odb`), `views` writes LEF, Liberty at slow, typical and fast, netlist, SPEF and SDC to `build/mstx/views/` and the GDS to `build/mstx/final.gds` |
| `make revb-sources`, `make revb-synth`, `make revb-eco`, `make revb-views` | revision B: the patched copy of the sources, its synthesis, the layout ECO on revision A's `final.odb` and its views, in `build/mstx_revb/` |
| `make signoff` | rebuilds what changed in both revisions up to their views, then runs `signoff run` on `signoff/mstx.toml` and `signoff/mstx_revb.toml` side by side and the project's own checks on each (scan flush, four-state simulation, floorplan, clock gates and leaves, clock insertion and spread, channel tracks, TopMetal2, LEF pins); outside CI |
| `make units` | cell count of each unit |
| `make model` | the Murphi models of the preemption protocol and of the scheduler pipeline |
| `python3 tests/cases/gen_vectors.py` | regenerates the bench vectors from the reference model |

`build/` is where every stage writes; it is not part of the repository.
