.. ---------------------------------------------------------------------------
.. integration.rst   Notes for chip integration of the FDE block
.. ---------------------------------------------------------------------------

==============================
FDE Integration Notes
==============================

1. Block
========

The FDE block is one flat hard block, ``fde``, with eight SRAMs inside. The
outline at run 05 is a die of 2,180 x 1,752 um with the core 10 um inside it.
The block is delivered in two revisions with the same netlist: the base
revision and the narrowed one, which gives up a strip of 3% of the die width
along the east edge to the neighbour (section 7).

2. Pins
=======

The pins are grouped by edge. The table gives the grouping. The exact pin
shapes and coordinates are those of the block's DEF and LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``clk`` at mid-height, ``smp_valid``, ``smp_sop``, ``smp_i``, ``smp_q``
     - met3
   * - east
     - ``bit_valid``, ``bit_data``, ``bit_sop`` near mid-height
     - met3
   * - south
     - ``hclk``, ``hresetn``, the AHB-Lite signals, ``irq``, ``rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, all outside the
       east strip
     - met2
   * - north
     - none
     -

3. Clocks and Timing at the Boundary
====================================

``clk`` (12.82 ns) and ``hclk`` (20 ns) are asynchronous to each other. Every
crossing is inside the block. The budgets outside the block are those of the
specification: 5.8 ns before the samples reach the west pins, 5.1 ns after the
bits leave the east pins, 11 ns for the AHB inputs and 10 ns for the AHB
outputs on ``hclk``. They count from the mean clock arrival at the block's
registers.

Both data interfaces cross the boundary in one cycle, so the neighbours and
this block build their core-clock trees to the same insertion delay. The
block's arrival at its port registers lies between 2.6 and 3.2 ns at the slow
corner, and the neighbours must be built to the same window. This figure is
not yet met (the first tree gave 4.8 to 4.9 ns, run 04).

4. Resets and Test
==================

``rst_n`` may be asserted at any time and released asynchronously. The block
synchronizes its release. ``hresetn`` must be released synchronously to
``hclk``, as AMBA requires. Either may be asserted alone, and the interface
specification gives the outcome. Each must be held low for at least 80 ns.

``test_mode`` is held low in operation. In scan shift ``test_mode`` and
``scan_en`` are high, both clocks run at 20 MHz, and eight chains run from
``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on ``clk`` (2,189 or 2,190
flip-flops each) and chain 7 on ``hclk`` (207 flip-flops).

5. Power
========

The block has one supply pair, VDD and VSS, on its met5 straps at the chip
grid's pitch. Signals never use met5. The SRAM supplies (``vccd1``,
``vssd1``) join the same nets inside the block. The static IR drop limit of
the specification, 2% of each rail, is the block's share alone. The drop in
the chip grid up to the block's straps comes on top of it.

6. Views
========

The hand-off comprises the GDS, the abstract LEF, Liberty timing views at the
slow, typical and fast corners, the routed netlist, SPEF at the slow and fast
corners and the SDC of both modes. Only the placed DEF and netlist exist at
run 05. The make targets that write the rest follow the routed layout.

7. Narrowed Revision
====================

In the narrowed revision the east edge and the east pins move west by the
strip width, and the east pins keep their y coordinates, order and spacing.
The SRAMs, the clock entry and the west and south pins keep their
coordinates, so the neighbours to the west and south see no change. The
narrowed revision is not built yet.
