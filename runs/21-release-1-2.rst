.. ---------------------------------------------------------------------------
.. 21-release-1-2.rst   Run 65: make signoff of four levels, release 1.2
.. ---------------------------------------------------------------------------

==========================================
21 Run 65: Four Levels and Release 1.2
==========================================

This record covers run 65, the release run of release 1.2: ``make signoff
THREADS=8`` in a fresh clone at commit f9e9cab with an empty ``build/``
(a link to an empty folder under ``/var/cache``), on a machine with 15
cores and 47 GB. It synthesized the RTL, built every stage of the base to
GDS with the spare cells, ran the project's checks and the base's whole
sign-off with ``--record``, then built the narrowed revision, ECO revision
1 and ECO revision 2 in turn, each with the arrival script and its whole
sign-off with ``--record``. The four sign-off runs wrote the rows of
``runs/signoff.csv``. Then ``signoff run signoff/LEVEL.toml --release -j 6``
ran on each level in the same folder, the base's, narrowed revision's and
ECO revision 1's while ``make signoff`` built the later levels. The hand-off
views of the four revisions were written and read back there (``make
handoff handoff-check``), and ECO revision 2's GDS was compared with ECO
revision 1's layer by layer with ``flow/fde/mask_diff.py`` of commit
6de7f59, which ``make eco2-masks`` runs from that commit on.

Commit f9e9cab differs from release 1.1 (ef392be) by the spare cells in the
base, ECO revision 1 rebuilt on them, ECO revision 2 and the documents of
record 20. ``rtl/`` is release 1.0's.

1 Verdicts
==========

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - ``make signoff`` (``--record``)
     - ``--release``
   * - ``fde``
     - SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults
       and record not applicable
     - SIGNOFF PASS, 30 checks (``record``: 17 of 17 figures within the
       bar of ``runs/signoff.csv``)
   * - ``fde_narrow``
     - SIGNOFF PASS, 30 checks; rebuilt, levels, faults and record not
       applicable
     - SIGNOFF PASS, 31 checks
   * - ``fde_narrow_eco1``
     - SIGNOFF PASS, 30 checks, goals among them
     - SIGNOFF PASS, 31 checks
   * - ``fde_narrow_eco2``
     - SIGNOFF PASS, 30 checks, goals among them
     - SIGNOFF PASS, 31 checks

Coverage and mutants ran on each level's RTL, ECO revision 2's on its
patched copy: line and branch coverage 96.5% everywhere; on the base 28 of
30 mutants caught over all modules and 17 of 20 in control logic, on ECO
revision 2's copy 29 of 30 and 17 of 20. Every survivor is one of those
listed with its reason in the verification notes (section 6), and the
release runs drew the same mutants.

``make signoff`` exited 0 and took 136 minutes (20:09 to 22:25), with the
release runs of the first three levels beside it on 6 of the 15 cores from
its 31st minute on. Each whole sign-off took 25 to 33 minutes, most of it
in ``drc`` (1,517 s on the base). The project's checks inside ``make
signoff`` (``xprop``, ``check``, ``scan-final``, ``narrow-check``, the
arrival script on every layout, ``eco1-scan``, ``eco1-moved`` and
``eco2-scan``) all passed.

2 Frozen figures of the ECO revisions
=====================================

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (sign-off's ``frozen``)
     - ECO revision 1, goal
     - ECO revision 1, run 65
     - ECO revision 2, run 65 (goal)
   * - cells added
     - at most 150
     - 143
     - 0 (0)
   * - cells removed
     - at most 14
     - 9
     - 0 (0)
   * - cells moved
     - 0
     - 0
     - 0 (0)
   * - cells resized
     - 0
     - 0
     - 0 (0)
   * - nets rerouted
     - at most 700
     - 670
     - 9 (at most 9)

Both kept placement, pins, outline and clock tree with no change. ECO
revision 1's stage counts 150 cells added and sign-off 143: a comparison
of sign-off's start and final component lists finds 257 new instances, 107
of them fill and 7 antenna diodes that the stage's repair added, and the
count of 143 equals the rest, so sign-off's figure leaves out the diodes
with the fill. ECO revision 2's ``frozen`` found no change on via3, met4,
via4 and met5 and none in the base layers. ECO revision 2's stage log: the
group ``spare_g05`` in the south channel, its NAND, NOR, AND-OR gate and
8x buffer used, entry pin ``u_ahb._0613_/A1``, 9 nets changed, no limit
violator, router violation, wiring fault or antenna.

The layer comparison of the two GDS files found these layers different,
and none other (51 layer and datatype pairs compared, li1 and every base
layer among the unchanged):

.. code-block:: text

   layer              gds  polygons     area um2
   mcon            67/44          6        0.173
   met1            68/20         34       25.194
   via             68/44         41        0.922
   met2            69/20         40       44.889
   via2            69/44         33        1.320
   met3            70/20         18       94.641
   faults: 0

3 Timing by mode and corner
===========================

Setup is the worst of sign-off's setup, recovery and output setup items at
the mode and corner, and hold the worst of hold, removal and output hold,
from each level's ``report.json`` (``runs/slack_table.py``). The narrowed
revision is the start of ECO revision 1, and ECO revision 1 the start of
ECO revision 2, so the tables give each ECO's timing before and after.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Base ss
     - Base tt
     - Base ff
     - Narrowed ss
     - Narrowed tt
     - Narrowed ff
   * - func
     - setup (ns)
     - +0.758
     - +2.636
     - +3.423
     - +0.450
     - +2.636
     - +3.423
   * - shift
     - setup (ns)
     - +7.402
     - +8.773
     - +9.291
     - +7.402
     - +8.773
     - +9.291
   * - func
     - hold (ns)
     - +0.363
     - +0.171
     - +0.075
     - +0.362
     - +0.171
     - +0.075
   * - shift
     - hold (ns)
     - +0.363
     - +0.171
     - +0.075
     - +0.362
     - +0.171
     - +0.075

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - ECO 1 ss
     - ECO 1 tt
     - ECO 1 ff
     - ECO 2 ss
     - ECO 2 tt
     - ECO 2 ff
   * - func
     - setup (ns)
     - +0.450
     - +2.577
     - +3.388
     - +0.450
     - +2.577
     - +3.388
   * - shift
     - setup (ns)
     - +7.373
     - +8.759
     - +9.284
     - +7.373
     - +8.759
     - +9.284
   * - func
     - hold (ns)
     - +0.364
     - +0.172
     - +0.075
     - +0.364
     - +0.172
     - +0.075
   * - shift
     - hold (ns)
     - +0.364
     - +0.172
     - +0.075
     - +0.364
     - +0.172
     - +0.075

ECO revision 2 changed no figure of the table beyond 0.1 ps: its new paths
(the flag, ``core_up_q`` and ``ctrl_written_q`` to ``hrdata_q[6]``) have
15.158 ns of setup slack at ss and 0.919 ns of hold slack at ff in the
stage's report (``new_paths.rpt``) and are not the worst of any scene. ECO revision 1 lowered setup at tt (+2.636 to +2.577 ns) and ff
(+3.423 to +3.388 ns), both on the ``hresetn`` recovery that record 20
traces, and left ss at +0.450 ns, whose worst path lies in the inverse
transform's multiplier (``u_ifft.u_cmul2.sum_a_q[12]`` to ``k1_q[28]``).

Before and after the spare cells, the base read at ss +0.929 ns of setup
in run 63 (release 1.1) and +0.758 ns in run 65, hold at ff +0.078 and
+0.075 ns, and shift setup at ss +7.488 and +7.402 ns. The narrowed
revision went from +0.558 to +0.450 ns at ss. In run 65 the base's worst
setup path at ss is in the estimator (``u_est.trig1_s[2]`` to
``u_est.u_lag1_s.part_low[21]``) and the narrowed revision's in the
inverse transform's multiplier; the paths themselves were not compared with
run 63's, so how much of the 0.17 ns the spare groups' sites cost and how
much is placement's variation is not known.

4 Clock arrival on every layout
===============================

The project's arrival script reads every register and SRAM clock pin with
the kit's slow extraction rules (``make arrival``, inside ``make
signoff``). Sign-off's figures are its skew and mean latency of ``clk`` at
ss.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure at ss
     - Base
     - Narrowed
     - ECO 1
     - ECO 2
   * - arrival, all sinks (script)
     - 2.756 to 3.087 ns
     - 2.756 to 3.091 ns
     - 2.756 to 3.098 ns
     - 2.756 to 3.099 ns
   * - skew (script)
     - 0.331 ns
     - 0.335 ns
     - 0.342 ns
     - 0.343 ns
   * - sinks
     - 15,523
     - 15,523
     - 15,524
     - 15,524
   * - west port registers (script)
     - 2.845 to 3.003 ns
     - 2.845 to 3.003 ns
     - 2.846 to 3.003 ns
     - 2.846 to 3.003 ns
   * - east port registers (script)
     - 2.961 to 3.050 ns
     - 2.961 to 3.043 ns
     - 2.961 to 3.044 ns
     - 2.961 to 3.044 ns
   * - skew (sign-off)
     - 0.342 ns
     - 0.347 ns
     - 0.347 ns
     - 0.347 ns
   * - mean ``clk`` latency (sign-off)
     - 2.946 ns
     - 2.946 ns
     - 2.947 ns
     - 2.947 ns
   * - mean ``hclk`` latency (sign-off)
     - 1.099 ns
     - 1.099 ns
     - 1.150 ns
     - 1.150 ns
   * - clock slew at the registers, tt (sign-off)
     - 129.7 ps
     - 123.5 ps
     - 123.5 ps
     - 123.5 ps

Every layout lies in the window of 2.6 to 3.2 ns with at most 0.6 ns of
skew. The latest sink of the base is a spare flip-flop
(``spare_g84_dff_0``, 3.087 ns), within the window. Run 63 read 2.790 to
3.120 ns on the base without spares.

5 Spare cells
=============

Every layout holds 90 groups of 13 cells, 1,170 spare cells (1.4% of the
80,874 synthesized cells) with 12,049 um2 of area, 0.66% of the narrowed
revision's reduced free area, counted apart from the synthesized cells
(``narrow-check``). 94.5% of the flip-flops have a group within 100 um, the
farthest lies 289 um away, and the AHB port's farthest 146 um (place
stage log). The narrowed revision moved 159 of the spare cells, among
16,453 moved and 624 added of 128,398 standard cells (13.30%,
``narrow-check``); without the spare cells, 16,294 moved and 624 added of
127,228 (13.30% again, counted from the same check's figures). ECO revision
2 uses four (``spare_g05``'s NAND, NOR, AND-OR gate and 8x buffer) and
leaves 1,166 (the 90 tie cells included), among them all 180 spare
flip-flops, and 89 groups untouched. The
integration notes give the free cells by region and cell
(``doc/generated/spares.rst``, ``make spare-table RUN=65``).

The scan chains hold the 180 spare flip-flops: in the base chains 0 to 6
have 2,215 or 2,216 flip-flops and chain 7 on ``hclk`` 209 (``scan-final``),
and in both ECO revisions chain 7 has 211 (``eco1-scan``, ``eco2-scan``).

6 Hand-off
==========

``make handoff handoff-check`` wrote the views of the four revisions from
run 65's layouts (GDS, abstract LEF, pin table, plain and power netlists,
SPEF and Liberty at ss, tt and ff, SDC of both modes) and read every one
of them back: ``handoff-check: every view of fde read back``, and the same
for ``fde_narrow``, ``fde_narrow_eco1`` and ``fde_narrow_eco2``. ``make
integration-tables RUN=65`` and ``make spare-table RUN=65`` then wrote the
tables of the integration notes. ECO revision 2's models differ from ECO
revision 1's by 0.004 ns at most on every port arc and insertion delay,
and its ``hclk`` minimum period grows from 8.344 to 8.416 ns at ss.

7 Open
======

* The size (80,282 logic cells against about 38,000) and the narrowed
  revision's utilization (45.4% of the reduced free area against about
  48%) stay in ``signoff/pending`` as before, with run 65's figures.
* ECO revision 1's nets-rerouted figure stands at 670 of at most 700.
* ``make equiv-narrow`` still does not decide (record 18); the narrowed
  revision's equivalence rests on sign-off's ``equiv``, ``rtl`` and
  ``frozen``.
* ``make ahb-ctrl-reset`` stays a listed miss on the 1.0 and ECO revision 1
  RTL, which keep the STATUS window; it passes on ECO revision 2's copy.
