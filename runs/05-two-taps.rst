.. ---------------------------------------------------------------------------
.. 05-two-taps.rst   Synthesis and placement with two predictor taps
.. ---------------------------------------------------------------------------

=========================
05 Two Predictor Taps
=========================

Run 06 (commit 258c3c5) synthesized and placed the block with ``NP_TAPS`` = 2
in a build folder of its own (``make place NP_TAPS=2 BUILD=build/fde_np2``),
to see the detector's recursion with the second tap at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - One tap (run 05)
     - Two taps (run 06)
   * - synthesized cells
     - 79,728
     - 85,664
   * - ``u_det`` cells
     - 11,161
     - 14,797
   * - ``u_est`` cells
     - 31,252
     - 32,949
   * - placed setup WNS at ss (ns)
     - +0.309
     - +0.273
   * - worst detector path at ss (ns)
     - +0.320
     - +0.275
   * - placed utilization over the free area, taps included
     - 56.5%
     - 59.9%
   * - global-route overflow
     - 0
     - 0

The detector's worst path with two taps runs from the path-metric minimum
(``u_det.low``) into the metric normalization, as with one tap, and not
through the second tap's product, which is computed a step ahead. Both sizes
meet the period in placement. One tap stays the chosen size, because it is
nearer the 38,000 cells of the requirements (run 01).
