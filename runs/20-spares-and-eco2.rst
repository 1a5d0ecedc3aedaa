.. ---------------------------------------------------------------------------
.. 20-spares-and-eco2.rst   Spare cells, ECO 1 rebuilt, ECO 2 stage
.. ---------------------------------------------------------------------------

=========================================
Run Record 20: Spare Cells and ECO 2
=========================================

1. Scope
========

Release 1.2 puts spare cell groups into the base, rebuilds the narrowed
revision and ECO revision 1 on it, and adds ECO revision 2, a metal-only
change made from those spares. Every figure in this record comes from
development builds with ``THREADS=4`` and from partial sign-off runs
(``--only``). None of them is a recorded run, and the release run of
release 1.2 (``make signoff`` from a clean checkout, then ``--release`` on
each level) has not been made. The README's targets table therefore still
gives run 63 (release 1.1). Run 65, the release run, is recorded in
``21-release-1-2.rst``, with the figures of every level.

2. Spare cells in the base
==========================

``flow/fde/spares.tcl`` places 90 groups of 13 cells after global
placement on a 150 um grid over the regions that hold logic, one of them
at the fabric's flops on ``hclk``. The build at commit c3310e8 gave the
figures below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1 (run 63)
     - With spares (c3310e8)
   * - Spare cells
     - 0
     - 1,170 (1.4% of 80,874), 12,049 um2
   * - Flops with a group within 100 um
     - -
     - 94.5% (farthest 290 um, AHB port farthest 146 um)
   * - Setup, func, ss
     - +0.929 ns (sign-off, worst item)
     - +0.732 ns (flow), +0.758 ns (sign-off)
   * - Hold, ff
     - \-
     - +0.080 ns (flow), +0.075 ns (sign-off)
   * - Clock arrival at ss
     - 2.790 to 3.121 ns
     - 2.756 to 3.087 ns, skew 0.331 ns
   * - ``scan-final``
     - pass
     - pass, 8 chains

A whole sign-off of that base on the earlier build machine ended in
``SIGNOFF PASS fde`` with 30 checks. The narrowed revision on it moved or
added 16,453 of 128,398 cells (13.30%), 159 of them spares.

3. ECO revision 1 rebuilt
=========================

The rebuilt stage first added 147 cells and removed 9. A sign-off run of
``electrical`` and ``frozen`` then failed on one net:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 4 pins over; worst u_ahb._0610_/S 0.7576 ns (at most 0.75)

The net is ``test_mode`` behind its port buffer (``buf_4``), about 640 um
long to the reset muxes of the AHB port and of the core. The router took
it up beside the new wires. Its case analysis hides it from the repair, so
a slew margin of 3% changed nothing. Commit 135c6a6 lifts that case
analysis for the repair alone and disables the three muxes' arcs from A1
instead, which keeps the reset bypass out of the timing. Lifting it
without the disabled arcs timed the bypass from ``rst_n`` against its
10 ns bound (-0.45 ns), and the repair's rounds were undone.

With the fix, sign-off's ``electrical`` passed, but ``goals`` counted 715
nets rerouted against at most 700. A comparison of the routed DEFs found
569 rerouted nets whose connections had not changed, and 567 on the build
without the fix, so the excess was there before it. The incremental global
route's rounds against overflow take nets around the new routes up too.
Without those rounds (``-congestion_iterations 0``) the same comparison
counts 528 such nets, plus 143 new nets and 19 with changed connections;
the rest are moved by the detailed router.
The stage then adds 150 cells (goal at most 150) and removes 9, with no
limit violator, router violation or antenna left. Sign-off was not run on
that final build.

4. Trace of ECO revision 1's clock and reset figures
====================================================

Release 1.1 left untraced that ECO revision 1 made the mean ``hclk``
latency later by 49 ps at ss and lost 87 ps of ``hresetn`` recovery. Both
were traced on the rebuilt revision, with sign-off's extraction at ss.

* Every ``hclk`` sink arrives 21 to 39 ps later (mean 25 ps). The wire of
  the clock's port net and of ``clknet_0_hclk`` is as long as before, but
  their capacitance rose from 23.6 to 25.9 fF and from 141.9 to 148.3 fF,
  by the coupling of ECO revision 1's new wires in the south channel. Two
  leaf nets (``leaf_9``, +39 ps, and ``leaf_11``) also gained new sinks
  (``ctrl_q[3]``, ``held_q[3]``) and were rerouted.
* ``hresetn`` recovery to ``u_fabric_flag.catch_q`` fell from 1.000 to
  0.921 ns. The launch is 25 ps later, because the input delay refers to
  the mean ``hclk`` latency, and the data path 54 ps longer, because the
  reset net behind ``load_slew36062`` gained ``ctrl_q[3]``'s RESET_B and
  was rerouted (67 to 82 fF).

Neither is a fault: both follow from the ECO's added registers and wires.

5. ECO revision 2
=================

``flow/fde/eco2.tcl`` finds the registers by name, maps the term
``core_rise & ctrl_written_q`` onto a NAND, a NOR and the AND-OR gate of
the nearest group with all three free, and routes the eight changed nets
as branches on met1 to met3. On the development build of the previous
machine it took ``spare_g05`` at (235, 51) um, with the entry pin
``u_ahb._0613_/A1``: 0 cells added, removed, moved or resized, 8 nets
changed, router and antenna clean, sign-off's ``frozen`` passed with 8 of
8 nets rerouted, and setup and hold at every scene unchanged. The
group's tie net was rerouted within the group where the inputs left it,
rather than only cut back.

On this machine's build (ECO revision 1 at commit 135c6a6) the stage took
the same group and pins, with the same figures. Sign-off's ``frozen``,
``equiv`` (against ``eco2/reference.v``) and ``rtl`` then passed, but
``electrical`` failed:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_ahb._0613_/A1 1.355 ns (at most 0.75), spare_g05_a21o/X 1.355 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 2 pins over; worst u_ahb._0613_/A1 0.8263 ns (at most 0.75)

The group lies within reach of the four register nets (35 to 58 um) but
393 um from the entry pin, and the AND-OR gate (``a21o_1``) drives that
wire alone. The stage bounded only the distance to the existing nets.
Commit 0157299 lets the group's 8x buffer drive the long wire, which adds
one net (9 in all, the goal set to 9), and makes the stage fail on any pin
over a slew, capacitance or fanout limit; on the first mapping that check
failed with 2 pins (``u_ahb._0613_/A1`` and ``spare_g05_a21o/X``, 1.38 ns at
ss on the stage's extraction). With the buffer the stage found no
violator, and sign-off's ``electrical``, ``frozen``, ``equiv`` and
``antenna`` passed on the development build (9 of 9 nets rerouted). A
group nearer the entry pin would have put the registers' nets, driven by
single flip-flops, on the long wires instead.

The testbench patch passes on ECO revision 2's RTL and fails on ECO
revision 1's RTL and on a copy without the written gate
(``doc/verification.rst``, section 2.2).

6. Open
=======

Each item that this record left open was closed in run 65 or before it
(``21-release-1-2.rst``): the release run of four levels with
``--release`` on each, ECO revision 2's slew failure (commit 0157299),
whole sign-off runs of both ECO revisions, mutants and coverage on ECO
revision 2's patched copy, its hand-off views and integration notes
section with the generated spare table, and the tie net's reroute inside
its group, which the specification (section 11.2) now states.
