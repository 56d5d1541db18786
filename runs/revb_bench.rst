Revision B bench: gate windows and first operation
==================================================

Revision B's bench run ``+test=fragment`` gained two groups of directed cases for the open findings of the
fourth review against the minimum-fragment rule (design review record, entries R4-1 and R4-2). Both are
part of the bench patch (``eco/revb/tb.patch``), so revision A's bench and vector files are unchanged. The
cases sit in the existing run, because signoff allows at most 12 bench runs and revision B already uses
all 12 (a thirteenth run failed the design check with ``bench/runs: 13 runs (at most 12)``).

Accept and abort windows (R4-1)
-------------------------------

Each window is a phase that starts from a core reset and holds 32 trials. A trial is one preemptable frame
alone in the engine and an express frame of the same port, offered a fixed number of cycles after the
preemptable frame's first beat. The frame lengths are chosen so that 48, 52, 56, 60 or 63 data bytes are
left once the lane has taken block 8 (port 2, 188 to 203 bytes) or block 32 (port 0, 572 to 587 bytes).
The offsets move the express block's arrival cycle by cycle from the block before that point to about
two operation times past it.

A first beat moves only in every other cycle, because the front end offers a first beat to its idle streams
in alternate cycles. An offset alone therefore reaches only every second alignment against the lane. Each
offset is played twice, once as it is and once with the preemptable frame's first block nine cycles late.
The delay comes from a discarded 65-byte express frame of port 1 that takes the queue manager's slots from
the preemptable frame's second to fourth beats.

The phases run with every MAC channel ready (express first) and arm a lane watchdog. It fails the run when
no ciphertext block or ICV starts at any MAC channel for 464 cycles while a frame is in the engine. The
bound is port 0's hold-back, the longest time the lane works with nothing to show at a MAC. That is 24
blocks, each one operation of 10 cycles plus at most one multiply of 8 cycles behind the hash unit, and
then the 32-cycle express bound for the way to the MAC. With ``+failures`` above one, a core reset ends a
looping window and the run goes on to the next one. The express bound from the allowed suspension
(``express_latency_allowed``) and the suspension check judge these express frames as they judge every
other express frame of the run.

Result on the current revision B
--------------------------------

No window loops. In every window 19 express frames are served within 32 cycles of the offer, so the gate
let them suspend the frame, and 13 find the gate closed and follow the end of the frame::

    GATE phase 6, port 2: preemptable frames of 176 data bytes (48 left once the lane has taken 8 blocks),
      32 express offers, 19 served within 32 cycles of the offer, 13 later, 0 lost, at most 75 cycles ...
    GATE phase 15, port 0: preemptable frames of 575 data bytes (63 left once the lane has taken 32 blocks),
      32 express offers, 19 served within 32 cycles of the offer, 13 later, 0 lost, at most 93 cycles ...
    FIGURE express_latency_allowed 30
    BENCH PASS

.. list-table:: Windows on the current revision B, ``+test=fragment``
   :header-rows: 1

   * - port
     - data bytes left at the block
     - offers
     - served within 32 cycles
     - served after the frame
     - most cycles from the offer to byte 28
   * - 2
     - 48, 52, 56, 60, 63
     - 32 each
     - 19 each
     - 13 each
     - 75, 85, 85, 85, 85
   * - 0
     - 48, 52, 56, 60, 63
     - 32 each
     - 19 each
     - 13 each
     - 83, 93, 93, 93, 93

To see whether the windows reach the condition of R4-1, we bound a probe of the scheduler's suspend
inputs into a scratch build (not kept). In each window two trials meet it exactly: the lane accepts the
operation that leaves fewer than 48 bytes while an express first operation is waiting, and the gate, not
yet counting that operation, is open in that cycle. All 20 such cycles are followed by a cycle with the
gate closed and no abort::

    PROBE t=2093719000 port 2 rem 48 out 130 ok 1 started 1 accept 1 sel 0000010000 rounds 0000010000 abort 0
    PROBE t=2093726000 port 2 rem 32 out 132 ok 0 started 1 accept 0 sel 0000100000 rounds 0000010000 abort 0

The scheduler leaves the cycle after every accept empty, so the express choice made in the accept cycle is
dropped and made again one cycle later on the updated count. With a combinational gate, every choice that
the lane uses was made on a count that includes the operation in the rounds, and an express operation that
aborts one is accepted in the next cycle. The loop of R4-1 does not occur on this RTL. R4-1 is still
listed as open in the review record, and the windows stay in the bench so that any change to the gate is
run through them.

The watchdog was seen to fail on a gate that counts one cycle late. We replaced the suspend decision in a
scratch copy with the rule of the specification registered by one flop. All 10 windows then loop and are
cut by the watchdog, with the lane taking no block::

    BENCH FAIL fragment: lane watchdog: no ciphertext block at any MAC channel for 464 cycles with 2 frames in
      the engine; express frame 189 of port 2 offered at cycle 279119, its preemptable frame 188 (188 bytes)
      with 156 bytes of the fragment out, 64 left at the MAC, 16 to 48 data bytes not taken by the lane
    PHASE 6: cut by the lane watchdog, 68 frames lost

Note that a registered gate is one of the candidates for the timing of the gate's paths (R4-4). Such a gate
must count an operation in the cycle it is accepted, or it brings in exactly this loop.

First operation in the rounds (R4-2)
------------------------------------

On port 1 a 1,514-byte preemptable frame is followed by a 600-byte frame of the same stream, and an
express frame of the port is due 0, 2, 4, 6 or 8 cycles after that frame's fourth beat. The MAC takes the
preemptable channel at line rate and express beats at once. The probe showed the express first operation
waiting in every trial while the lane held only the next frame's first operation in the rounds (one block
counted, no byte of the frame out). By the specification's rule, that frame is started once its first DATA
operation is accepted, so suspension waits until 64 bytes of its fragment are out. At the offer the
1,514-byte frame still has 116 bytes to send at line rate (about 1,240 cycles), since a slow port's region
holds at most 128 bytes beyond the header.

.. list-table:: Express frame behind the port's previous frame, cycles
   :header-rows: 1

   * - RTL
     - offer to byte 28
     - allowed point to byte 28
   * - revision A
     - 26 to 27
     - not judged (revision A has no rule)
   * - current revision B
     - 2,186 to 2,194
     - 20

The rule as specified is met. The express first beat shows only after 64 bytes of the new frame are out
(the suspension check judged all five), and byte 28 follows 20 cycles after the allowed point, within 32.
The cost is the wait that the specification accepts (section "Late change (revision B)", "Cost"), here about
2,190 cycles on port 1 where revision A needs 27. The revision A figures come from the patched bench run
on revision A's RTL, where the revision B checks fail as intended.

Runs
----

.. list-table::
   :header-rows: 1

   * - command, from the project root
     - result
   * - ``make revb-sources``
     - both patches apply, no fuzz, offset or reject
   * - ``signoff run signoff/mstx_revb.toml -j 2 --only lock,design,bench --out build/signoff-c3``
     - lock 1 of 1, design 14 of 14, bench 16 of 16, ``bench_express_latency_allowed=30``
   * - ``signoff run signoff/mstx_revb.toml -j 2 --only coverage,mutants --out build/signoff-c2cm``
     - coverage 3 of 3 (lines 99.76%, branches 99.27%), mutants 100%, control 19 of 20 (the equivalent
       ``available_open`` survivor, as before)
   * - ``signoff run signoff/mstx.toml -j 2 --only lock,design,bench --out build/signoff-reva``
     - revision A: bench 15 of 15, ``bench_express_latency=32``
   * - the patched bench, built by hand with ``+test=fragment +failures=100``, on a scratch suspend decision
       registered by one flop
     - 10 windows of 10 cut by the lane watchdog

The run list of the patched bench has rows REVB-9 and REVB-10 for the two groups.

Not checked
-----------

- R4-1 was not reproduced. Its cases pass on the current revision B and have been seen to fail only on
  the scratch gate above.
- Coverage and mutants ran on the patch before its last change, which touched a comment of the generator
  and no vector.
- The windows are placed from the lane's schedule on an idle engine, which the probe measured (block 8
  about 100 cycles after the first beat). A change that moves that schedule by more than a few operation
  times would move the windows off the condition. The GATE lines show whether both outcomes still occur.
- The probe and the scratch gate are not part of the repository.
