Port arcs of the timing models
==============================

The hand-off views hold one Liberty model of ``mstx`` per corner (slow, typ, fast), each written by
OpenROAD's ``write_timing_model`` in a session of its own from the routed database, its SPEF and the
functional SDC. The functional SDC budgets every interface against the mean register arrival of its clock:
``at_mean_arrival`` picks the register clock pin whose arrival is nearest the mean and hands it to
``set_input_delay`` and ``set_output_delay`` as the reference pin. The chip top will time the block
through the model, so the model's port arcs must fit inside those budgets. ``scripts/port_arcs.py``
compares the two and ``make port-arcs`` runs it on ``BUILD``'s views.

What the model holds
--------------------

We read the model writer in OpenSTA's sources (``MakeTimingModel``, with ``PathEnd`` for the clock terms)
and checked the structure it produces against the models of run m1:

- Before the search the writer sets the SDC's port delays, port loads, derates and clock insertions
  aside. The model therefore holds no derate.
- A setup arc is the worst, over the input's endpoints, of data delay minus capture clock delay plus the
  register's setup time, and a hold arc the worst of capture clock delay minus data delay plus the hold
  time. The capture clock delay is the clock's insertion and latency only, since OpenSTA adds the
  uncertainty when it forms a required time. The arcs therefore leave the clock uncertainty out.
- A clock-to-output arc is the latest arrival at the port after the clock edge at the block's pin, the
  block's insertion included, as a table over the output load. It comes from the max analysis only, and
  no min arc is written. Every output of m1's models has exactly one ``rising_edge`` group.
- The clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the earliest and latest
  insertion, and every mean arrival must lie between them.

The comparison adds the SDC's uncertainty on the budget side and applies the derates on neither side.
The integrating level applies its own derates to the model as to any cell.

The comparison
--------------

Times count from the clock edge at the block's clock pin. An external register launches or captures at the
mean arrival A, the SDC gives the external delays D and the uncertainty U, and T is the period. With S, H
and C the model's setup, hold and clock-to-output arcs, a port meets its budget when:

=============  ================================
check          the budget allows
=============  ================================
input setup    S <= T - U(setup) - A - D(max)
input hold     H <= A + D(min) - U(hold)
output max     C <= T + A - D(max) - U(setup)
output min     C >= A + U(hold) - D(min)
=============  ================================

Rise and fall are both checked, and the worse of the two counts. Clock-to-output tables are read at the
SDC's output load (0.020 pF). The output min check has to use the single arc, which comes from the latest
path.

The script runs the SDC in a small interpreter of the Tcl that the constraints use (``set``, ``foreach``,
``for``, ``get_ports`` and the SDC commands of the file). Any other command or option stops it, and so
does a port query that matches no port of the model. The SDC's headings name the interfaces. The mean
arrival is given per clock, for all corners (``core_clk=2.527``) or for one (``fast:core_clk=1.168``),
because the budget moves with the tree at each corner. The script exits with 1 if an arc breaks its budget,
if a budgeted port has no arc, or if a timed port has no budget, and with 2 if it cannot read its inputs.
Three kinds of port are listed and not failed: inputs that drive nothing (no arc and zero pin
capacitance in every model), ports bounded only by ``set_max_delay`` (``core_rst_n``) and ports held by
case analysis without arcs (``scan_en``, ``test_mode``).

::

    make port-arcs BUILD=/var/cache/mstx-build/m1 ARRIVALS="slow:core_clk=2.527 typ:core_clk=1.659 \
      fast:core_clk=1.168 slow:fab_clk=1.136 typ:fab_clk=0.756 fast:fab_clk=0.535"

Run m1
------

The models are those of sign-off run s3: run m1's route stage database taken as ``final.odb`` without the
ECO stage, with the RTL of commit 0448541, which is older than the current RTL. The build folder was only
read.

The mean arrivals were measured in one OpenROAD session at one thread (5 minutes) on that database, with
the three corners' libraries, the views' SPEF at every corner and the functional SDC, through the sign-off
helper's ``mean_clock_arrival`` and ``at_mean_arrival``::

    define_corners slow typ fast
    read_liberty -corner slow ...                  (cells and SRAMs of each corner)
    read_db /var/cache/mstx-build/m1/final.odb
    set ::clock_tree_built 1
    read_sdc /var/cache/mstx-build/m1/views/mstx.func.sdc
    read_spef -corner slow /var/cache/mstx-build/m1/views/mstx.spef       (and typ, fast)
    ::clock_arrival::measure core_clk              (means at each corner)
    at_mean_arrival core_clk                       (reference pin, then its arrival at each corner)

========  ======  ============  =======================  ==================
clock     corner  mean arrival  reference pin's arrival  model's clock tree
========  ======  ============  =======================  ==================
core_clk  slow    2.527 ns      2.526 ns                 2.161 to 2.795 ns
core_clk  typ     1.659 ns      1.658 ns                 1.417 to 1.890 ns
core_clk  fast    1.168 ns      1.169 ns                 0.995 to 1.407 ns
fab_clk   slow    1.136 ns      1.132 ns                 1.017 to 1.200 ns
fab_clk   typ     0.756 ns      0.759 ns                 0.643 to 0.806 ns
fab_clk   fast    0.535 ns      0.540 ns                 0.434 to 0.579 ns
========  ======  ============  =======================  ==================

The reference pins are ``u_sched.next_pn[305]$_DFF_PN0_/CLK`` and ``u_regs.g_port_id[0].id[4]$_DFF_PN0_/CLK``.
Taking the derates out left the means unchanged, since the midpoint of early and late does not move under
symmetric derates. The stage report of m1 after routing pass 8 gives 2.652 and 1.193 ns at slow. These are
late arrivals after the 1.05 derate (2.652 / 1.05 = 2.526 ns). For comparison the check was also run
with 2.65 and 1.3 ns at slow and the measured figures at typ and fast. It passes that way too. The tightest
margin becomes 0.021 ns (MAC ready setup at slow), and the script marks 1.3 ns as outside the model's
fab_clk tree (1.017 to 1.200 ns).

Results
-------

Every one of the 2,628 port checks (876 a corner) meets its budget with the measured arrivals, and the
script exits with 0. The worst slack of each interface, in ns:

=====================  ========  ============  ================  =====  =====  =====
interface              clock     check         worst port, slow  slow   typ    fast
=====================  ========  ============  ================  =====  =====  =====
queue manager          core_clk  input setup   qm_data[20]       3.014  3.488  3.766
queue manager          core_clk  input hold    qm_data[16]       0.310  0.204  0.126
queue manager          core_clk  output max    qm_ready[7]       2.784  3.368  3.699
queue manager          core_clk  output min    qm_ready[1]       1.038  0.598  0.372
key port               core_clk  input setup   key_sa[1]         3.206  3.716  4.025
key port               core_clk  input hold    key_data[7]       0.311  0.180  0.058
key port               core_clk  output max    key_ready         3.246  3.744  4.030
key port               core_clk  output min    key_ready         1.171  0.693  0.450
MAC channels           core_clk  input setup   mac4_p_ready      0.144  1.394  2.119
MAC channels           core_clk  input hold    mac0_e_ready      0.551  0.338  0.212
MAC channels           core_clk  output max    mac4_e_valid      1.821  2.453  2.824
MAC channels           core_clk  output min    mac0_e_data[13]   0.405  0.215  0.113
AHB-Lite, irq          fab_clk   input setup   ahb_haddr[3]      1.349  2.826  3.613
AHB-Lite, irq          fab_clk   input hold    ahb_haddr[4]      0.750  0.425  0.250
AHB-Lite, irq          fab_clk   output max    ahb_hrdata[5]     3.206  3.922  4.355
AHB-Lite, irq          fab_clk   output min    irq               0.992  0.547  0.318
scan, chains 0 to 7    core_clk  input setup   scan_in_6         1.978  2.562  2.901
scan, chains 0 to 7    core_clk  input hold    scan_in_2         0.318  0.207  0.126
scan, chains 0 to 7    core_clk  output max    scan_out_2        2.016  2.615  2.963
scan, chains 0 to 7    core_clk  output min    scan_out_1        0.595  0.329  0.192
scan, chain 8          fab_clk   input setup   scan_in_8         4.967  5.357  5.575
scan, chain 8          fab_clk   input hold    scan_in_8         0.756  0.429  0.254
scan, chain 8          fab_clk   output max    scan_out_8        4.536  5.052  5.357
scan, chain 8          fab_clk   output min    scan_out_8        1.255  0.762  0.498
=====================  ========  ============  ================  =====  =====  =====

The worst port at fast differs in two rows (queue manager hold ``qm_data[56]``, key port hold
``key_last``). The scan ports have arcs in ``func`` with ``scan_en`` held at 0, so they are judged like the
other interfaces. Lines of the output::

    corner interface                                clock    check        worst port           arc    allows   slack
    slow   MAC CHANNELS                             core_clk input setup  mac4_p_ready       0.809 <=  0.953   0.144
    fast   KEY PORT                                 core_clk input hold   key_last           1.060 <=  1.118   0.058
    fast   MAC CHANNELS                             core_clk output min   mac0_e_data[13]    1.331 >=  1.218   0.113
    core_rst_n is bounded by set_max_delay 7.50 ns (CORE_CLK: CORE RESET), not by a port budget; its setup arcs are not judged
    tied by case analysis, no arcs: scan_en, test_mode
    unloaded inputs, budget but no arc: qm_eof, qm_sof, ahb_hburst[*], ahb_hprot[*], ahb_htrans[0], qm_bytes[*]
    output min is judged on the model's only clock-to-output arc, which it builds from the latest path
    2628 port checks over 3 corners, 0 break their budget, 0 ports or arcs without a counterpart

The unloaded inputs agree with the interface document. The engine does not read ``qm_sof``, ``qm_eof``
and ``qm_bytes``, and does not use ``ahb_hburst`` and ``ahb_hprot``. Of ``ahb_htrans`` only bit 1 has pin
capacitance in m1's models.

Run e14 (revision A's final database)
-------------------------------------

The views are those of run m4's routed database after its ECO rounds (e5c, e6, e11 to e14), RTL of commit
2c8dde2, written by ``flow/views.tcl`` and ``flow/timing_model.tcl`` one corner a session. The models were
written from the functional SDC without its ``set_driving_cell``: with it, the writer counted the ports'
driving cells into the arcs (e14 at fast, against models written with it: clock-to-output arcs 0.083 ns
later, the first input's setup and hold arcs 0.069 ns apart), and the integrating level puts its own
drivers ahead of the pins. The mean arrivals were measured the same way, one corner a session at one
thread (``mean_clock_arrival``, ideal input edges, the corner's SPEF):

========  ======  ============  ==================
clock     corner  mean arrival  model's clock tree
========  ======  ============  ==================
core_clk  slow    2.180 ns      1.813 to 2.596 ns
core_clk  typ     1.421 ns      1.190 to 1.733 ns
core_clk  fast    0.992 ns      0.830 to 1.252 ns
fab_clk   slow    0.803 ns      0.738 to 0.862 ns
fab_clk   typ     0.537 ns      0.482 to 0.581 ns
fab_clk   fast    0.378 ns      0.340 to 0.409 ns
========  ======  ============  ==================

::

    make port-arcs BUILD=/var/cache/mstx-build/e14 ARRIVALS="slow:core_clk=2.180 typ:core_clk=1.421 \
      fast:core_clk=0.992 slow:fab_clk=0.803 typ:fab_clk=0.537 fast:fab_clk=0.378"

Every one of the 2,628 port checks meets its budget, and the script exits with 0. The worst slack of each
interface, in ns:

=====================  ========  ============  ================  =====  =====  =====
interface              clock     check         worst port, slow  slow   typ    fast
=====================  ========  ============  ================  =====  =====  =====
queue manager          core_clk  input setup   qm_data[0]        2.720  3.346  3.692
queue manager          core_clk  input hold    qm_express        0.642  0.358  0.194
queue manager          core_clk  output max    qm_ready[2]       2.801  3.407  3.730
queue manager          core_clk  output min    qm_ready[5]       0.987  0.554  0.332
key port               core_clk  input setup   key_valid         3.319  3.836  4.117
key port               core_clk  input hold    key_sa[0]         0.698  0.398  0.228
key port               core_clk  output max    key_ready         3.027  3.653  3.992
key port               core_clk  output min    key_ready         1.410  0.814  0.507
MAC channels           core_clk  input setup   mac1_e_ready      0.473  1.612  2.264
MAC channels           core_clk  input hold    mac2_e_ready      0.719  0.447  0.280
MAC channels           core_clk  output max    mac0_p_valid      2.269  2.760  3.030
MAC channels           core_clk  output min    mac1_e_data[5]    0.224  0.122  0.060
AHB-Lite, irq          fab_clk   input setup   ahb_haddr[7]      2.130  3.355  4.049
AHB-Lite, irq          fab_clk   input hold    fab_rst_n         0.566  0.335  0.202
AHB-Lite, irq          fab_clk   output max    ahb_hrdata[11]    3.626  4.244  4.594
AHB-Lite, irq          fab_clk   output min    ahb_hrdata[23]    1.150  0.667  0.402
scan, chains 0 to 7    core_clk  input setup   scan_in_4         2.150  2.696  2.983
scan, chains 0 to 7    core_clk  input hold    scan_in_6         0.673  0.416  0.249
scan, chains 0 to 7    core_clk  output max    scan_out_6        2.194  2.690  2.973
scan, chains 0 to 7    core_clk  output min    scan_out_0        0.516  0.300  0.181
scan, chain 8          fab_clk   input setup   scan_in_8         5.158  5.499  5.672
scan, chain 8          fab_clk   input hold    scan_in_8         0.599  0.323  0.177
scan, chain 8          fab_clk   output max    scan_out_8        4.930  5.330  5.561
scan, chain 8          fab_clk   output min    scan_out_8        0.915  0.532  0.320
=====================  ========  ============  ================  =====  =====  =====

The tightest is the MAC channels' output min at fast, 0.060 ns (``mac4_p_last``, arc 1.102 ns against
at least 1.042 ns), on the optimistic latest-path arc (Limits, below). Lines of the output::

    corner interface                                clock    check        worst port           arc    allows   slack
    slow   MAC CHANNELS                             core_clk input setup  mac1_e_ready       0.827 <=  1.300   0.473
    fast   MAC CHANNELS                             core_clk output min   mac4_p_last        1.102 >=  1.042   0.060
    2628 port checks over 3 corners, 0 break their budget, 0 ports or arcs without a counterpart

Run rb4 (revision B's final database)
------------------------------------

Revision B's views on rb4 (its layout ECO on e14) were written by the same scripts, and the mean arrivals
measured the same way: ``core_clk`` 2.190, 1.428 and 0.998 ns at slow, typical and fast (e14: 2.180,
1.421 and 0.992 ns), ``fab_clk`` unchanged (0.803, 0.537 and 0.378 ns)::

    make port-arcs BUILD=/var/cache/mstx-build/rb4 ARRIVALS="slow:core_clk=2.190 typ:core_clk=1.428 \
      fast:core_clk=0.998 slow:fab_clk=0.803 typ:fab_clk=0.537 fast:fab_clk=0.378"
    2628 port checks over 3 corners, 0 break their budget, 0 ports or arcs without a counterpart

Every check meets its budget, and the script exits with 0. The worst slack of each interface moves by at
most 0.013 ns against e14 (MAC channels' output max at slow, scan output min at slow); the tightest is
again the MAC channels' output min at fast, 0.059 ns (``mac4_p_last``).

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - input
     - what the script printed
     - exit
   * - the functional SDC with the ``mac*_ready`` max input delay raised from 3.8 to 4.0 ns
     - ``BREAKS slow mac4_p_ready input setup arc 0.809 allows <= 0.753 slack -0.056``
     - 1
   * - the functional SDC without the two ``key_ready`` output delays
     - ``MISMATCH slow: key_ready has output arcs but no budget in the SDC``, and the same at typ and fast
     - 1
   * - the functional SDC with a ``set_multicycle_path`` appended
     - ``unknown command 'set_multicycle_path'``
     - 2
   * - the slow model cut off after 200,000 bytes
     - ``the file ends inside a group or statement``
     - 2
   * - no arrival given for ``fab_clk``
     - ``no mean arrival of fab_clk at slow``
     - 2

Limits
------

- The model holds no derate, while sign-off applies 5% early and late. For the MAC ready setup at slow the
  data path is about 3.2 ns and the capture clock about 2.5 ns. We estimate that the derates take roughly
  0.3 ns off the arc's margin, and the late launch at the reference pin another 0.13 ns, before any pessimism removal on
  the shared part of the tree. That exceeds the 0.144 ns found here, so the sign-off's own check of that
  port may fail where this comparison passes. The sign-off port paths were not run for this record.
- The output min check uses the latest-path arc. The earliest path to an output can be shorter, so that
  column is optimistic, and an STA at the top that reads the model carries the same optimism.
- The mean arrivals are inputs to the check. For another run they must come from that run's own
  measurement, as above. The script only marks a figure outside the model's clock tree.
- The figures of run m1 are of its older RTL; those of runs e14 and rb4 are of revision A's and revision B's
  final databases.
