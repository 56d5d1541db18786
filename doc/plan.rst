Caura-MSTX specification
========================

Caura-MSTX is the MACsec egress engine of the zonal switch. It takes frames from the queue manager,
encrypts and authenticates them with GCM-AES-128 and hands them to the MAC merge sublayers of one
1000BASE-T1 backbone port (port 0) and four 100BASE-T1 ports (ports 1 to 4). Each port has an express
and a preemptable stream, so the engine serves ten streams. It is one flat level, ``mstx``, in IHP SG13G2,
closed at 7.5 ns (133.33 MHz) at the slow corner.

We keep the block flat. About 31,000 cells and nine SRAMs fit one OpenROAD run, and a hardened sub-block
would add boundary budgets and a second sign-off level without shortening the loop that binds timing
(round key register to cipher state).

The ports and registers are specified in the interface document (``interface.rst``). This document gives
the function, the internal structure that the function and the timing depend on, and the floorplan,
clocks, power and test plan. The review of this plan is kept in the design review record.

Frame processing
----------------

A frame arrives as 64-bit beats from DA to the end of the payload, without FCS, 60 to 1,518 bytes long.
Its first beat carries the descriptor (port, class, SA index, length). The engine inserts a 16-byte
SecTAG with SCI after the source address, encrypts everything after the source address and appends a
16-byte ICV, so every frame grows by 32 bytes.

.. list-table:: Output frame
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 11
     - DA and SA, copied
   * - 12, 13
     - MACsec EtherType 0x88E5
   * - 14
     - TCI and AN: 0x2C or AN (SC, E and C set)
   * - 15
     - SL: the secure data length if below 48, else 0
   * - 16 to 19
     - PN, most significant byte first
   * - 20 to 27
     - SCI: the system MAC address (6 bytes) and the port identifier (2 bytes)
   * - 28 to len+15
     - ciphertext of input bytes 12 to len-1
   * - len+16 to len+31
     - ICV

The cipher is GCM-AES-128 with the SA's key. The IV is SCI and PN (96 bits), so J0 is the IV followed by
0x00000001, and data block i is encrypted under the counter value i+2. The AAD is output bytes 0 to 27,
two GHASH blocks, the second padded with four zero bytes. The length block holds 224 bits of AAD and
8*(len-12) bits of ciphertext. The ICV is the GCM tag, GHASH of AAD, ciphertext and length block, XORed
with E(K, J0). The hash subkey is H = E(K, 0).

Each of the 16 SAs has a valid bit, a 32-bit next PN and a count of frames in use, all in flops. Its AN
is the SA index modulo 4. The front end takes a PN for a frame when the frame's first beat is decoded,
in one cycle, so no PN is handed out twice. Installing a key sets the SA's next PN to 1. PN 0xFFFFFFFF
is the last one an SA hands out: the SA then becomes invalid and an interrupt is raised, so the PN never
wraps. A frame for an invalid SA is taken from the queue manager, dropped and counted.

Because every installation starts at PN 1, the key store must install a fresh key every time, also after
a core reset, which clears every SA. An old key installed again would repeat IVs under that key. This is a
rule of the integration, stated in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - front end
     - ``mstx_front``
     - input register, admission by FIFO room, PN request, SecTAG and IV, packing of 16-byte blocks for each
       stream, one header buffer for the preemptable and one for the express streams, header words to the
       output unit
   * - scheduler
     - ``mstx_sched``
     - per-SA state, per-stream descriptors and two-block queues, choice of the lane's next operation,
       abort, header release
   * - cipher lane
     - ``mstx_aes``
     - AES-128, one round per cycle, counter mode, E(K, J0), H for key installation, SA store port,
       K0 and K10 of the current SA in flops
   * - key expansion
     - ``mstx_keyexp``
     - key port, key schedule (four S-boxes, one round key per cycle), SA store writes
   * - hash unit
     - ``mstx_ghash``
     - two-entry input queue, digit-serial GF(2^128) multiplier, per-stream hash state in the context
       store, ICV
   * - output unit
     - ``mstx_out``, ``mstx_out_fifo``
     - five FIFO controllers with express and preemptable regions, release, 16-bit MAC channels,
       per-stream fragment counts
   * - register block
     - ``mstx_regs``
     - AHB-Lite slave in the fabric domain, configuration, status, statistics, interrupt, handshakes to the
       core domain
   * - wrappers
     - ``mstx_sram_*``, ``mstx_clock_gate``, ``mstx_sync``, ``mstx_reset_sync``
     - every SRAM, clock gate and synchronizer

Data flow
~~~~~~~~~

The front end registers every queue manager input before decoding it. On a first beat it asks the
scheduler for a PN. The frame's header (a descriptor word, DA, SA and SecTAG, eight words) is held in a
header buffer and sent to the output unit, which writes it into the stream's FIFO region but does not
release it yet. Express streams have a header buffer of their own, so an express first beat never waits
for a preemptable header. Express header words go to the output unit first, but the headers of one port
are not interleaved, because the output unit keeps one header pointer per port. Each stream has its
own packer, because the queue manager may switch streams at any beat. A packer gathers input bytes
12+16k to 27+16k into plaintext block k and pushes it into the stream's block queue in the scheduler.

The scheduler hands the lane one operation at a time. A DATA operation encrypts one block. A J0
operation, issued after a frame's last DATA operation, computes E(K, J0) for the tag. An H operation
computes E(K, 0) for a key being installed. The lane passes ciphertext to the output unit and to the hash
unit, with the stream number. With a frame's first DATA operation it also passes the first AAD block,
the IV and H, which it reads from the SA store in the operation's free slot.

The hash unit folds the AAD, the ciphertext and the length block for each stream and, once the J0 result
arrives, writes the ICV after the frame's ciphertext. The output unit sends each stream's frames to its
MAC channel.

SRAMs
~~~~~

Every SRAM is a single-port IHP macro with its BIST inputs tied off and A_DLY tied to 1.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - words
     - contents
   * - SA store
     - 2 x RM_IHPSG13_1P_256x64 (``u_sa_hi``, ``u_sa_lo``)
     - 256 x 128 bits, address {SA, entry}
     - entries 0 to 10 round keys, entry 11 the hash subkey H
   * - context store
     - 2 x RM_IHPSG13_1P_64x64 (``u_ctx_hi``, ``u_ctx_lo``)
     - 64 x 128 bits, address {stream, word}
     - word 0 the hash accumulator, word 1 H of the frame's SA
   * - output FIFOs
     - 5 x RM_IHPSG13_1P_256x32 (``u_fifo0`` to ``u_fifo4``)
     - 256 x 32 bits each
     - express region words 0 to 95, preemptable region words 96 to 255

The context store holds only the hash unit's state. The scheduler keeps each stream's counter, length
and PN in flops (about 60 bits a stream), so that the lane can change stream at every block without a
context store access. That is what the express bound and the per-block round-robin need, and it leaves
the context store's single port to the hash unit alone. The front end keeps each stream's partial block
in flops for the same reason: the queue manager may change stream at every beat, and a read-modify-write
of the context store per beat would not fit its one port.

Cipher lane
~~~~~~~~~~~

The lane performs one AES round per cycle. It keeps K0 and K10 of one SA in flops and reads K1 to K9 from
the SA store, one per cycle, into the round key register, which takes the macro's output with no logic in
between. An operation therefore takes 10 cycles and leaves one SA store slot free. A first DATA operation
uses that slot to read H; otherwise it serves a key write. An SA change reloads K0 and K10 in at most two
extra cycles, and any SA store write to the lane's current SA clears them, so a new key is never mixed with
an old K0 or K10.

The lane grants a key write in every cycle in which it does not read, so the grant is known only late in the
cycle. The key expansion unit therefore steps its key register in the cycle after a write, with the clock
gate driven from a flop, and meanwhile offers the next round key straight from the schedule logic. The 11
round keys can still be written in consecutive cycles.

The lane has a rounds stage and a result stage. A result waits in the result stage for its consumers
while the next operation runs its rounds, so a stalled consumer costs throughput only when the next
result is ready too.

A preemptable or J0 result enters the result stage only when the hash unit's queue is empty and no hash
input is pending, so its hash input is taken in the next cycle. Until then the operation waits at its
last round, where an express frame's first DATA operation can abort it. The result stage is therefore
never held for the hash unit in front of an express result. Express and H results do not wait for the
queue.

An express frame's first DATA operation takes the lane at once. If a preemptable or H operation is in its
rounds, the scheduler aborts it. Later operations of the express frame wait for the operation in rounds, so
a long express frame cannot keep the other work out of the lane. An aborted operation leaves no trace, its block stays at the head of its queue, and
it is issued again later. A block is removed from its queue only when the lane has handed its results on.

Hash unit
~~~~~~~~~

The multiplier is digit-serial over GF(2^128), most significant digit first, as in the digit-serial
multiplier of Batina and others, "Public-Key Cryptography on the Top of a Needle", section V. With digit
width D (parameter ``GHASH_DIGIT``, 12 to 32) a multiply takes ceil(128/D) cycles.

The hash unit lags the lane, so every lane result carries its stream number. The unit keeps the current
stream's accumulator and H in flops. When a result of another stream arrives, it writes the accumulator
back to the context store and reads the other stream's accumulator and H, unless the result is a frame's
first block. A preempted frame's accumulator is therefore saved by the hash unit itself, after that
stream's last queued block, and the lane-side switch costs nothing.

The queue's second entry is kept for express. While the lane offers no input, ``hx_ready`` tells it
whether the queue is empty, and only then does a preemptable or J0 result complete (see the cipher
lane), so preemptable entries never fill the queue. An express first block can still wait for the AAD and
H fields, which are held once for the queue, but its ciphertext has left the lane by then. This costs
about 1% of throughput on the sustained workload (1,673.5 against 1,691 Mb/s), since the next preemptable
result waits while a frame's first block folds its AAD.

The multiplier's registers load only on a start or while steps are left. Synthesis gives them a clock gate
on that enable, so the hash unit instantiates no gate of its own.

Throughput
~~~~~~~~~~

At D = 16 the lane binds. A 1,514-byte frame has 94 data blocks and one J0 operation, 950 cycles, so one
stream runs at 1514 x 8 / (950 x 7.5 ns) = 1.70 Gb/s. The hash unit needs 97 multiplies of 8 cycles,
776 cycles. At D = 12 a multiply takes 11 cycles and the hash unit binds at 1,067 cycles a frame,
1.51 Gb/s. When streams with different SAs share the lane, a stream keeps the lane for up to four
operations before the round-robin moves on, so an SA change costs at most two cycles in four operations:
42 cycles for four blocks, 1.62 Gb/s at D = 16. At D = 16 every case serves the 1.4 Gb/s of the five ports.

The digit was to be chosen after the first synthesis to bring the placed design nearest 31,000 cells. The
design is about twice that at every digit, and at 12 the hash unit needs 33 cycles over a frame's first
block, which starves port 0's express channel at line rate after a preemption, so the digit is 16. The
figures at each digit tried are in the run records.

Streams, admission and preemption
---------------------------------

Admission
~~~~~~~~~

``qm_ready`` has one bit for each stream, bit 2*port+express. A beat moves when ``qm_valid`` and the
addressed stream's ready bit are both high. An offered beat that has not moved may be withdrawn or
replaced.

A stream's ready bit is high only while all of these hold:

- its packer and block queue can take another beat;
- its FIFO region has room reserved for everything the engine has accepted on that stream. The front end
  reserves 9 words when a frame starts (descriptor word, SecTAG and ICV) and 2 words a beat, gets one back
  for each word the output unit reads, and gets back the excess over the frame's real size,
  1 + ceil((len+32)/4) words, at the frame's end;
- on ports 1 to 4, at most 44 words are reserved (descriptor and header, 128 bytes and the ICV), so an
  express burst on a slow port cannot hold the lane away from the backbone for long;
- for a first beat, the stream's previous frame has its ICV written, the front end's header buffer for
  its class (express or preemptable) is free, and the region has room for the frame's start and its next
  two beats (15 words). The header needs the second beat, so a header buffer, once taken, never waits for
  the port's MAC channel to be read.

Since the front end learns of a move one cycle after it happened, ``qm_ready`` is computed as if every
offered beat at a high ready bit had moved.

Every block inside the engine can therefore be written into its FIFO, so a full region never blocks the
lane for another stream. Each stream has at most one frame in the engine, so the next frame's header
reaches the FIFO only after the previous frame's ICV, and each port has at most one suspended
preemptable frame.

The queue manager must not wait on a stream whose ready bit is low while another stream that it has data
for is ready. A frame is offered whole (the queue manager stores and forwards), so a started frame is not
starved by its own source.

Operation order
~~~~~~~~~~~~~~~

Each time the lane can take an operation, the scheduler chooses, in this order:

1. an express DATA or J0 operation: port 0's express stream first, then round-robin over the express
   streams of ports 1 to 4;
2. the H operation of a key installation;
3. a preemptable DATA or J0 operation, round-robin.

A stream may take up to four operations in a row before the round-robin moves on. A stream's operations
are issued in frame order, DATA 0 to n-1 and then J0.

The backbone's express stream comes first because port 0 sends 16 bytes every 17 cycles. A round of five
express streams with SA changes takes about 60 cycles, which would starve the backbone's MAC in mid-frame.

Preemption
~~~~~~~~~~

An express block that waits takes the lane at once. A preemptable operation in its rounds is aborted and
issued again later, and the preemptable frame is thereby suspended at a block boundary. It resumes from
its queue once no express operation waits. Nothing has to be saved in the lane: the counter, length and
PN stay in the scheduler's flops, and the hash unit keeps the accumulator.

Three ordering rules keep the MAC merge sublayer and the late change safe:

- A port's preemptable frame is not started while that port's express frame is active, from the
  acceptance of the express frame's first DATA operation to the acceptance of its J0 operation. A
  suspended preemptable frame may resume whenever no express operation waits, for instance while the
  express region is full. The scheduler passes the express-active state of each port to its suspend
  decision, because the late change also bars the resume.
- An express frame's header is released to its MAC channel when the lane accepts the frame's first DATA
  operation, which is never aborted.
- A preemptable frame's header is released when its first DATA operation completes, because until then it
  can still be aborted. A header therefore never stands at a MAC channel without ciphertext behind it.

The output unit holds back the start of a frame on port 0's preemptable channel until 96 words of the
frame (384 bytes) are written or the whole frame is. An express burst on ports 1 to 4 (at most 32 blocks
at the 128-byte limit, about 330 cycles) can then pass without the backbone's preemptable frame running
dry in mid-frame.

Express bound
~~~~~~~~~~~~~

With no other express frame in progress and the MAC always ready, byte 28 (the first beat of the first
ciphertext block) is valid at the port's express MAC channel at most 32 cycles after the cycle in which
the first beat is offered.

.. list-table:: Express budget
   :header-rows: 1

   * - step
     - cycles
     - running total
   * - beats 0 to 3 taken (one a cycle), input register
     - 4
     - 4
   * - block 0 packed and queued
     - 1
     - 5
   * - operation chosen, preemptable operation aborted, lane takes the express operation
     - 2
     - 7
   * - K0 and K10 reloaded for a new SA
     - 2
     - 9
   * - 10 rounds, keystream XOR, result handed on
     - 11
     - 20
   * - write buffer, FIFO write, frontier, FIFO read, read register, output register
     - 5
     - 25

The header is released one cycle after the lane takes the operation (cycle 8). The header words are
already in the FIFO by then, because the output unit writes a header word in the cycle it arrives, an
express word ahead of every other access, and its descriptor word has been read ahead of the release. The
first header beat leaves about four cycles after the release and the 14 header beats end near cycle 26,
just after the first ciphertext word is readable, so the first ciphertext beat follows at once. Each port's
FIFO controller has a write buffer for each of its two streams and its express channel reads first, so an
express block never waits behind a preemptable one. The testbench measures 26 to 29 cycles over a sweep of
alignments and SA changes on an idle engine, and 32 at worst with a preemptable header of the same port
just started under load (case R3-4-load), so the bound holds without margin.

Preemptable traffic must not stretch these steps. The express first beat has a header buffer of its own,
and a preemptable result never holds the lane's result stage for the hash unit. The front end still sends
the headers of one port one after the other, so an express header can wait for a preemptable header of
its own port that has already started. The output unit therefore writes a preemptable header word ahead
of the preemptable write buffer and of the reads. It gives way only to the express write buffer, to a
waiting express read after one header word and to a waiting preemptable read after two in a row. A
started preemptable header then needs at most 11 cycles while the port's express buffer and channel are
idle, where its words used to wait for free FIFO slots (up to 16 cycles). A preemptable read waits at
most two cycles for header words, which its channel queue covers at the backbone's line rate. Directed
runs of this case, with the backbone's FIFO busy with MAC reads, measured at most 32 cycles (39 before).

Late change (revision B)
------------------------

The minimum-fragment rule is added by a functional ECO after netlist freeze. A preemptable frame that the
lane has started may not be suspended for an express frame of the same port before 64 bytes of its current
fragment have left the engine, or when fewer than 64 bytes of it remain. The express frame then waits, and
its 32-cycle bound starts when suspension becomes allowed. A suspended frame is not resumed while the
express frame of its port is active, unless the MAC merge sublayer takes a beat of it again.

Revision A's RTL is what ``make`` builds. Revision B is one patch to the suspend decision alone
(``eco/revb/rtl.patch``), which ``scripts/revb_sources.sh`` applies to a copy of the sources. The script
refuses a patch that names any other file or leaves a reject, so that the layout ECO stays inside the
suspend decision's own hierarchy.

Suspend decision
~~~~~~~~~~~~~~~~

``mstx_sched_suspend`` is kept as its own hierarchy through synthesis, so its boundary nets and the
scheduler logic behind them survive into the netlist. In revision A both outputs are constant ones.

.. list-table:: Suspend decision ports (one bit or one 11-bit field for each port)
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``preemptable_started``
     - in
     - the port's preemptable frame has its first DATA operation accepted and its J0 operation not yet
       accepted
   * - ``preemptable_closing``
     - in
     - that frame's J0 operation is in the rounds stage, where an express operation can still abort it
   * - ``preemptable_remaining``
     - in
     - data bytes of that frame that the lane has not accepted yet (descriptor length less 12 address bytes
       less 16 for each DATA operation taken, zero once the last block is taken)
   * - ``express_active``
     - in
     - the port's express frame has its first DATA operation accepted and its J0 operation not yet
       accepted
   * - ``pfrag_out``
     - in
     - bytes of the lane's current preemptable frame taken by the MAC channel since the port's last express
       beat, zero until the read side passes that frame's descriptor word
   * - ``pfrag_left``
     - in
     - bytes of that frame not yet taken by the MAC channel, by its descriptor length
   * - ``suspend_ok``
     - out
     - gates the request of the express frame's first DATA operation, so its later blocks and the
       preemptable frame's blocks keep flowing
   * - ``resume_ok``
     - out
     - ANDed into the preemptable request of the port

The FRAGMENT registers show both output unit counts. The counts lag the MAC channel by two cycles.

Revision B samples two conditions for port p into flops in every cycle:

- the rule holds: neither ``preemptable_started[p]`` nor ``preemptable_closing[p]`` is set, or
  ``pfrag_out`` is at least 64 and ``preemptable_remaining`` is at least 48;
- ``pfrag_out`` is not zero.

``suspend_ok[p]`` is high when the rule held in either of the two previous cycles. ``resume_ok[p]`` is
high when ``express_active[p]`` is low or ``pfrag_out`` was not zero in the previous cycle. The margin
below explains why samples that old are safe.

Bytes left
~~~~~~~~~~

The sublayer either preempts at the first express beat it sees or goes on with the preemptable frame. In
the second case it runs into the point where the lane stopped producing the frame, and it must be allowed
to preempt there, because the lane will not feed it again until the express frame is through. There the
bytes it has not taken are exactly the bytes the lane has not produced, the data not yet accepted plus the
16-byte ICV. So the rule reads "fewer than 64 bytes left" on that sum, and suspension needs at least 48
data bytes not yet accepted. The bytes the sublayer has not taken never fall below that sum, so it also has
64 bytes left at any earlier express beat, and ``pfrag_left`` drops out of the decision.

Revision A lets an express frame abort a preemptable J0 operation, or a DATA operation near the end, with
fewer than 64 bytes of the frame unproduced. The preemptable channel then runs dry a few bytes before its
end, where the sublayer may not preempt, and it waits for the whole express frame. Since a J0 operation in
rounds can be aborted, the frame counts as in the lane until its J0 operation leaves the rounds stage. With
all blocks accepted the remaining count is zero, so the gate stays closed for those cycles.

Margin
~~~~~~

The rule's two bounds are its only margins: 64 bytes of the current fragment out, and 64 bytes not
produced where the lane stops (48 data bytes and the ICV). The flops in front of the gate add none, as
derived here.

The gate's inputs come from the scheduler's frame counters and from the output unit's fragment counts, up
to 1.3 mm away, and in revision A none of them has a timing endpoint. A combinational gate puts those nets
in front of the scheduler's choice, which a trial ECO missed by 1.0 ns at placement, so the rule is
sampled into flops. The choice is registered and made again in every cycle until the lane accepts the
operation, and a choice made in a cycle in which the lane accepts an operation is dropped. A choice at
cycle g reads the sample of cycle g-1, or of g-2 while the gate is held open (see below). With s the cycle
of the sample, the frame's position moves as follows.

.. list-table:: From the sample to the MAC merge sublayer
   :header-rows: 1

   * - cycle
     - step
   * - s
     - rule sampled; ``preemptable_remaining`` counts every operation of the frame accepted before s
   * - s+1 or s+2
     - express operation chosen from the sample, and no operation accepted in that cycle
   * - a
     - the lane accepts the express operation in the next cycle, or one cycle later after aborting the
       preemptable operation in rounds; while an express operation holds the rounds stage the choice is
       made again from newer samples, and the lane accepts nothing else
   * - a+1
     - header release registered at the FIFO controller
   * - a+5 or a+6
     - first express beat valid at the MAC channel, decision of the sublayer
   * - a+10
     - earliest next acceptance, one operation time (10 cycles) after a

Between s and a the counts can change as follows:

- ``preemptable_remaining`` falls by 16 when the lane accepts an operation of the frame, and
  ``preemptable_started`` rises when it accepts the frame's first. The lane accepts at most one operation
  in two cycles, so at most one operation of the frame that the sample does not count is accepted, in s or
  s+1. It is still in its rounds
  when the express operation reaches the lane, because an operation takes 10 cycles, and the express
  frame's first DATA operation aborts it. The aborted operation is taken back, so at a the count is the
  sampled one again, and a frame sampled out of the lane is out of it again.
- ``preemptable_remaining`` rises by 16 when an aborted operation is taken back, which only adds to the
  bytes not produced.
- ``preemptable_started`` falls and ``preemptable_closing`` rises in the same cycle, when the J0 operation
  is accepted. All blocks are taken by then, so the gate is closed before and after. When the J0 operation
  leaves the rounds stage, the gate opens one cycle later than the rule would allow.
- ``pfrag_out`` grows by at most two bytes a cycle, which the sample understates. It restarts at every
  express beat of the port, but it stays zero while an express frame is sent, and the port's next express
  frame is chosen only after the previous one's ICV is written, tens of cycles after its first beat.

No operation of the frame is accepted from a to the sublayer's decision either, so the sampled counts are
the counts the sublayer meets, and the bounds need no margin. A count of the bytes left by the MAC channel
would need the 16-byte margin of its eight unseen beats, and would still miss the frame whose MAC channel
is far behind the lane.

The gate stays open for one cycle after the rule stops holding, because the abort above takes back the
very operation that closes the gate. Without the hold, an express operation chosen from a sample taken
before the lane accepted an operation of the frame aborts that operation, and the next sample, which counts
it, closes the gate. The express operation drops out of the choice, the aborted operation is accepted again
one cycle before the gate reopens, and the lane repeats the pair without end, either with 48 to 63 data
bytes left or on a frame's first operation. With the hold the express operation is chosen again in
the cycle of the abort and accepted in the next. An express operation that first asks in the held cycle can
still abort once and drop out. It then asks in every cycle and is chosen from the first sample after the
operation is accepted again, which the hold covers.

The bytes out also restart when the next frame's descriptor word is written. Until then they hold the
previous frame's count, while the next frame may already be in the lane, and a sample can show that count
for two cycles after the word. If the frame's first operation is done and its header reaches the MAC
channel ahead of the express header, the sublayer meets a fragment of a few bytes and waits at the lane's
stop point until the frame is resumed. The combinational gate had the same exposure in the cycle of the
write. It needs the frame's header held behind the express header of its own port and the express
operation held in the lane until the word is written, and no bench run aims at it.

Resume bar
~~~~~~~~~~

The sublayer may also send a preemptable frame whole, for example with preemption disabled. A bar held for
as long as the express frame is active would then deadlock. The sublayer would wait for data of the
suspended frame, and the express frame would fill its region and never reach its J0 operation. The bar is
therefore lifted as soon as the preemptable channel takes a beat of the frame after the last express beat,
which is ``pfrag_out`` not zero. Between the suspension and the first express beat the count still holds
the fragment sent so far, so the bar is in force from the sublayer's first express beat until the express
frame's J0 operation is accepted or the sublayer returns to the preemptable frame. Since the gate holds only
the start of an express frame, a preemptable frame resumed under an active express frame never holds that
express frame up.

The bar reads the bytes out from a flop, one cycle later than the count, and ``express_active`` directly.
It therefore takes effect three cycles after the sublayer's first express beat instead of two, which adds a
cycle to the stretch before that beat in which the frame may resume anyway, and it is lifted a cycle later,
which only holds the frame back.

The sublayer is expected to decide at the first express beat. If it holds the express beat longer than
the next lane acceptance and no express operation waits meanwhile, the frame may resume and fall under 64
unproduced bytes before the sublayer decides.

Cost
~~~~

The ECO adds the comparisons, the bar and 15 flops, three for each port (the rule's two samples and the
sample of the bytes out), all inside ``mstx_sched_suspend``, whose inputs revision A already drives. The
flops take ``core_clk`` and the scheduler's reset at the instance's boundary and need places on the clock
leaves that are kept free beside the suspend gate.

.. list-table:: Synthesis of ``mstx_sched_suspend`` (flow synthesis, digit 16)
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - cells
     - 11 (a tie cell and ten buffers)
     - 75
   * - of which flops
     - 0
     - 15

The whole design maps to 59,947 cells in revision A and 60,025 in revision B (run m3), with 15,330 and 15,345
flops and 253 clock gates each. The rest of the netlist is the same RTL, so the mapping of unchanged logic moves by
a few dozen cells from one run to the next, and the hook's own cost (five 11-bit subtractions in the
scheduler) is not visible in these totals.

An express frame also waits while the port's MAC channel is still sending the stream's previous preemptable
frame, because the lane's current frame has no bytes out until then. On port 0 the 384-byte hold-back of
the preemptable channel adds to this. Both follow from the rule.

Models
~~~~~~

We checked these rules in a Murphi model of one port (``model/preempt.m``, run by ``make model``). It has
an express and a preemptable stream, admission by region room, the two-entry block queues, the lane with
abort, header release, both FIFO regions and a MAC merge sublayer that preempts only after a 64-byte
fragment and only with 64 bytes left. Sizes are in 16-byte units, with regions of 4 and 6 units, two express
frames of up to 2 data units and two preemptable frames of up to 9. It checks for deadlock, region
overflow and that a preempted frame resumes where it was left. Revision A and revision B are free of
deadlock. A revision B rule that counts the bytes of the whole frame instead of the current fragment
deadlocks: after a first preemption the count already exceeds 64 bytes, the ECO lets a second express frame
suspend the preemptable frame in the lane while the MAC merge is only a few bytes into the resumed fragment,
the MAC merge may not preempt it and waits for its data, and the express region fills. So the count restarts
with each fragment. The model leaves out timing (line rate and lane speed), the hash unit, key
installation and other ports.

A second model (``model/lane.m``) follows the scheduler and the lane cycle by cycle, because the scheduler
chooses from queue and in-flight state that the lane changes only later, at done. It has the two-entry
queues of one express and one preemptable stream, the rounds stage (shortened to two cycles) with abort, the
result stage with a consumer that may stall in any cycle, and the J0 operation after a frame's last block.
It checks that blocks complete in order and exactly once, that J0 completes after every block of its frame,
that the in-flight count matches the lane, and that a header is released once and only with its frame's
first block in the lane or done. Both models run in a few seconds.

Neither model has the gate's flops. The preemption model applies the rule in one step, and the lane model,
whose rounds are shortened, has no gate, so the timing of the samples rests on the margin above.

Layout ECO
~~~~~~~~~~

Revision B's layout is revision A's final database with the suspend decision's cells replaced
(``flow/eco_revb.tcl``, built by ``make revb-eco`` and ``make revb-views``). The patched copy goes through
the flow's own synthesis, and the stage takes the cells of ``mstx_sched_suspend`` from that netlist. Revision
A's cells of the instance are removed, and the new ones are joined to the boundary nets that revision A's
netlist connects to the instance's ports. Each new cell starts at the mean of the pins it reaches and is
legalized with every other cell locked, so no cell of revision A moves. Only the new cells may be resized
for timing. Only the nets whose pins changed are routed again, and the stage stops if any other net's wire
changed or if more than 200 cells were added or moved. On a placed trial database of revision A the stage
removed 20 cells (a tie cell and a buffer for each output), added 89 and moved none, and 204 nets were
touched.

The registered gate's 15 flops are created as scan flops. After placement each clock pin goes on the
nearest leaf of the free ``core_clk`` branch that drives fewer than eight sinks, preferring leaves within
50 um of the suspend decision, and the reset and scan enable pins join their buffer trees under the same
fanout limit. Each flop is stitched into the chain of its nearest revision A flop, the chain report is
written again for revision B, and the stage stops if the chains of one clock differ by more than 10%. A new
scan link short of 0.05 ns of hold gets a delay cell. On a copy of run m3's final database (run rb1, up to
connection, not routed) the stage added 87 instances (75 cells of the patch and 12 delay cells) and moved
none; chains 3 and 4 grew to 1,895 and 1,902 flops.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``core_clk``
     - 7.5 ns
     - 0.22 ns
     - 0.05 ns
     - everything but the register block's AHB side
   * - ``fab_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 0.30 ns
     - 0.05 ns
     - AHB-Lite slave, configuration, interrupt

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns (25 MHz) and
``scan_en`` and ``test_mode`` are 1. Setup is signed off at slow (1.08 V, 125 C) with maximum RC, hold at
slow and at fast (1.32 V, -40 C) with minimum RC, with 5% OCV early and late. The kit ships the SRAMs' fast view at -55 C only, so the fast corner uses it
beside the cells' -40 C view.

Configuration is written in the fabric domain and copied to the core domain by a request and acknowledge
handshake whose data is held until acknowledged, after every write and after every core reset. Accesses
to core-domain registers cross by a second handshake of the same kind, with AHB wait states meanwhile.
Interrupt events cross as toggles. The fabric side receives a synchronized copy of the core reset, so that
a handshake aborts cleanly when the core domain is reset. A fabric reset clears both request flops, and the
core side sees that through the request synchronizers and drops its half; it needs no other copy of
``fab_rst_n``.

``core_rst_n`` is asserted asynchronously and released through ``mstx_reset_sync`` and then through a
release flop in each unit (see core reset distribution below). ``fab_rst_n`` is the
AHB system reset, released synchronously to the bus clock, so it is used directly in the fabric domain
and its release is timed against ``fab_clk`` like the other AHB inputs. The register block can therefore
take a transfer in the first cycle after the reset.

A core reset alone empties the engine: every SA becomes invalid, every FIFO and queue is emptied and every
counter and statistic is cleared. While ``core_rst_n`` is low, ``qm_ready``, ``key_ready`` and every MAC
``valid`` are 0, and AHB accesses to core-domain registers end with an ERROR response. The fabric-domain
registers keep their values, and the configuration is copied to the core domain again once its reset ends.

A fabric reset alone resets the AHB slave, the fabric-domain registers (configuration back to its reset
values, interrupt status and enable cleared) and the fabric side of every handshake. While ``fab_rst_n``
is low ``ahb_hreadyout`` is 1 and no transfer is taken. Traffic goes on; the core domain keeps its SAs,
and takes the configuration's reset values once the copy after the reset arrives.

The minimum length of each reset is given in the interface document, long enough to flush both directions
of both handshakes.

Clock gates (``mstx_clock_gate`` on ``sg13g2_slgcp_1``) cover the lane, the key expansion unit and the
register banks. Synthesis adds a gate for each enable shared by eight or more registers, the hash unit's
multiplier among them. The FIFO controllers have no gate of their own. A controller's activity (work
pending, or a header word, block, ICV or release addressed to its port) is part of the enables of its
registers, so an idle port's registers hold, and the gates that synthesis builds stop all of them but the
few whose own enable is shared by fewer than eight. Every register is behind one gate at most. Every gate's
test enable is ``scan_en``. In ``test_mode`` the core reset synchronizer and the release flops are
bypassed, so every reset is controlled from the pin.

Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

The synchronized core reset drives one release flop (``mstx_reset_release``) for each of the front end, the
scheduler, the cipher lane, the key expansion unit, the hash unit, each of the output unit's five FIFO
controllers and the register block's core-clock half. Each flop is cleared by the synchronized reset and takes a constant 1, so assertion still
reaches every flop asynchronously, through one more clear arc, and release comes from a flop inside the unit
one cycle after the synchronizer. The eleven flops release at the same edge, so the units leave reset
together, one core cycle later than with the synchronizer alone. They are equal registers, which synthesis
would merge, so each carries ``keep``. In ``test_mode`` a multiplexer behind each flop passes the pin's
reset instead.

A single tree from the synchronizer reached all 14,830 reset pins across the die. In run s2 it ended twelve
levels of ``sg13g2_buf_1`` and ``_2`` deep and missed recovery by 0.401 ns on 142 pins. A release flop is
placed with its own unit and clocked from the balanced tree, so its recovery paths stay inside the unit.
At the slow corner each unit's reset tree has this budget:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 7.50
   * - setup uncertainty
     - -0.22
   * - release flop, clock to output (``sg13g2_sdfrbpq_1``)
     - -0.45
   * - recovery time at a reset slew of 0.5 ns
     - -0.40
   * - clock spread of the whole core tree (run c2)
     - -0.83
   * - left for buffers and wire, after the 5% late derate
     - 5.33

Liberty limits every pin to a fanout of 8, which sets the least depth of each tree:

.. list-table::
   :header-rows: 1

   * - unit
     - reset pins (synthesis)
     - buffer levels at fanout 8
   * - scheduler
     - 5,767
     - 5
   * - front end
     - 1,698
     - 4
   * - cipher lane
     - 1,415
     - 4
   * - hash unit
     - 1,281
     - 4
   * - output unit, each of its five FIFO controllers
     - 767
     - 4
   * - register block, core-clock half
     - 702
     - 4
   * - key expansion
     - 193
     - 3

At the 0.3 to 0.5 ns a level seen on run s2's reset tree, the scheduler's five levels take at most about 2.5
ns, half the budget. The synchronizer now drives only the eleven release flops. For removal, a unit's reset
pins see the release flop's clock to output and its tree against the skew inside the unit, and the early
clock of the synchronizer no longer enters. In ``shift`` the pin reaches every reset pin through two
multiplexers and the unit's tree, and it is timed as an input.

The release cycle holds the register block's core-clock half in reset 7.5 ns longer, which shortens the core
reset that the handshakes need. With crossing delays bounded at one core period, a request falls at the core
side at most 45 ns after ``core_rst_n`` falls (7.5 ns to the fabric synchronizer, through the reset synchronizer's
clear arcs as our own sign-off check times it, two fabric periods through it, one more for the request flop,
7.5 ns back). The core-clock half's request synchronizers first sample
22.5 ns after ``core_rst_n`` rises, at the edge after the release flop's, as the synchronizer's first edge
may come at once. The requests are therefore low in time if the reset lasts 45 - 22.5 = 22.5 ns, where the
synchronizer alone needed 30 ns. The fabric side still takes the synchronizer's output, which rises one core
cycle before the units leave reset. Its own synchronizer needs at least one fabric period (10 ns) to pass
that rise on, so the fabric side neither reports the core domain out of reset nor starts a handshake while
the core-clock half is still in reset. Pipelines and gated clocks set no bound of their own, because every
flop is cleared at assertion and each clock gate's latch takes the reset value of its enable in the next low
phase of ``core_clk``.

Scan
~~~~

The requirement asks for full scan in eight chains within 10%, with the fabric flops on their own. We read
this as eight core-clock chains whose lengths differ by at most 10% and a ninth chain that holds every
fabric-clock flop. The fabric flop count is set by the register block and cannot be balanced against the
core chains without padding. The scan ports are declared in the RTL, outputs tied low there, so that the
hand-off model has the same pins as the LEF; the flow swaps in scan flops and stitches the chains to them.
No chain ends on the first stage of a synchronizer.

Clock tree
~~~~~~~~~~

Both trees are built by TritonCTS from ``sg13g2_buf_4``, ``_8`` and ``_16``, 300 um apart, with leaves of
six sinks at most and 50 um across. Liberty limits every pin of the kit to a fanout of 8, clock buffers
too, and the builder can leave a buffer driving more where a gated branch's registers lie close together,
so every clock net of more than eight loads is then split into groups of eight, one buffer each. Leaves of
eight gained nothing in a trial, and six keep room beside the suspend decision, which the floorplan check
measures after the tree (revision B adds fifteen flops there, three for each port).

We aim at a mean insertion of at most 2.0 ns and a spread of register arrivals of at most 0.35 ns within
each clock at the slow corner. The spread is taken from the stage budget: a launch register that sees its
clock up to 0.35 ns after the capture register leaves 5.95 ns of the 6.3 ns of logic and wire that a stage
has (see the timing budget), and 0.35 ns is also the SRAM data pins' hold at fast that the delay cells can
still cover. The insertion is bounded because the 5% derate counts on the clock paths too: 2.0 ns of tree
costs up to 0.2 ns of a path's margin at slow (late launch, early capture), 4 ns would cost 0.4 ns. The
project's clock check (``scripts/check_clock_tree.tcl``) measures both on the final layout. The records of
the clock tree runs show how far the builder's settings reach.

The SRAM clock pins are balanced with the registers, not skewed early for the read paths. Both sides of
an SRAM are tight at the slow corner: at global route the worst read path (FIFO read data into the output
unit) had 0.74 ns of slack and the worst write-side input (a FIFO address) -0.20 ns, so an early SRAM
clock would move the miss from one side to the other. The data pins' hold at the fast corner is met with
delay cells, as planned in the timing budget. Measured arrivals at global route (run g4, slow corner):
registers 3.61 to 4.75 ns, SRAM clock pins 4.03 to 4.76 ns.

The core tree of the clock tree runs was about 4 ns deep, because the builder delayed the free-running
registers to match the branches behind clock gates, the output unit's nested gates the deepest of them.
Those nested gates are gone. A gate sees its clock before the registers that drive its enable, so the logic
ahead of a gate enable must be short. The output unit keeps its enables a few gate levels from flops: takes
are decoded per write buffer from the full stream number, and the buffers' empty flags, the read requests
and the arbitration turns are registered from their next state. The records of the clock tree runs give the
figures of the old tree.

Up to run s2 the whole core reset left the second flop of its synchronizer, which the tree clocks early: at
global route of run v2, 1.75 ns at the fast corner against about 2.99 ns at the key registers of the cipher
unit. The reset tree's buffers are fast, so removal at those registers missed by up to 0.67 ns, while
recovery had more than 6 ns to spare. ``repair_timing -hold`` leaves these misses (RSZ-0064), so the ECO
stage puts a delay cell between each short reset pin and its net, up to eight pins a cell, in rounds until
the margin of 20 ps is met, and only where the pin's setup or recovery slack is at least four times the
shortfall. A trial on the global-route database needed three rounds and 75 cells. With the release flops, the
synchronizer drives only those eleven flops, and the rounds stay for any reset pin still short, such as the
pin's paths in ``shift``.

Timing budget
-------------

At the slow corner a register-to-register stage has about 6.3 ns of logic and wire after 0.22 ns of
uncertainty, 5% derate, clock-to-output and setup.

- SRAM read data arrives 5.15 ns after the clock at the slow corner (5.41 ns with derate). Every SRAM
  output bit goes straight into a flop at the macro's pin edge with no logic before it: the round key
  register, the context read register and the FIFO read registers.
- The round loop (state register, SubBytes, ShiftRows, MixColumns, AddRoundKey, mux, state register) is
  one cycle by construction and must stay compact. The round key reaches it from its own register.
- SRAM inputs have negative setup, but data and mask pins need up to about 1.05 ns of hold at slow and
  0.41 ns at fast (address 0.85 and 0.34 ns). Two delay cells per data pin are expected, and the channels
  are sized for them.
- Queue manager inputs (3.0 ns) and key port inputs (2.7 ns) enter an input register before any decoding.
  MAC outputs (3.8 ns) leave from flops.
- AHB-Lite inputs arrive 4.5 ns into the 10 ns cycle. ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` are
  decoded in the address phase straight into the data-phase flops (``ahb_hreadyout``, ``ahb_hresp`` and the
  captured address), which leaves about 5 ns inside. ``ahb_hrdata`` leaves from flops.

Port budgets count from the mean clock arrival at the registers. All inputs are taken as driven by
``sg13g2_buf_4`` and all outputs as loaded with 20 fF. In ``shift`` every port has 8 ns outside each way.

Floorplan
---------

The outline is a 1.3:1 rectangle less its northeast corner (35% of the width, 40% of the height), where
the key store sits. Utilization is standard-cell and macro area over the L-shaped core, 50% at the first
floorplan. The nine macros take 534,800 um2. The die is drawn as a six-vertex polygon.

The outline follows from the synthesized area. With 1,206,800 um2 of standard cells (digit 16, clock gates
from synthesis) and the macros, 50% utilization needs a core of 2 x 1,741,600 = 3,483,000 um2. The L keeps
1 - 0.35 x 0.40 = 0.86 of its bounding box, so the box is 4,050,000 um2 and, at 1.3:1, about 2,295 x 1,765
um of core. With the core margin and row rounding the flow draws a die of 2,339.5 x 1,799.3 um with a notch
of 818.9 x 718.2 um and an L-shaped core of 3,496,200 um2 (49.8% used at the floorplan). This outline is
fixed since the RTL freeze (468 rows, 4,810 sites). The last RTL revision and the output FIFO change after
it brought the standard cells to 1,252,300 um2 (51.1%, past the floorplan check's allowance of one point)
with the mapper used until then. ABC's ``&nf`` mapper maps the same RTL to 1,214,000 um2, so the core starts
at 50.0% again. The stack of the SA
store (118.8 + 480 + 118.8 um) reaches from the north edge down to the height of the notch corner, and the
FIFO rows with their channel fit below it with an open band between them for the scheduler, the hash unit
and the output unit.

Every macro blocks Metal1 to Metal4 and has its pins on the bottom edge in Metal2. Metal5 runs east to
west and TopMetal1 carries only the grid, so no signal crosses a macro from north to south. North to
south traffic uses the gaps beside macro rows, and each macro's pins face a logic channel. Channel widths
below include the 40 um halos.

.. list-table::
   :header-rows: 1

   * - place
     - content
   * - north, about 250 um west of the notch
     - SA store as a mirrored pair, ``u_sa_hi`` on top with pins down and ``u_sa_lo`` below with pins up,
       around a 480 um channel that holds the whole cipher lane: the round key register, the K0 and K10
       flops and the key expansion's write register at the pin edges, the state register and the round
       logic between them (a stack 718 um tall)
   * - east end of the SA channel and the 250 um corridor to the notch
     - key expansion unit, with the key pins on the notch's west edge level with the channel
   * - northwest corner
     - register block, AHB-Lite pins on the north edge west of the SA store
   * - below the SA store
     - hash unit beside the context store, with the scheduler to the west
   * - west, middle
     - front end at the queue manager pins
   * - south edge
     - ``u_fifo0`` to ``u_fifo2`` with pins up, with gaps for the MAC pins of ports 0, 1 and 2 between them;
       ports 3 and 4 at the east end
   * - above them, across a 160 um FIFO channel
     - ``u_fifo3`` and ``u_fifo4`` with pins down, in the east half; the channel holds the output unit
   * - under the notch, above ``u_fifo3`` and ``u_fifo4``
     - context store as a mirrored pair around a 120 um channel open to the west
   * - between the context channel and the FIFO channel
     - scheduler, with the suspend gate

Macro origins sit on the 0.48 um site grid and on row edges, which are on the 0.42 um horizontal track
grid. A mirrored macro has its pins on its top edge, and the SRAM heights (118.78 and 64.36 um) are no
multiple of 0.42 um, so each mirrored macro is raised by 0.08 or 0.32 um to put that edge back on a track.
Without it the router found no on-grid access to 415 pins of the mirrored 256-word macros.

SRAM read data arrives 5.15 ns after the clock at the slow corner, so each data output of the SA store goes
straight into its round key, K0 and K10 flops, which the placement stage holds in the first rows past the
halo, level with the pin. The key expansion's write register stands at the same edge. Both pin edges face
the channel, and the state register and the round logic sit between them, so the round keys reach the
rounds without leaving the channel. The channel is sized for the lane: 480 um less the two halos leaves
about 400 um of rows across the 784.5 um macro, some 315,000 um2, of which the placed design fills 68%.
What leaves the channel are the lane's operands, results and hash inputs: to the scheduler at the west end,
and down the corridor to the hash unit, the output unit and the key expansion at the east end. The east
end carries more, so the corridor is 250 um wide and the west side keeps 455 um for the register block and
the scheduler. The corridor is judged as a macro channel too. Global routing keeps Metal4 nearly whole
(adjustment 0.05) for the vertical traffic past the ends of ``u_sa_lo``, with 0.35 on Metal2, 0.30 on
Metal3 and 0.15 on Metal5.

We chose the arrangement by placing each candidate (``make place``) and global routing its placed database
with the layer settings of the global route stage and no repair, then timing it with ideal clocks on the
router's parasitics. Run fp0 is the earlier pair around a 200 um channel, fp6 the chosen one. With the
same 480 um channel 100 um and 200 um west of the notch, Metal4 across the corridor reached 91.8% and 88.2%,
and 300 um west the lane spread out (worst key to state distance 669 um). A 440 um channel eased the
busiest tiles but left the scheduler's handshake into the lane 2.6 ns short before repair. The pair side by
side under the notch, with the context store moved to the north edge, spread the keys over 1,650 um and
cost the hash unit 2.2 ns. Figures of fp0 and fp6, on the same netlist (tiles count the router's usage over
its capacity, reserved tracks included, and leave out tiles under macros; lane slack is for register paths
ending or starting in the lane):

.. list-table::
   :header-rows: 1

   * - measure
     - fp0, 200 um channel
     - fp6, 480 um channel
   * - global route overflow (extra iterations)
     - 0 (11)
     - 0 (6)
   * - global route wire length
     - 8.03 m
     - 7.67 m
   * - busiest cut of the SA channel
     - 68.3% (Metal5)
     - 50.5% (Metal3)
   * - busiest cut of the corridor
     - 91.3% (Metal4)
     - 82.0% (Metal4)
   * - busiest 100 um tile around the SA store
     - 92.2%
     - 92.6%
   * - SA data output load, worst and mean
     - 27.9 and 23.8 fF
     - 27.1 and 23.6 fF
   * - round key nets, mean and worst routed length
     - 1,129 and 2,398 um
     - 486 and 1,058 um
   * - round key flop to state flop of the same bit, mean and worst
     - 300 and 568 um
     - 217 and 524 um
   * - worst setup slack into and out of the lane
     - -0.79 and -0.79 ns
     - -0.80 and -0.14 ns
   * - utilization after placement
     - 59.5%
     - 59.4%

In both the busiest tiles sit where the vertical traffic passes the ends of ``u_sa_lo``, at the west end in
fp0 and at the east end in fp6. The worst path into the lane in fp6 is the scheduler's handshake into the
operand hold flop, where a ``sg13g2_buf_1`` drives 0.18 pF of wire. The probe leaves out the repair that
the global route stage makes on routed lengths.

The west half between the FIFO channel and the SA store stays free of macros, so that the scheduler, the
hash unit and the FIFO write paths can meet. After global routing no macro channel may use more than 90%
of its tracks. The context channel's cell density stays below 60%, and the clock leaves within about 50 um
of the suspend gate keep six sinks or fewer, so that the late change lands without moving other cells.

Power
-----

Standard-cell rails are on Metal1. The grid is Metal5 (horizontal) and TopMetal1 (vertical), with Metal5
stripes over each SRAM crossing its Metal4 supply pins (VDD!, VDDARRAY! and VSS!). The block's VDD and VSS
pins are its TopMetal1 stripes. TopMetal2 is left to the chip top and holds no shape of ours. The notch has
no grid. Static IR drop must stay within 3% on each rail; this is the block's share when the chip top adds
its own drop.

Verification
------------

The reference model (``model/mstx_model.py``) implements the frame format, GCM-AES-128, PN allocation and
SA validity. It is checked against the published GCM and MACsec test vectors kept in ``tests/fixtures``,
and it writes the stimulus and expected output of every testbench run.

The top-level testbench is self-checking against the model. It contains a queue manager that keeps the
progress rule, a key store, an AHB-Lite master and a MAC merge sublayer model for each port that takes
express frames first, preempts at its minimum fragment and reports a gap in ``valid`` in mid-frame. Its
sustained workload prints ``FIGURE mbps`` (frame bytes accepted from the queue manager per second over
1,514-byte frames with every MAC ready) and ``FIGURE block_cycles``, and its express run prints
``FIGURE express_latency``. Sign-off is the installed ``signoff`` command with the configuration in
``signoff/``.
