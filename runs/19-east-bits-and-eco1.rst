.. ---------------------------------------------------------------------------
.. 19-east-bits-and-eco1.rst   East bit pipelines, ECO revision 1, release 1.1
.. ---------------------------------------------------------------------------

==========================================================
19 East Bit Pipelines, ECO Revision 1 and Release 1.1
==========================================================

This record covers runs 60 to 63: the bit pipelines placed along their
route to the east pins, the first functional ECO on the narrowed revision's
routed database (CTRL bit 3, BIT_INVERT), an NPC spacing fault that the new
placement brought out, and the ``make signoff`` of release 1.1.

1 East bit pipelines
====================

1.1 Cause
---------

In run 59 every east output left from a register far from its pin. The four
stages of each pipeline stood next to one another wherever global placement
had put them, so the pipeline carried no distance, and the last stage drove
the whole wire to the pin. The table gives the last stages of run 59's
routed base.

.. list-table::
   :header-rows: 1

   * - Output
     - Last stage
     - Position in run 59 (um)
     - Pin (um)
   * - ``bit_data``
     - ``u_bit_pipe.stage_q[3][1]``
     - 39, 786
     - 2,180, 837
   * - ``bit_sop``
     - ``u_bit_pipe.stage_q[3][0]``
     - 1,150, 392
     - 2,180, 838
   * - ``bit_valid``
     - ``u_bit_valid_pipe.stage_q[3]``
     - 1,406, 617
     - 2,180, 839

1.2 Change
----------

``flow/fde/bit_pipes.tcl`` runs after the first global placement and
before scan stitching. For each output it finds the shortest path through
the channels (``flow/fde/channel_path.tcl``, a search on a 10 um grid with
a 12 um halo around the SRAMs) from the detector's output register to a
point 20 um west of the 100 um band that the narrowed revision packs anew,
at the pin's height. Stage k of four is put at (k+1)/4 of that path, so every stage
drives about a quarter of it and the last one launches the pin's wire from
beside it. Legalization then settles overlaps. The RTL does not change.

The table gives the stages as placed in run 61 (``place`` stage log, the
path length in brackets) and their positions in the routed base.

.. list-table::
   :header-rows: 1

   * - Output (path)
     - Stage 0 (um)
     - Stage 1 (um)
     - Stage 2 (um)
     - Stage 3 (um)
   * - ``bit_data`` (2,300 um)
     - 452, 656
     - 1,020, 639
     - 1,599, 647
     - 1,979, 835
   * - ``bit_sop`` (2,460 um)
     - 918, 54
     - 1,543, 52
     - 1,976, 231
     - 1,968, 830
   * - ``bit_valid`` (1,330 um)
     - 1,209, 612
     - 1,548, 615
     - 1,875, 615
     - 1,979, 846

``bit_sop`` leaves the detector near the south edge and runs east along the
south belt before it turns north, so its path is the longest. Every last
stage stands 126 to 136 um west of the narrowed revision's east core edge
(x 2,104.50 um), and the narrowed stage left all twelve registers in place.

.. image:: ../doc/img/bit_pipes.png
   :width: 360

The picture (``make image-pipes``) shows the stages of each pipeline, drawn
larger from the first to the last, and the line to the pin, in run 59's
routed base (above) and run 63's (below). ``bit_data`` is red, ``bit_sop``
blue and ``bit_valid`` green.

1.3 Clock-to-output and arrival
-------------------------------

The timing models of the hand-off views give each output's latest
clock-to-output arc at 15 fF in ns. Run 59's views were rebuilt for this table in
run 62, a build of f806022 whose stage timers repeat run 59's (place +0.364,
clock +0.143, route +0.643 and ECO stage +0.872 ns). ``make
integration-tables`` writes the same table into the integration notes.

.. list-table::
   :header-rows: 1

   * - Output
     - Run 59, ss
     - Run 63, ss
     - Run 59, tt
     - Run 63, tt
     - Run 59, ff
     - Run 63, ff
   * - ``bit_valid``
     - 4.556
     - 4.286
     - 2.430
     - 2.276
     - 1.570
     - 1.466
   * - ``bit_data``
     - 5.734
     - 4.043
     - 3.137
     - 2.157
     - 2.037
     - 1.386
   * - ``bit_sop``
     - 4.718
     - 4.411
     - 2.523
     - 2.367
     - 1.633
     - 1.525

The narrowed revision's models of run 63 read 0.045 to 0.081 ns less at ss
(``bit_data`` 3.962 ns), the ECO revision's 0.001 ns more than those.

The three outputs now launch within 0.368 ns of one another at ss, where
run 59's spread was 1.178 ns, and ``bit_data`` gains 1.691 ns.

The arrival script lists the twelve registers. In run 63's routed base they
see 2.886 to 3.094 ns at ss and 1.125 to 1.221 ns at ff, inside the window of
2.6 to 3.2 ns. The latest is ``u_bit_pipe.stage_q[2][0]`` (x 1,976 um,
3.094 ns).

2 ECO revision 1
================

2.1 Plan
--------

The change is CTRL bit 3, BIT_INVERT (Specification, section 9, and
Interface Specification, section 5.2). Its RTL, model and testbench changes
are the three patches in ``eco/``, which ``make eco1-src`` applies to a copy
of the tree. ``rtl/`` stays at release 1.0, and ``make`` still rebuilds the
base and the narrowed revision from it.

The copy is synthesized by the project's synthesis script with the base's
operator choices (``SYNTH_LIKE``), and ``flow/fde/eco_cones.py`` takes the
fan-in cones of the five changed registers from that netlist by register
name. ``flow/fde/eco1.tcl`` then edits the narrowed revision's routed
database.

* The three new registers are scan flip-flops placed beside the start
  register of the same clock, reset and scan enable, and join that
  register's clock leaf net.
* The 64 cone gates are placed beside the register they feed. A new load
  of a start net joins the pin of that net's buffer tree nearest to it, and
  where that pin is more than 40 um away, through a tap buffer placed beside
  the pin.
* A new wire longer than 300 um gets ``buf_4`` repeaters on its channel
  path, at most 300 um apart. The core's copy of the bit stands by the AHB
  port with the other CTRL copy registers, and its wire to the XOR at the
  bit pipeline's first stage runs 890 um and carries two repeaters.
* Gates left without loads are removed (14).
* ``u_ahb.u_regs.ctrl_q[3]`` and ``u_ahb.u_ctrl.held_q[3]`` join chain 7
  after their anchors. ``u_ahb.u_ctrl.copy_q[3]`` joins the shortest
  ``clk`` chain after the nearest flip-flop that can take a tap.
* Start cells are locked, the new cells are legalized into free sites, and
  only the changed nets are routed again, globally and in detail, with
  diodes where the antenna check asks for them. The routed repair hook
  may then resize or buffer a changed path only.

2.2 Trials (run 60)
-------------------

Run 60 is a development build at the commits from f85bd28 to c5fe852, on
the same layout as run 61 (its stage timers read the same figures). Its
build folder was lost when the machine was replaced, so the figures below
are those its logs showed at the time.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trial
     - Result
     - Change
   * - first edit, new loads tapped far from where they sit
     - 134 pins over a slew or load limit
     - each new load joins the nearest pin of its start net's buffer tree,
       through a tap buffer beside that pin beyond 40 um
   * - taps near the loads
     - 19 pins over a limit, on long new wires
     - ``buf_4`` repeaters at most 300 um apart on the channel path, and the
       routed repair of the changed paths
   * - repeaters and routed repair
     - 0 pins over a limit, but 7 start cells moved by the repair's
       legalization
     - start cells locked through the repair
   * - routed repair with its hold pass
     - seven start endpoints padded and four SRAM tie nets split, with no
       hold violation to mend
     - hold pass left out of the ECO's repair (81375ce)
   * - sign-off equivalence against the copy's own synthesis
     - 112 multiplier registers undecided
     - the copy synthesized with the base's choices (cc37f9f), and
       ``equiv`` compares with the base's netlist plus the same cones
       (``make eco1-reference``, c5fe852): 6 of 6 items in 110 s

2.3 ECO stage
-------------

The ECO stage of run 63 printed the summary below (its own timer, slow and
fast corner, before and after the edit).

.. code-block:: text

   figure                   start slow   start fast         slow         fast
   setup_wns_ns                  0.369        3.423        0.369        3.388
   setup_tns_ns                  0.000        0.000        0.000        0.000
   hold_wns_ns                   0.368        0.079        0.372        0.079
   hold_tns_ns                   0.000        0.000        0.000        0.000
   cells_added                     148
   cells_removed                    14
   cells_moved                       0
   cells_resized                     0
   repeaters                        28
   nets_rerouted                   207
   limit_violators                   0
   router_violations                 0
   antenna_violations                0
   run_time_s                       26

Sign-off's count of 138 added cells leaves out the 10 antenna diodes that
the stage's count of 148 includes. ``make eco1-moved`` gives the counts
against the base both ways.

.. list-table::
   :header-rows: 1

   * - Count
     - Against
     - Moved
     - Added
     - Removed
     - Resized
   * - sign-off ``frozen``
     - narrowed revision
     - 0
     - 138
     - 14
     - 0
   * - sign-off ``frozen`` (``-D start``)
     - base
     - 12,606
     - 138
     - 14
     - 0
   * - narrowed-revision check
     - base
     - 16,373
     - 808
     - 73
     -

Both take a cell as moved when its name is in both layouts and its position
or orientation differs, so a cell that the narrowed stage only shifted west
counts as moved. Sign-off counts only the netlist's cells with a signal pin
(gates, flip-flops, clock gates and SRAMs). The project's check counts every
instance except the SRAMs and fill, taps and antenna diodes included, which
is why it finds more cells moved, added and removed. Record 18 gives the
same split for the narrowed revision.

3 NPC spacing (run 61)
======================

Run 61 was ``make signoff THREADS=8`` in a fresh clone at c5fe852 with an
empty ``build/``. Its layout stages printed the same figures as run 60. The
base's sign-off failed DRC on two ``npc.2`` markers, at (1,066.36,
12.48) and (1,989.58, 651.20) um. Each sits where ``o21ai_1`` abuts
``and2_0`` on its right: the two cells' nitride poly cut shapes leave a
notch 0.16 um wide, and the rule asks for such gaps to be merged by hand.
Run 59's placement had no such pair. The narrowed revision's sign-off
passed DRC (its stage had moved both pairs apart) and all its other checks.

``flow/fde/gds.py`` now closes every NPC gap and notch under 0.27 um in the
top cell and checks the merged layer's width and spacing before it writes
the GDS. On run 61's base it filled two notches of 0.16 x 0.30 um, and with
``--keep-npc`` it failed with the two gaps, as it must. Sign-off's DRC on the
filled GDS of the same layout found no marker (``--only drc`` on the
development build, then run 63). In run 63 the narrowed and ECO revisions'
GDS needed no fill.

4 Run 63: release 1.1
=====================

Run 63 is ``make signoff THREADS=8`` in a fresh clone at ef392be with
``build/`` an empty link under ``/var/cache``, started at 23:34 and ended at
01:13 (99 minutes). Its routed base has the same DEF checksum as run 61's,
and every layout stage printed run 61's figures. The project's own checks
passed: ``xprop``, ``check`` (316 items on the placed and 319 on the routed
layout), the shift of the routed base and of the ECO netlist through all
eight chains with every SRAM chip select high in all 2,446 shift cycles, the
narrowed-revision check (165 items) and the clock arrival script on the
three layouts.

The three sign-off runs ended as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Not applicable
   * - ``fde``
     - SIGNOFF PASS, 29 checks passed
     - frozen, rebuilt, levels, faults, record
   * - ``fde_narrow``
     - SIGNOFF PASS, 30 checks passed
     - rebuilt, levels, faults, record
   * - ``fde_narrow_eco1``
     - SIGNOFF PASS, 30 checks passed
     - rebuilt, levels, faults, record

4.1 Timing
----------

The table gives sign-off's worst setup and hold slack in ns for each mode
and corner. The narrowed revision is the ECO's start, so its columns are the
figures before the ECO and the ECO revision's those after it. On the base
the worst setup at ss is the recovery of ``hresetn`` at
``u_ahb.u_fabric_flag`` (+0.929 ns). On the narrowed and ECO revisions it is
a data path of the inverse transform's second multiplier
(``u_ifft.u_cmul2``, +0.558 ns), which the ECO does not touch. In the ECO revision
the mean ``hclk`` latency at ss rose from 1.235 to 1.284 ns, with its two new
``hclk`` sinks on existing leaf nets, and the input delay of ``hresetn``
counts from that mean. The recovery of ``hresetn`` at
``u_ahb.u_fabric_flag`` then drops from +0.929 to +0.842 ns at ss and from
+2.694 to +2.647 ns at tt, where it is the ECO revision's worst setup. Why
the mean moved by 49 ps, and the rest of the drop, was not traced.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Hold, base
     - Setup, narrowed
     - Hold, narrowed
     - Setup, ECO
     - Hold, ECO
   * - func, ss
     - +0.929
     - +0.358
     - +0.558
     - +0.358
     - +0.558
     - +0.360
   * - func, tt
     - +2.694
     - +0.173
     - +2.694
     - +0.173
     - +2.647
     - +0.173
   * - func, ff
     - +3.449
     - +0.078
     - +3.449
     - +0.076
     - +3.424
     - +0.076
   * - shift, ss
     - +7.488
     - +0.358
     - +7.488
     - +0.358
     - +7.488
     - +0.360
   * - shift, tt
     - +8.796
     - +0.173
     - +8.796
     - +0.173
     - +8.797
     - +0.173
   * - shift, ff
     - +9.301
     - +0.078
     - +9.301
     - +0.076
     - +9.301
     - +0.076

4.2 Clock
---------

The arrival script reads each routed layout extracted with the kit's max
rules (ss) and min rules (ff). The ECO revision has one ``clk`` sink more,
the core's copy of BIT_INVERT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
     - ECO
   * - arrival at ss, all ``clk`` sinks (ns)
     - 2.790 to 3.120 (15,345)
     - 2.791 to 3.121 (15,345)
     - 2.791 to 3.121 (15,346)
   * - skew at ss and ff, arrival script (ns)
     - 0.330, 0.158
     - 0.330, 0.158
     - 0.330, 0.158
   * - bit pipeline registers at ss (ns)
     - 2.886 to 3.094
     - 2.886 to 3.094
     - 2.886 to 3.094
   * - skew and mean latency at ss, sign-off (ns)
     - 0.332, 2.950
     - 0.331, 2.951
     - 0.331, 2.952
   * - ``hclk`` mean latency at ss, sign-off (ns)
     - 1.235
     - 1.235
     - 1.284
   * - clock slew at tt, sign-off (ps)
     - 128.9
     - 122.4
     - 123.0

4.3 Layout
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
     - ECO
   * - DRC markers, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - LVS instances and nets compared
     - 269,825 and 110,365
     - 255,108 and 110,365
     - 255,138 and 110,489
   * - static IR drop, VDD and VSS
     - 0.037%, 0.041% (0.745 mV)
     - 0.037%, 0.041% (0.745 mV)
     - 0.037%, 0.041% (0.745 mV)
   * - power at tt on the workload (mW)
     - 128.7
     - 128.8
     - 128.8
   * - cell area (um2)
     - 1,071,056
     - 1,072,678
     - 1,073,532

4.4 ECO goals
-------------

The goals of ``signoff/fde_narrow_eco1.toml`` were set from the ECO plan
before the runs. Sign-off counted 138 cells added against at most 150, 14
removed against at most 14, none moved or resized against none, and 573 nets
rerouted against at most 700. The ECO stage's own count of nets routed again
is 207, since it counts the nets that it marked for the router, while
sign-off counts every net whose wires differ from the start's.

4.5 Hand-off views
------------------

After run 63, ``make handoff`` wrote the views of the three revisions from
its layouts, and ``make handoff-check`` read every one back (abstract, pin
table, the three timing models, the netlists with the SPEF and the SDC of
both modes, and the GDS). ``make handoff-check-bad`` saw the check fail on a
truncated fast model, a pin table with ``bit_data`` moved 5 um and a
truncated GDS. The table generator, run on these views with ``--run 63``
and run 62's views of run 59's base as the earlier run, wrote the tables of
the integration notes. In the ECO revision's models the AHB-Lite inputs'
setup time at ss grows from 2.927 to 4.168 ns, since the new read-data cone
of ``hrdata[3]`` takes the address through tap buffers. The setup time of
``scan_in`` against ``hclk`` grows by 0.15 ns, since chain 7 gained two
flip-flops, and every other arc moves by 0.07 ns at most.

4.6 Release bars
----------------

After run 63, ``signoff run signoff/fde_narrow_eco1.toml --release`` was run
on its build (01:13 to 01:41, 28 minutes) and ended in ``SIGNOFF PASS
fde_narrow_eco1: 31 passed; not applicable: rebuilt, levels, faults``, its
``record`` check finding all 17 figures within 2% of ``runs/signoff.csv``.
The same for ``signoff/fde.toml`` (01:13 to 01:46, run beside it with four
jobs) ended in ``SIGNOFF PASS fde: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, and for ``signoff/fde_narrow.toml`` (01:46 to
02:22) in ``SIGNOFF PASS fde_narrow: 31 passed; not applicable: rebuilt,
levels, faults``, each ``record`` check also passing all 17 figures.
Release 1.1 is ef392be, the commit of run 63.


5 Not checked
=============

* ``make equiv-narrow`` was not run again. The narrowed and ECO
  revisions' equivalence rests on sign-off's ``equiv``, ``rtl`` and
  ``frozen`` checks, and ``rtl`` on the ECO revision leaves 1,425 of 47,378
  compare points, among them the detector's branch metrics, to random
  simulation, as on the other levels.
* ``make ahb-ctrl-reset`` still fails on its STATUS check (design review
  E12), on the 1.0 and the ECO RTL alike. It is a listed miss.
* The bench cannot tell from the ports when the repeated CTRL transfer after
  a core reset is sent or taken, so a fabric reset between H4 and 300 ns
  after C2 is accepted with either setting (design review E8).
* Metastability of the wider CTRL word's crossing is not simulated.
* The cause of the ECO revision's later ``hclk`` mean latency (49 ps at ss)
  was not traced.
* The NPC fill exists only in the GDS. The DEF, the abstract and the
  databases do not carry it, so a GDS written by another tool from the DEF
  would show the two markers again.
* Run 60's figures come from logs that were lost with its build folder.
