.. ---------------------------------------------------------------------------
.. 22-power-breakdown.rst   Power of run 65 and the yield of clock gating
.. ---------------------------------------------------------------------------

=================================================
22 Power of Run 65 and the Yield of Clock Gating
=================================================

Release 2.0 must bring sign-off's ``power_mw`` (tt, on the testbench's
workload) from 130.5 mW in run 65 (release 1.2) to at most 117 mW by clock
gating, at the same function. Before any RTL change, run 65's power was
split by ``runs/power_breakdown.py``, which reads each level's sign-off
report, instance power table, pin activity, clock definitions and routed
netlist, with the kit's tt Liberty of the standard cells and SRAMs. It was
run on the four levels of run 65 (26 s, ``SIGNOFF`` below being run 65's
sign-off output folder) and wrote the generated document Power of Run 65. The
same script writes the figures of release 2.0's sign-off, with
``--no-estimate`` where the estimate no longer applies.

.. code-block:: text

   python3 runs/power_breakdown.py --run "run 65" --out doc/generated/power_run65.rst \
       SIGNOFF/fde SIGNOFF/fde_narrow SIGNOFF/fde_narrow_eco1 SIGNOFF/fde_narrow_eco2
   power_breakdown: fde 130.47 mW, means 15.01 to 18.72 mW against 13.47 mW, wrote doc/generated/power_run65.rst

1 Breakdown
===========

The base's 130.47 mW splits as follows. A register's clock-pin power is its
clock pin's Liberty energy times the pin's toggle rate. The 326 registers
whose outputs and data inputs never toggle draw 99.9% of that figure, and the
clock network and the registers equal sign-off's clock and sequential
figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - mW
     - Share (%)
   * - SRAM fixed (4 mW on each of 8)
     - 32.00
     - 24.5
   * - SRAM Liberty
     - 19.94
     - 15.3
   * - Clock network
     - 23.53
     - 18.0
   * - Register clock pins
     - 26.81
     - 20.5
   * - Register data
     - 6.96
     - 5.3
   * - Combinational logic
     - 21.17
     - 16.2
   * - Other (fill, taps, antenna, hold buffers)
     - 0.05
     - 0.0

The clock costs 50.3 mW (the network and the register clock pins), 39% of the
total and over half of what a design change can move, against 7.0 mW of
register data. The SRAMs' Liberty power is nearly all on their 16 clock pins
(19.80 mW), 11.61 mW of it on the six free pins of ``u_blockf``'s two
buffers and ``u_fifo``'s store, whose ports are selected 16% to 36% of the
time. By unit, ``u_fft`` (27.4 mW) and ``u_ifft`` (26.8 mW) lead, then
``u_blockf`` (21.4 mW), ``u_est`` (18.7 mW), ``u_wapply`` (10.9 mW),
``u_det`` (10.4 mW) and ``u_fifo`` (9.9 mW), each with its SRAMs' fixed part.

2 Yield of each means
=====================

Each means was estimated from the same figures, with the low and high
bounds of Power of Run 65, section 4. A gated pin loses the edges of
the cycles its gate is closed, and so does its share of the leaves and heads
that drive it.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Means
     - Saving, low (mW)
     - Saving, high (mW)
   * - Gates on the six free SRAM clock pins
     - 7.69
     - 8.70
   * - Detector step gates (1,041 registers, one edge in four)
     - 3.91
     - 4.35
   * - Estimator transform (1,675 registers) and tap store (32 words)
     - 1.69
     - 2.72
   * - Enable groups of eight or more (543 registers, 22 groups)
     - 1.72
     - 2.96
   * - Total
     - 15.01
     - 18.72
   * - Power after (mW)
     - 115.5
     - 111.7

The four means reach 117 mW even on the low figures, with 1.5 mW to spare.
The SRAM port gates carry half of it. Their low figure keeps each gate open
one cycle longer for every run of selected cycles, which costs 1.0 mW on
port 0 of both buffers and port 1 of the store, whose selects come in runs of
one or two cycles. If the margin shrinks in the layout, the next means are the spare
flip-flops (0.66 mW on their clock pins, and 0.95 mW in 167 leaves and heads
that drive nothing else) and the transforms' short delay lines of ``u_fft``
and ``u_ifft`` (4,032 registers, 6.19 mW on their clock pins).

3 Levels
========

The four levels of run 65 split alike, their totals within 0.2 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Class (mW)
     - ``fde``
     - ``fde_narrow``
     - ``fde_narrow_eco1``
     - ``fde_narrow_eco2``
   * - Sign-off total
     - 130.47
     - 130.63
     - 130.67
     - 130.67
   * - Clock network
     - 23.53
     - 23.52
     - 23.53
     - 23.53
   * - Register clock pins
     - 26.81
     - 26.81
     - 26.82
     - 26.82
   * - Combinational logic
     - 21.17
     - 21.32
     - 21.33
     - 21.33

4 Not checked
=============

* The activity comes from a simulation without cell delays, so glitch power
  is left out, as sign-off notes.
* The sinks' clock slews were not read. The clock-pin energy is taken at
  0.1 ns, where the flip-flops' tables change by less than 2% up to 0.3 ns.
* The detector's set is all of ``u_det``'s registers but 64 control and
  bit-pipeline registers with asynchronous reset, chosen by name (1,041
  against about 1,055 expected).
* The transform's closed cycles rest on the estimator's cycle table (passes
  A, B and C in 458 of its 541 compute steps). That its lines may stop
  during collection and between passes was not simulated.
* The estimates leave out the enables' own logic, the clock tree that
  release 2.0 builds again, and any change of data activity. The new gates'
  timing was not looked at.
* The script was seen to stop on a report total 0.5 mW off its instance
  table, on a corrupt activity line and on a missing ``mode.sdc``. It has not
  yet run on a folder with the new branches.
