Caura-MSTX integration notes
============================

``mstx`` is the MACsec egress engine of the zonal switch, one flat hard block in IHP SG13G2. It takes
frames from the queue manager, encrypts and authenticates them with GCM-AES-128 and hands them to the MAC
merge sublayers of port 0 (1000BASE-T1) and ports 1 to 4 (100BASE-T1), each with an express and a
preemptable channel. Keys come from the key store over a port on the notch, and software reaches the
registers over AHB-Lite on a second clock. The die is an L of 2,339.52 x 1,799.28 um less its northeast
corner (818.9 x 718.2 um), where the key store sits. The outline has kept its size from the RTL freeze, and
the cells and macros of the current RTL fill 50.0% of the L-shaped core at the floorplan. Signals and
registers are specified in the Caura-MSTX interface document, the function in the Caura-MSTX specification.
These notes give what the chip top must provide and what it can rely on.

The block ships in two revisions, A and B, which differ only in the suspend decision of the scheduler (see
Preemption and the minimum fragment). Everything else in these notes holds for both.

Clocks
------

============  =======  =========================  ===============================================
clock         period   uncertainty, setup / hold  pin and domain
============  =======  =========================  ===============================================
``core_clk``  7.5 ns   0.22 / 0.05 ns             west edge above the queue manager pins, everything
                                                  but the AHB side of the register block
``fab_clk``   10 ns    0.30 / 0.05 ns             north edge with the AHB-Lite pins, AHB-Lite
                                                  slave, configuration and interrupt
============  =======  =========================  ===============================================

The two clocks are asynchronous. Every crossing inside the block is a two-flop synchronizer or data held
under a synchronized handshake, and the block's SDC bounds each direction to 7.5 ns without hold checks, so
the top must treat the clocks as unrelated. Setup is judged at slow (1.08 V, 125 C, maximum RC), hold at
slow and at fast (1.32 V, -40 C, minimum RC), with 5% OCV early and late. The kit ships the SRAMs' fast view
at -55 C only, so the fast corner uses it beside the cells' -40 C view.

The block has two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns (25 MHz) and stay
asynchronous.

The port budgets count from the mean register arrival rather than from the clock pin, which the top must
allow for when it balances its own tree against the block's. We aim at a mean insertion of at most 2.0 ns
and a spread of register arrivals of at most 0.35 ns within each clock at the slow corner. Neither is met.
Revision A's routed database e14 (run m4 after its ECO rounds, RTL of commit 2c8dde2), extracted and scaled
to slow, measures a mean insertion of 2.553 ns and a spread of 0.822 ns at the core registers, and revision
B's (rb4) 2.581 and 0.823 ns. Every register is behind one clock gate at most.

``fab_clk`` must run while ``core_clk`` runs. Interrupt events cross to the fabric side as toggles, so
events that occur while ``fab_clk`` is stopped can be lost.

Resets
------

Both resets are active low. The specification gives no order between them.

==============  ==============  ========================
reset           minimum length  needed by the handshakes
==============  ==============  ========================
``core_rst_n``  40 ns           22.5 ns
``fab_rst_n``   40 ns           27.5 ns
both together   40 ns           as above
==============  ==============  ========================

The lengths flush both directions of both handshakes, with crossing delays bounded at one core period. The
specification does not say whether the clocks must run during a reset, but the reasons it gives for the
lengths count synchronizer delays on running clocks.

``core_rst_n`` is asserted asynchronously and released through a two-flop synchronizer on ``core_clk`` and
then through a release flop in each unit. There are eleven release flops: one each for the front end, the
scheduler, the cipher lane, the key expansion unit and the hash unit, one for each of the output unit's five
FIFO controllers and one for the register block's core-clock half. They release at the same edge, so the
units leave reset together at the third rising edge of ``core_clk`` after ``core_rst_n`` rises, one core
cycle later than the synchronizer alone would give. ``qm_ready`` rises at the fourth edge at the earliest.
An assertion of ``core_rst_n`` must reach every core reset pin, and the fabric side's synchronizer of the
core reset state, within 7.5 ns, in both modes and at every corner. The static timer follows the pin only as
far as the synchronizer's clear pins, so the SDC's maximum delay bounds just that. Our own check in ``make
signoff`` (``scripts/check_reset_bound.sh``) times the assertion through the clear arcs of the synchronizer
and the release flops to all 15,132 reset pins and to the fabric synchronizer, and fails above 7.5 ns. On run
m8's tree stage database (placement parasitics) the latest reset pin saw the assertion 3.8 ns after the pin
at slow, and the fabric synchronizer 1.8 ns after it.

While ``core_rst_n`` is low, ``qm_ready``, ``key_ready`` and every MAC ``valid`` are 0, and AHB accesses to
core registers end with ERROR. Fabric registers keep their values, and STATUS bit 0 reads 1. It falls only
after the units have left reset. After the release every SA is invalid and every FIFO, queue, counter and
statistic is empty, and the configuration is copied to the core domain again. A core reset during traffic
loses the frames in the engine, and every MAC channel drops ``valid`` at once, mid-frame included.

``fab_rst_n`` is the AHB system reset. It is used directly in the fabric domain, so it must be released
synchronously to ``fab_clk``, and its release is timed like the other AHB inputs. While it is low,
``ahb_hreadyout`` is 1 and no transfer is taken. Traffic goes on and the SAs are kept. A transfer may
start in the first ``fab_clk`` cycle after the release. The configuration is then back at its reset values,
interrupt status and enable are cleared, and the core domain takes the reset configuration once the copy
arrives. Frames admitted in the few cycles before that copy can carry a mixed SCI, so software changes the
SCI only with the ports idle.

Port budgets
------------

The SDC sets every budget against the clock arrival at one register, the one nearest the mean register arrival
of its clock at every corner (``at_mean_arrival``). An input delay is the time after that edge at which the
outside delivers the input, and an output delay is the time the outside needs before the next edge. Every
minimum delay is 0. Every input is taken as driven by ``sg13g2_buf_4`` and every output as loaded with 20 fF.

=================================  =================  ====  ====  =========================================
ports                              clock              in    out   pins
=================================  =================  ====  ====  =========================================
``qm_*``                           ``core_clk``       3.0   3.0   west edge, Metal3, 1.68 um pitch
``key_*``                          ``core_clk``       2.7   2.7   west edge of the notch, Metal3, 1.68 um
                                                                  pitch
``mac*``                           ``core_clk``       3.8   3.8   south edge, Metal2, 0.96 um pitch, ports
                                                                  0 to 2 between the FIFO macros, 3 and 4
                                                                  at the east end
``ahb_*``, ``irq``, ``fab_rst_n``  ``fab_clk``        4.5   4.5   north edge west of the SA store, Metal2,
                                                                  1.44 um pitch
``scan_in_N``, ``scan_out_N``      the chain's clock  3.75  3.75  west edge below the queue manager,
                                                                  Metal3, 2.52 um pitch
=================================  =================  ====  ====  =========================================

Delays are in ns, for ``func``. The scan ports are quiet in ``func`` but keep their budget there, against the
clock of their chain (``mstx.func.sdc``). ``core_rst_n`` (west edge beside ``core_clk``) has no clock there,
and its assertion is held to 7.5 ns to every core reset pin by our own sign-off check, since the SDC's
maximum delay ends at the reset synchronizer. ``scan_en`` and ``test_mode`` (west edge with the scan
data) are held at 0. Queue manager and key inputs enter an input register before any decoding. MAC outputs,
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` leave from flops. ``ahb_hsel``, ``ahb_htrans`` and
``ahb_hready`` are decoded in the address phase straight into the data-phase flops.

In ``shift`` every port has 8 ns outside each way (20% of the 40 ns period), ``scan_en`` and ``test_mode``
against ``core_clk``. ``core_rst_n`` is then timed as an ordinary input, recovery and removal included.

Interface rules
---------------

The block relies on these rules at its boundary.

- Fresh keys. Every key installation must use a fresh key, never one used before, also after a core reset.
  Each installation restarts the SA's PN at 1 and a core reset clears every SA, so an old key installed again
  repeats IVs under that key. A core reset in mid-installation leaves the SA invalid, and it needs a fresh
  key too.
- Progress. The queue manager must not wait on a stream whose ready bit is low while another stream that
  it has data for is ready, and it offers each frame whole, once it holds all of it. A stream may hold its
  ready bit low for a few tens of cycles between frames.
- Framing. ``qm_len`` must equal the bytes sent, and ``qm_sof``, ``qm_eof`` and ``qm_bytes`` must agree
  with it. The engine frames each stream by ``qm_len`` and does not read the other three.
- MAC merge. The MAC merge sublayer chooses between a port's two channels. The port's next preemptable
  frame is not started while its express frame is being encrypted, so an express channel that is not read
  holds it back; in revision B an express frame also waits until 64 bytes of the port's current preemptable
  fragment have been read. A frame's first beat appears only once the cipher lane has started that frame.
  Port 0's preemptable channel starts a frame only with 384 bytes of it, or all of it, in its FIFO. With
  ``ready`` held high there is no gap in ``valid`` in mid-frame at line rate.

Preemption and the minimum fragment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine suspends a preemptable frame at a 16-byte block boundary when an express frame needs the cipher
lane, and resumes it once no express operation waits. A port's preemptable frame is not started while an
express frame of the same port is active. The minimum-fragment rule (no preemption before 64 bytes of a
fragment are out, or with fewer than 64 bytes of the frame left) is kept on the line by the MAC merge
sublayer. The two revisions differ in how much of it the engine takes on.

- Revision A. Every express frame may suspend a preemptable frame at a block boundary, and a suspended
  frame may always resume (the suspend decision's outputs ``suspend_ok`` and ``resume_ok`` are all ones).
  An express frame can therefore abort a preemptable J0 operation, or a DATA operation near the end, with
  fewer than 64 bytes of the frame not yet produced. The preemptable channel then runs dry a few bytes
  before the frame's end, where the sublayer may not preempt, and it waits there until the lane has done
  the whole express frame.
- Revision B. A preemptable frame that the lane has started is suspended for an express frame of its port
  only when 64 bytes of its current fragment have left the engine and at least 48 of its data bytes are not
  yet taken by the lane. With the 16-byte ICV, at least 64 bytes of the frame are then not yet produced. A
  frame whose J0 operation is in the rounds stage counts as in the lane, with no data bytes left, so its
  J0 operation is never aborted. Otherwise the express frame waits. A suspended frame is not resumed while
  the express frame of its port is active, unless the preemptable channel has taken a beat of it since the
  port's last express beat (the resume bar).

The bytes out of the current fragment are counted at the MAC channel, two cycles behind it, and restart at
every beat that the port's express channel takes. Both counts of the output unit are readable in the FRAGMENT
registers.

In revision B the rule is split between the engine and the sublayer. The engine makes sure that when the
lane stops feeding a preemptable frame, the sublayer has taken 64 bytes of the fragment and has at least 64
bytes still to take, so it may preempt at that point, and it has 64 bytes left at any earlier express beat
too. The sublayer keeps the rule on the line itself, and it must decide at the first express beat it sees.
If it holds that beat past the lane's next acceptance (about ten cycles) while no express operation waits,
the frame may resume and fall below 64 bytes not yet produced before it decides. A sublayer that sends the
preemptable frame whole instead, for example with preemption disabled, takes a beat of it and so lifts the
resume bar, which keeps that case free of deadlock.

Revision B is stricter than the rule's wording in two points (review finding R4-9). It never aborts a J0
operation in rounds, and it counts the bytes left where the lane stops feeding the sublayer, not by the
frame's descriptor length. Both keep the sublayer from running dry inside a fragment of fewer than 64 bytes.
An express frame also waits while its port's MAC channel is still sending the stream's previous preemptable
frame, since the lane's current frame has no bytes out until then, and on port 0 the 384-byte hold-back of
the preemptable channel adds to this. The revision B testbench measured up to 1,036 cycles from the offer
in such a case (sign-off run rb4 on revision A's final database).

Both revisions ship, each with its own layout and views. The split of the rule awaits the acceptance of the
MAC merge owner, and revision B is the one to take if it is accepted, revision A otherwise. Both are free of
deadlock in the protocol model, and revision B relies on the progress rule. Revision B registers its gate,
with a one-cycle hold so that an operation accepted as the gate opens is not aborted and accepted again
(review findings R4-1 and R4-4). A frame counts as started while its first operation is still in rounds, so
an express frame can wait behind the port's previous preemptable frame (R4-2: 2,186 to 2,194 cycles from the
offer in the bench case on port 1, where revision A takes 27). That follows the rule as specified and is not
changed.

Revision A is what ``make`` builds from the RTL. Revision B is a patch to the suspend decision alone, with a
patch of its own to the testbench, applied to a copy of the sources. It is synthesized by the same flow, and a
functional ECO replaces the suspend decision's cells in revision A's final database. No other cell moves, and
macros, pins, supply grid, clock tree and scan order stay as in revision A. The decision grows from 11 to 75
cells, 15 of them flops (run m3's synthesis). An earlier trial of the ECO, on a placed database of revision A
and with the combinational gate, added 89 cells, removed 20 and moved none. The stage places the new flops
on existing clock leaves and stitches them into the existing scan chains (run rb4 on e14: 76 cells added and
0 moved by sign-off's count). The make targets are ``revb-sources``, ``revb-synth``, ``revb-eco`` and
``revb-views``, and they build into ``build/mstx_revb/``.

Express latency
~~~~~~~~~~~~~~~

With no other express frame in progress and the MAC always ready, byte 28 (the first beat of the first
ciphertext block) is valid at the port's express channel at most 32 ``core_clk`` cycles after the cycle in
which the first beat is offered. In revision B the bound counts from the cycle in which suspension is
allowed.

The testbench's express run covers 30 start alignments with SA changes and the review cases R3-3 (the hash
unit behind the lane), R3-4 (an express first beat just behind one or two preemptable first beats) and R3-4
under load (behind the next preemptable frame of its own port, the other ports loaded). It measures 32 cycles
at worst on revision A, at the bound and with no margin (review finding R4-3). The sustained workload gives
1,673.5 Mb/s (``FIGURE mbps``) against 1,691 Mb/s before, because the hash queue now keeps an entry for
express. Revision B's testbench measures at most 30 cycles from the allowed suspension in its express and
fragment runs. The express limit locked for sign-off counts from the offer, so revision B's sign-off lists it
as pending.

Power
-----

The block has one supply. VDD and VSS are the block's TopMetal1 stripes, 3.0 um wide at a pitch of 60.48 um,
running north to south. Below them are Metal5 straps east to west, Metal1 rails under the rows and Metal5
stripes over each SRAM, whose array supply is joined to VDD. The notch has no grid.

TopMetal2 holds no shape of the block and is left to the chip top. Where the top runs TopMetal2 lines side by
side for more than 50 um and one of them is wider than 5.0 um, they must keep 5 um apart (the kit's TM2.bR
rule). Signals use Metal1 to Metal5 (clocks Metal2 to Metal5), and the signal pins are on Metal2 (north and
south edges) and Metal3 (west edge and the notch).

Static IR drop must stay within 3% on each rail. That limit is the block's share of the chip's budget, and the
top's own drop adds to it. Run s11 (current RTL, e14, revision A's final database) measured 0.105% on VDD
(1.26 mV) and 0.103% on VSS (1.24 mV), static, with ideal supplies at the 38 TopMetal1 pin shapes of each
rail, and revision B's run s12 the same; run s7 (e6) measured 0.11%; runs s2 and s1 on the RTL before its last revision measured 0.18% and 0.12%.

Scan
----

The block has full scan in nine chains. Chains 0 to 7 hold the core-clock flops in equal shares and chain 8
the 203 fabric-clock flops. No chain crosses a clock domain, and none ends on the first stage of a
synchronizer. In run m3 the core chains held 1,890 or 1,891 flops each, and revision B's layout ECO adds
its 15 new flops to existing chains.

=================================  ==================================================================
port                               function
=================================  ==================================================================
``scan_in_0`` to ``scan_in_7``     inputs of the core chains, on ``core_clk``
``scan_out_0`` to ``scan_out_7``   outputs of the core chains
``scan_in_8``, ``scan_out_8``      input and output of the fabric chain, on ``fab_clk``
``scan_en``                        shift enable and the test enable of every clock gate, 0 in
                                   functional operation
``test_mode``                      1 in scan test, 0 in functional operation
=================================  ==================================================================

Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` at 1. In ``test_mode`` the core reset synchronizer and
the eleven release flops are bypassed, so ``core_rst_n`` reaches the core reset pins through two
multiplexers and each unit's buffer tree. The same own check holds this path to 7.5 ns in ``shift`` (3.2 ns
at slow on m8's tree stage database). ``fab_rst_n`` needs no bypass, as it is used directly anyway.

The chains are ordered by location after global placement. The core flops are cut into eight bands of equal
count from south to north, and each chain runs east along the lower half of its band and back west along the
upper half, so both ends lie near the test pins. The fabric chain is ordered the same way as one band. The
flow writes no scan DEF. The order is in the netlist and in the chain report of the stitching step
(``scan_chains.rpt`` in the build folder). The scan flush shifted through all nine chains of e14's and
rb4's final netlists in simulation.

Hand-off views
--------------

``make views`` writes revision A's views from the ECO stage's routed database into ``build/mstx/views/``,
and the GDS next to it. ``make revb-views`` writes revision B's from its ECO database into
``build/mstx_revb/views/``, with the same files.

=======================================================  =======================================================
file                                                     content
=======================================================  =======================================================
``final.gds`` (beside ``views/``)                         layout, with the kit's cell and SRAM layouts merged in
``mstx.def``                                             routed layout
``mstx.lef``                                             abstract
``mstx.v``, ``mstx_pg.v``                                netlist, the second with supply connections
``mstx.spef``                                            parasitics, one extraction with the kit's nominal rules
``mstx_slow.lib``, ``mstx_typ.lib``, ``mstx_fast.lib``   timing models of ``func`` at the slow, typical and
                                                         fast corners, with propagated clocks and ideal input
                                                         edges
``mstx.func.sdc``, ``mstx.shift.sdc``                    constraints of each mode
``mstx.scan.sdc``                                        scan port constraints, read by the shift SDC
=======================================================  =======================================================

The LEF obstructs Metal1 to Metal5 over the L-shaped die only, written as the two rectangles of the L.
TopMetal1 carries the block's supply pins, and TopMetal2 and the notch are left to the top.

The SPEF is a single extraction, since the kit's rules file holds one model, the nominal one, with the
technology LEF's via resistances (20 ohms for Via1 to Via4). ``mstx.spef`` holds the nominal values, and
``mstx_slow.spef``, ``mstx_typ.spef`` and ``mstx_fast.spef`` scale their capacitance by 1.12, 1.0 and 0.88,
as sign-off does at each corner, and keep the resistance as extracted; each corner's timing model is
computed on its own file. Each corner's
model is written in a session of its own, because with several corners loaded the fast model takes the slow
clock-to-output, and from the functional SDC without its ``set_driving_cell``, because the model writer
counts the ports' driving cells into the arcs (0.07 to 0.08 ns at fast on e14); the top puts its own drivers
ahead of the pins. There is no model of ``shift``. The SDC files read the sign-off command's SDC helper for
``at_mean_arrival``, so a tool that reads them needs the installed ``signoff``.

``make port-arcs`` compares each model's port arcs with the functional SDC's budgets, taking the clocks' mean
register arrivals at each corner as inputs (``runs/port_arcs.rst``). The models carry no derate and no
uncertainty, and each output has only its latest clock-to-output arc, so the minimum output check reads that
arc and is optimistic. On the views of e14 (revision A's final database) every one of the 2,628 checks
meets its budget, the tightest by 0.060 ns (MAC channels' output min at fast, ``mac4_p_last``) and the
MAC ready input setup at slow by 0.473 ns; the mean arrivals at slow are 2.180 ns (``core_clk``) and
0.803 ns (``fab_clk``), measured without the driving cells as the models are written. Revision B's views
(rb4) meet every budget as well, each interface's worst within 0.013 ns of revision A's.

The newest views are those of e14 (revision A: run m4's database after the ECO rounds e5c, e6 and e11 to
e14, RTL of commit 2c8dde2) and rb4 (revision B: revision B's layout ECO on e14): ``flow/views.tcl``, the
three timing models and the GDS stream on each.

Sign-off state
--------------

This section reflects the state at the commit that last changed it. Only a whole sign-off run that ends in
SIGNOFF PASS counts, and for a release it must do so for both revisions from one ``make signoff``.
``make signoff`` builds both revisions up to their views, runs ``signoff`` on each side by side with its
own configuration, and then the project's own checks on each (scan shift, four-state simulation after
reset, floorplan, clock insertion and spread, TopMetal2 and LEF pins). Revision B's configuration holds
revision A's final database as frozen outside the suspend decision and adds two goals, at most 200 cells
added or moved and the express bound of 32 cycles from the allowed suspension.

Revision A passes sign-off on e14: the whole run s11 with ``--record`` and the release run s13 both end in
SIGNOFF PASS (setup +0.018 ns at slow, hold +0.021 ns at fast, DRC with the kit's decks without density, LVS,
routing and antennas clean, static drop 0.105% on VDD and 0.103% on VSS). Revision B's whole run s12 on rb4
passes every check but its goals and ends SIGNOFF OPEN (setup +0.013 ns, hold +0.021 ns, 76 cells added, 0
moved). Neither came from one ``make signoff`` in an empty build folder: e14 came from ECO rounds run by
hand on m4's route database, and ``make route`` from an empty folder (run m5) stops at its second global
route with 200 overflowing edges. The pending list holds these rows:

===============================================  ==============================================================
row                                              figure
===============================================  ==============================================================
``floorplan_m4``                                 context channel density 65.7% against 60% on e14, three lane
                                                 registers past the SA macro ends (m5 after the tree stage:
                                                 60.6%, lane registers inside)
``mstx_revb:goals:bench_max_express_latency``    the locked limit counts from the offer, revision B's bound from
                                                 the allowed suspension (testbench: 1,036 and 29 cycles)
``revb_started_in_rounds``                       review finding R4-2, not changed: 2,186 to 2,194 cycles from
                                                 the offer behind a long frame, the rule as specified met
``clock_tree_targets``                           mean insertion and spread at slow not met (e14: 2.553 and
                                                 0.822 ns)
``eco_routing``                                  the rounds route clean and e14 passes sign-off, but they were
                                                 run by hand, and make's rounds have not run from a route
                                                 database
===============================================  ==============================================================

The clock tree targets are not met (see Clocks), and one control mutant survives, which cannot be killed
because its compare is always true in operation.
