Synthesis and the design's size
===============================

The plan sized the block at about 31,000 placed cells and 430,000 um2 of standard cells, and asked for
``GHASH_DIGIT`` to be set within 12 to 32 to come nearest that size after the first synthesis.

First synthesis
---------------

The first flat synthesis of the complete RTL (``make synth``, digit 16) gave 81,878 cells including the
nine macros, 14,170 of them flops, and run p1 placed 99,022 cells. That is 2.6 times the plan. The flow's
per-unit count (``make units``) showed where it goes: the scheduler alone was about 29,700 cells and the
five FIFO controllers about 19,600. Most registers in both hold their value under an enable, and each
such flop had its own hold multiplexer (two or three cells a bit).

Fix: clock gates on enable registers
------------------------------------

Synthesis now replaces each group of at least eight registers that share an enable by one
``sg13g2_slgcp_1`` gate on their clock (Yosys ``clockgate`` before flop mapping), with the gate's test
enable on ``scan_en`` like the gates in the RTL. It removed about 19,000 cells and cut power, with no RTL
change. Placement timing improved slightly (run p2).

Cell counts by digit, with the clock gates (flat netlist, macros included):

.. list-table::
   :header-rows: 1

   * - GHASH_DIGIT
     - synthesized cells
     - area (um2, macros included)
     - cycles a block
   * - 12
     - 60,747
     - 1,652,387
     - 11
   * - 16
     - 61,890
     - 1,663,828
     - 10

Cells by unit at digit 12 (hierarchical synthesis, so slightly above the flat count):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - scheduler (``mstx_sched`` and arbiters)
     - 18,100
   * - output unit (five ``mstx_out_fifo``)
     - 13,400
   * - cipher lane (``mstx_aes``, round, 16 S-boxes)
     - 12,700
   * - hash unit (``mstx_ghash``, multiplier)
     - 7,350
   * - front end (``mstx_front``, ten packers)
     - 6,400
   * - register block
     - 3,570
   * - key expansion (four S-boxes)
     - 3,200

Outcome
-------

The design stays about twice the planned size at every digit, so, as the specification's size rule says,
the planned size is corrected to the measured one rather than padded or cut. Digit 12 would be the end
nearest the plan, 1,100 cells below digit 16, but in the bench (``+test=preempt``) it left a gap in mid-frame
on port 0's express channel at line rate: the hash unit takes 33 cycles over a frame's first block and holds
the lane's next results. The digit is therefore 16 (block_cycles 10, 1,691 Mb/s in the workload run).

The difference from the plan comes from the choice to keep each stream's descriptor (IV, AAD block,
length, SA) and a two-block queue in flops (about 6,000 flops in the scheduler), which the express bound
and the per-block round-robin rely on, and from a write buffer for each stream in the output unit, which the
express bound needed (``express.rst``).

With the output unit's second buffers and the final scheduler (commit 8fbdd03) the flat netlist at digit 16
has 66,712 cells including the nine macros, 15,035 flops and 251 clock gates from synthesis, against the
locked ceiling of 62,000 placed cells and the size check's 93,000 synthesized.

Not done: a smaller scheduler (shared block buffer, descriptors in the context store) was not tried.

Last RTL revision
-----------------

The RTL of commit 0448541 (express header buffer, hash-queue credit, output unit without port gates and with
its gate enables a few levels from flops, split statistics counters, release flops per unit, FRAGMENT count
restart, revision B hook) synthesizes to 69,717 cells (run m1, ``make synth``), 1,777,032 um2 with the
macros, 15,330 flops and 253 clock gates from synthesis, none of them clocked by another. Against commit
8fbdd03 that is 3,005 cells (4.5%) and 2% of area more, most of it in the output unit (about 2,250 cells of
next-state logic for its registered turns and requests) and the front end's express header buffer.

Mapper
------

After the output FIFO change (commit 2c8dde2) the flat netlist held 1,252,300 um2 of standard cells, 51.1% of
the outline fixed at the freeze, and the floorplan check failed its one-point allowance. The mapping step was
tried with four ABC scripts on that RTL, each a whole ``flow/synth.tcl`` run at digit 16 (the ABC figures are
its own, after ``stime -p``, with no wire load):

.. list-table::
   :header-rows: 1

   * - script
     - gates
     - logic area (um2)
     - ABC delay (ns)
     - whole netlist (um2, macros included)
   * - ``dch``, ``map -B 0.9``, sizing (the script until then)
     - 55,107
     - 493,199
     - 13.79
     - 1,786,936
   * - ``dc2`` ahead of that
     - 55,242
     - 494,433
     - 8.25
     - 1,788,169
   * - ``map -a`` in place of the delay map
     - 53,152
     - 482,553
     - 11.36
     - stopped: ABC left buffers
   * - ``&fraig -x``, ``dc2``, ``&dch -f``, ``&nf``, sizing
     - 43,908
     - 456,333
     - 8.14
     - 1,750,070
   * - ``&st``, ``&dch``, ``&nf``, sizing
     - 44,334
     - 454,740
     - 7.37
     - 1,748,476

The last is now the flow's script (``flow/abc.script``). It gives 59,947 cells with the macros (``make synth``,
run m3) and 50.0% at the floorplan, and run m3 placed with +0.054 ns of setup at placement parasitics.
The three middle rows were not carried past synthesis.
