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

Every figure in these notes comes from run 65, which is ``make signoff``
from a clean checkout at commit f9e9cab. The tables in sections 1 to 3
are generated from the hand-off views of that run's routed layouts, and
``make integration-tables RUN=n`` writes them again from the views of a
later run. All four revisions are signed off (SIGNOFF PASS), and each passed
sign-off's release bars on the same build. The open items, which are against figures of the
requirements and not sign-off checks, are listed with their figures in
section 12.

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

Each east output leaves from the last stage of its pipeline, which stands
about 130 um west of the narrowed revision's east core edge beside its pin.
The stages are spread along the route from the detector (FDE
Frequency-Domain Equalizer and Detector, section 6.2), so the three outputs
launch within 0.53 ns of one another. The next table gives each output's
latest arc in every revision. In run 59's base of release 1.0 the last
stage of ``bit_data`` stood at the west edge and its arc at ss was 5.734 ns.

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

Every revision meets the window. The table gives run 65's figures at ss.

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
     - 2.756 to 3.087 ns
     - 2.756 to 3.091 ns
     - 2.756 to 3.098 ns
     - 2.756 to 3.099 ns
   * - skew, project's arrival script
     - at most 0.6 ns
     - 0.331 ns
     - 0.335 ns
     - 0.342 ns
     - 0.343 ns
   * - arrival at the west port registers (``smp_*``)
     -
     - 2.845 to 3.003 ns
     - 2.845 to 3.003 ns
     - 2.846 to 3.003 ns
     - 2.846 to 3.003 ns
   * - arrival at the east port registers (``bit_*``)
     -
     - 2.961 to 3.050 ns
     - 2.961 to 3.043 ns
     - 2.961 to 3.044 ns
     - 2.961 to 3.044 ns
   * - skew, sign-off
     - at most 0.6 ns
     - 0.342 ns
     - 0.347 ns
     - 0.347 ns
     - 0.347 ns
   * - mean latency, sign-off
     -
     - 2.946 ns
     - 2.946 ns
     - 2.947 ns
     - 2.947 ns

``clk`` enters on the west edge at the height of the lower belt, the
corridor between the south and middle rows of SRAMs, and the tree runs only
in the belts, channels and the vertical gaps between SRAMs. The narrowed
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
``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on ``clk`` (2,215 or 2,216
flip-flops each) and chain 7 on ``hclk`` (209 flip-flops), the spare
flip-flops of section 10 included. In both ECO revisions chains 0 to 2 hold
2,216 and chains 3 to 6 2,215 flip-flops, and chain 7 holds 211 (section
9). In ``test_mode``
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
     - Base
     - Narrowed
     - ECO 1
     - ECO 2
   * - total power at tt
     - 130.5 mW
     - 130.6 mW
     - 130.7 mW
     - 130.7 mW
   * - SRAMs
     - 51.9 mW
     - 51.9 mW
     - 51.9 mW
     - 51.9 mW
   * - clock network
     - 23.5 mW
     - 23.5 mW
     - 23.5 mW
     - 23.5 mW
   * - leakage
     - 0.10 mW
     - 0.10 mW
     - 0.10 mW
     - 0.10 mW
   * - worst static IR drop in the block
     - 0.745 mV (0.041%)
     - 0.745 mV (0.041%)
     - 0.745 mV (0.041%)
     - 0.745 mV (0.041%)

The figures are run 65's. The spare flip-flops, which the clock tree
drives, add to the clock network's power against release 1.1 (22.3 mW in
run 63). The specification gives the block 2% of each rail for its static
IR drop. Run 65's drop of 0.041% takes about 2% of that share. The drop in the chip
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
by 5 um and on a truncated GDS.

8. Narrowed Revision
====================

In the narrowed revision the east edge and the east pins move west by the
strip width, and the east pins keep their y coordinates, order and spacing.
The SRAMs, the clock entry and the west and south pins keep their
coordinates, so the neighbours to the west and south see no change. The
tables of sections 1 and 2 give the revisions' outlines and pins. In run
65 the narrowed revision moved or added 13.30% of the standard cells (at
most 25%; 159 of them spare cells), and its synthesized cells take 45.4% of
the reduced free area, with the spare cells' 12,049 um2 counted apart.
Its sign-off read +0.450 ns of setup slack at ss and +0.075 ns of hold
slack at ff, against +0.758 and +0.075 ns for the base, and its clock
arrival at ss is 2.756 to 3.091 ns with 0.335 ns of skew.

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
       ``hclk`` (211 flip-flops), the core's copy in a chain on ``clk``
       (chains 0 to 2 then hold 2,216 flip-flops, chains 3 to 6 2,215).
       Every chain keeps its ports.
   * - port timing
     - The port arcs of ECO revision 1's models are given in section 3.2.
       In run 65, at ss, the setup time of the AHB-Lite inputs grows from
       3.127 to 4.922 ns and their hold time from 0.289 to 0.308 ns,
       because the read-data cone of ``hrdata[3]`` is new and takes the
       address through tap buffers. The AHB-Lite outputs' latest
       clock-to-output grows by 0.06 ns and the ``hclk`` insertion delay by
       up to 0.02 ns, from the new sinks on its leaf nets. The setup time
       of ``scan_in`` against ``hclk`` grows by 0.05 ns, since chain 7
       gained two flip-flops. The arcs of ``smp_*`` and ``bit_*`` change by
       0.001 ns at most, and those of ``hresetn`` by up to 0.06 ns.
       Every arc stays within the budgets of section 3.1.

Software must write the reserved bits of CTRL as 0 on every revision,
because a 1 in bit 3 inverts ``bit_data`` on both ECO revisions.

The ECO kept every cell of the narrowed revision in its place and master,
the clock tree, the pins and the outline, and left every spare cell alone.
In run 65 sign-off counted 143 cells added (the 3 flip-flops and the new
gates, with tap buffers, repeaters and the routed repair's buffers; the
stage's 7 antenna diodes are counted apart), 9 removed, none moved or
resized, and 670 nets routed again. Its sign-off read +0.450 ns of setup
slack at ss and +0.075 ns of hold slack at ff, the same as the narrowed
revision, and its clock arrival at ss is 2.756 to 3.098 ns with 0.342 ns
of skew.

10. Spare Cells
===============

Every revision carries 90 spare cell groups, placed by script after the
base's first global placement on a 150 um grid over the regions that hold
logic, none in the strip that the narrowed revision gives up. A group holds
a two-input NAND and NOR, two inverters, a 2:1 multiplexer, an XOR, an
AND-OR and an OR-AND gate, an 8x buffer, an antenna diode, two scan
flip-flops with asynchronous reset and its own tie cell: 13 cells, 1,170 in
all, 12,049 um2 or 1.4% of the synthesized cells' count (Specification,
section 10). The gates' inputs are tied low through the group's tie cell
and their outputs are open. The spare flip-flops are clocked from a leaf of
their region's clock (``hclk`` by the AHB port, ``clk`` elsewhere), reset
by their domain's reset and in the scan chains of their domain, with only D
tied, so they are timed and shifted like any register. They count in the
chain lengths of section 4.2 and the clock figures of section 3.3.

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
       by 0.004 ns at most on every port arc and insertion delay at every
       corner. The minimum period of ``hclk`` grows from 8.344 to 8.416 ns
       at ss, from the new path to ``hrdata_q[6]``, against 20 ns.

The layers that differ between ECO revision 1's and ECO revision 2's GDS,
compared layer by layer by ``make eco2-masks`` in run 65, are those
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
     - 6
     - 0.173
   * - met1
     - 68/20
     - 34
     - 25.194
   * - via
     - 68/44
     - 41
     - 0.922
   * - met2
     - 69/20
     - 40
     - 44.889
   * - via2
     - 69/44
     - 33
     - 1.320
   * - met3
     - 70/20
     - 18
     - 94.641

The spare cells used are the NAND, NOR, AND-OR gate and 8x buffer of
``spare_g05``, in the south channel by the AHB slave's registers. The NAND
takes the fabric's flag of the core and ``ctrl_written_q``, the NOR that
and ``core_up_q``, and the AND-OR gate joins the new term to the net by
which ``ctrl_sent_q`` entered the read path of ``hrdata_q[6]``. The buffer
drives the new CTRL_PENDING over the 392 um to the gate where
``ctrl_sent_q`` and ``ctrl_dirty_q`` met, whose input moves onto it. The
nine nets changed are the four register and flag nets, each with a new
branch, the four new nets and the group's tie net, which is routed again
inside the group where the inputs left it. Section 10's tables give the
spares left by region and cell.

In run 65 the stage left no cell over a slew, capacitance or fanout limit
and no router violation or antenna. Its sign-off passed 30 checks, with
frozen figures of 0 cells added, removed, moved or resized and 9 nets
rerouted (goal at most 9), no change on via3, met4, via4 and met5 or in
the base layers, and setup and hold at every mode and corner equal to ECO
revision 1's within 0.1 ps: +0.450 ns of setup at ss, +0.075 ns of hold at
ff, +7.373 ns of shift setup at ss. Its clock arrival at ss is 2.756 to
3.099 ns with 0.343 ns of skew.

12. Open Items
==============

The block's open items are those of the sign-off's pending list. The table
gives each with its run 65 figure.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Item
     - Revision
     - Run 65
   * - size
     - all four
     - 80,874 synthesized cells (80,282 logic cells by sign-off, 80,342 in
       ECO revision 1 and 80,345 in ECO revision 2's reference netlist)
       against about 38,000 in the requirements. The 1,170 spare cells are
       not among them.
   * - narrowed revision's utilization
     - ``fde_narrow``
     - Synthesized cells at 45.4% of the reduced free area against about
       48%, because at the real size the 3% strip takes about a twentieth of
       the free area, not a tenth. Every other condition of the narrowed
       revision is met (section 8).

In the base, the narrowed revision and ECO revision 1 a STATUS read whose
address phase is at H4 after the core leaves reset can show neither
CORE_RESET nor CTRL_PENDING. FDE Interface Specification, section 3.2
states it as a known deviation of those revisions. ECO revision 2, which
the chip takes, corrects it (section 11).
