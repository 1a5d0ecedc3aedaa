.. ---------------------------------------------------------------------------
.. 02-core-outline.rst   Core outline for the measured cell area
.. ---------------------------------------------------------------------------

=========================
02 Core Outline
=========================

The trial core of the plan, 1,850 x 1,480 um, was sized for 0.40 mm2 of
standard cells. The first synthesis brought 0.82 mm2, which needed 113% of
the trial core's free rows, and global placement stopped.

The core was grown at the same aspect ratio to 2,160 x 1,730 um, which puts
the synthesized cells at 42.4% of the free area (the floorplan check of run 05
reads this figure). The macro rows keep the plan's arrangement, with their
positions scaled from the plan's table, every macro flush with the core edge
or at least 30 um from it, and none within 30 um of the east strip.

Placed without scan (run 03, commit 403f7ca), the design met the global
router's capacity everywhere (no overflow, no congested GCell) and missed
setup at ss by 0.106 ns on one estimator path, within the 5% allowance of the
period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial core
     - Grown core
   * - core (um)
     - 1,850 x 1,480
     - 2,160 x 1,730
   * - free area (mm2)
     - 0.93
     - 1.93
   * - synthesized cells over free area
     - 88%
     - 42.4%
   * - global placement
     - stopped
     - completed

The outline is fixed at RTL freeze from the measured cell area.
