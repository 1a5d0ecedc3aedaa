.. ---------------------------------------------------------------------------
.. narrow.rst   Narrowed revision fde_narrow
.. ---------------------------------------------------------------------------

================================
Narrowed Revision ``fde_narrow``
================================

1. Design
=========

``fde_narrow`` is the routed base layout of ``fde`` with the east strip given
up to the east neighbour. It has the same netlist, up to antenna diodes, and is
made by a script on the base's routed database (``flow/fde/narrow.tcl``, stage
``narrow``), so that the base's placement, tree and wiring are kept outside
the strip and the band of 100 um west of it (section 4). The SRAMs, the clock entry and the west and south
pins stay where they are. The east edge and the three east pins move west by
the strip width.

2. Outline
==========

The strip is 3% of the die width, 65.41 um of 2,180.40 um. Its west edge,
which becomes the new east edge, is rounded down onto the 0.46 um site grid,
as the floorplan rounds it, so the strip is 65.78 um (143 sites) wide. The core
loses the same width and keeps its 10.12 um margin. The table compares the two
outlines.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fde``
     - ``fde_narrow``
   * - Die (um)
     - 2,180.40 x 1,751.68
     - 2,114.62 x 1,751.68
   * - Aspect ratio
     - 1.245:1
     - 1.207:1
   * - Core (um)
     - 2,160.16 x 1,729.92
     - 2,094.38 x 1,729.92
   * - Core east edge, x (um)
     - 2,170.28
     - 2,104.50
   * - Free area, core less the SRAMs' 1.807 mm2 (mm2)
     - 1.930
     - 1.816

The standard cells that run 12 synthesized from the frozen RTL (0.822 mm2)
take 45.3% of the reduced free area. The requirement is about 48%, and the check accepts 45% to 51%. The
routed cells, taps left out, take about 60% of it and must stay at or under
62%, the placement limit of the base.

3. Changes
==========

The table lists what the script changes and what it keeps.

.. list-table::
   :header-rows: 1

   * - Object
     - In ``fde_narrow``
   * - SRAMs, clock entry, west and south pins
     - unchanged
   * - East pins (``bit_valid``, ``bit_sop``, ``bit_data``)
     - moved 65.78 um west, with y, layer, order and spacing kept
   * - Rows
     - cut at the new core edge
   * - Partial blockage over the strip
     - removed
   * - Tracks
     - made again for the new die, on the same offsets
   * - Power grid
     - built again by ``flow/fde/pdn.tcl``, equal to the base grid inside the
       new core, with met1 rails and met5 straps ending at the new core edge
   * - Cells of the east band
     - packed into the band (section 4)
   * - Nets
     - those of moved cells and east pins, and those with wire in the strip,
       rerouted
   * - Antenna diodes
     - added where the rerouted nets need them
   * - Fill
     - placed again

4. East Band
============

The band is the 100 um of core west of the new core edge. Each row that
reaches into the strip is packed anew from the band's west end to the new
edge, with the cells of the band and of the strip in their old order and the
free space between them scaled by one factor for the row. Padded cells
(``padded_masters``) keep a free site on each side. Taps move with the row. A
tap that no longer fits is removed, and a row whose last tap lies more than
14 um from the new edge gets one there. A row whose cells do not fit is left
to the legalizer, which moves the rest to nearby rows.

The band is 66% full before and 79% after. Pushing the strip's cells
alone into the nearest free sites was tried first. It moved fewer cells but
tore apart the inverse transform's first multiplier, which lay across the
strip's edge, and lost 3 ns of setup by the router's timing. The packing keeps
such clusters together.

Legalization then runs with the padding of ``padded_masters``. Cells that are
legal stay, so besides the packed cells it moves only base cells that lack the
free site beside a padded cell. New diodes are legalized with every other cell
locked.

5. Limits
=========

The table gives the limits of the revision and where each is judged.

.. list-table::
   :header-rows: 1

   * - Limit
     - Judged by
   * - Netlist equivalent to the frozen RTL, pins on their edges in their
       order
     - sign-off of ``signoff/fde_narrow.toml`` (``frozen`` for logic and pin
       order against the base's routed DEF, ``equiv`` and ``rtl``)
   * - SRAMs and clock entry unchanged, west and south pins unchanged, east
       pins moved by exactly the strip in their order and spacing
     - ``make narrow-check``
   * - At most 25% of the standard cells (taps and diodes included) moved or
       added, against the base's count
     - ``make narrow-check``
   * - Outline as in section 2, aspect 1.20 to 1.30
     - ``make narrow-check``
   * - Utilization as in section 2
     - ``make narrow-check``
   * - Every other target of the base (timing, layers, IR drop, DRC, LVS)
     - sign-off of ``signoff/fde_narrow.toml``

``make narrow-check-bad`` must see the check fail on a layout with the weights
SRAM and the clock pin moved, and without its base.

6. Building
===========

``make narrow`` runs the script on ``build/fde/route/fde.odb`` and writes
``build/fde/narrow`` with a summary of the base's and the narrowed layout's
timing at both corners, cells moved and added, nets rerouted and the router's
violations. ``make narrow-gds`` writes its GDS as the base's is written. The
sign-off configuration takes ``-D build=DIR`` for a layout built in another
folder.
