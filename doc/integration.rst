.. ---------------------------------------------------------------------------
.. integration.rst   Notes for chip integration of the FDE block
.. ---------------------------------------------------------------------------

==============================
FDE Integration Notes
==============================

1. Block
========

The FDE block is one flat hard block, ``fde``, with eight SRAMs inside. It
is delivered in four revisions with the same ports and cell name ``fde``:
the base revision, the narrowed revision ``fde_narrow``, which gives up a
strip along the east edge to the east neighbour (section 8), ECO revision
1, ``fde_narrow_eco1``, which adds CTRL bit 3 (BIT_INVERT) to the narrowed
revision's routed layout (section 9), and ECO revision 2,
``fde_narrow_eco2``, which corrects STATUS.CTRL_PENDING by a change of
metal and via layers alone on spare cells of ECO revision 1's layout
(section 11). **The chip takes ECO revision 2, ``fde_narrow_eco2``.** The
base and the narrowed revision have the same netlist up to antenna diodes.
Every revision carries the spare cell groups of section 10.

These notes describe release 2.1, commit 6536f98. Every figure in them
comes from run 70, the sign-off run of that commit, in which all four
revisions passed sign-off (SIGNOFF PASS) and its release bars on the same
build. ``make handoff`` wrote the views of section 7 from run 70's routed
layouts, and ``make integration-tables RUN=70`` generated the tables of
sections 1 to 3 from those views. The open items, which are against figures
of the requirements and not sign-off checks, are listed with their figures
in section 12.

.. include:: generated/outline.rst

The strip is 3% of the base's die width rounded up to whole placement sites,
as the specification gives it (Narrowed Revision ``fde_narrow``). No macro
and no south pin lies in it. Both ECO revisions keep the narrowed
revision's outline and every pin.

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

Each east output leaves from the last stage of its pipeline. The stages are
spread along the route from the detector (FDE Frequency-Domain Equalizer and
Detector, section 6.2), and the last stages stand at x = 1,982 to 1,997 um,
118 to 133 um west of the narrowed revision's east edge and level with the
pins. The next table gives each output's latest arc in every revision.

.. include:: generated/east_outputs.rst

``bit_data`` and ``bit_sop`` take 0.58 to 0.77 ns longer than ``bit_valid``.
Between its last stage and its pin each runs through a chain of three or
four cells that the place stage's timing repair put as far as 410 um north
of the stages, so the wire goes north and back. The arcs still leave most of the budget.
Timed from ECO revision 2's views (netlist, ss SPEF and ``fde_func.sdc``),
``bit_sop`` has +4.955 ns of slack at ss against its output delay of 5.1 ns.

The picture below (``make image-pipes``) shows the four stages of each east
bit pipeline, drawn larger from the first stage to the last, and the line
from the last stage to its pin, in run 70's routed base, with ``bit_data``
in red, ``bit_sop`` in blue and ``bit_valid`` in green over the SRAM
footprints. The repair chains are not drawn.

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

Every revision meets the window. The table gives run 70's figures at ss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Window
     - Base
     - Narrowed
     - ECO 1
     - ECO 2
   * - arrival at the registers and SRAM clock pins, project's arrival script
     - 2.6 to 3.2 ns
     - 2.717 to 3.116 ns
     - 2.717 to 3.116 ns
     - 2.717 to 3.117 ns
     - 2.717 to 3.117 ns
   * - skew, project's arrival script
     - at most 0.6 ns
     - 0.399 ns
     - 0.399 ns
     - 0.399 ns
     - 0.399 ns
   * - arrival at the west port registers (``smp_*``)
     -
     - 2.803 to 2.973 ns
     - 2.803 to 2.973 ns
     - 2.803 to 2.973 ns
     - 2.803 to 2.973 ns
   * - arrival at the east port registers (``bit_*``)
     -
     - 3.018 ns
     - 3.032 ns
     - 3.031 to 3.032 ns
     - 3.031 to 3.032 ns
   * - skew, sign-off
     - at most 0.6 ns
     - 0.410 ns
     - 0.410 ns
     - 0.410 ns
     - 0.410 ns
   * - mean latency, sign-off
     -
     - 2.938 ns
     - 2.939 ns
     - 2.940 ns
     - 2.940 ns

``clk`` enters on the west edge at the height of the lower belt, the
corridor between the south and middle rows of SRAMs, and the tree runs only
in the belts, channels and the vertical gaps between SRAMs. It holds 51
clock gates, each fed from the free clock and with ``scan_en`` as its test
enable (FDE Frequency-Domain Equalizer and Detector, section 2.5). The narrowed
and ECO revisions keep that entry, ECO revision 1's three new registers
join existing leaf nets of their clocks, and ECO revision 2 keeps ECO
revision 1's tree. The spare flip-flops are sinks of the tree like any
register (section 10). The insertion delay in the port timing tables is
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
``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on ``clk`` (2,215
flip-flops each) and chain 7 on ``hclk`` (209 flip-flops), the spare
flip-flops of section 10 included. In both ECO revisions chain 0 holds
2,216 flip-flops and chain 7 holds 211 (section 9). In ``test_mode`` the
reset synchronizer is bypassed, so ``rst_n`` reaches every core register
directly. While ``scan_en`` is high every clock gate is transparent and
every SRAM's chip selects are held inactive, so the shift clocks every
flip-flop, neither reads nor writes an SRAM, and keeps the SRAMs' contents.

5. Power
========

The power below is that of sign-off at tt (``tt_025C_1v80`` with the
nominal extraction), with the switching activity of the workload testbench
over 249 us of simulated time. The static IR drop is computed with 4 mW in
every SRAM, as the specification sets it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
     - ECO 1
     - ECO 2
   * - total power at tt
     - 107.40 mW
     - 107.55 mW
     - 107.58 mW
     - 107.58 mW
   * - SRAMs
     - 43.22 mW
     - 43.22 mW
     - 43.22 mW
     - 43.22 mW
   * - clock network
     - 20.62 mW
     - 20.61 mW
     - 20.62 mW
     - 20.62 mW
   * - leakage
     - 0.10 mW
     - 0.10 mW
     - 0.10 mW
     - 0.10 mW
   * - worst static IR drop in the block
     - 0.562 mV (0.031%)
     - 0.562 mV (0.031%)
     - 0.562 mV (0.031%)
     - 0.562 mV (0.031%)

The figures are run 70's. The specification gives the block 2% of each rail
for its static IR drop, and the drop of 0.031% takes about 1.6% of that
share. The drop in the chip grid up to the block's straps comes on top of
it.

6. Supplies
===========

The block has one supply pair, VDD and VSS, on its met5 straps at the chip
grid's pitch. Signals never use met5. The SRAM supplies (``vccd1``,
``vssd1``) join the same nets inside the block.

7. Views
========

7.1 Files
---------

``make handoff`` writes the views of the four revisions from their routed
layouts, the base into ``build/fde/handoff/``, the narrowed revision into
``build/fde/handoff_narrow/``, ECO revision 1 into
``build/fde/handoff_eco1/`` and ECO revision 2 into
``build/fde/handoff_eco2/``, with the same file names. The routed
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

``make handoff-check`` reads every view of the four revisions back into a
fresh session. It checks the abstract's pins, supplies and obstructions, each row
of the pin table against its LEF pin shape and edge, every model's pins
against the LEF, the clock-to-output arc falling from ss to ff, the netlist
with each corner's SPEF and ``fde_func.sdc``, the power netlist with
``fde_shift.sdc``, and the GDS's top cell, outline, pin labels and pin metal
against the abstract and the pin table. ``make handoff-check-bad`` shows the
check failing on a truncated fast model, on a pin table with one pin moved
by 5 um and on a truncated GDS. Both passed on the views of run 70.

8. Narrowed Revision
====================

In the narrowed revision the east edge and the east pins move west by the
strip width, and the east pins keep their y coordinates, order and spacing.
The SRAMs, the clock entry and the west and south pins keep their
coordinates, so the neighbours to the west and south see no change. The
tables of sections 1 and 2 give the revisions' outlines and pins. In run
70 the narrowed revision moved or added 12.71% of the standard cells (at
most 25%; 156 of them spare cells), and its synthesized cells take 43.5% of
the reduced free area, with the spare cells' 11,916 um2 counted apart.
Its sign-off read +0.556 ns of setup slack at ss and +0.081 ns of hold
slack at ff, against +0.709 and +0.082 ns for the base, and its clock
arrival at ss is 2.717 to 3.116 ns with 0.399 ns of skew.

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
       0x0000_0007. In the base and the narrowed revision bit 3 reads 0
       and a write to it has no effect.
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
       ``hclk`` (211 flip-flops), the core's copy in chain 0 on ``clk``
       (2,216 flip-flops, chains 1 to 6 2,215). Every chain keeps its
       ports.
   * - port timing
     - The port arcs of ECO revision 1's models are given in section 3.2.
       In run 70, at ss, the setup time of the AHB-Lite inputs grows from
       3.560 to 4.837 ns and their hold time from 0.006 to 0.008 ns,
       because the read-data cone of ``hrdata[3]`` is new and takes the
       address through tap buffers. The AHB-Lite outputs' latest
       clock-to-output grows by 0.02 ns and the ``hclk`` insertion delay by
       up to 0.01 ns, from the new sinks on its leaf nets. ``scan_out[7]``
       leaves 0.10 ns later, since chain 7 gained two flip-flops, and the
       ``hresetn`` setup time against ``hclk`` grows by 0.05 ns. The arcs
       of ``smp_*``, ``bit_*`` and ``scan_in`` change by 0.005 ns at most.
       The minimum period of ``hclk`` grows from 6.784 to 6.892 ns at ss.
       Every arc stays within the budgets of section 3.1.

Software must write the reserved bits of CTRL as 0 on every revision,
because a 1 in bit 3 inverts ``bit_data`` on both ECO revisions.

The ECO kept every cell of the narrowed revision in its place and master,
the clock tree, the pins and the outline, and left every spare cell alone.
In run 70 sign-off counted 129 cells added (the 3 flip-flops and the new
gates, with tap buffers, 20 repeaters and the routed repair's buffers), 10
removed, none moved or resized, and 385 nets routed again. Its sign-off
read +0.556 ns of setup slack at ss and +0.081 ns of hold slack at ff, the
same as the narrowed revision, and its clock arrival at ss is 2.717 to
3.117 ns with 0.399 ns of skew.

10. Spare Cells
===============

Every revision carries 89 spare cell groups, placed by script after the
base's first global placement on a 150 um grid over the regions that hold
logic, none in the strip that the narrowed revision gives up. A group holds
a two-input NAND and NOR, two inverters, a 2:1 multiplexer, an XOR, an
AND-OR and an OR-AND gate, an 8x buffer, an antenna diode, two scan
flip-flops with asynchronous reset and its own tie cell: 13 cells, 1,157 in
all, 11,916 um2 or 1.5% of the synthesized cells' count (FDE
Frequency-Domain Equalizer and Detector, section 10). The gates' inputs are tied low through the group's tie cell
and their outputs are open. The spare flip-flops are clocked from a leaf of
their region's clock (``hclk`` by the AHB port, ``clk`` elsewhere), reset
by their domain's reset and in the scan chains of their domain, with only D
tied, so they are timed and shifted like any register. They count in the
chain lengths of section 4.2 and the clock figures of section 3.3. The
place stage's repair upsized one of them, ``spare_g09_dff_1``, to
``sdfrtp_2``, and it is as free as the others.

The next tables count the spare cells that ECO revision 2 leaves free by
region and cell, list those that it uses, and give each group's place. They
are generated from ECO revision 2's routed DEF by ``flow/fde/spare_table.py``
(``make spare-table RUN=n``). The tie cells are counted with the free cells
but are not spares of their own.

.. include:: generated/spares.rst

11. ECO Revision 2
==================

ECO revision 2, ``fde_narrow_eco2``, is ECO revision 1's routed layout with
a change of metal and via layers alone: spare gates of one group are wired
into the read path of STATUS bit 6. It is the revision the chip takes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - ECO revision 2 against ECO revision 1
   * - STATUS bit 6
     - CTRL_PENDING reads 1 from the address phase at H4 after the core
       leaves reset (C2) whenever CTRL was written since the fabric's own
       reset, so no STATUS read finds CORE_RESET and CTRL_PENDING both 0
       before the core has the written value. With nothing written since
       the fabric's reset it reads 0 through either reset. The known
       deviation of the earlier revisions is gone (FDE Interface
       Specification, sections 3.2 and 5.1).
   * - other registers
     - No other register, bit, reset value or access changes. CTRL bit 3
       (BIT_INVERT) is as in ECO revision 1.
   * - ports and pins
     - None changes: the same ports, pin shapes, outline and supplies.
   * - scan
     - No flip-flop is added or removed, and the chains are ECO revision
       1's (section 4.2).
   * - cells
     - None added, removed, moved or resized. Four spare cells change
       their connections (section 10).
   * - clocks
     - The clock tree is ECO revision 1's, and no clock net is touched.
   * - port timing
     - ECO revision 2's models (section 3.2) differ from ECO revision 1's
       by 0.002 ns at most on every port arc and insertion delay at every
       corner. The minimum period of ``hclk`` grows from 6.892 to 6.927 ns
       at ss, from the new path to ``hrdata_q[6]``, against 20 ns.

The layers that differ between ECO revision 1's and ECO revision 2's GDS,
compared layer by layer by ``make eco2-masks`` in run 70, are those
below. Every other layer, li1 and all base layers included, and via3, met4,
via4 and met5, is the same, so a mask set of ECO revision 1 needs new
masks of these six layers only.

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer
     - Polygons that differ
     - Area that differs (um2)
   * - mcon
     - 67/44
     - 8
     - 0.231
   * - met1
     - 68/20
     - 22
     - 10.777
   * - via
     - 68/44
     - 18
     - 0.405
   * - met2
     - 69/20
     - 19
     - 24.370
   * - via2
     - 69/44
     - 15
     - 0.600
   * - met3
     - 70/20
     - 7
     - 19.538

The spare cells used are the NAND, NOR, AND-OR gate and 8x buffer of
``spare_g14``, in the gaps of the south row of SRAMs beside the AHB slave's
registers. The NAND takes the fabric's flag of the core and
``ctrl_written_q``, the NOR that and ``core_up_q``, and the AND-OR gate
joins the new term to the net by which ``ctrl_sent_q`` entered the read path
of ``hrdata_q[6]``. The buffer drives the new CTRL_PENDING over the 65 um
to the gate where ``ctrl_sent_q`` and ``ctrl_dirty_q`` met, whose input
moves onto it. The
nine nets changed are the four register and flag nets, each with a new
branch, the four new nets and the group's tie net, which is routed again
inside the group where the inputs left it. Section 10's tables give the
spares left by region and cell.

In run 70 the stage left no cell over a slew, capacitance or fanout limit
and no router violation or antenna. Its sign-off passed 30 checks, with
frozen figures of 0 cells added, removed, moved or resized and 9 nets
rerouted (goal at most 9), no change on via3, met4, via4 and met5 or in
the base layers, and setup and hold at every mode and corner equal to ECO
revision 1's within 1 ps: +0.556 ns of setup at ss, +0.081 ns of hold at
ff, +7.470 ns of shift setup at ss. Its clock arrival at ss is 2.717 to
3.117 ns with 0.399 ns of skew.

12. Open Items
==============

The block's open items are those of the sign-off's pending list. The table
gives each with its run 70 figure.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Item
     - Revision
     - Run 70
   * - size
     - all four
     - 76,982 synthesized cells (76,642 logic cells by sign-off, 76,698 in
       ECO revision 1 and 76,701 in ECO revision 2's reference netlist)
       against about 38,000 in the requirements. The 1,157 spare cells are
       not among them.
   * - narrowed revision's utilization
     - ``fde_narrow``
     - Synthesized cells at 43.5% of the reduced free area against about
       48%, because at the real size the 3% strip takes about a twentieth of
       the free area, not a tenth. Every other condition of the narrowed
       revision is met (section 8).
   * - clock stage margin
     - all four
     - The clock stage's latest leaf on global routes reads 3.112 ns at ss
       against its budget of 3.1 ns. The routed arrival, which the window
       of section 3.3 judges, is 2.717 to 3.117 ns.
   * - proof against release 1.0's RTL
     - all four
     - The register-by-register proof of the RTL against release 1.0's
       ends with no answer on release 2.1's RTL, because of registers that
       have no partner there. Sign-off's own equivalence and RTL checks
       pass on every revision.

In the base, the narrowed revision and ECO revision 1 a STATUS read whose
address phase is at H4 after the core leaves reset can show neither
CORE_RESET nor CTRL_PENDING. FDE Interface Specification, section 3.2
states it as a known deviation of those revisions. ECO revision 2, which
the chip takes, corrects it (section 11).
