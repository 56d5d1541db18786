Core reset assertion bound
==========================

The integration notes count 7.5 ns from the fall of ``core_rst_n`` to every core reset pin and to the
fabric side's synchronizer of the core reset state, and the minimum reset lengths in the interface rest on
that figure. The functional SDC's ``set_max_delay 7.5`` on ``core_rst_n`` was taken to give it. It does
not, because OpenSTA leaves the clear and preset arcs of a flop out by default. With ``test_mode`` at 0 the
timer follows the pin only to the reset synchronizer's two ``RESET_B`` pins and to the bypass gate, and at
the ``RESET_B`` pins the exception holds the rising edge, less the recovery time. The assertion passes the
synchronizer's second flop, the eleven release flops and the units' buffer trees, and no tool timed that.

On the tree stage database of run m8 (RTL of commit 275783b), at slow with placement parasitics and the
functional SDC as sign-off reads it, the exception has three endpoints::

    u_core_rst.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    7.194    0.529    6.664 (MET)
    u_core_rst.stage1$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    7.194    0.529    6.665 (MET)
    _84022_/A (sg13g2_nand2_2)              7.500    0.514    6.986 (MET)

From the fall of the pin only the gate input is reached, and a query to a unit flop's reset pin gives
``No paths found``.

Tool trap
---------

OpenSTA's documentation names the switch ``sta_preset_clr_arcs_enabled``. The installed ``sta`` and
``openroad`` (OpenSTA 3.1.0) trace ``sta_preset_clear_arcs_enabled`` instead, so setting the documented
name is accepted and changes nothing: ``sta::preset_clr_arcs_enabled`` still reads 0 and no path passes a
clear arc. The check turns the arcs on with ``sta::set_preset_clr_arcs_enabled 1`` and stops if they
still read off.

The check
---------

``scripts/check_reset_bound.sh FOLDER TOML`` runs ``scripts/check_reset_bound.tcl`` in one OpenROAD
session for each mode of the sign-off file and each corner (slow, typ, fast), three sessions at a time on
one thread each. A session loads one corner only:

- the final database, the corner's cell and SRAM Liberty as ``flow/liberty.tcl`` loads them, the mode's
  SDC files as the sign-off file lists them, and the views' SPEF of that corner (``mstx_slow.spef`` and
  so on). ``ESTIMATE=placement`` takes the flow's placement estimate instead, for trials on earlier
  stages only;
- the reset pins are every clear or preset pin of a register that ``fab_clk`` does not clock, counted
  from the netlist (15,132 in this run, the synchronizer's two and the eleven release flops included),
  and the fabric side's synchronizer is the ``D`` pin of ``u_regs.u_sync_core_reset.stage1``;
- with the clear arcs on, the latest path from the fall of ``core_rst_n`` to each of them is found. The
  fall has no check at a clear pin, so these paths are unconstrained. OpenSTA drops the unconstrained ends
  of a query once any end in it is constrained, so the constrained ends are asked for first and the rest
  as unconstrained. Each arrival counts from the pin, so the shift SDC's input delay drops out, and the
  SDC's derates and driving cell stay in.

A session fails when a pin has no path, when an arrival is over the bound (7.5 ns, ``RESET_BOUND_NS``),
when a driver on any of the paths has no parasitics, or when a file cannot be read. It prints the count,
the number timed, the worst arrival and its pin, the fabric synchronizer's arrival and the worst path.
``make signoff`` runs it for revision A's and revision B's folders.

Results at the tree stage
-------------------------

Run m8's ``cts.odb`` as written at 19:18 (copied before use, the run folder was only read),
placement parasitics scaled to each corner as ``flow/rc.tcl`` scales them. These are estimates, not
sign-off figures::

    ok   func slow: 15132 reset pins, 15132 timed, 0 over 7.50 ns, worst 3.832 ns at u_sched.entry_data[849]$_DFF_PN0_/RESET_B (placement estimate)
    ok   func slow: fabric synchronizer u_regs.u_sync_core_reset.stage1[0]$_DFF_PN0_/D at 1.768 ns

========  ======  ==========  =====  =============  ======================================  ==============
mode      corner  reset pins  timed  worst (ns)     worst pin                               fabric sync.
========  ======  ==========  =====  =============  ======================================  ==============
func      slow    15,132      all    3.832          ``u_sched.entry_data[849]`` RESET_B     1.768
func      typ     15,132      all    2.582          ``u_sched.entry_data[849]`` RESET_B     1.182
func      fast    15,132      all    1.836          ``u_sched.entry_data[849]`` RESET_B     0.837
shift     slow    15,132      all    3.208          ``hx_h[125]`` RESET_B                   2.095
shift     typ     15,132      all    2.173          ``hx_h[82]`` RESET_B                    1.372
shift     fast    15,132      all    1.557          ``hx_h[82]`` RESET_B                    0.943
========  ======  ==========  =====  =============  ======================================  ==============

The worst functional path at slow passes the synchronizer's clear arc (0.51 ns), the bypass gate, a
two-buffer tree to the release flops, the scheduler's release flop's clear arc (0.22 ns), that unit's bypass gate and five levels
of the scheduler's tree (1.45 ns). In shift the pin reaches the trees through the bypass gates alone, so it is
0.6 ns shorter. Both leave more than half of the 7.5 ns. Six sessions took 2.5 minutes.

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - input
     - printed
   * - the same database with ``RESET_BOUND_NS=1.0``
     - ``FAIL func slow: 15132 reset pins, 15132 timed, 15130 over 1.00 ns``, the fabric synchronizer
       failed in four sessions, ``6 of 6 sessions failed``, exit 1
   * - a copy with ``RESET_B`` of ``u_sched.entry_data[849]`` disconnected (``dbITerm disconnect``, then
       ``write_db``)
     - ``15131 timed`` and ``FAIL func slow: no path from core_rst_n to
       u_sched.entry_data[849]$_DFF_PN0_/RESET_B`` in every session, exit 1
   * - SPEF files holding the header and one net (``core_rst_n``)
     - ``FAIL func slow: 3405 drivers on reset paths without parasitics``, exit 1; the worst arrival read
       2.172 ns without wires
   * - SPEF files holding the header only
     - ``STA-1670 ... syntax error``, no verdict, exit 1

Not run
-------

No routed database of the current RTL exists, so the check has not read an extracted SPEF, and the step
in ``scripts/signoff.sh`` has not run inside ``make signoff``. Revision B's folder was not built. The SPEF
branch is the one ``scripts/check_clock_tree.tcl`` uses on the same views.
