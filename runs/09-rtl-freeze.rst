.. ---------------------------------------------------------------------------
.. 09-rtl-freeze.rst   RTL freeze and the fixed outline
.. ---------------------------------------------------------------------------

=========================
09 RTL Freeze
=========================

The RTL is frozen at commit 979e98f, the block former's overrun fix. From
this commit on, a change to rtl/ needs a reason from a report, a review
finding or a failing test, written in its commit message.

Run 12 synthesized the frozen RTL with one predictor tap at ss. The table
gives the measured figures. The standard-cell area is the synthesized total
less the eight SRAMs (five 479.78 x 397.5 um and three 683.1 x 416.54 um),
before scan flops, taps and repair buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 80,683
   * - standard-cell area
     - 822,105 um2
   * - SRAM area
     - 1,807,178 um2
   * - core area
     - 3,736,904 um2
   * - free area (core less SRAMs)
     - 1,929,726 um2
   * - starting utilization over the free area
     - 42.6%

The specification asks for 43% starting utilization at about 1.25:1, long
side east to west. The free area for 43% is 1,911,872 um2 and the core
3,719,050 um2, which gives 2,156 x 1,725 um at 1.25:1. The core of run 05
is within one row and ten sites of that, and it is kept.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Aspect ratio
   * - die
     - 2,180.40
     - 1,751.68
     - 1.245
   * - core
     - 2,160.16
     - 1,729.92
     - 1.249

The floorplan script reads these sizes as its defaults (flow/fde/setup.tcl),
and the floorplan check in CI holds the placed design to the aspect ratio
and the utilization.
