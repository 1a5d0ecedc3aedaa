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
not yet met. On run 35's layout the west port registers see the clock at
3.34 to 3.49 ns at ss and the east ones at 3.26 to 3.36 ns, and the latest
register in the block at 3.61 ns.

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

The hand-off views are written from the routed layout by ``make handoff``
into ``build/fde/handoff/``. The timing models and the SPEF are written
once for each corner, each corner in a layout session of its own, because a
session that holds several corners gives the fast model the slow corner's
delays. The SDC files, the LEF and the netlists are written at the slow
corner, since the port budgets count from the mean clock arrival at ss.
``make handoff-check`` reads every view but the GDS back into OpenROAD.

The table lists the views.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fde.gds``
     - The full layout, with the kit's cells and the SRAMs merged and the
       pin shapes on the drawing datatype as well as the pin datatype.
   * - ``fde.lef``
     - The abstract. It contains the outline of 2,180.40 x 1,751.68 um, the
       138 signal pins (met3 on the west and east edges, met2 on the south
       edge), VDD and VSS as supply pins on the met5 straps, and
       obstructions over the whole outline on every layer up to met5.
   * - ``fde.v``
     - The netlist without supply connections. Fill and tap cells are left
       out, since they have no timing view.
   * - ``fde_pg.v``
     - The netlist with the ports VDD and VSS and every cell's supply pins
       connected, fill and tap cells included.
   * - ``fde_ss.lib``, ``fde_tt.lib``, ``fde_ff.lib``
     - Timing models of the functional mode, one cell ``fde`` in the
       libraries ``fde_ss``, ``fde_tt`` and ``fde_ff``. They hold the
       setup and hold checks of the inputs, the clock-to-output arcs, the
       insertion delay and the minimum period of ``clk`` and ``hclk``.
   * - ``fde_ss.spef``, ``fde_tt.spef``, ``fde_ff.spef``
     - Parasitics of every routed net, for timing the netlist at the corner.
   * - ``fde_func.sdc``, ``fde_shift.sdc``
     - The constraints of the functional and the scan shift mode as the
       block's sign-off reads them, with the port budgets tied to a register
       clock pin at the mean arrival (``-reference_pin``).

Each corner pairs a library of the cells with the kit's extraction rules,
as the next table shows.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell library
     - Extraction rules
     - SRAM view
   * - ss
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``max``
     - typical
   * - tt
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``nom``
     - typical
   * - ff
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``min``
     - typical

The views of run 11's routed layout give the figures in the next table.
The arcs are read from the models at no load and an ideal clock edge. The
slack is that of the netlist with the corner's SPEF under ``fde_func.sdc``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``bit_data`` (ns)
     - ``clk`` insertion (ns)
     - ``clk`` minimum period (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ss
     - 5.91
     - 2.66 to 3.75
     - 12.10
     - +0.719
     - +0.428
   * - tt
     - 3.21
     - 1.46 to 2.05
     - 6.43
     - +2.841
     - +0.186
   * - ff
     - 2.06
     - 0.95 to 1.32
     - 4.34
     - +3.530
     - +0.092

The SRAMs have a typical view only (1.8 V, 25 C), which serves every
corner with the derate of 10% that the constraints give them. No input or
output of the block reaches an SRAM without a register between them, so
the arcs of the models at the ports do not rest on the SRAM view. The
minimum period of ``clk`` in the ss and ff models, and any timing of the
netlist with the ss or ff SPEF, include paths through the SRAMs and are
therefore estimates.

The models are written under ``fde_func.sdc`` with ``scan_en`` and
``test_mode`` held low, so they carry no arcs of those two pins, and the
scan shift mode is timed from the netlist, the SPEF and
``fde_shift.sdc``. They keep the constraints' derates and uncertainty,
but not the path exceptions that have a ``-to``, which are the bounds on the
crossings between the clocks. Note that ``hresetn`` therefore has setup and
hold arcs against ``clk``, where the block bounds it to 16 ns from the port,
and the top must time that crossing as the block does.

7. Narrowed Revision
====================

In the narrowed revision the east edge and the east pins move west by the
strip width, and the east pins keep their y coordinates, order and spacing.
The SRAMs, the clock entry and the west and south pins keep their
coordinates, so the neighbours to the west and south see no change. The
narrowed revision is not built yet.
