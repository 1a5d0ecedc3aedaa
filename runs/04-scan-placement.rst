.. ---------------------------------------------------------------------------
.. 04-scan-placement.rst   Placement with scan
.. ---------------------------------------------------------------------------

=========================
04 Placement with Scan
=========================

Run 05 (commit 58bbdbb) placed the design with scan. All 15,536 flip-flops were
replaced by scan flip-flops before global placement and stitched by location
after it into eight chains. The shift test of the placed netlist passes on
every chain, and fails on the copy with a broken link.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 5
     - ``clk``
     - 2,190 each
   * - 6
     - ``clk``
     - 2,189
   * - 7
     - ``hclk``
     - 207

The scan flip-flops added about 11% of cell area. Setup at ss moved from
-0.106 ns (run 03) to +0.309 ns. The netlist and the constraints changed
between the two runs (scan, the clock gates opened in reset, chain 7 timed on
``hclk``), so the gain is not put down to one of them. The worst paths now lie
inside multipliers: the forward FFT's first twiddle multiplier (+0.309 ns),
the detector's metric normalization (+0.320 ns) and the estimator's
reciprocal (+0.322 ns). The figures below are from the flow's summary.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 05
   * - setup WNS at ss (ns)
     - -0.106
     - +0.309
   * - setup TNS at ss (ns)
     - -0.934
     - 0.000
   * - placed cells, taps included
     - about 105,000
     - 129,417
   * - placed utilization over the free area, taps left out
     - 48.9%
     - 55.0%
   * - global-route overflow
     - 0
     - 0

The placement is judged without a clock tree, with estimated wires, and at
the slow corner only. Hold and the fast corner come with the tree.
