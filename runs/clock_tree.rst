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

Trial t1 and tree settings
--------------------------

Trial t1 is ``make cts`` at four threads on the RTL after its last revision (no clock gate behind another,
release flops per unit) with floorplan fp2 (``floorplan.rst``), commit 56a54e9 of a trial branch. Its
report (``flow/report_stage.tcl`` with STAGE=cts, placement parasitics)::

    cells                 92957, 1875787 um2 without fill
      delay_buffers       238
      hold_buffers        1790
    setup, slow           worst slack  -1.638 ns  TNS   -15.648 ns
    core_clk              15105 registers, clock arrival 2.772 to 3.420 ns, mean 3.127 ns
    fab_clk               203 registers, clock arrival 1.117 to 1.388 ns, mean 1.241 ns

Without the nested gates the tree is 0.9 ns shallower than c2's and needs 1,407 fewer hold buffers. The
clock path of a free register still has ten buffers of the builder's binary tree (1.4 ns) behind eight
balancing buffers (0.95 ns); that of a gated register runs through five tree levels and six balancing
buffers to its gate at 2.79 ns, then the gate and two levels. Tree settings tried on t1's placed
database, without the timing repair (arrival at the registers, slow corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - core mean
     - core spread
     - balancing buffers
   * - C
     - t1's settings with ``-balance_levels``
     - 3.116 ns
     - 0.599 ns
     - 238
   * - A
     - 300 um between buffers
     - 2.852 ns
     - 0.537 ns
     - 223
   * - B
     - 300 um, leaves of eight within 60 um
     - 2.837 ns
     - 0.574 ns
     - 220
   * - E
     - A, then every balancing buffer removed
     - 2.622 ns
     - 1.267 ns
     - 0
   * - T
     - A with the fanout split, then a chain of ``sg13g2_buf_4`` in front of every leaf more than 0.1 ns
       ahead of the latest register less 0.3 ns (162 buffers on 146 leaves)
     - 2.911 ns
     - 0.657 ns
     - 223

``-insertion_delay`` is not an option of this version (STA-0562). The stage now uses 300 um (run A). Leaves
of eight (B) gain nothing and would leave no room on the leaves near the suspend decision. The trim of run
T made the spread worse: its chains load the tree above them, and the split of 50 nets of more than eight
loads adds a level to large parts of the tree, so it was dropped. The targets of the specification (mean
insertion about 2 ns, spread at most 0.35 ns) are not met by the builder's settings; an own trunk, with
the gates placed by their registers and the builder run below it, is the next attempt.

Own trunk
---------

Runs t0 to t8 start from the placed database of run m1 and run the tree stage at four threads. They are new
runs, unrelated to trial t1 above. Run t0 is the stage as it stands. The trunk runs replace its single
builder call on ``core_clk`` by a trunk of ``sg13g2_buf_16`` placed by the script. In run t7 it has:

- a root beside the ``core_clk`` pin and a feed to the centre of the sinks, repeated every 500 um
- an H-tree over a grid of 16 x 8 cells of the core, buffered at the centre and at levels 1, 2 and 4,
  each node at the centre of the sinks below it, and a tap in each cell at the centroid of its registers
  (a cell of more than 48 registers gets one tap for each group of 48)
- the free registers on their cell's tap, every SRAM clock pin on a buffer of its own beside the pin, and
  the clock gates on gate taps of eight loads at most

The builder then makes only the local trees: ``clock_tree_synthesis -clk_nets`` lists the tap nets, the
253 gated nets and ``fab_clk``, with the stage's settings (leaves of six within 50 um, 300 um between
buffers, ``sg13g2_buf_4/8/16``), and the split of clock nets of more than eight loads follows as before.
The builder keeps to the list and leaves the trunk alone. From run t7::

    [INFO CTS-0001] Running TritonCTS with user-specified clock roots: clknet_trunk_clkbuf_trunk_9 ...
    [INFO CTS-0008] TritonCTS found 372 clock nets.
    [INFO CTS-0036]  inserted 0 delay buffers
    cts: 0 loads on trunk nets other than trunk buffers

The last line is the script's own check: no net between two trunk buffers has any other load after the
builder. Each gated register sees the gate's delay (0.21 to 0.26 ns) and its gate's branch on top of its
tap. To balance that, the script takes the arrivals after the builder and moves each gate, longest branch
first, onto a feeder at the trunk net whose estimated arrival comes closest to the time the gate needs.
It then delays every branch in steps of one ``sg13g2_buf_8``, as high in the tree as its latest register
allows, until it lies within 0.25 ns of the latest register.

Figures are at the slow corner with placement parasitics, taken in the stage script the way the clock
check takes them (``all_registers -edge_triggered -clock_pins``, ``arrival_max_rise``). Right after the
tree, before the repair:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core mean
     - core spread
     - fabric mean / spread
     - clock / delay buffers
     - setup slow / fast
     - hold slow / fast
   * - t0
     - the stage as it stands
     - 2.923
     - 0.654
     - 1.194 / 0.203
     - 5202 / 219
     - -0.616 / 1.942
     - -0.485 / -0.516
   * - t1
     - H-tree of 8 x 8 taps, a buffer at every level and every 300 um, all sinks on the taps, no delays
     - 3.227
     - 2.076
     - 1.183 / 0.214
     - 5354 / 3
     - -1.130 / 1.935
     - -1.162 / -0.928
   * - t5
     - 16 x 8 taps, SRAM pins on the gate taps, gate feeds, delays up to the latest register
     - 2.930
     - 0.497
     - 1.186 / 0.221
     - 5467 / 2435
     - -0.864 / 1.837
     - -0.487 / -0.386
   * - t6
     - t5 with taps at their registers' centroid, SRAM pins on buffers of their own, delays only into a
       window of 0.25 ns
     - 2.921
     - 0.565
     - 1.186 / 0.223
     - 5452 / 1649
     - -0.766 / 1.806
     - -0.783 / -0.451
   * - t7
     - t6 with every gate moved to the centre of its registers first
     - 2.877
     - 0.484
     - 1.200 / 0.229
     - 5466 / 1992
     - -0.884 / 1.875
     - -0.618 / -0.414

After the stage's repair (setup, then hold at both corners):

.. list-table::
   :header-rows: 1

   * - run
     - core mean
     - core spread
     - fabric mean / spread
     - hold buffers
     - setup slow / fast
     - hold slow / fast
   * - t0
     - 2.900
     - 0.657
     - 1.181 / 0.199
     - 2044
     - -0.561 / 2.021
     - 0.039 / 0.001
   * - t5
     - 2.933
     - 0.640
     - 1.175 / 0.228
     - 3096
     - -3.562 / 1.942
     - -0.122 / -0.067
   * - t6
     - 2.940
     - 0.608
     - 1.174 / 0.230
     - 3914
     - -3.083 / 1.717
     - -0.165 / -0.225
   * - t7
     - 2.900
     - 0.513
     - 1.189 / 0.234
     - 2722
     - -1.253 / 1.917
     - -0.017 / -0.061

The trunk narrows the spread but leaves the mean where it was, and the stage's repair then does worse.
Neither target is met, so the stage script is unchanged.

Why the targets are not met
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk itself is slow. On the path from the pin to a tap in the north-west, with placement parasitics
(run t5 before its delays)::

    clkbuf_trunk_0     19  703  out 0.157   root
    clkbuf_trunk_1    383  718  out 0.333   repeater
    clkbuf_trunk_2    765  703  out 0.516   repeater
    clkbuf_trunk_3   1162  858  out 0.774   centre
    clkbuf_trunk_4    581  907  out 1.061   level 1
    clkbuf_trunk_74   632 1285  out 1.302   level 2
    clkbuf_trunk_91   755 1013  out 1.610   level 4, 7 loads
    clkbuf_trunk_95   654 1243  out 1.958   tap

Each stage costs 0.15 to 0.35 ns. At the slow corner ``sg13g2_buf_16`` has 83 ps of intrinsic delay and
0.31 ns/pF, and the clock wire estimate is 2.49 ohm and 0.145 fF per um, so a 500 um segment with two
buffer loads costs about 0.19 ns. Run t1, with a buffer at every level, reached its taps at 2.05 to
2.36 ns. The taps of run t5 come out at 1.73 to 2.04 ns, and the builder's local trees (its root buffer
and one or two levels above the leaves) add 0.25 to 0.6 ns. In run t7 the free registers lie at 1.76 to
2.29 ns before any delay.

The gated branches are the larger problem. From a gate's clock pin to its latest register they take
0.47 ns for a gate of eight registers and up to 1.39 ns for the widest:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - extent (um)
     - branch (ns)
     - clock needed at the gate (ns)
   * - ``_106601_``
     - 118
     - 1,795 x 385
     - 1.389
     - 0.900
   * - ``u_aes.u_cg_op.u_cell``
     - 359
     - 854 x 1,111
     - 1.194
     - 1.096
   * - ``u_aes.u_cg_result.u_cell``
     - 359
     - 510 x 1,017
     - 1.109
     - 1.181

Only the root, the feed and the centre buffer (0.16 to 0.77 ns) deliver a clock that early, and only
near the pin. ``_106601_`` lies on the far side, where the best feeder within 600 um was estimated at
1.485 ns, so its registers end near 2.9 ns, and the delays lift everything towards the latest register
(3.07 ns in run t7). With the spread held to 0.35 ns, the mean can't then come below about 2.7 ns. A
trunk alone can't fix this, because the registers of one gate are spread over up to 1.8 mm and the
netlist has one gate for each enable. Cloning the wide gates by region (with a buffered enable), or
placing their registers together, would be needed first, and then a trunk with fewer and longer stages.

The delays also cost timing. Within the 0.25 ns window the repair of run t7 added 2,722 hold buffers
(t0: 2,044) and left setup at -1.253 ns. In run t6 the worst path (``queue_head`` of output port 3 to
``mac3_p_data[10]``) carries four ``sg13g2_dlygate4sd3_1`` from the hold repair and misses by 3.083 ns.

What failed
~~~~~~~~~~~

- In runs t2 and t3 the gates were taken in netlist order (t2 wired straight to the trunk nets, t3
  through feeders), so small gates filled the early trunk nets and the wide gates found only late ones.
  The delays then aimed at 4.08 ns (t2) and 3.73 ns (t3). Run t4 was stopped for the same reason. Taking
  the gates with the longest branches first (t5 on) fixed that.
- Feeds repeated every 500 um from the root to far gates (t8) overloaded the feed, and the target rose to
  4.38 ns. The run was stopped before the repair.
- The builder splits a tap net into its registers and its other sinks (``CTS-0011 ... for macros``) and
  puts a buffer (``clkbuf_regs_*``) in front of the registers. Gates and SRAM pins were therefore taken
  off the tap nets (t3 on), but some taps still get that buffer.

No trunk run was routed or extracted, and DR-14 was not measured on them. ``fab_clk`` stays with the
builder (0.23 ns of spread, within the targets). The runs' databases and scripts are kept in the build
folder only.

Gate copies by region
---------------------

Runs k1 to k5 start from the placed database of run m1 and run the tree stage at three threads. They
compare with run t0 above. The stage now copies every wide clock gate before the tree is built, so that
no gated branch has to cross the die.

Copies
~~~~~~

The registers of each ``sg13g2_slgcp_1`` are halved along the longer side of their box until every group
fits within 200 um and holds at most 48 registers, and a group of fewer than 24 registers is not split.
Each further group gets a copy of the gate (``clkgate_clone_*``, same master, ``GATE``, ``SCE`` and
``CLK`` on the original nets, ``GCLK`` on a new net to that group only), placed at the group's centroid.
A gate kept whole moves to the centroid of its registers. The bounds follow from the tree:

- 48 registers are eight leaves of six, which one gate output can drive within the Liberty fanout of 8
- 200 um is two thirds of the builder's buffer distance (300 um), so a copy's branch is the gate, the
  builder's root buffer and one level of leaves
- the lower bound of 24 keeps the count down. With this rule the 253 gates become 773. A bound of 150 um
  gives 848 and one of 300 um gives 630, and splitting down to groups of eight at 150 um gives 1,190.

The widest gates split the most (``_106601_`` and its 118 registers into seven groups, the two AES gates
of 359 registers into 15 each). Their enables then fan out to the copies, so the stage runs
``repair_design`` with the placement stage's margins before the tree. From run k3::

    cts: 253 clock gates, 520 copies added
    [INFO RSZ-0034] Found 49 slew violations.
    [INFO RSZ-0035] Found 100 fanout violations.
    [INFO RSZ-0036] Found 4 capacitance violations.
    [INFO RSZ-0038] Inserted 251 buffers in 111 nets.
    [INFO CTS-0011]  Clock net "core_clk" for macros has 771 sinks.

After the stage the 606 nets on the gates' ``GATE`` and ``SCE`` pins have at most eight loads each, and
none is among the slew and capacitance violators of ``report_check_types`` (the only one left is
``u_ctx_lo.u_mem/A_DIN[17]``, 0.62 ns against 0.60 ns). The worst enable path after the repair has
+0.096 ns (``u_sched.pnw_pending_sa[0]`` to ``clkgate_clone_147``). Before the repair it is the stage's
worst setup path (-1.768 ns), because the gates now sit by their registers, away from their enable logic.

Two corrections after the builder are kept:

- The builder places a gated branch's root buffer on the gate, and where the rows are full the legalizer
  moves that buffer, not the gate, up to 150 um away (k1: 145 um between ``clkgate_clone_54`` and its root buffer, whose
  registers were the latest at 2.88 ns). The gate now follows its root buffer after legalization (k3). In
  run k2 the gates were moved to the buffers before legalization, which changed nothing, and this is how
  the builder's placement showed.
- The builder appears to balance the free registers against the gated branches without the gate's own
  delay (0.19 to 0.30 ns at slow, about the offset seen), so in run k1 the free registers lie at 2.17 to 2.75 ns and the gated ones at
  2.45 to 2.89 ns. Buffers (``clkalign_*``, ``sg13g2_buf_16``) go in front of the free registers' root one
  at a time until the middles meet::

      cts: free registers' middle 2.463 ns, gated 2.692 ns
      cts: free registers' middle 2.564 ns, gated 2.692 ns
      cts: free registers' middle 2.663 ns, gated 2.692 ns
      cts: 2 buffers ahead of the free registers

Results
~~~~~~~

Slow corner, placement parasitics, arrivals taken as the clock check takes them. The enable slack of
run t0 was read from its database afterwards. Clock buffers are the builder's ``clkbuf_*``, and runs k2
to k5 add two ``clkalign_*``. Right after the tree:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core mean
     - core spread
     - fabric mean / spread
     - clock / delay buffers
     - setup slow / fast
     - hold slow / fast
   * - t0
     - the stage before the copies
     - 2.923
     - 0.654
     - 1.194 / 0.203
     - 5202 / 219
     - -0.616 / 1.942
     - -0.485 / -0.516
   * - k1
     - copies, enable repair, the stage's tree
     - 2.662
     - 0.699
     - 1.349 / 0.240
     - 4497 / 165
     - -1.714 / 1.944
     - -0.382 / -0.316
   * - k2
     - k1, gates moved to their root buffers before legalization, free registers aligned
     - 2.679
     - 0.537
     - 1.349 / 0.240
     - 4497 / 165
     - -1.714 / 1.944
     - -0.382 / -0.227
   * - k3
     - k2 with the gates moved after legalization
     - 2.672
     - 0.537
     - 1.346 / 0.194
     - 4497 / 165
     - -1.768 / 1.941
     - -0.386 / -0.228
   * - k5
     - k3, then one buffer in front of each leaf more than 0.45 ns ahead of the latest register (10 leaves)
     - 2.673
     - 0.450
     - 1.346 / 0.194
     - 4497 / 165
     - -1.774 / 1.941
     - -0.386 / -0.228

After the stage's repair (setup, then hold at both corners):

.. list-table::
   :header-rows: 1

   * - run
     - core mean
     - core spread
     - fabric mean / spread
     - hold buffers
     - setup slow / fast
     - hold slow / fast
     - worst enable setup
   * - t0
     - 2.900
     - 0.657
     - 1.181 / 0.199
     - 2044
     - -0.561 / 2.021
     - 0.039 / 0.001
     - -0.083
   * - k1
     - 2.646
     - 0.710
     - 1.334 / 0.240
     - 1294
     - -0.470 / 2.005
     - 0.048 / 0.024
     - 0.098
   * - k2
     - 2.663
     - 0.519
     - 1.334 / 0.240
     - 1137
     - -0.665 / 2.013
     - 0.048 / 0.033
     - 0.053
   * - k3
     - 2.655
     - 0.519
     - 1.330 / 0.199
     - 1126
     - -0.558 / 2.007
     - 0.050 / 0.030
     - 0.096
   * - k5
     - 2.656
     - 0.431
     - 1.330 / 0.201
     - 1118
     - -0.665 / 2.007
     - 0.050 / 0.030
     - 0.083

The stage now builds run k3. Against t0 it takes 0.25 ns off the mean, 0.14 ns off the spread, 705
clock buffers and 918 hold buffers, and the enables are met after the repair. Worst setup at slow is
level with t0 (3 ps better), and the fabric clock's mean rises by 0.15 ns, well inside its targets.
Neither target of the specification is met.

Why the targets are still missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spread of run k3 is now the free registers' own tree. Both ends of the range are free registers
(``op_valid`` at 2.383 ns and ``u_out.g_port[4].u_ctrl.g_channel[1].current`` at 2.902 ns, 15 and 16
buffers deep), and the builder's ``core_clk_regs`` tree has paths of 7 and 8 levels. The gated
registers lie at 2.45 to 2.86 ns, and the gates' clock pins at 1.84 to 2.32 ns. Moving the gates to
their root buffers took the latest gated register from 2.88 ns (``clkgate_clone_54``, k2) to 2.85 ns. ``-balance_levels``
(run k4) built exactly the same tree and was stopped.

The mean is set by the depth of the tree. A gated register's clock passes the port (0.45 to 0.50 ns,
with 1,186 um of wire from the pin to the builder's root at the centre), about eight tree levels of
0.12 to 0.17 ns each to its gate at 2.0 to 2.3 ns, the gate (0.19 to 0.30 ns) and two buffers (0.25 to
0.40 ns). The copies removed the long branches, and the builder now puts only five delay buffers
(0.77 ns) in front of the free registers' tree, but the 2 ns target needs a shallower trunk as well.

Setup trades against the alignment. The worst path of run k3 (-0.558 ns) runs from
``u_front.g_header[0].word[1]``, a free register launched at 2.595 ns of which 0.2 ns is the alignment, to
``u_out.g_port[4].u_ctrl.preempt_slot``, captured by ``clkgate_clone_237`` at 2.314 ns, through 7.2 ns of
logic that ends in a chain of eleven ``sg13g2_buf_1`` (``rebuffer*``). Without the alignment (k1) the same
family misses by 0.470 ns, but the spread is 0.710 ns. The leaf delays of run k5 bring the spread to
0.431 ns but cost 0.107 ns of setup, so they are not in the stage. Its rule took every buffer that drives a
register as a leaf, and so also delayed ``clkbuf_6_26__f_core_clk_regs``, which drives leaves as well as
registers. The launch of the same worst path moved from 2.595 to 2.694 ns.

What failed
~~~~~~~~~~~

- Moving the gates to their branch roots before the legalizer had no effect (k2), since the builder had
  put the root buffer on the gate and the legalizer moved the buffer, not the gate.
- ``-balance_levels`` left the tree unchanged (k4, stopped after the builder).
- ``sta::max_fanout_violation_count`` crashes this build of OpenROAD (signal 11 in
  ``sta::CheckFanouts::check``), so fanout was checked by counting the loads of each enable net.

The runs were not routed or extracted. DR-14, the floorplan check's gate rule and the sign-off
equivalence were not run on the copies, and the trunk of run t7 was not tried on top of them. The
databases and scripts of the runs are kept in the build folder only.
