.. ---------------------------------------------------------------------------
.. 24-release-2-1.rst   Runs 69 and 70: page protocol mends, release 2.1
.. ---------------------------------------------------------------------------

===================================================
24 Runs 69 and 70: Page Protocol Mends, Release 2.1
===================================================

Release 2.1 mends five faults that release 2.0 showed at its ports, in one
RTL change (0e66c0b), and lays out every level again.

* A completed weight page whose switch block never came stayed valid, and
  with the other page in use every later claim waited until ``rst_n``. It
  happened after a preamble with no real sample behind it (the switch was
  marked only on the 256th real sample after the start of packet) and after
  an overrun that dropped the block carrying a switch. The switch position
  is now the first position written after the preamble's last sample, real
  or pad, a dropped block passes its switch on, and a switch block frees a
  waiting page up to seven preambles behind it (FDE Frequency-Domain
  Equalizer and Detector, section 4.5).
* The switch block of an abandoned estimate matched a valid page, or the page
  in use, with the same 4-bit count of starts of packet, which sixteen starts
  wrap. Pages and switch blocks now carry a preamble number, which only a
  completed preamble advances, and a switch never acts on the page in use.
* STATUS read 0x29 at H3 after ``rst_n`` fell, CORE_RESET beside the old
  snapshot bits. The register file now masks bits 0 to 4 with its flag of
  the core.
* A source reset could pulse the held crossing word's load enable, because
  its busy term was the XOR of two flops that the reset clears at different
  times. A busy register that resets to busy takes its place, so every term
  of the enable can only fall on a reset.
* The SRAM wrappers' port-gate assertion reduced to 1. A tick check on each
  of the five port gates replaces it.

Before the layout the twelve testbench runs passed on the new RTL, with two
new runs (``lost_switch`` and ``abandoned_switch``, four cases) that fail on
release 2.0's RTL, and three unit tests in CI (``make ahb-status-reset``,
``cdc-word-reset``, ``sram-gates``; FDE Verification Plan, sections 2 and
7).

Run 69 was the development build of the four levels at 0e66c0b and f167f05
(the tree of 0e66c0b with the sign-off configuration's crossing entry) in
``/work/rel10c``, with sign-off of each level without ``--record``. Run 70
is the release run: a fresh clone at 6536f98 whose ``build/`` links to run
69's folder, so every stage whose inputs did not change was taken as built
(synthesis, layout and the narrowed and ECO layouts came out the same
content), then the project's checks and ``signoff run signoff/LEVEL.toml
--record`` on each level, two at a time, and ``--release`` on each.

1 Layout
========

Synthesis gave 76,982 cells (77,389 in release 2.0). The layout stages ran
in about twelve minutes at eight threads, with no change to any script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, run 68
     - Release 2.1, run 70
   * - synthesized cells
     - 77,389
     - 76,982
   * - cell area (um2)
     - 1,056,139
     - 1,051,700
   * - setup at ss, flow's estimate after repair (ns)
     - -
     - +0.605
   * - clock stage leaves on global routes at ss (ns)
     - 2.734 to 3.101
     - 2.733 to 3.112
   * - routed arrival at ss, arrival script (ns)
     - 2.740 to 3.134
     - 2.717 to 3.116
   * - skew at ss, arrival script (ns)
     - 0.394
     - 0.399

The clock stage's latest leaf on global routes is 3.112 ns, the detector's
survivor leaf on the north channel's first corridor buffer as before, and
stays listed against the budget's 3.1 ns. The routed arrival is within 2.6
to 3.2 ns.

2 Sign-off
==========

The table gives sign-off's figures of run 70 by level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
     - ECO revision 1
     - ECO revision 2
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup at ss, tt, ff (ns)
     - +0.709, +3.885, +4.248
     - +0.556, +3.885, +4.248
     - +0.556, +3.876, +4.244
     - +0.556, +3.876, +4.243
   * - hold at ss, tt, ff (ns)
     - +0.363, +0.172, +0.082
     - +0.363, +0.170, +0.081
     - +0.363, +0.170, +0.081
     - +0.363, +0.170, +0.081
   * - shift setup at ss (ns)
     - +7.690
     - +7.690
     - +7.470
     - +7.470
   * - power at tt on the workload (mW)
     - 107.40
     - 107.55
     - 107.58
     - 107.58
   * - clock slew at tt (ps)
     - 142.6
     - 142.6
     - 143.2
     - 143.2
   * - static IR drop, VDD and VSS
     - 0.031%, 0.031%
     - 0.031%, 0.031%
     - 0.031%, 0.031%
     - 0.031%, 0.031%

The base's ``coverage`` passed with 96.3% of lines and 96.1% of branches,
and ``mutants`` with 26 of 30 caught over all modules and 14 of 20 in
control logic, both at their bars. The draw changed with the RTL, and nine
of its ten survivors are those of release 2.0 or earlier. The tenth is the
new busy register with its reset lost, which only the unit test can show
(FDE Verification Plan, section 8). The clock-gating checks
(``runs/gate_checks.py``) give at worst +1.385 ns of setup and +0.467 ns of
hold over 529 gates and clones, in both modes at ss, tt and ff (the narrowed
revision the same, the ECO revisions +1.380 ns and +0.467 ns).

ECO revision 1 adds 129 cells by sign-off's count (its goal is at most
150), removes 10 and reroutes 385 nets (at most 700); its stage changes 195.
On release 2.0's layout it had added 158, because the cone inputs lay
farther from the new registers there. Its frozen exceptions follow this
build's ``changed_cells.txt``. ECO revision 2's metal-only stage, which
could not reach its entry pin on release 2.0's layout, wires four spare
cells of group g14 with 9 nets changed and no cell added, removed, moved
or resized. The mask comparison against ECO revision 1 finds only mcon,
met1, via, met2, via2 and met3 changed.

The narrowed revision moves or adds 12.71% of the cells (15,257 moved, 697
added of 125,561), and its synthesized cells take 43.5% of the reduced free
area, so ``make narrow-check`` fails its 45% to 51% window as in release
2.0 (listed).

``signoff run signoff/LEVEL.toml --release`` then passed on every level,
with 30 checks on the base and 31 on each of the other three.

3 Failures on the way
=====================

The narrowed revision's first sign-off of run 70 was stopped by the
machine's memory limit, with four sign-off runs side by side (its
``python3`` process at 11 GB was killed); it was run again alone beside one
other level. Run 69's sign-off runs without ``--record`` failed only
``record`` (and ECO revision 1 also ``goals``, on the pending row of its
cells added, which nothing failed under any more; the row went).

``make equiv-rtl``, the proof of the RTL against release 1.0's, ended with
no answer on this RTL (exit 2, registers that do not pair: the crossing
words' busy registers and the renamed preamble counters). It is listed,
and the proof stands for release 2.0's RTL.

4 Not checked
=============

The reset-skew case of the crossing words is checked only at the unit's
ports with inputs held stale, not on a layout with its reset tree. The
ready-time figures of Estimator section 4 came from a trace of the RTL
outside the testbench; ``make ready-time`` (FDE Verification Plan, section
7), added after the release on the same RTL, now sweeps them in CI. The hand-off views were written after the sign-off
runs (section 5).

5 Hand-off views
================

``make handoff THREADS=8`` then wrote the views of the four revisions from
run 70's routed layouts, in a checkout of main whose ``build/`` linked to
run 70's folder. Its only stamps that changed were those of the four view
folders, so every layout was taken as signed off, and the views took about
a minute a revision. ``flow/fde/views.tcl`` and the Makefile are as at
6536f98. ``make handoff-check`` read every view of every revision back,
and ``make handoff-check-bad`` failed on the truncated fast model (STA-0164
at line 3,988), the pin table with ``bit_data`` 5 um off and the truncated
GDS, as it must. ``make integration-tables RUN=70`` and ``make spare-table
RUN=70`` wrote the tables of the integration notes, and ``make
image-pipes`` the picture of the east bit pipelines.

The views are written with the constraints' driving cell on every input,
the clock ports included. With ``set_drive 0`` on ``clk`` and ``hclk`` in a
scratch session, the base's ss and ff models came out the same as the
hand-off's, line for line, so the driving cell adds nothing to the clock
arcs here.

The read-back times each revision's netlist with its own SPEF, written with
the flow's extraction rules, and the typical SRAM views, so its figures are
estimates. They sit below sign-off's at ss, which extracts with its own
rules:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at ss, views (ns)
     - Setup at ss, sign-off (ns)
     - Hold at ff, views (ns)
     - Hold at ff, sign-off (ns)
   * - base
     - +0.606
     - +0.709
     - +0.082
     - +0.082
   * - narrowed
     - +0.281
     - +0.556
     - +0.083
     - +0.081
   * - ECO revision 1
     - +0.281
     - +0.556
     - +0.083
     - +0.081
   * - ECO revision 2
     - +0.281
     - +0.556
     - +0.083
     - +0.081

The models' minimum period of ``clk`` at ss is 12.215 ns for the base and
12.540 ns for the other three, against 12.82 ns, both estimates for the same
reason.

The tables showed two things that sign-off does not judge. ``bit_data`` and
``bit_sop`` leave 0.58 to 0.77 ns after ``bit_valid`` at ss (base 4.177,
4.753 and 4.951 ns), against 0.53 ns in release 1.2. Timing ECO revision 2's
views shows why: after the last stages at (1,982, 915) um, the cells that
repair put on each path (four inverters on ``bit_sop``, two inverters and a
buffer on ``bit_data``) stand first at y = 916 to 938 um and last at
y = 1,325 to 1,327 um, and the port buffers back at y = 914 to 917 um, so
each wire runs about 410 um north and back. The chains are in the place stage's database, so the placement repair
put them there. ``bit_sop`` still has +4.955 ns of slack at ss against its
5.1 ns output delay. The layout was not changed for it. Second, the west
and south pins are not where release 1.2's views put them (for example
``smp_valid`` at y = 1,201.2 um against 1,293.7 um), which the integration
notes' pin tables now give.

The spare table first listed ``spare_g09_dff_1`` as used: the place stage's
repair had upsized it to ``sdfrtp_2``, and the generator treated only
``sdfrtp_1`` as a flip-flop whose clock, reset and scan pins are connected
by design. It now treats every ``sdfrtp`` size so, and lists the four spare
gates of group g14 that ECO revision 2 uses.
