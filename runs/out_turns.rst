Output FIFO turns
=================

Each port's FIFO controller registers its read requests and the three turn flags (``express_turn``,
``preempt_slot``, ``write_turn``) from the next cycle's state of the written frontier and the read count,
so that the grants and the macro enables start at flops. At global route in the flat layout the worst
setup class was about 20 of these endpoints in all five ports (``u_out.g_port[N].u_ctrl``), at -0.3 ns
at the slow corner, with about 40 logic levels behind them.

Cause
-----

The path starts at the front end's header buffer and its header select, which arrive late as
``hdr_valid``, ``hdr_stream`` and ``hdr_first``. In the controller they made the header take and the
write grant, which chose the next frontier among ``written_now``, ``written_now`` plus one,
``written_header`` and ``written_data``. Only then came the 8-bit compare against the read count and, for port 0's
preemptable channel, the 8-bit subtract and the compare with the 96-word start threshold, and after
that the request and the turns. The arithmetic sat behind the handshake.

Fix
---

The request of each channel is now prepared from the registers for each way the frontier and the read
count can move in a cycle: idle, read, frame opening, header word and buffer write. The start threshold
and the queue and release terms are prepared the same way. Without a header word the grants follow from
flops (``write_ready``, ``read_any``, ``write_select``, ``read_channel``), so they select ahead of the
header. The header take then chooses between the header case, picked by ``hdr_stream[0]`` and
``hdr_first``, and the case without a header word, and the turns use the header case directly.

The change is combinational only. Every register keeps its name, width, reset value and next-state
function, so cycle behaviour and the express latency are unchanged.

Equivalence
-----------

``scripts/equiv_out_fifo.sh`` compares the module with the one of the frozen RTL (commit 0448541) for PORT 0 to 4. Both are
read with Yosys, the asynchronous resets made synchronous, and ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2`` and ``equiv_status -assert`` run with the registers matched by name::

    port 0: equivalent (Of those cells 1761 are proven)
    port 1: equivalent (Of those cells 1760 are proven)
    port 2: equivalent (Of those cells 1760 are proven)
    port 3: equivalent (Of those cells 1760 are proven)
    port 4: equivalent (Of those cells 1760 are proven)

With ``--selftest`` the script moves the port 0 threshold of the read case by one word in a copy and
expects the check to fail. It does, at port 0 only, the one port with the threshold::

    port 0: NOT proven, see build/equiv_out_fifo/selftest/port0.log
      Unproven $equiv ...: \read_request_next_gold [0] \read_request_next_gate [0]
    ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.
    port 1: equivalent (Of those cells 1760 are proven)
    ...
    equiv_out_fifo selftest: the changed threshold was caught

Depth
-----

We synthesized the module alone with the flow's commands (``synth -flatten``, ``dfflibmap`` and
``abc`` with the flow's ABC script and ``-D 7500`` on the slow Liberty, without clock gates). OpenSTA
then timed the netlist with an ideal 7.5 ns clock, every input at 0 ns and no buffering. The table
counts the cells from the header inputs to each endpoint. Ports 1 to 4 share one structure, and port 1
stands for them.

.. list-table::
   :header-rows: 1

   * - endpoint
     - port 0 before
     - port 0 after
     - port 1 before
     - port 1 after
   * - ``express_turn``
     - 23
     - 8
     - 23
     - 8
   * - ``preempt_slot``
     - 23
     - 8
     - 23
     - 11
   * - ``write_turn``
     - 23
     - 9
     - 23
     - 9
   * - ``read_request[0]``
     - 22
     - 8
     - 21
     - 8
   * - ``read_request[1]`` (``read_channel``)
     - 21
     - 7
     - 23
     - 8

Six or seven of the cells left make the header take, and two or three follow it. The arrival times of
this unbuffered netlist are set mostly by fanout (the take drives about 70 pins), so only the cell counts
carry over to the placed design. At port 0 the latest header path to a turn moved from 6.31 to 4.42 ns.

The prepared terms now start at flops and are deeper. The worst of them at port 0 runs from
``tag2_valid`` through the descriptor's word count correction, 28 cells to ``write_turn`` at 4.28 ns,
against 23 cells at 7.16 ns from ``g_buffer[1].empty`` before.

.. list-table::
   :header-rows: 1

   * - module alone
     - port 0 before
     - port 0 after
     - port 1 before
     - port 1 after
   * - cells
     - 5,012
     - 5,317
     - 5,048
     - 5,236
   * - area (um2)
     - 74,343
     - 77,190
     - 74,610
     - 76,363
   * - longest path, flops cut (``ltp -noff``)
     - 35
     - 35
     - 30
     - 28

The five controllers grow by about 1,060 cells and 9,900 um2 before clock gating.

Bench
-----

``signoff run signoff/mstx.toml --only design,bench,coverage,mutants -j 3`` on the new RTL::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  mutants      2 of 2 items passed, 537 s
    figures: bench_block_cycles=10 bench_mbps=1673.5 bench_steady_start_ns=67260
      bench_steady_end_ns=1.3964e+05 bench_express_latency=32

The figures are those of the current RTL (10 block cycles, 1,673.5 Mb/s, 32 cycles of express latency),
as expected for an equivalent module. Coverage is 99.76% of lines and 99.27% of branches. The
four-state reset simulation (``scripts/xcheck.sh``) passes.

The mutant sample now falls partly on the new terms, and two of its mutants survive (29 of 30 caught
in all, 19 of 20 among the control mutants):

- ``available_open`` stuck at 1 (port 0, preemptable channel). The read count can never be one word
  ahead of the frontier, so this compare is always true in operation and the mutant is equivalent.
- ``header_read`` stuck at 1 in ``released_read`` (port 1, preemptable channel). It changes the request
  only in the cycle a descriptor is read with at most one release counted. With one, the header read
  waits a cycle longer. With none, it is requested before its release, and the bench has no case that
  sees either.

Not checked
-----------

The design was not run through the flow, so the slack of these endpoints at placement and global route
is not measured yet. The deepest remaining paths of the module alone, from ``g_buffer[1].empty`` to the
buffer and address registers, did not change.

Bench case for the release count
--------------------------------

The survivor in ``released_read`` needs a descriptor word read with no release counted, the next header
word already written, room in the channel queue and no header word or buffer write in the following
cycle. Every run reads descriptors that way, but nearly always in the middle of the frame's own header
words, so the early request is replaced by the header case one cycle later. The bench also had no check
that a header waits for its release, so the one run where the mutant did read a header early passed.

We added that check to the testbench. A header is released when the lane takes (express) or completes
(preemptable) the frame's first DATA operation, and that operation's block needs the frame's fourth input
beat. A frame now fails if its first beat is valid at its MAC channel before its fourth beat has moved,
or on a preemptable channel within 14 cycles of that move (block packed 1, operation chosen 2, rounds and
hand-off 11, as in the express budget). Each run prints the shortest interval it saw:

.. list-table::
   :header-rows: 1

   * - channel
     - shortest interval over the eleven runs (cycles)
     - limit (cycles)
   * - preemptable
     - 20
     - 14
   * - express
     - 8
     - none, only after the fourth beat

The directed case is in ``+test=express``. On each of ports 1 to 4 the testbench's MAC stalls a 60- to
80-byte preemptable frame for 120 cycles after byte 28. The next frame of that port is taken once the
short frame's ICV is written, and the queue manager holds it after its second beat (so its header words
are written but its first block is not complete). An express frame for an invalid SA on another port
keeps the queue manager busy meanwhile. When the stall ends, the channel drains the short frame a word
every two cycles and reads the held frame's descriptor in a cycle with a free queue entry.

The same mutation was applied by hand to a copy of ``mstx_out_fifo.v`` for port 1's preemptable channel
only, and the bench was built with signoff's command line on that copy:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - port 1 mutant
   * - ``+test=express``
     - pass
     - fail, frame 1857 shows its first beat with 2 of its beats taken
   * - ``+test=interleave +seed=2``
     - pass
     - fail, frame 3 shows its first beat 4 cycles after its fourth beat moved
   * - other nine runs
     - pass
     - pass

Copies with the mutation on port 2, 3 or 4 alone each fail ``+test=express`` at that port's held frame
(1860, 1863, 1866). ``signoff run signoff/mstx.toml --only design,bench,coverage,mutants -j 3``::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  mutants      2 of 2 items passed, 568 s
            note: survivor 100 (control): rtl/mstx_out_fifo.v:676: u_out.g_port[0].u_ctrl.g_channel[0].available_open stuck at 1

Mutant 27 is now caught (30 of 30 in all, 19 of 20 among the control mutants). The remaining survivor
is the ``available_open`` mutant explained above, which cannot change behaviour.

The other half of the mutant, a header read one cycle late when one release is counted, is not checked.
We made it happen by the same stall without the hold, so that the next frame is released during the
stall. Depending on the short frame's length the next frame's first beat then followed the short frame's
last beat after 1 to 4 cycles, and the late read added a cycle only where the gap was 1 or 2. No bound
at the ports separates it from the cases that already take 4 cycles.
