.. ---------------------------------------------------------------------------
.. 23-release-2-0.rst   Runs 66 to 68: clock gating and release 2.0
.. ---------------------------------------------------------------------------

============================================
23 Runs 66 to 68: Clock Gating, Release 2.0
============================================

Release 2.0 recovers power by clock gating at the same function, SRAMs,
outline and targets (FDE Frequency-Domain Equalizer and Detector, sections
2.5 and 7.4). The breakdown of run 65 (record 22) gave the means 15.0 to
18.7 mW against the 13.5 mW needed to reach 117 mW. The RTL gained 47 gates
(51 with the four unit gates of release 1.0): port gates and pin-register
gates in the three free SRAM wrappers, gates for the block former's and
FIFO's once-a-block registers, ten step gates in the detector and fourteen
gates inside the estimator. The locked testbench passed its twelve runs
bit-exact on each step, and ``make equiv-rtl`` proves the RTL against
release 1.0's register by register with the gated macro clock pins and 76
listed registers left out (FDE Verification Plan, section 8).

Run 66 was the development build of the four levels in a clone at 94a152f
to 8bfd6d5, with partial sign-off runs. Run 67 was the first ``make
signoff`` from a clean checkout, at 8bfd6d5, and stopped after the base.
Run 68 is the release run: ``make signoff THREADS=8`` in a fresh clone at
commit 517a948 with an empty ``build/`` (a link to an empty folder under
``/var/cache``), on 15 cores and 47 GB, then ``signoff run
signoff/LEVEL.toml --release -j 6`` on each level in the same folder, each
beside the next level's sign-off in ``make signoff``.

1 Run 66: the first layouts with gates
======================================

The clock stage built one branch for each of the 51 gates. On global
routes its leaves lay between 2.109 and 3.026 ns at ss before balancing
and between 2.732 and 3.026 ns after it, the latest the detector's
survivor leaves fed from the north channel's first corridor buffer. With
the port gates alone, a trial with smaller corridor groups (ten heads in
place of sixteen) made the latest leaf later (3.097 ns against 3.020),
because the extra corridor buffers share one relay on the same 1,203 um
wire, and it was not kept.

The base's sign-off passed every check but ``record`` and ``goals``: the
power row of the pending list failed because nothing failed under it any
more (108.74 mW against at most 117), and the row went. Setup was +0.840
ns at ss, hold +0.081 ns at ff, clock slew 141.6 ps at tt.

ECO revision 2's stage failed on two pins at the slew limit, both in ECO
revision 1's wiring: ``eco1_tap_41``, a 2x tap buffer, drove a 560 um path
with one repeater at 0.75 ns at ss. The taps became 4x buffers, after
which both ECO stages ended with no limit violator. ECO revision 1's frozen
exceptions were renamed from this build's ``changed_cells.txt`` (eight
repair buffers and three AHB gates, besides the three new registers); the
narrowed layout and ECO revision 1's changes came out the same at 6 and 8
threads.

ECO revision 1's sign-off then failed its own goal of at most 700 nets
rerouted, with 1,034. Its stage routes 188 changed nets (205 in release
1.2), and the router takes up the rest. Of the 922 existing nets whose
wiring changed, about 400 had wires over the sites where the new cells
stand. A run with the earlier 2x taps rerouted 1,041, so the taps are not
the cause. The row stands in the pending list with this figure. ECO
revision 2's sign-off passed every check but ``record``.

2 Run 67: test_mode's net
=========================

The base's sign-off failed ``electrical`` at ss in both modes:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 4 pins over; worst u_ahb._0627_/S 0.8431 ns (at most 0.75), u_ahb._0626_/S 0.8423 ns (at most 0.75)

The pins are the select inputs of the reset bypass muxes, on the 800 um net
from ``test_mode``'s port buffer. The functional constraints hold
``test_mode`` by case analysis, which hides the net from the limit repair,
and this placement put the muxes farther from the port than run 66's. The
clock and route stages now repair with the case analysis lifted and the
muxes' test inputs disabled, as ECO revision 1's stage already did, and the
run was stopped.

3 Run 68: verdicts
==================

Run 68 started at 02:45. ``make signoff`` at 517a948 built the base to
GDS, ran the project's checks (``xprop``, ``check``, ``scan-final``, the
arrival script) and the base's sign-off, then built, checked and signed off
the narrowed revision. ECO revision 1's frozen exceptions of run 66 did not
match this build, whose base carries the solve gate and test_mode changes,
so they were renamed from its stage's ``changed_cells.txt`` (ca8d2c0) and
copied into the run's folder before ECO revision 1's sign-off began. That
sign-off then failed ``equiv`` (273 registers) and ``gatesim`` (every run
that uses the predictor): the stage's scan stitch, walking back from the
next flop of the chain, had reached a repair buffer on ``copy_q[2]``'s
output that also fed that register's hold term, and moved the buffer's
input to the new ``copy_q[3]``. The stitch now stops at a net with other
loads (20f90ad). ``make signoff`` was stopped there, and ECO revision 1 was
built again in the same folder with that script, followed by its arrival
script and its sign-off with ``--record``, as ``make signoff`` runs them.
The base and narrowed stages of 517a948 and 20f90ad have the same inputs.

ECO revision 2's metal-only stage then stopped three times. First the
fabric's flag of the core reached ``core_up_q``'s D pin through a repair
buffer, which the patch now follows (3e991d9). Then ``ctrl_sent_q``'s net
had no met1 to met3 segment of 5 um to branch from (longest 4.76 um), and
the least length became 4 um (b362462). Last, the routing trial found no
access point for the entry pin of the new term (``remap25003/A1``, the
o21a_1 gate where ``ctrl_sent_q`` enters the cone of ``hrdata_q[6]``),
with the tie net held and with it free. A trial that left the nearest
group out met the same pin with group g26, and the next group lay beyond
the 100 um reach; that trial's retry is not in the scripts. No further attempt was made in this release, so ECO revision
2 is not built or signed off on the 2.0 layout (listed as open).

The verdicts of run 68 are these.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - Sign-off with ``--record``
     - ``--release``
   * - ``fde``
     - SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and
       record not applicable
     - SIGNOFF PASS, 30 checks
   * - ``fde_narrow``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - ``fde_narrow_eco1``
     - SIGNOFF FAIL: 29 checks passed, ``goals`` failed. ``cells_added``
       158 against at most 150, and the pending row of run 66's nets
       rerouted had nothing under it (623 nets, within 700). With the
       pending list holding ``cells_added`` in place of that row, the same
       layout's sign-off ran again: SIGNOFF OPEN, 30 checks passed, only
       ``goals`` open.
     - not run, since an open item fails it
   * - ``fde_narrow_eco2``
     - not built: the metal-only stage stopped (above)
     - not run

ECO revision 1's frozen figures were 158 cells added (at most 150), 12
removed (at most 14), 0 moved, 0 resized and 623 nets rerouted (at most
700). Its stage puts 54 repeaters on the new wires, against 23 in run 66,
because the AHB registers' cone inputs lie 190 to 820 um from the new
registers on this layout. ``make narrow-check`` passed 164 of its 165
checks: 12.71% of the cells moved or added, the SRAMs, clock pin and west
and south pins unmoved, and the east pins' order and spacing kept; it
failed on the synthesized cells' 43.7% of the reduced free area (window 45%
to 51%, listed). The base holds 89 spare groups (1,157 cells, 92.0% of the
flip-flops within 100 um of one). Coverage was 96.2% of lines and branches
and mutants 26 of 30 and 15 of 20 on every level; the survivors are listed
in the verification plan (section 8). ``xprop``, ``check`` and
``scan-final`` (15,714 flip-flops in 8 chains) passed, and the log shows one
synthesis, after the SRAM views.

4 Power
=======

Power fell by 23.5 mW on the base, every level within the goal of 117 mW.

The table gives sign-off's power at tt on the workload by class for each level, release 1.2 (run 65) against release 2.0 (run 68), in mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Base 1.2 / 2.0
     - Narrowed 1.2 / 2.0
     - ECO revision 1 1.2 / 2.0
   * - Total
     - 130.47 / 106.93
     - 130.63 / 107.07
     - 130.67 / 107.11
   * - SRAMs (32 mW fixed)
     - 51.94 / 43.21
     - 51.94 / 43.21
     - 51.94 / 43.21
   * - Clock network
     - 23.53 / 19.92
     - 23.52 / 19.91
     - 23.53 / 19.93
   * - Registers
     - 33.77 / 25.84
     - 33.80 / 25.87
     - 33.81 / 25.88
   * - Logic
     - 21.23 / 17.95
     - 21.37 / 18.07
     - 21.39 / 18.09

By means, from the unit and SRAM tables of the generated breakdowns of
runs 65 and 68 (SRAM fixed power left out), the savings came out as follows
against the estimate of record 22.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Means
     - Estimate (mW)
     - Run 68 (mW)
   * - SRAM port gates (block former's and FIFO's SRAM Liberty power)
     - 7.69 to 8.70
     - 8.73 (11.66 to 2.93)
   * - Detector step gates (``u_det``, registers, logic and tree)
     - 3.91 to 4.35
     - 5.85 (10.37 to 4.52)
   * - Estimator gates (``u_est``)
     - 1.69 to 2.72
     - 6.94 (18.72 to 11.78)
   * - Block former and FIFO register groups and pin registers
     - 1.72 to 2.96
     - 2.82 (7.64 to 4.82)

The detector and estimator saved more than estimated, because their logic
also stopped toggling: the enable multiplexers are gone, and the transform's
outputs hold outside its passes (estimator logic 6.22 to 3.68 mW). The
clock network fell less than the registers (23.53 to 19.92 mW), since the
free leaves that remain serve fewer sinks each and every gate clone takes
its clock every cycle.

5 Timing and clock
==================

Setup and hold by mode and corner on the base, release 1.2 against 2.0:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - run 65 base ss
     - run 65 base tt
     - run 65 base ff
     - run 68 base ss
     - run 68 base tt
     - run 68 base ff
   * - func
     - setup (ns)
     - +0.758
     - +2.636
     - +3.423
     - +0.909
     - +3.294
     - +3.861
   * - shift
     - setup (ns)
     - +7.402
     - +8.773
     - +9.291
     - +7.668
     - +8.912
     - +9.385
   * - func
     - hold (ns)
     - +0.363
     - +0.171
     - +0.075
     - +0.285
     - +0.126
     - +0.073
   * - shift
     - hold (ns)
     - +0.363
     - +0.171
     - +0.075
     - +0.285
     - +0.126
     - +0.073

and on the narrowed revision and ECO revision 1 of run 68:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - run 68 narrowed ss
     - run 68 narrowed tt
     - run 68 narrowed ff
     - run 68 ECO 1 ss
     - run 68 ECO 1 tt
     - run 68 ECO 1 ff
   * - func
     - setup (ns)
     - +0.813
     - +3.294
     - +3.861
     - +0.813
     - +3.271
     - +3.848
   * - shift
     - setup (ns)
     - +7.668
     - +8.912
     - +9.385
     - +7.666
     - +8.911
     - +9.384
   * - func
     - hold (ns)
     - +0.285
     - +0.126
     - +0.073
     - +0.299
     - +0.134
     - +0.077
   * - shift
     - hold (ns)
     - +0.285
     - +0.126
     - +0.073
     - +0.299
     - +0.134
     - +0.077

Clock-gating setup and hold at the enable pins of every gate and clone, from
sign-off's endpoint slacks (``runs/gate_checks.py``), number of checks in
parentheses:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - base setup
     - base hold
     - narrowed setup
     - narrowed hold
     - ECO 1 setup
     - ECO 1 hold
   * - func
     - ss
     - +1.297 ns (490)
     - +1.251 ns (490)
     - +1.293 ns (490)
     - +1.251 ns (490)
     - +1.272 ns (490)
     - +1.251 ns (490)
   * - func
     - tt
     - +6.662 ns (490)
     - +0.620 ns (490)
     - +6.661 ns (490)
     - +0.620 ns (490)
     - +6.648 ns (490)
     - +0.620 ns (490)
   * - func
     - ff
     - +8.764 ns (490)
     - +0.382 ns (490)
     - +8.762 ns (490)
     - +0.382 ns (490)
     - +8.753 ns (490)
     - +0.382 ns (490)
   * - shift
     - ss
     - +38.477 ns (490)
     - +1.251 ns (490)
     - +38.473 ns (490)
     - +1.251 ns (490)
     - +38.452 ns (490)
     - +1.251 ns (490)
   * - shift
     - tt
     - +43.842 ns (490)
     - +0.620 ns (490)
     - +43.841 ns (490)
     - +0.620 ns (490)
     - +43.828 ns (490)
     - +0.620 ns (490)
   * - shift
     - ff
     - +45.948 ns (490)
     - +0.382 ns (490)
     - +45.947 ns (490)
     - +0.382 ns (490)
     - +45.938 ns (490)
     - +0.382 ns (490)

Clock arrival at ss by the arrival script on the routed layouts:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Base
     - Narrowed
     - ECO revision 1
   * - arrival at ss, run 68
     - 2.740 to 3.134 ns
     - 2.740 to 3.134 ns
     - 2.741 to 3.138 ns
   * - skew (arrival script / sign-off)
     - 0.394 / 0.387 ns
     - 0.394 / 0.387 ns
     - 0.397 / 0.390 ns
   * - clock slew at the registers, tt
     - 144.0 ps
     - 144.4 ps
     - 144.4 ps
   * - run 65, arrival and slew
     - 2.756 to 3.087 ns, 129.7 ps
     - 2.756 to 3.091 ns, 123.5 ps
     - 2.756 to 3.098 ns, 123.5 ps

The latest sink of every level is a spare flip-flop (``spare_g13_dff_0``).
On global routes the clock stage put the latest leaf at 3.101 ns, the
estimator's fifth tap-store group on the north channel's first corridor
buffer, 1 ps over the budget's 3.1 ns (listed).

6 What was not checked
======================

ECO revision 2 was not built on the 2.0 layout, and neither its sign-off
nor ``--release`` ran; ``runs/signoff.csv`` keeps run 65's rows for it. ECO
revision 1's sign-off was not run again after the pending list changed,
and its ``--release`` was not run. The hand-off views of the base and the
narrowed revision were written in run 68's folder, but the integration
tables were not regenerated, so ``doc/integration.rst`` gives release
1.2's figures. The trial of smaller corridor groups and the 2x-tap trial of
ECO revision 1 were development runs, not repeated on the release layout.
Run 68 is not one uninterrupted ``make signoff``: the base and narrowed
revision ran in it at 517a948 (61 minutes from an empty folder, beside CI),
and ECO revision 1 was built and signed off again at 20f90ad's scripts in
the same folder (about 30 minutes).
