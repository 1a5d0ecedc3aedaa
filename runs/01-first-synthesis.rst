.. ---------------------------------------------------------------------------
.. 01-first-synthesis.rst   First synthesis of the full RTL
.. ---------------------------------------------------------------------------

=========================
01 First Synthesis
=========================

The full RTL with ``NP_TAPS`` = 1 was synthesized at the slow corner (ss,
1.60 V, 100 C) against the functional constraints (``make synth``, commit
58bbdbb). The netlist has 79,728 cells, 15,536 of them registers, and the
synthesis estimate meets 12.82 ns with 0.04 ns to spare. The units compare
with the plan as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
     - Cause of the difference
   * - ``u_est``
     - 31,252
     - 8,000
     - per-bin work (eight real products a bin) at one bin a cycle
   * - ``u_fft``
     - 15,398
     - 10,000
     - three full-rate 16 x 16 complex twiddle multipliers
   * - ``u_ifft``
     - 15,040
     - 10,000
     - as ``u_fft``
   * - ``u_det``
     - 11,161
     - 9,000
     - 32 squared differences for the eight branch metrics
   * - ``u_wapply``
     - 3,896
     - 2,000
     - four full-rate 16 x 16 products
   * - ``u_blockf``
     - 1,316
     - 1,000
     -
   * - ``u_fifo``
     - 818
     - 500
     -
   * - ``u_ahb``
     - 697
     - 1,000
     -
   * - top
     - 150
     -
     - pin registers, bit pipeline, reset synchronizer
   * - total
     - 79,728
     - 41,500
     -

The plan's estimate counted flip-flops and multipliers, and left out the
estimator's per-bin arithmetic and the multipliers' real size in this library
(a pipelined 16 x 16 product takes about 650 cells). The corrected planned
size of the block with one predictor tap is 80,000 cells, within the locked
ceiling of 83,000.

The estimator was also built as an in-place radix-2 engine with one complex
multiplier over a banked 32-word store, bit exact with the same model. That
version took 23,909 cells but 1,081 cycles from the preamble's last sample to
its page becoming valid, against 542 for the streaming version. It left only
109 cycles for a wait on a free page, and the workload's packet at the page
limit was abandoned, so the streaming estimator was kept.

``NP_TAPS`` stays 1. Two taps add about 4,800 cells in the detector and 1,400
in the estimator (unit synthesis), which moves the block further from the
38,000 cells of the requirements, and the throughput is the same.
