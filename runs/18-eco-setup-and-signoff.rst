.. ---------------------------------------------------------------------------
.. 18-eco-setup-and-signoff.rst   Setup kept in the ECO stage, final sign-off
.. ---------------------------------------------------------------------------

=================================================
18 Setup Kept in the ECO Stage, and the Sign-off
=================================================

This record covers runs 55 to 59: two whole sign-off runs on the rebuilt
clock tree of record 17 that did not finish, the cause of the setup that the
ECO stage spent, the change that keeps it, and the whole ``make signoff``
from a clean checkout that the README's figures come from.

1 Runs 55 and 56
================

Run 55 was ``make signoff THREADS=8`` in a fresh clone at d220c74. It
repeated run 54's layout exactly (the same clock arrival, 2.776 to 3.081
ns at ss, and the same stage summaries) and was cut off during the base's
sign-off when the machine was shut down. Its build folder was lost with the
machine, so no report of it remains; every check that had ended by then had
passed.

Run 56 was the same command in a fresh clone at 98f9ac2, which adds the
clock arrival script on the narrowed layout. Its layout stages repeat run
54's byte for byte (the routed DEF of a four-thread copy has the same
checksum), and the arrival script passed on the base: 2.776 to 3.081 ns at
ss with 0.305 ns of skew, 1.041 to 1.214 ns at ff. The base's sign-off had
passed 27 checks, every one that had ended (lock, design, size, structure,
bench, coverage, crossings, placement, antenna, electrical, parasitics,
grid, slack, corners, macros, exceptions, constrained, clocks, sdc, power,
routing, equiv, gatesim, ir and mutants, with frozen and rebuilt not
applicable), when it was stopped during DRC to free the machine for run
59, which carries the change of section 2. Its routed layout is the input
of the trials in section 2.

2 Setup spent in the ECO stage
==============================

2.1 Cause
---------

On run 56's layout the route stage's extraction reads setup at ss at
+0.643 ns (sign-off read +0.838 ns on run 54's identical routed DEF), and
the ECO stage ended at +0.033 ns by its own timer and +0.204 ns by
sign-off. The ECO stage found 16 pins at or over the slew limit less its
15% margin. The two paths that it made worst were timed in the router on
the extracted route and ECO databases:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path at ss
     - Route stage
     - ECO stage (run 54)
   * - ``u_est.op_i[7]`` to ``u_est.u_weight_i.part_high[24]``
     - +0.967 ns. ``u_est._31550_`` (``inv_8``) drives one load over a
       0.313 pF wire, 0.718 ns of slew, 0.457 ns, and its load takes
       0.693 ns for that slew.
     - +0.033 ns. The inverter is sized down to ``inv_2`` and two
       repeaters (``buf_4``, ``buf_6``) go on the wire, 0.402, 0.765 and
       0.633 ns: 0.94 ns later.
   * - ``u_fft.u_stage1.u_sram.rd_data_q[16]`` to ``wr_data_q[17]``
     - +0.964 ns. ``rebuffer15332`` (``inv_8``) drives the register's D
       pin over a 0.344 pF wire, 1.107 ns of slew at the pin, over the
       0.75 ns limit.
     - +0.048 ns. The inverter is sized down to ``inv_4`` and three
       ``buf_4`` go on the wire, 0.483, 0.577 and 0.659 ns each.

Both wires run about 1.5 mm from the logic to a register beside an SRAM's
write pins, and detailed routing made them longer than their global routes.
The limit repair mends such a wire with a string of small repeaters and
sizes its driver down, which costs up to 1.1 ns on the path. The repair
then ran its setup rounds against a margin of zero: with setup met at
+0.033 ns it had nothing to mend, so the slack that placement and routing
had built was given away.

2.2 Trials (run 57)
-------------------

The ECO stage was repeated on run 56's routed database with three changes
of the repair, each in a folder of its own (two threads). The figures are
the stage's own timer at ss.

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 12 16

   * - Trial
     - Change
     - Setup (ns)
     - Hold ff (ns)
     - Cells added, pins over a limit
   * - run 54
     - none
     - +0.033
     - +0.089
     - 190, 0
   * - A
     - repair aims at 0.5 ns of setup
     - +0.511
     - +0.068
     - 142, 0
   * - B
     - as A, and with setup met the worst paths are asked for more
       (``-level``)
     - +0.872
     - +0.089
     - 193, 0
   * - C
     - buffers under 6x barred from the repair, no setup aim
     - +0.194
     - +0.090
     - 152, 0

Trial C shows that the repeater size alone gives back about a quarter of
the loss. A and B keep the small repeaters on the two wires but size the
paths' other cells and the repeaters up in the setup rounds that follow (B
resized about 1,170 cells, 0.1% of the area). The half nanosecond is about
what the route stage leaves by its extraction. B went into the flow
(a4678ba and 2bfca77).

2.3 Run 58
----------

Run 58 is ``make gds`` with that change on run 56's routed layout, and
sign-off's ``--only slack,electrical`` on it. Slack passed all 48 items
and electrical all 19, with no pin over a limit. Setup at ss is +0.897 ns,
on the reset recovery of ``hresetn`` at ``u_ahb.u_fabric_flag``; the worst
core-clock data path reads +0.962 ns, on the estimator's lag multiplier
(``u_est.u_lag1_s``). Hold at ff is +0.084 ns. The ECO stage now ends
above the routed layout's +0.838 ns instead of 0.63 ns under it, and its
timer reads 0.025 ns under sign-off.

The string of small repeaters on a long routed wire is still the repair's
choice; the paths carry it because the later rounds make up for it. Buffering
the long wires before routing (a length bound in the place stage's design
repair) would remove the cause and was not tried.

3 Narrowed stage on a layout without overflow
==============================================

On run 56's layout the narrowed revision's stage stopped with a missing
congestion report. The router writes that report only where a gcell edge is
short of tracks: with ``-verbose`` its final congestion table read 0 tracks
of overflow on run 56's placed layout, and no report was written; records 7
and 10 read overflow from reports that it did write. The place and route
stages already counted a missing report as no gcell over capacity, and the
narrowed stage now does the same, with the router's table in its log
(f806022). On run 56's layout the stage then passed the narrowed-revision
check (165 items).

4 Run 59: sign-off from a clean checkout
========================================

Run 59 is ``make signoff THREADS=8`` in a fresh clone at f806022 with
``build/`` an empty link under ``/var/cache``, started at 12:39 and ended at
15:13 (154 minutes, 548 minutes of processor time). Its layout repeats run
58's: the routed DEF of the base has the same checksum. The project's own checks passed: ``xprop``,
``check`` (316 items on the placed and 319 on the routed layout), the shift
of the routed netlist through all eight chains with every SRAM chip select
high in all 2,446 shift cycles, and the clock arrival script on both
revisions.

The base's sign-off ended in ``SIGNOFF PASS fde: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` after 62 minutes, DRC being the
longest check. The narrowed revision's ended in ``SIGNOFF PASS fde_narrow:
30 passed; not applicable: rebuilt, levels, faults, record`` after 67
minutes.

4.1 Timing
----------

The table gives sign-off's worst slack in ns for each mode and corner.
On the base, setup at ss is set by the recovery of ``hresetn`` at
``u_ahb.u_fabric_flag``, and the worst core-clock data path reads +0.962
ns, on the estimator's lag multiplier. On the narrowed revision the worst is
a data path of the inverse transform's second multiplier
(``u_ifft.u_cmul2``, +0.680 ns), one of the units in the east band that the
strip pushes west.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Hold, base
     - Setup, narrowed
     - Hold, narrowed
   * - func, ss
     - +0.897
     - +0.271
     - +0.680
     - +0.271
   * - func, tt
     - +2.612
     - +0.149
     - +2.612
     - +0.149
   * - func, ff
     - +3.384
     - +0.084
     - +3.384
     - +0.081
   * - shift, ss
     - +7.464
     - +0.271
     - +7.464
     - +0.271
   * - shift, tt
     - +8.785
     - +0.149
     - +8.785
     - +0.149
   * - shift, ff
     - +9.295
     - +0.084
     - +9.295
     - +0.081

4.2 Clock
---------

The arrival script reads the routed layout extracted with the kit's max
rules (ss) and min rules (ff). The table gives its figures with sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - arrival at ss, all 15,345 sinks (ns)
     - 2.776 to 3.080
     - 2.776 to 3.084
   * - skew at ss and ff, arrival script (ns)
     - 0.304, 0.172
     - 0.308, 0.173
   * - west and east port registers at ss (ns)
     - 2.867 to 3.009, 2.899 to 2.943
     - 2.867 to 3.009, 2.899 to 2.943
   * - skew and mean latency at ss, sign-off (ns)
     - 0.312, 2.942
     - 0.315, 2.944
   * - clock slew at tt, sign-off (ps)
     - 122.0
     - 122.0

4.3 Layout
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - DRC markers, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - LVS
     - clean, 269,993 instances and 108,705 nets compared
     - clean, 255,059 instances and 108,705 nets compared
   * - pins over a slew, load or fanout limit
     - 0
     - 0
   * - static IR drop, VDD and VSS
     - 0.037% (0.666 mV), 0.041% (0.745 mV)
     - 0.037% (0.666 mV), 0.041% (0.745 mV)
   * - power at tt on the workload (mW)
     - 128.6 (SRAMs 52.0, clock 22.2, leakage 0.10)
     - 128.8 (SRAMs 52.0, clock 22.2, leakage 0.10)
   * - standard-cell area less taps (um2)
     - 1,066,343
     - 1,067,814

4.4 Narrowed revision
---------------------

The narrowed stage moved 16,149 and added 608 of 126,884 standard cells
(13.21%, at most 25%) and removed 53 taps. The synthesized cells take 45.4%
of the reduced free area of 1,815,932 um2 (58.8% placed), against about 48%
in the requirements; at the real size of 80,874 cells the strip takes about a
twentieth of the free area instead of a tenth, which is why the figure comes
out near 45% (``signoff/pending``). The project's narrowed-revision check
passed all 165 items, among them the SRAMs, the clock pin and every west and
south pin unmoved, and the east pins' order and spacing kept. The stage
does no timing repair: its own timer reads setup at ss at +0.540 ns against
the base's +0.964 ns on the same extraction, and sign-off reads +0.680 ns.

The project's check (``make narrow-check``) and sign-off's ``frozen`` check
compare the narrowed layout with the same start, the base's final DEF
(``build/fde/final/fde.def``, whose checksum sign-off's report lists), but
they count different cells. Both take a cell as moved when its name is in
both layouts and its position or orientation differs at all. Neither allows
for the strip, so a cell that the stage only shifted west counts as moved.
The check counts every instance except the SRAMs and fill, taps and antenna
diodes included, and divides the moved and added cells by the base's
126,884. Sign-off counts only the cells of the netlist that have a signal
pin and are more than a physical cell in the library, which leaves the
gates, flip-flops, clock gates and SRAMs. Taps and fill have no signal pin
and a diode has an input alone, so all three are left out, and the diodes
and taps that the stage added do not count as added. Fill, which the
stage removes and inserts again, is left out by both. The table splits both
figures by class of cell, from the cell lists that sign-off wrote of the two
layouts (``frozen/start.txt`` and ``frozen/final.txt`` of the narrowed
revision's sign-off).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cells
     - In the base
     - Moved
     - Added
     - Removed
   * - logic cells (gates, flip-flops, clock gates)
     - 101,721
     - 12,376
     - 0
     - 0
   * - taps
     - 24,357
     - 3,748
     - 20
     - 53
   * - antenna diodes
     - 806
     - 25
     - 588
     - 0
   * - the project's check (all three)
     - 126,884
     - 16,149
     - 608
     - 53
   * - sign-off's ``frozen`` (logic cells and SRAMs)
     - 101,729
     - 12,376
     - 0
     - 0

Of the 12,376 logic cells moved, 12,374 started in the 100 um band that the
stage packs anew (x 2,000 um and east), and 250 of them changed row. By
sign-off's count 12.17% of the logic cells moved.

Equivalence of the narrowed netlist rests on sign-off: its ``frozen`` check
found no logic change against the base and kept pin order, and its ``equiv``
(6 items) and ``rtl`` (7 items) checks passed. The project's own proof of
the narrowed routed netlist against the RTL (``make equiv-narrow``, the
placed netlist's proof run on ``build/fde/narrow/fde.v``) did not decide in
three tries of 1,500 s each, which counts as a miss:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Settings beyond those of ``make equiv``
     - Verdict
   * - none
     - inconclusive (exit 2): budget spent on the relation between
       registers; the designs differ from some power-up but not after a
       reset of both domains
   * - reset of ``rst_n`` and ``hresetn`` for 4 cycles
     - inconclusive (exit 2): the clocks must tick in step for the reset
       to count
   * - reset for 1 cycle, one tick of each clock, cloned clock gates allowed
     - inconclusive (exit 2): 475 registers without a partner, among them
       183 clock gate clones of the tree and 73 registers of the reference

The placed netlist, which has no clone of the clock gates, is proved
equivalent by ``make equiv`` in every CI run. The routed netlist of the base
was not given to the project's proof either.

4.5 Stage timers
----------------

Setup at ss by each stage's own timer on run 59's layouts, against
sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Against sign-off
   * - place (placement estimates)
     - +0.364
     - not on the same layout
   * - clock (placement estimates)
     - +0.143
     - not on the same layout
   * - route (extracted)
     - +0.643
     - 0.195 under sign-off's +0.838 on the same routed DEF (run 54)
   * - ECO (extracted)
     - +0.872
     - 0.025 under sign-off's +0.897

The route stage reads 1.5% of the period low, on the safe side, and the ECO
stage 0.2%. Record 16 compared the place and clock stages with sign-off on
routings made for the purpose (0.29 ns low); that comparison was not
repeated on run 59.

4.6 Area by origin
------------------

``make area-classes`` on run 59's build splits the standard-cell area of
each stage (um2, SRAMs and fill excluded) as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Place
     - Clock
     - Route
     - ECO
   * - synthesized cells
     - 823,718
     - 823,718
     - 823,718
     - 823,718
   * - synthesized cells taken out
     - -26,039
     - -33,667
     - -33,745
     - -33,745
   * - taps
     - 30,475
     - 30,475
     - 30,475
     - 30,475
   * - scan replacement and scan-out buffers
     - 97,272
     - 97,272
     - 97,272
     - 97,272
   * - clock tree cells
     - 0
     - 38,404
     - 38,404
     - 38,404
   * - hold buffers and delay cells
     - 0
     - 342
     - 1,196
     - 1,349
   * - design repair buffers
     - 3,497
     - 4,812
     - 4,847
     - 5,707
   * - timing repair buffers
     - 85,675
     - 84,435
     - 85,218
     - 85,383
   * - restructured logic
     - 21,242
     - 32,090
     - 33,033
     - 33,164
   * - resizing of kept cells
     - 7,659
     - 7,413
     - 11,611
     - 12,222
   * - antenna diodes
     - 0
     - 0
     - 2,017
     - 2,017
   * - tie cells copied to their loads
     - 278
     - 278
     - 278
     - 282
   * - port buffers
     - 0
     - 571
     - 571
     - 571
   * - placed cells
     - 1,043,776
     - 1,086,142
     - 1,094,895
     - 1,096,818
   * - placed cells less taps
     - 1,013,301
     - 1,055,666
     - 1,064,420
     - 1,066,343

The ECO stage adds 1,923 um2 over the route stage, most of it the repeaters
and resized cells of the limit and setup repair. Against run 35 (1,118,345
um2 less taps, 136.0%, whose classes record 16 gives) the layout holds
52,002 um2 less.

4.7 Hand-off views
------------------

``make handoff`` wrote the views of both revisions from run 59's layouts,
each corner's model and SPEF in a layout session of its own, and ``make
handoff-check`` read every view of both back: the abstract with 138 signal
pins, the pin tables against it, the models of ss, tt and ff, the netlists
with each corner's SPEF and both modes' SDC, and each GDS against the
abstract and the pin table. ``make handoff-check-bad`` saw the check fail on
a truncated fast model, a pin table with ``bit_data`` moved 5 um and a
truncated GDS. The table generator of ``make integration-tables``, run on
these views with ``--run 59``, then wrote the tables of the integration
notes.

4.8 Release bars
-----------------

After run 59, ``signoff run signoff/fde.toml --release`` was run on its
build (15:15 to 16:18, 63 minutes) and ended in ``SIGNOFF PASS fde: 30
passed; not applicable: frozen, rebuilt, levels, faults``, its ``record``
check finding all 17 figures within 2% of ``runs/signoff.csv``. The same
for ``signoff/fde_narrow.toml`` (16:21 to 17:25, 64 minutes) ended in
``SIGNOFF PASS fde_narrow: 31 passed; not applicable: rebuilt, levels,
faults``, its ``record`` check also passing all 17 figures. Release 1.0 is
f806022, the commit of run 59.

5 Not checked
=============

The place and clock stages' timers were not compared with sign-off on
run 59's layouts (record 16 did so on run 35's flow). The long routed wires
that the ECO stage mends still carry strings of small repeaters, and
buffering them before routing was not tried. The narrowed stage makes no
timing repair and relies on the base's margin. Paths through the SRAMs are
estimates, since their timing views are typical only. DRC treats the SRAMs
as black boxes and does not check density, and power comes from an activity
run without cell delays, so glitch power is left out (sign-off's notes).
Sign-off's testbench has no weight-write probe, so it would miss the loss of
the wrapper's second write cycle that the project's probe catches (finding
2-C4).
