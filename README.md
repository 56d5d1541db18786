# Caura-MSTX

Caura-MSTX is the MACsec egress engine with frame preemption of an automotive zonal switch. It takes
frames from the queue manager, encrypts and authenticates them with GCM-AES-128 (SecTAG with SCI, 16-byte
ICV) and hands them to the MAC merge sublayers of one 1000BASE-T1 backbone port and four 100BASE-T1 ports,
each with an express and a preemptable channel. Express blocks take the cipher lane first; a preemptable
frame is suspended at a block boundary and resumed later. The block is one flat level, `mstx`, in IHP
SG13G2 at 7.5 ns, with nine SRAM macros, an AHB-Lite register port on a second clock and full scan.

![routed layout of run m4 after ECO round e14](runs/route/e14_final.png)

The picture is run m4's routed layout after its ECO rounds (e5c, e6, e11 to e14), the database of sign-off
runs s11 and s13 (RTL of commit 2c8dde2, ECO stage of commit 1c6226a, `runs/route/e14_final.rpt`):
the SA store's two macros around the cipher lane at the top left, the context store under the notch, the
five FIFO macros in the south. The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the notes for the chip top in
[doc/integration.rst](doc/integration.rst), and [doc/design_review.rst](doc/design_review.rst) records the
reviews. Run records are in [runs/](runs/); `runs/checks.rst` lists the project's own checks and how each
was seen to fail.

## Status

No layout of the current RTL (commit 275783b) is signed off, for either revision. The last signed-off
layout is of the RTL of commit 2c8dde2: run m4's route database after its ECO rounds (e14), whose whole
sign-off runs s11 and s13 ended in SIGNOFF PASS, and revision B's ECO on it (rb4, whole run s12, SIGNOFF
OPEN on the express latency as then locked). That layout does not contain the two RTL mends below, and its
databases were lost with an earlier build machine. The picture above is of it.

The current RTL differs from it in two mends, which the bench's express run shows (cases that fail on the
RTL before 275783b and pass on it: bench 15 of 15, coverage 99.76% of lines and 99.27% of branches,
mutants 30 of 30 and 19 of 20 control, `signoff run --only lock,design,bench,coverage,mutants` on commit
6dadca0):

- Front end admission: a first beat needs room for 15 words in its FIFO region, so the class's header
  buffer, which waits for beat 1, never waits for the port's MAC channel to be read.
- PREEMPTSp counts only suspensions for an express frame of port p.

Revision B's bench passes 16 of 16 and gives `FIGURE express_latency` of 29 cycles from the cycle in which
suspension is allowed, as the locked limit counts it for revision B (1,036 from the offer, printed as
`express_latency_offered`).

The core reset's assertion is timed through the clear arcs of the synchronizer and the release flops to all
15,132 reset pins by an own check (`scripts/check_reset_bound.sh`) that `make signoff` runs on both
revisions, since the SDC's maximum delay ends at the synchronizer. Its only figures are of run m8's route
database with sign-off's extracted parasitics (run s14): 3.800 ns at slow in `func`, 3.224 ns in `shift`
and 1.456 ns to the fabric side's synchronizer. It has not run on a final database of either revision.

Layout of the current RTL:

- Run m9 built the route database from an empty folder, and make's five ECO rounds on it (run e18) ended
  at setup +0.0046 ns and hold -0.0019 ns with ten drivers over the 0.30 pF limit in sign-off's timing
  checks (s15). The whole sign-off run on that database (s16, without `make signoff`, so without the own
  checks) passed 26 of 29 checks, DRC, LVS and antenna among them, and failed slack, electrical and
  `record` (wire length). The last ECO step, run twice outside make on it (f2, f3), left one antenna net,
  one capacitance miss and one short. These databases were lost when the build machine was replaced.
- The last ECO step (`flow/eco_finish.tcl`) now reads its checks again on the extracted result of each
  pass and routes the nets of whole-die markers again, up to four passes, as one make step. It has not run
  on an ECO round's output since that change. A trial on m10's route database (f4, three threads, only to
  run the code on a real database) went through its first pass's repairs, routing and first antenna repair
  and was stopped there.
- Run m10 built the same RTL and flow again from an empty folder, at m9's thread counts: its global route
  database reads as m9's (setup -0.604 ns, 0 overflow, 10,602,964 um of wire), and its route database too
  (55 markers, 5 antenna nets, setup -0.841 ns and hold -0.049 ns in the ECO stage's extraction), so the
  flow repeats at a fixed thread count (`runs/route.rst`). make's first ECO round on it (19:58 to 22:20,
  twelve threads) read as e18's first round: setup -0.141 ns and hold -0.094 ns after routing, 8,723 nets
  routed again, 10 whole-die markers on 8 nets. Rounds 2 to 5, the last step, views and sign-off have not
  run on m10.
- `checkpoints/` holds archives of stage databases, written by `make checkpoint STAGE=... RUN=...`, so
  that a stage's result outlives the build machine. `make restore STAGE=...` puts one into an empty build
  folder only where the checkout's stage scripts are those that made it; make then takes the restored
  database for the stages before it. A build folder starts without them, so CI and a clean `make signoff`
  build every stage. `checkpoints/mstx_route.tar.xz` is m10's route database and
  `checkpoints/mstx_eco1.tar.xz` its first ECO round's database.

CI passed all six steps in a clean clone of commit a0b9150 (run ci27, with an empty HOME, 15:37 to 16:13);
the commits after it change the ECO stage's last step, the Makefile's comments, the checkpoint script's
thread count, records and documents, none of which CI runs.

The RTL was frozen at commit 0448541 and changed after that at commit 2c8dde2, for timing, with the reasons
listed here, and at commit 275783b for the two faults above:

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
  `runs/global_route.rst`). Since commit 9b1be55 it no longer repairs slew, capacitance and fanout there:
  on run m5's tree database those 593 buffers left the second global route with 200 overflowing edges,
  and without them it converged after 26 iterations (trial g8); the ECO stage repairs them on extracted
  wires.
- The tree stage names each gate copy's output net apart from the copy, since one name for both made the
  written netlist illegal (sign-off run s4).
- One antenna repair iteration on routed wires. The ECO stages keep the routed wires through extraction,
  which had rewritten them in a form this router reads as diagonals (DRT-1010), and route only the nets
  they touch (`runs/route.rst`, ECO routing probes).
- After sign-off run s5 (run m4, `runs/global_route.rst`): the flow's wire RC per corner as sign-off takes
  it (1.12 and 0.88 of the platform's values, the LEF's via resistance; since e9 the capacitance only, as sign-off scales it); fanout trees that electrical
  repair had chained from `sg13g2_buf_1` rebuilt by location in the tree stage (the scheduler's choice
  registers: nine to thirteen levels, 3.5 ns, to three levels); a buffer at every SRAM input driven from
  more than 50 um; clock sinks more than 100 um from their leaf on a buffer of their own; leaves at the
  suspend decision split to six sinks; diodes at gate copies' enable pins; the flow's slew limit at 0.8 ns.
  m4 at global route: -0.156 ns, where m3's database read with the same RC gives -0.958 ns.
- After s6 (runs e5 to e8 on m4's route database, `runs/route.rst`): the flow's via resistance is the
  technology LEF's 20 ohms (the database held 2), and the ECO stage extracts once and scales a SPEF to each
  of the slow, typical and fast corners as sign-off does (on m4 it then read -0.24 ns of setup where s6
  read -0.239). The ECO stage repairs to the Liberty limits, splits far-sink clock buffers whose sinks span
  over 250 um (which cleared the clock-pin slews), swaps SRAM input buffers short of hold for delay cells in
  place, and frees the held wires over the pins of new and changed cells before its scratch router runs:
  e5c routed 730 nets and e6 154, each to 0 whole-die markers with every other wire unchanged. It now runs
  two rounds. The context channel's placement cap is 25% (trial p7: 57.5%
  after the tree stage, m4 62.1%, `runs/floorplan.rst`).
- After s7 (runs e9 to e13 on e6's database, `runs/route.rst`): the flow scales wire capacitance only with
  the corner, as sign-off does (its slow and fast SPEF files differ from the typical one only in
  `C_UNIT`), and the stage's extraction then reads sign-off's slack exactly. The ECO stage makes room for
  grown and new cells by pushing their row neighbours (the legalizer had moved resized buffers on the worst
  path by 22 to 85 um), gives new cells their row's orientation and stops if one is left out of it, puts a
  delay cell on the clock of a capture register that misses setup while its outputs have slack
  (`u_aes.op_hold` and four others in e11), and leaves cells on nets spanning more than 300 um at their size.
  make runs five rounds, the last three sizing only to a 0.1 ns margin, the fifth also resizing drivers of long
  nets from 0.5 ns of output slew.

Revision B is built as a patch to the suspend decision (`eco/revb/`), which now registers the gate with a
one-cycle hold, and its own bench patch with the accept and abort windows of review finding R4-1 and the
case of R4-2 (signoff on the patched copy of m3's sources: bench 16 of 16, `FIGURE express_latency_allowed`
29, coverage 99.8/99.3%, mutants 30 of 30; `runs/revision_b.rst`, `runs/revb_bench.rst`), make targets
`revb-sources`, `revb-synth`, `revb-eco`, `revb-views`, a layout ECO stage (`flow/eco_revb.tcl`) and its own
sign-off configuration (`signoff/mstx_revb.toml`). The layout ECO puts the registered gate's 15 flops on
existing clock leaves and into the existing scan chains, frees the kept wires over their pins and routes
only the touched nets (run rb4 on e14, above).

Layout figures in this table (core clock, hold, clock tree, IR, routing) are of e14 and rb4, on the RTL of
commit 2c8dde2; the function figures are of the current RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.5 ns at slow | e14: +0.018 ns (every setup, recovery and pulse-width item passes); revision B on e14 (rb4): +0.013 ns; s8 on e11: -0.011 ns; s7 on e6: -0.104 ns; s5 on m3: -0.922 ns | s11 (`runs/signoff.rst`), s12 on rb4 (`runs/revision_b.rst`) |
| hold | 50 ps, slow and fast | e14: +0.021 ns at fast, met at slow and typical; revision B (rb4) +0.021 ns; s8 on e11: -0.0007 ns at fast | s11, s12 |
| clock tree | fanout 8; mean insertion at most 2.0 ns, spread at most 0.35 ns at slow; clock-pin slew at typical at most 150 ps | e14, extracted and scaled to slow: mean 2.553 ns, spread 0.822 ns (rb4: 2.581 and 0.823 ns), not met after three attempts; s11: clocks check passes (no clock pin over 150 ps) | e14 and rb4 (`scripts/check_clock_tree.tcl`), s11, `runs/clock_tree.rst` |
| macro channels after global route | at most 90% of tracks | m4: worst cut 84.6% (corridor to the notch, Metal4); m3: 86.9% | m4, m3 |
| throughput | at least 1,400 Mb/s | 1,673.5 Mb/s (`FIGURE mbps`) | bench, test=workload, commit 2c8dde2 |
| block cycles | at most 11 | 10 | bench, test=workload |
| express latency | at most 32 cycles | 32 worst (R3-4 under load), 29 over the R2-6 sweep | bench, test=express |
| revision B express latency | at most 32 cycles from the cycle suspension is allowed | 29 (`FIGURE express_latency` of revision B's bench); 1,036 from the offer behind port 0's hold-back, printed as `express_latency_offered` and not judged | revision B bench on commit 6dadca0 (`signoff run --only design,bench`) |
| size | about 31,000 placed cells (planned) | 59,947 synthesized with the macros, 84,582 placed at global route: the plan is corrected, see the record | m3, `runs/synthesis.rst` |
| utilization | 50% at the first floorplan | 49.8% at the freeze; 50.0% with the current RTL and the &nf mapper in the same outline, 61.6% placed | m3 (floorplan check) |
| scan | eight core chains within 10%, fabric flops on their own | eight chains of 1,890 or 1,891 core flops and a ninth of the fabric flops; shift through every chain of the final netlist passes | m3, floorplan check, scan flush |
| bench, coverage, mutants | every run passes; 90% lines and branches; mutant bars | 15 of 15 bench items; lines 99.76%, branches 99.27%; 30 of 30 mutants caught, 19 of 20 control mutants (the survivor is the equivalent `available_open` mutant, below); revision B: bench 16 of 16 | `signoff run --only` on commit 6dadca0 |
| routing, DRC, LVS, antennas, IR | clean; 3% per rail | e14: routing check, DRC with the kit's decks (862 KLayout rules; density not checked), LVS and antennas clean, IR 0.105% on VDD and 0.103% on VSS; revision B on rb4: the same (s12); s8 on e11 had failed at one flipped clock delay cell | s11, s12 (`runs/signoff.rst`, `runs/revision_b.rst`) |

Open:

- Layout of the current RTL: no final database of either revision, so no views, no `make signoff` and no
  figure of the reset-bound check on a final database. From an empty folder the layout takes about 4 h to
  the route database (m9), about 5 h 30 min for the five ECO rounds (e18) and a whole sign-off run about
  2 h, more than one working session, hence the checkpoints.
- ECO rounds: each routes the nets it touches with every other wire held, and some come back far longer
  than their span (single nets 500 to 1,150 um longer on e18), which sets new misses for the next round.
  The rounds' `repair_design` estimates wires from placement and misses capacitance over the limit on such
  detours, which the last step mends on extracted wires.
- The route stage leaves markers for the ECO stage (55 on m9, most Metal2 spacing beside `u_sa_lo`).
- Clock tree: the targets (mean 2.0 ns, spread 0.35 ns at slow) are not met after three attempts (the
  builder's settings, an own H-tree trunk, gate copies by region); m8's route database read 2.460 ns and
  0.942 ns with s14's parasitics (`signoff/pending`). The free registers' own tree and the clock port's wire
  to the root set the mean.
- Floorplan check: on e14 the context channel's cell density was 65.7% against 60% (`signoff/pending`). On
  m8 it passed at global route (58.9%) and on the route database (59.0%); the ECO rounds added 1.6 points on
  m4, so it may fail again.
- Revision B: R4-2 (a first op in rounds counts as started, so an express frame waits behind the port's
  previous preemptable frame: 2,186 to 2,194 cycles from the offer in the bench case) follows the rule as
  specified and is not changed (`signoff/pending`).
- Release 1.0 is not made: it needs both revisions to pass from one clean `make signoff` with the own checks
  passing, and `signoff run --release` on both.
- A control mutant survives: `available_open` stuck at 1 in port 0's preemptable channel. The read count
  cannot pass the written frontier, so the compare is always true in operation and no test can kill it;
  signoff's equivalence proof of mutants does not settle it, and no proof of our own was written.
- The PREEMPTS case catches a wrong count but not a double count: in the own-port case the abort and the
  release fall in one cycle, and a copy without the once-per-interruption guard still reads 1.
- The held-channel case holds a channel for at most 16,600 cycles (a 1,550-byte frame at 100 Mb/s) as a
  sample of "however long", its filling-frame lengths were found by sweeps on the RTL before 275783b, and the
  line-rate case offers port 0's express frames from 16 cycles after port 1's first beat on, since an earlier
  offer has another express frame in progress and waits for the shared express header buffer (39 cycles at
  offset 0, outside the bound's terms).
- The four-state check cannot see a missing reset on a flop that is reloaded every cycle (found while
  writing it, `runs/checks.rst`).
- The design is about three times the planned size. The specification's size rule corrects the plan
  rather than cutting function. GHASH_DIGIT is 16, because 12 starved port 0's express channel.

## Probes and earlier patches

These scripts are outside make and CI. Each runs at the commit given, its last change, with the flow of
that commit; the run records name the databases they were run on.

| script | does | commit |
|---|---|---|
| `scripts/probe_eco_routed.tcl`, `scripts/probe_eco_routed.py` | an ECO round's routed lengths and worst paths, against its input | 1e1dcb9, ea62a46 |
| `scripts/probe_scratch_grt.tcl` | the scratch session's global route on a round's saved input, with other layer adjustments | fe7d5b2 |
| `scripts/probe_long_net_drivers.tcl` | which long-net drivers the rounds keep at their size, and the slack it costs | 8734d06 |
| `scripts/probe_eco_held.tcl` | one repair routed with every other wire held | ad64f75 |
| `scripts/probe_eco_route.tcl` | kept nets' wires through an ECO route | d4cced0 |
| `scripts/probe_eco_order.tcl` | wire order through extraction | 35d1161 |
| `scripts/probe_eco_guard.tcl` | the ECO stage's wire guard on two bad inputs | a407d74 |
| `scripts/rename_clone_nets.tcl` | renames gate copies' nets named like an instance, in databases built before the tree stage named them apart | 64c2062 |
| `scripts/route_markers.py` | sums up a detailed router marker report | a0b42e1 |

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
| `make signoff` | rebuilds what changed in both revisions up to their views, then runs `signoff run` on `signoff/mstx.toml` and `signoff/mstx_revb.toml` side by side and the project's own checks on each (scan flush, four-state simulation, floorplan, clock gates and leaves, clock insertion and spread, core reset assertion bound, channel tracks, TopMetal2, LEF pins); outside CI |
| `make checkpoint STAGE=eco1 RUN=m10`, `make restore STAGE=eco1` | writes a stage's database (route, eco1 to eco5, final) with what later stages read to `checkpoints/mstx_STAGE.tar.xz`, or restores it into the build folder where the stage scripts match |
| `make units` | cell count of each unit |
| `make model` | the Murphi models of the preemption protocol and of the scheduler pipeline |
| `python3 tests/cases/gen_vectors.py` | regenerates the bench vectors from the reference model |

`build/` is where every stage writes; it is not part of the repository.
