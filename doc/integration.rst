.. ---------------------------------------------------------------------------
.. integration.rst   Notes for chip integration of the FDE block
.. ---------------------------------------------------------------------------

==============================
FDE Integration Notes
==============================

1. Block
========

The FDE block is one flat hard block, ``fde``, with eight SRAMs inside. It
is delivered in three revisions with the same ports and cell name ``fde``:
the base revision, the narrowed revision ``fde_narrow``, which gives up a
strip along the east edge to the east neighbour (section 8), and ECO
revision 1, ``fde_narrow_eco1``, which adds CTRL bit 3 (BIT_INVERT) to the
narrowed revision's routed layout (section 9). The chip takes the ECO
revision. The base and the narrowed revision have the same netlist up to
antenna diodes.

Every figure in these notes comes from run 63, which is ``make signoff``
from a clean checkout at commit ef392be. The tables in sections 1 to 3
are generated from the hand-off views of that run's routed layouts, and
``make integration-tables RUN=n`` writes them again from the views of a
later run. All three revisions are signed off (SIGNOFF PASS). The open items, which are against figures of the
requirements and not sign-off checks, are listed with their figures in
section 10.

.. include:: generated/outline.rst

The strip is 3% of the base's die width rounded up to whole placement sites,
as the specification gives it (Narrowed Revision ``fde_narrow``). No macro
and no south pin lies in it. The ECO revision keeps the narrowed revision's
outline and every pin.

2. Pins
=======

The signal pins sit on the west, south and east edges, and none on the
north edge. The supplies are given in section 6. The pin positions below are
read from each revision's routed DEF by the pin table generator, and every
pin is listed in the ``_pins.csv`` view of its revision (section 7). Pin
coordinates must be taken from those views, since the clock entry and other
pins can move between runs.

.. include:: generated/pins.rst

3. Clocks and Timing at the Boundary
====================================

3.1 Clocks and port budgets
---------------------------

``clk`` (12.82 ns) and ``hclk`` (20 ns) are asynchronous to each other, and
every crossing between them is inside the block. The budgets outside the
block are those of the specification. They count from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp_*``
     - ``clk``
     - input delay 5.8 ns
   * - ``bit_*``
     - ``clk``
     - output delay 5.1 ns
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - input delay 11 ns
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - output delay 10 ns

3.2 Port timing of the views
----------------------------

The timing models give the port arcs below for each corner. Each corner's
model is written in a layout session of its own (section 7). The tables are
read from the models by ``doc/generated/integration_tables.py``.

.. include:: generated/port_timing.rst

Each east output leaves from the last stage of its pipeline, which stands
about 130 um west of the narrowed revision's east core edge beside its pin.
The stages are spread along the route from the detector (FDE
Frequency-Domain Equalizer and Detector, section 6.2), so the three outputs
launch within 0.4 ns of one another. The next table gives each output's
latest arc, with run 59's base of release 1.0 for comparison, where the last
stage of ``bit_data`` stood at the west edge.

.. include:: generated/east_outputs.rst

The picture below (``make image-pipes``) shows the four stages of each east
bit pipeline, drawn larger from the first stage to the last, and the line to
its pin, in run 59's routed base (above) and run 63's (below), with
``bit_data`` in red, ``bit_sop`` in blue and ``bit_valid`` in green over the
SRAM footprints.

.. image:: img/bit_pipes.png
   :width: 360

A negative setup time means that the data may arrive after the clock edge at
the pin, and a negative hold time that it may change before that edge,
because the clock reaches the block's registers later than the data does.

The models are written under the functional constraints with ``scan_en``
and ``test_mode`` held low, so they carry no arc of those two pins. They
keep the constraints' derates and uncertainty, but not the path exceptions
that have a ``-to``, which are the bounds on the crossings between the
clocks. ``hresetn`` therefore has arcs against ``clk``, where the block
bounds it to 16 ns from the port, and the top must time that crossing as the
block does. The scan shift mode is timed from the netlist, the SPEF and
``fde_shift.sdc``.

3.3 Clock arrival window
------------------------

Both data interfaces cross the boundary in one cycle, and their budgets
count from the mean clock arrival. The block and its west and east
neighbours must therefore build their core-clock trees to the same window.
The arrival at the registers must lie between 2.6 and 3.2 ns at ss, with at
most 0.6 ns of skew. The upper bound keeps the one-cycle paths across the
boundary within the port budgets. The floor of 2.6 ns protects the
neighbours' hold, because a tree much faster than theirs would launch data
into their registers before their own clock has arrived.

Every revision meets the window. The table gives run 63's figures at ss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Window
     - Base
     - Narrowed
     - ECO
   * - arrival at the registers and SRAM clock pins, project's arrival script
     - 2.6 to 3.2 ns
     - 2.790 to 3.120 ns
     - 2.791 to 3.121 ns
     - 2.791 to 3.121 ns
   * - skew, project's arrival script
     - at most 0.6 ns
     - 0.330 ns
     - 0.330 ns
     - 0.330 ns
   * - arrival at the west port registers (``smp_*``)
     -
     - 2.984 to 3.020 ns
     - 2.984 to 3.020 ns
     - 2.984 to 3.020 ns
   * - arrival at the east port registers (``bit_*``)
     -
     - 2.971 to 2.995 ns
     - 2.977 to 3.000 ns
     - 2.978 to 3.002 ns
   * - skew, sign-off
     - at most 0.6 ns
     - 0.332 ns
     - 0.331 ns
     - 0.331 ns
   * - mean latency, sign-off
     -
     - 2.950 ns
     - 2.951 ns
     - 2.952 ns

``clk`` enters on the west edge at the height of the lower belt, the
corridor between the south and middle rows of SRAMs, and the tree runs only
in the belts, channels and the vertical gaps between SRAMs. The narrowed
and ECO revisions keep that entry, and the ECO revision's three new
registers join existing leaf nets of their clocks. The insertion delay in the port timing tables is
read from the models at an ideal edge on the pin, so it differs from the
arrival script's figure, which is the one judged against the window.

4. Resets and Test
==================

4.1 Resets
----------

``rst_n`` resets the core domain. It may be asserted at any time and is
released asynchronously, and the block synchronizes its release on ``clk``.
``hresetn`` resets the fabric domain. It must be released synchronously to
``hclk``, as AMBA requires, and is timed as an ``hclk`` input. Each must be
held low for at least 80 ns (four ``hclk`` cycles). At power-up both are
asserted.

Either reset may be asserted alone. The table lists what the ports show
while one domain is in reset and after it. The interface specification
gives the full behaviour and the cycle counts (FDE Interface
Specification, section 4).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Ports of the reset domain
     - Ports of the other domain
   * - ``rst_n`` alone
     - ``bit_valid`` falls with the reset and no further bit leaves. The
       core leaves reset at C2, the second rising ``clk`` edge at which
       ``rst_n`` is sampled high, and the first sample taken is the one
       sampled at C3.
     - The AHB-Lite port keeps serving. Transfers to the core registers
       complete with ERROR (``hresp`` = 1) while the core is unavailable,
       STATUS shows CORE_RESET, and no interrupt is raised for the reset.
       When the core leaves reset, the fabric repeats the last CTRL
       transfer if CTRL was written since the fabric's own reset.
   * - ``hresetn`` alone
     - ``hreadyout`` is 1, ``hresp`` 0, ``hrdata`` 0 and ``irq`` 0, and no
       transfer is accepted. The register file returns to its reset
       values.
     - The core keeps running on the CTRL word it last received, and
       ``bit_*`` go on as before. Core events raised while ``hresetn`` is
       low are not recorded. After release the core registers answer ERROR
       until the first status snapshot, and their first OKAY address phase
       lies between the 7th and the 16th rising ``hclk`` edge at which
       ``hresetn`` is high.

4.2 Test
--------

``test_mode`` and ``scan_en`` are held low in operation. In scan shift
both are high, both clocks run at 20 MHz, and eight chains run from
``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on ``clk`` (2,189 or 2,190
flip-flops each) and chain 7 on ``hclk`` (207 flip-flops). In the ECO
revision chain 6 holds 2,190 and chain 7 209 flip-flops (section 9). In ``test_mode``
the reset synchronizer is bypassed, so ``rst_n`` reaches every core register
directly. While ``scan_en`` is high every SRAM's chip selects are held
inactive, so the shift neither reads nor writes an SRAM and their contents
are kept through it.

5. Power
========

The power below is that of sign-off at tt (``tt_025C_1v80`` with the
nominal extraction), with the switching activity of the workload testbench
over 248.8 us of simulated time. The static IR drop is computed with 4 mW in
every SRAM, as the specification sets it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 63
     - Narrowed, run 63
     - ECO, run 63
   * - total power at tt
     - 128.7 mW
     - 128.8 mW
     - 128.8 mW
   * - SRAMs
     - 51.9 mW
     - 51.9 mW
     - 51.9 mW
   * - clock network
     - 22.3 mW
     - 22.2 mW
     - 22.2 mW
   * - leakage
     - 0.10 mW
     - 0.10 mW
     - 0.10 mW
   * - worst static IR drop in the block
     - 0.745 mV (0.041%)
     - 0.745 mV (0.041%)
     - 0.745 mV (0.041%)

The specification gives the block 2% of each rail for its static IR drop.
Run 63's drop of 0.041% takes about 2% of that share. The drop in the chip
grid up to the block's straps comes on top of it.

6. Supplies
===========

The block has one supply pair, VDD and VSS, on its met5 straps at the chip
grid's pitch. Signals never use met5. The SRAM supplies (``vccd1``,
``vssd1``) join the same nets inside the block.

7. Views
========

7.1 Files
---------

``make handoff`` writes the views of the three revisions from their routed
layouts, the base into ``build/fde/handoff/``, the narrowed revision into
``build/fde/handoff_narrow/`` and the ECO revision into
``build/fde/handoff_eco1/``, with the same file names. The routed
layouts themselves are build products of ``make signoff``. The timing models
and the SPEF are written once for each corner, each corner in a layout
session of its own, because a session that holds several corners gives the
fast model the slow corner's delays and hides its hold misses. The SDC
files, the LEF and the netlists are written at the slow corner, since the
port budgets count from the mean clock arrival at ss.

The table lists the views of each revision.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fde.gds``
     - The full layout, with the kit's cells and the SRAMs merged and the
       pin shapes on the drawing datatype as well as the pin datatype.
   * - ``fde.lef``
     - The abstract. It contains the outline, the 138 signal pins (met3 on
       the west and east edges, met2 on the south edge), VDD and VSS as
       supply pins on the met5 straps, and obstructions over the whole
       outline on every layer up to met5.
   * - ``fde_pins.csv``
     - Every signal pin with its edge, layer and centre in um, read from
       the routed DEF by ``flow/fde/pin_table.py``.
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

7.2 SRAM timing
---------------

The SRAMs have a typical view only (1.8 V, 25 C), which serves every corner
with the derate of 10% that the constraints give them. No input or output
of the block reaches an SRAM without a register between them, so the port
arcs of the models do not rest on the SRAM view. Every figure that includes
a path through an SRAM at ss or ff is an estimate: the minimum period of
``clk`` in the ss and ff models, and the setup and hold slack of the netlist
with the ss or ff SPEF.

7.3 Read-back check
-------------------

``make handoff-check`` reads every view of the three revisions back into a
fresh session. It checks the abstract's pins, supplies and obstructions, each row
of the pin table against its LEF pin shape and edge, every model's pins
against the LEF, the clock-to-output arc falling from ss to ff, the netlist
with each corner's SPEF and ``fde_func.sdc``, the power netlist with
``fde_shift.sdc``, and the GDS's top cell, outline, pin labels and pin metal
against the abstract and the pin table. ``make handoff-check-bad`` shows the
check failing on a truncated fast model, on a pin table with one pin moved
by 5 um and on a truncated GDS.

8. Narrowed Revision
====================

In the narrowed revision the east edge and the east pins move west by the
strip width, and the east pins keep their y coordinates, order and spacing.
The SRAMs, the clock entry and the west and south pins keep their
coordinates, so the neighbours to the west and south see no change. The
tables of sections 1 and 2 give the revisions' outlines and pins. In run
63 the narrowed revision moved or added 13.24% of the standard cells (at
most 25%), and its synthesized cells take 45.4% of the reduced free area.
Its sign-off read +0.558 ns of setup slack at ss and +0.076 ns of hold
slack at ff, against +0.929 and +0.078 ns for the base, and its clock
arrival at ss is 2.791 to 3.121 ns with 0.330 ns of skew.

9. ECO Revision
===============

ECO revision 1 is the narrowed revision's routed layout with CTRL bit 3,
BIT_INVERT, added by a scripted functional ECO. The ports, the pins, the
outline, the SRAMs and the clock entry are those of the narrowed revision,
and the views have the same file names (section 7). The changes that the
top sees are in the register map and on ``bit_data``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - ECO revision
   * - CTRL bit 3
     - BIT_INVERT, read and write, reset 0. CTRL still resets to
       0x0000_0007. In the 1.0 revisions bit 3 reads 0 and a write to it has
       no effect.
   * - ``bit_data``
     - Inverted while the core's copy of BIT_INVERT is 1. ``bit_valid``,
       ``bit_sop`` and the bit timing do not change. A write reaches the
       bits 119 to 152 ns after the write's data phase, at most one bit
       falls in that window, and no bit is ever half inverted (FDE
       Interface Specification, section 5.2).
   * - resets
     - A core reset returns the core's BIT_INVERT to 0 until the repeated
       CTRL transfer restores the written value, before any bit leaves. A
       fabric reset leaves the core's copy as it was, so ``bit_data`` can
       stay inverted while CTRL reads 0x0000_0007 (FDE Interface
       Specification, sections 4.2 and 4.3).
   * - scan
     - Three flip-flops more: CTRL bit 3 and its held bit in chain 7 on
       ``hclk`` (209 flip-flops), the core's copy in chain 6 on ``clk``
       (2,190 flip-flops, like chains 0 to 5). Every chain keeps its ports.
   * - port timing
     - The port arcs of the ECO revision's models are given in section 3.2.
       At ss the setup time of the AHB-Lite inputs grows from 2.927 to
       4.168 ns and their hold time from 0.435 to 0.470 ns, because the
       read-data cone of ``hrdata[3]`` is new and takes the address through
       tap buffers. The AHB-Lite outputs' clock-to-output grows by about
       0.05 ns and the ``hclk`` insertion delay by up to 0.04 ns, from the new
       sinks on its leaf nets. The setup time of ``scan_in`` against ``hclk``
       grows by 0.15 ns, since chain 7 gained two flip-flops. The arcs of
       ``smp_*`` and ``bit_*`` change by 0.001 ns at most, and those of
       ``hresetn`` by up to 0.04 ns.
       Every arc stays within the budgets of section 3.1.

Software must write the reserved bits of CTRL as 0 on every revision,
because a 1 in bit 3 inverts ``bit_data`` on the ECO revision.

The ECO kept every cell of the narrowed revision in its place and master,
the clock tree, the pins and the outline. In run 63 sign-off counted
138 cells added (the 3 flip-flops and 64 gates, with tap buffers,
repeaters and the routed repair's buffers), 14 removed, none moved or resized, and 573 nets routed again.
Its sign-off read +0.558 ns of setup slack at ss and +0.076 ns of hold slack
at ff, the same as the narrowed revision, and its clock arrival at ss is
2.791 to 3.121 ns with 0.330 ns of skew.

10. Open Items
==============

The block's open items are those of the sign-off's pending list. The table
gives each with its run 63 figure.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Item
     - Revision
     - Run 63
   * - size
     - all three
     - 80,874 synthesized cells (80,282 logic cells by sign-off, 80,342 in
       the ECO revision) against about 38,000 in the requirements.
   * - narrowed revision's utilization
     - ``fde_narrow``
     - Synthesized cells at 45.4% of the reduced free area against about
       48%, because at the real size the 3% strip takes about a twentieth of
       the free area, not a tenth. Every other condition of the narrowed
       revision is met (section 8).

In every revision a STATUS read whose address phase is at H4 after the core
leaves reset can show neither CORE_RESET nor CTRL_PENDING. FDE Interface
Specification, section 3.2 states it as a known deviation.
