Design review record
====================

The plan was reviewed before design work by reviewers who had no part in it and got only the
requirements and the plan. A second review of the plan followed (R2 below), a third review of the
revised specification after the architecture changed (R3 below), and a fourth of the last RTL revision and the
new floorplan (R4 below). Entries marked open are listed in
``signoff/pending``. Each entry gives the failing
case they showed, its severity, the fix folded into the specification and the test or run that covers it.
Bench runs are named by their plusargs; the testbench is ``tb/mstx_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Eleven round keys read one a cycle from the single-port SA store give 11 cycles a block and leave no
       slot for H reads or key writes.
     - high
     - The lane holds K0 and K10 of its SA in flops and reads K1 to K9, leaving one slot in ten; an SA
       change reloads them in two cycles.
     - ``test=workload``: block_cycles 10 with a key installed for another SA during the run
   * - DR-02
     - A full FIFO region of a slow port stalls the lane for every stream; the backbone underruns and
       throughput falls to about 0.22 Gb/s.
     - high
     - Admission per stream by reserved FIFO room, counting the 32 bytes that SecTAG and ICV add.
     - ``test=slowports``: long frames on ports 1 to 4 with backbone traffic, no gap in port 0's valid
   * - DR-03
     - Express bursts on ports 1 to 4 fill their regions and keep the lane from the backbone's preemptable
       frame for about 900 cycles.
     - high
     - Ports 1 to 4 limited to 128 bytes ahead of their MAC beyond the header; a new express frame's first
       block always admitted.
     - ``test=slowports``: express bursts on ports 1 to 4 during a long backbone preemptable frame
   * - DR-04
     - The hash accumulator is saved before the hash unit has folded the preempted frame's last block, so the
       resumed frame's ICV is wrong.
     - high
     - Every block carries its stream into the hash unit, which saves and restores each stream's
       accumulator itself behind a two-entry queue.
     - ``test=preempt``: preempt and resume checked against the model, including a resume right after a
       60-byte express frame
   * - DR-05
     - Back-to-back 60-byte frames on one stream: the second header is written before the first ICV.
     - high
     - A stream takes its next frame's first beat only after the previous frame's ICV is written.
     - ``test=minframes``: back-to-back minimum frames on one stream, byte for byte
   * - DR-06
     - Revision B deadlocks when a port's preemptable frame starts under its own express frame, or when an
       early express header lets the MAC merge preempt at 60 bytes.
     - high
     - A port's preemptable frame is not started while its express frame is active; an express header is
       released only when the lane starts the frame.
     - ``test=preempt``: express and preemptable frames on one slow port with a MAC merge model that
       preempts at its minimum fragment; revision B run in the ECO's bench
   * - DR-07
     - Revision B deadlocks against a queue manager that keeps offering the waiting express frame.
     - high
     - The interface requires the progress rule; the ECO gates the express request where operations are
       chosen, so the preemptable frame keeps flowing.
     - revision B run with a strict-priority queue manager that keeps the rule, under a watchdog
   * - DR-08
     - An AHB transfer in the first cycle after ``fab_rst_n`` rises is lost behind a reset synchronizer.
     - high
     - ``fab_rst_n`` is used directly in the fabric domain, its release timed against ``fab_clk``; a
       synchronized copy goes to the core domain.
     - reset runs: write and read-back in the first cycle after ``fab_rst_n`` rises, at the minimum length
   * - DR-09
     - Keys change under a frame in flight, a reset leaves a mixed schedule, a PN write-back race or a wrap
       repeats an IV.
     - medium
     - Per-SA valid, next PN and frames in use in flops; ``key_ready`` low while the SA is in use;
       installation clears valid first; reset clears every SA; PN 0xFFFFFFFF is the last; frames for an
       invalid SA are discarded.
     - ``test=keys``: installation during traffic of the same SA, core reset in mid-installation, PN
       exhaustion preset through SA_PN
   * - DR-10
     - Ready derived from a registered ``ahb_hsel`` is a cycle late: stale data or wait states on IDLE.
     - medium
     - ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` are decoded in the address phase straight into the
       data-phase flops.
     - ``test=ahb``: protocol assertions and back-to-back reads and writes
   * - DR-11
     - Flow-added scan ports are missing from the RTL, so LEF and model disagree on 18 pins.
     - medium
     - The RTL declares the scan ports (outputs tied low) and the sign-off configuration lists them as
       inserted.
     - hand-off check that the LEF's signal pins equal the RTL top's ports
   * - DR-12
     - SA and context channels too narrow once halos count (179% and 81% cell density).
     - high
     - SA channel 200 um with only the pin-edge registers, key expansion beside it, context channel 120 um,
       FIFO channel 160 um, widths with halos, two delay cells per SRAM data pin budgeted.
     - floorplan check: channel densities after placement; track use of each macro channel after global
       route
   * - DR-13
     - The late change would compare the byte count of the previous frame of the same stream.
     - high
     - The output unit counts, per preemptable stream, the bytes of the lane's current frame, zero until
       the read side passes that frame's descriptor word.
     - revision B run: a short frame then a long one on one preemptable stream, and an express frame of that
       port right after the long one starts
   * - DR-14
     - New flops of the late change find no free clock leaf near the suspend decision.
     - medium
     - Clock leaves within about 50 um of the suspend gate keep six sinks or fewer.
     - floorplan and scan check after the clock tree; revision B's frozen clock-tree check
   * - DR-15
     - Eight chains in total, fabric flops among them, all within 10%.
     - medium
     - Not adopted as proposed: eight core chains within 10% and a ninth chain of all fabric flops, because
       the fabric flop count cannot be balanced without padding.
     - scan shift simulation through all nine chains; scan check of chain balance and domains
   * - R2-1
     - Block round-robin over five express streams with SA changes gives port 0 16 bytes every 60 cycles, so
       the backbone MAC runs dry in mid-frame; 32 slow-port express blocks also hold off the backbone's
       preemptable frame for about 384 cycles.
     - high
     - Port 0's express stream is served before other express streams; port 0's preemptable channel starts a
       frame only with 384 bytes or the whole frame in the FIFO.
     - ``test=slowports`` and ``test=preempt`` with the MAC merge model pulling at line rate
   * - R2-2
     - A preemptable header sent before its frame starts in the lane: the MAC merge cannot end a fragment
       at 28 bytes and the port hangs behind an express frame.
     - high
     - A header of either class is released only once the lane has started the frame (a preemptable one when
       its first operation completes); revision B applies only to frames the lane has started.
     - ``test=preempt``: a preemptable frame's first beats, then an express frame of the same port
   * - R2-3
     - Revision B: a suspended preemptable frame resumes while an express frame of its port is sending, fills
       its region with under 64 bytes left, and then gates the express frame forever.
     - high
     - Revision B bars the resume of a suspended preemptable frame while an express frame of its port is
       active. The base design passes that express-active state to the suspend decision, whose resume
       permission (all ones in revision A) the scheduler ANDs into the preemptable request. Revision B gates
       only the start of an express frame, never its later blocks.
     - ``make model`` (revision B variant); revision B run with the same lengths and occupancies
   * - R2-4
     - After a core reset the key store reloads a key it holds; the PN restarts and 5,000 frames reuse their
       keystream.
     - high
     - Every installation starts at PN 1 and the interface makes it a rule of the integration that every
       installation uses a fresh key; the engine keeps no key or PN across a core reset.
     - ``test=keys``: PN after installation and after a core reset
   * - R2-5
     - Five ports with their own SAs interleaved block by block: three reload cycles a block give 13 cycles
       a block, 1,308 Mb/s.
     - high
     - A stream keeps the lane for up to four operations; K0 and K10 reload in at most two cycles.
     - ``test=workload``: every port with its own SA, mbps of at least 1,400
   * - R2-6
     - The express budget omits a preemptable key reload and the header's 14 beats: 34 cycles.
     - high
     - An express operation aborts a preemptable operation at once; its header is released when the lane
       accepts the operation, before its keys load; ciphertext no longer waits for E(K, J0), which is
       computed last.
     - ``test=express``: express_latency at most 32 over a sweep of alignments and SA changes
   * - M-1
     - Found by the protocol model: with the revision B rule counting the bytes of the whole preemptable
       frame, a second express frame may suspend it in the lane a few bytes into a resumed fragment; the MAC
       merge may not preempt there and waits for data that the lane no longer produces, and the express
       region fills.
     - high
     - The fragment count restarts whenever the port's express channel takes a beat, so it counts the
       current fragment. The restart belongs to revision A's output unit, so the revision B patch changes
       only the suspend decision.
     - ``make model``: revision B with a fragment count has no deadlock, with a whole-frame count it has one
   * - R3-1
     - Every express block aborted a preemptable or H operation, so a long backbone express frame at line
       rate kept them out of the lane for a whole frame: a slow port's preemptable frame ran dry and a key
       installation never finished.
     - high
     - Only an express frame's first DATA operation aborts; later ones wait for the operation in rounds,
       which the express region covers.
     - all bench runs; the express run still gives 29 cycles
   * - R3-2
     - A first beat and a key word for the same SA in adjacent cycles could both be taken, mixing keys
       under one frame.
     - high
     - Already handled: the lock is granted only with no frame in use and no PN request for that SA in the
       same cycle, and the SA becomes invalid at the grant, so the frame is discarded.
     - ``test=keys``: key offered during traffic of its SA
   * - R3-3
     - A preemptable result waiting for a full hash queue holds the lane's result stage, so an express
       block behind it waits too: about 41 cycles at digit 16 when four preemptable frames start together.
     - high
     - A preemptable or J0 result completes only into an empty hash queue and otherwise waits at its last
       round, where the express first operation aborts it; the queue's second entry is kept for express.
       Chosen over a second result entry (about 500 flops); it costs about 1% of throughput.
     - to add: express run with four preemptable frame starts in one turn
   * - R3-4
     - An express first beat waits up to about 11 cycles behind a preemptable frame's header in the front
       end's single header buffer.
     - medium
     - A second header buffer for express streams, so the express first beat is taken in the cycle after
       its offer. An express header still waits for a started preemptable header of its own port, so the
       output unit writes preemptable header words ahead of the preemptable buffer and the reads, at least
       two in every three cycles while the port's express side is idle. Directed runs with the backbone's
       FIFO busy measured at most 32 cycles (39 before).
     - to add: express run with a preemptable first beat one cycle ahead
   * - R3-5
     - K0 and K10 held in the lane would be stale after a key installation of the same SA.
     - medium
     - Already handled: any SA store write to the lane's SA clears its K0 and K10.
     - ``test=keys`` and ``test=workload`` (installation during traffic)
   * - R3-6
     - Revision B: the gate reads the fragment count a few cycles before the MAC merge sees the express
       header, so 64 to 69 bytes left at the gate can be under 64 at the MAC and the frame deadlocks.
     - medium
     - Revision B counts the bytes left where the lane stops feeding the MAC merge: a frame in the lane,
       its J0 operation in rounds included, is suspended only with 64 bytes out and 48 data bytes not yet
       accepted by the lane, so 64 bytes with the ICV. The count includes the operation in rounds, and none
       is accepted before the sublayer decides, so no margin is added. The resume bar is lifted once the
       preemptable channel takes a beat of the suspended frame.
     - revision B run
   * - R3-7
     - The scheduler's 3,770 flops do not fit the band between the context and FIFO channels.
     - medium
     - Placement is not fenced; the scheduler's queues and multiplexers sit between the front end and the
       lane, and only the suspend gate needs to be near the context channel.
     - placement run records
   * - R3-8
     - At digit 12 the hash unit needs 511 cycles for a slow-port express burst, so port 0's 384-byte
       hold-back runs dry, and sustained throughput with switches falls to about 1.36 Gb/s.
     - medium
     - The digit is 16; the bench showed the same gap at digit 12 (``test=preempt``), so 12 is not used.
     - ``test=preempt`` and ``test=workload`` at digit 16
   * - R3-9
     - Ready, ``irq`` and ``key_ready`` ports seemed to have no budget; the SRAMs' fast view is at -55 C while
       the cells' is at -40 C.
     - medium
     - The budgets are the limits' by prefix (``qm_``, ``key_``, ``mac``, ``ahb_`` with ``irq``) and the SDC
       sets
       them; the fast corner uses the SRAMs' -55 C view, as the kit ships no other.
     - ``signoff run --early``: sdc passes
   * - R3-10
     - A fabric reset during a configuration copy can leave a mixed configuration in the core domain.
     - low
     - A copy follows the fabric reset; frames admitted in the few cycles between can carry a mixed SCI.
       Software changes the SCI only with the ports idle.
     - interface document
   * - R4-1
     - Revision B: with 48 to 63 data bytes of a preemptable frame not yet taken, a DATA op chosen a cycle
       before the express block arrived is accepted while the gate, not yet counting it, opens; the express op
       aborts it, the count rises again, the gate closes, the op is accepted again, and the lane loops between
       the two without end.
     - high
     - Fixed in revision B's patch. The loop needs a gate that reads the remaining count a cycle late. The
       combinational gate drops an express choice made in a cycle of acceptance, and a directed sweep of
       express arrivals around that op (not in the bench) showed no loop on it. The registered gate of R4-4
       without a hold looped there (accept and abort every five cycles with 48 data bytes left). The gate
       now stays open one cycle past its sample, so the express op is chosen again after aborting the op
       and is accepted next; the sweep passes. The derivation is in the specification's margin.
     - to add: revision B bench case with 48 to 63 data bytes left when the express block arrives
   * - R4-2
     - Revision B: a preemptable frame counts as started while its first DATA op is still in rounds, so behind
       a long previous frame of the port (port 1: up to 1,614 bytes, about 17,200 cycles) the gate stays shut
       for an express frame that revision A would serve in 29 cycles.
     - medium
     - Open. The change is outside the rule as specified, which counts a frame from the acceptance of its
       first op, and outside the patch, since ``preemptable_started`` comes from the scheduler. Counting from
       the header release would also be unsafe as worded: a first op that finishes in the cycle the express
       op is accepted releases its header, so the frame would have to count from the last cycle in which the
       express op can still abort it, which the suspend decision cannot see. With the registered gate an
       express op can still abort a first op accepted in the one or two cycles that its sample does not
       see, and no later one. Listed in ``signoff/pending``.
     - revision B bench, ``test=express`` (express_latency from the offer, 1,035 cycles)
   * - R4-3
     - The express bound has no margin against a preemptable header of the same port that has just started:
       the best schedule of header writes and reads gives the first ciphertext beat at cycle 32.
     - medium
     - A preemptable header word gives way to an express read after one word and to a preemptable read after
       two, and the express header buffer in the front end serves express first. The bench measures 32 at
       worst; a header pointer for each stream would give margin and was not built.
     - ``test=express``, case R3-4-load (worst 32)
   * - R4-4
     - Revision B's gate inputs have no timing endpoint in revision A, so about 125 nets (FIFO controllers'
       counts, up to 1.3 mm away) are neither placed nor buffered for the path that revision B makes live into
       the scheduler's choice.
     - medium
     - Registered gate in revision B's patch: the rule and the bar's test of the bytes out are sampled into
       15 flops (three a port), so every gate input ends at a flop inside the suspend decision and only flop
       outputs reach the choice. The specification derives why samples one and two cycles old need no
       margin. Not timed yet: the layout ECO stage joins the flops' clock pins to ``core_clk`` at the port
       and swaps in no scan flop, and revision A has no routed database for it. The trial on t1
       (-1.004 ns) had the combinational gate. Listed in ``signoff/pending``.
     - revision B ECO trial on t1 (``flow/eco_revb.tcl``), to be repeated with the registered gate
   * - R4-5
     - Nothing in the flow stops a register with its own enable behind a hand-instantiated gate from getting a
       second, synthesized gate, and synthesized gates could keep their test pin tied low.
     - medium
     - Synthesis reconnects every synthesized gate's test enable to ``scan_en``. The floorplan check now fails
       if any clock gate is clocked by another gate.
     - ``scripts/check_floorplan.tcl`` in CI
   * - R4-6
     - A FIFO controller's gate enable includes a header word arriving in the same cycle, so its enable path
       may miss against the gate's early clock.
     - medium
     - Arrival terms are registered or decoded a few levels from flops in the output unit; the gate enables
       are timed by every run's setup check.
     - run m1 at global route (``runs/clock_tree.rst``)
   * - R4-7
     - The plan keeps leaves of six sinks and a density cap in the context channel for revision B's two flops,
       while revision B adds none.
     - low
     - Leaves of six stay, since leaves of eight gained nothing (run B, ``runs/clock_tree.rst``). Revision B
       now registers its gate and adds fifteen flops, three for each port, which the leaves of six keep room
       for.
     - clock tree runs
   * - R4-8
     - The reset budget takes the clock spread of run c2 (0.83 ns), where run g4 showed 1.14 ns; the budget is
       then 5.04 ns, still above the scheduler's tree of about 2.5 ns.
     - low
     - The budget is read against the final tree's spread.
     - recovery in signoff's slack check
   * - R4-9
     - Revision B is stricter than the requirement's wording (no J0 abort, bytes left counted where the lane
       stops feeding the MAC merge), and the model's whole-frame count gives a mid-fragment stall rather than
       a deadlock once the resume bar is in.
     - low
     - Both deviations keep the MAC merge from running dry inside a fragment of fewer than 64 bytes; they are
       stated in the specification and the integration notes for the MAC merge owner.
     - ``make model``, revision B bench
   * - R4-10
     - One 100 um tile in the corridor to the notch is at 92.6% at the floorplan probe, while the channel cut
       is 82.0%.
     - low
     - The 90% rule of the specification is read on channel cuts (``scripts/check_channels.tcl``); tiles are
       reported in the run records.
     - global route of run m1

