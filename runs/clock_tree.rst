Clock tree
==========

Runs c1 and c2 (``make cts``, eight threads) start from the placed database of run p5. Both build the tree
with TritonCTS at leaves of six sinks and a leaf diameter of 50 um, then source the SDC again with
``clock_tree_built`` set, repair setup and then hold at both corners. Figures are at the slow corner with
placement parasitics and the SDC's 5% derates.

Run c1
------

Buffers ``sg13g2_buf_2/4/8``, root ``sg13g2_buf_8``, 100 um between buffers. The tree came out 4.5 ns deep
for a 7.5 ns clock::

    Clock core_clk
      4.633 source latency fd_stream[2]$_DFF_PN0_/CLK ^
     -1.643 target latency u_out.g_port[4].u_ctrl.u_cg_fifo.u_cell/CLK ^

The clock path of a free-running register shows where the time goes: 19 balancing buffers
(``delaybuf_*``, 2.0 ns) ahead of the register tree, which the builder adds to match the branches behind
clock gates, and trunk segments of about 130 ps for each 100 um. The deepest gated branches are the output
unit's, where a port gate drives 21 channel gates. The free registers are delayed to match them. A clock
gate then sees its clock about 2.8 ns before the registers that drive its enable, which the gating checks
pay for.

Run c2
------

Buffers ``sg13g2_buf_4/8/16``, root ``sg13g2_buf_16``, 200 um between buffers. This is the run in use.

``cts.rpt`` (``make cts``, then ``flow/report_stage.tcl`` with STAGE=cts)::

    cells                 90495, 1851612 um2 without fill
      clock_buffers       5338
      delay_buffers       347
      hold_buffers        3197
    setup, slow           worst slack  -1.400 ns  TNS   -34.871 ns
    setup, fast           worst slack   1.977 ns  TNS     0.000 ns
    hold, slow            worst slack   0.058 ns  TNS     0.000 ns
    hold, fast            worst slack  -0.026 ns  TNS    -0.026 ns
    core_clk              14832 registers, clock arrival 3.688 to 4.518 ns, mean 4.045 ns
    fab_clk               203 registers, clock arrival 0.858 to 0.926 ns, mean 0.894 ns

The longer buffer distance took 0.5 ns off the depth. The registers of each clock now lie within 0.83 ns
(core) and 0.07 ns (fabric). The SRAM clock pins stay on the tree and are balanced with the registers
(the decision and its figures are in the clock section of the specification).

Setup was met inside the tree stage's own repair (worst +0.057 ns), but the 3,197 hold buffers and the
legalization after them left two kinds of misses:

- the 32-bit frame counters of the register block, whose increment is a ripple chain of 25 NAND and NOR
  gates (-1.400 ns)
- recovery at the output unit's buffer registers, at the end of the core reset's buffer tree, twelve
  levels of ``sg13g2_buf_1`` and ``_2`` (-0.290 ns)

A setup pass on the tree's database took both to +0.002 ns in a trial session. The global route stage
starts with that pass, so that the tree stage does not run again.

Open
----

- The core tree's 4 ns of insertion delay remains. Cloning the clock gates next to their registers and
  flattening the output unit's nested gates would take the balancing buffers away. Neither was tried.
- DR-14 (leaves within 50 um of the suspend decision at six sinks or fewer) holds by construction, as
  every leaf was built for six, but the floorplan check does not yet measure it after the tree.

Files
-----

``clock_tree/cts.rpt`` and ``clock_tree/worst_setup.txt`` are copied from the reports that
``flow/report_stage.tcl`` (STAGE=cts) wrote for run c2; the second is the frame counter path.
