.. ---------------------------------------------------------------------------
.. 13-antennas-and-leaves.rst   Antenna repair, SRAM leaves and sector wires
.. ---------------------------------------------------------------------------

=============================================
13 Antenna Repair, SRAM Leaves and Sector Wires
=============================================

Run 20 left two open classes on run 19's layout: 144 pins over the slew
limit of 0.75 ns at ss on 40 nets, and two register clock pins at 163.7 ps
of slew at tt. Runs 23 to 26 followed both from the same placement (run
12's, unchanged) through the clock and route stages.

Slew of data nets
=================

The 40 nets were read in run 19's routed DEF against sign-off's extracted
slow corner. Most of them carried a load gate (``antload*``, ``buf_1`` or
``inv_1``) that the router's own antenna cure had hung on the net in place
of diodes, placed where rows had room and up to 630 um away from the net's
other pins. The table gives the worst four.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Span without the load gate (um)
     - Span with it (um)
     - Slew at ss (ns)
   * - ``net94353``
     - ``buf_6``
     - 558
     - 1,194
     - 2.116
   * - ``net28974``
     - ``buf_6``
     - 469
     - 1,035
     - 1.379
   * - ``net94364``
     - ``buf_6``
     - 506
     - 1,007
     - 1.249
   * - ``net26594``
     - ``inv_4``
     - 374
     - 843
     - 1.631

``net94353`` was routed over 2,466 um, 1,004 um of it on met1. The route
stage now mends antennas with diodes alone on global routes, holds the
router's cure to metal bridges (a hook in ``tools/``), and adds diodes for
what is left in up to three rounds. Run 24 placed 755 diodes and 547
bridges and ended with no antenna fault and no load gate. Repair on global
routes also keeps a fifth of the slew and load limits in hand. The narrowed
revision's stage takes the same diode-only repair.

Clock slew at the SRAM leaves
=============================

The two clock pins at 163.7 ps sat behind a 4x leaf with three pins, one
of them an SRAM clock pin. A leaf that drives an SRAM now keeps the 8x
buffer at least. Run 24 passed every clock slew item (worst 128.3 ps at
tt).

Sector wires
============

Sign-off also found the slew of four clock region buffers' inputs over the
limit, at the end of sector wires of 1.4 to 2.3 mm from the tap (0.77 to
0.91 ns at ss in run 24). Three fixes were tried, and the first two were
taken out again.

* Run 23 put a relay buffer halfway along every sector wire longer than
  1,200 um (35 wires). The latest leaf on global routes moved from 3.459 to
  3.750 ns, so the run was stopped before detailed routing.
* Run 25 gave the 34 sector wires longer than 1,300 um twice the width at
  the normal spacing. The routed arrival read 3.203 to 3.735 ns against 3.119
  to 3.661 ns without it, and slew misses rose to 123 pins.
* Run 31 drew every region further than 1,400 um from the tap towards it
  along its row, so that the sector wire is shorter and the region net
  longer, with no buffer added. With the ECO stage, sign-off found two
  pins over the limit at ss, a region input at 0.770 ns and a data pin at
  0.753 ns, and the arrival read 3.114 to 3.614 ns with 0.500 ns of skew.

Runs 32 to 34 varied the distance to which regions are drawn, with the ECO
stage keeping 15% of the limits in hand. The table gives sign-off's slew
misses at ss and the arrival script's figures at ss. Run 33 is the flow as
committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions drawn to (um)
     - Slew misses at ss
     - Arrival (ns)
     - Skew (ns)
   * - 32
     - 1,200
     - not read
     - 3.178 to 3.821
     - 0.643
   * - 34
     - 1,300
     - 3 clock region inputs, up to 0.779 ns
     - 3.279 to 3.890
     - 0.611
   * - 33
     - 1,400
     - 1 clock region input, 0.771 ns
     - 3.113 to 3.610
     - 0.498

The region input left in run 33 (``clk_est_region_30``) lies 1,289 um from
the tap, under the 1,400 um at which regions are drawn in, but its sector
wire was routed over 2,312 um round the north-row SRAMs.

Two runs tried inverters in the tree, since ``inv_16`` drives 0.75 pF at
ss in 0.67 ns with 0.75 ns of slew where ``buf_16`` takes 0.88 ns and 0.86
ns. Run 30 used them at all four levels below the clock gates. Their larger
input load slowed the gates and the roots, and the latest leaf on global
routes read 3.490 ns against 3.459 ns with buffers, so the run was stopped
before detailed routing. Run 36 made only the far sectors and their
regions an inverter pair, on top of run 33. On global routes the latest
leaf came 0.19 ns earlier, but the routed layout read 2.934 to 3.657 ns
with 0.723 ns of skew, over the limit, and it was not kept.

Results
=======

The table compares run 20 with runs 24 and 25 (``signoff run --only
slack,electrical,clocks``), with arrivals from the project's clock arrival
script on the routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (run 19's layout)
     - Run 24
     - Run 25 (wide sector wires)
   * - setup slack at ss / tt / ff, func (ns)
     - +1.062 / +2.930 / +3.616
     - +1.396 / +2.976 / +3.607
     - +0.957 at ss
   * - hold slack at ss / tt / ff (ns)
     - +0.368 / +0.179 / +0.082
     - +0.387 / +0.191 / +0.093
     - +0.063 at ff
   * - slew misses at ss / tt / ff (pins)
     - 144 / 76 / 28
     - 71 / 29 / 18
     - 123 / 60 / 34
   * - load misses at ss (pins)
     - 5
     - 4
     - 6
   * - clock slew items at tt
     - 2 pins at 163.7 ps
     - pass, 128.3 ps
     - pass
   * - clk arrival at ss, min to max (ns)
     - 3.119 to 3.644
     - 3.119 to 3.661
     - 3.203 to 3.735
   * - clk skew at ss / ff (ns)
     - 0.524 / 0.228
     - 0.542 / 0.238
     - 0.532 / 0.229

The 71 slew misses left in run 24 lie on nets into the write pins of the
two forward-transform SRAMs (``addr0`` of ``u_fft.u_stage2`` at up to 3.93
ns, ``din0`` of ``u_fft.u_stage1`` at up to 2.59 ns) and on estimator nets
that cross the lower belt beside the clock tap, besides the four clock
region inputs. Global routing puts the densest gcells, at up to 161% of
what detailed routing can fill, at (1269.6, 717.6) um, the lower left
corner of ``u_fft.u_stage2``'s SRAM. The tap and its hundred sector
buffers stand 70 um from that corner, where the write-port pins of that
SRAM and the write data of the one west of it come together.

Repair on the routed layout
===========================

The router's own repair on extracted routes was tried on run 24's layout
through a copy of the route stage's session. Its timer, which under the
sign-off aim's share of 1.15 on data paths read setup at ss 3.6 ns below
sign-off on this layout, took back every round: the rounds brought the pins
over a limit from 91 to 16 and cost 0.7 ns of setup by that timer. At a
share of 1.0 it read setup at -0.09 ns and still took back rounds that
brought 93 pins to 13. At 0.9 (run 28) it read +0.71 ns, kept three rounds
and left 4 pins over a limit, in 3 minutes on three threads.

The ECO stage now runs that repair through a hook, adds diodes where
rerouted nets break an antenna rule, and feeds the GDS, the narrowed
revision and the hand-off views. On run 24's layout (run 29, 2.4 minutes,
211 cells added) sign-off read the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (route stage)
     - Run 29 (ECO stage)
   * - setup slack at ss / tt / ff, func (ns)
     - +1.396 / +2.976 / +3.607
     - +0.708 / +2.924 / +3.611
   * - hold slack at ss / tt / ff (ns)
     - +0.387 / +0.191 / +0.093
     - +0.386 / +0.191 / +0.093
   * - slew misses at ss / tt / ff (pins)
     - 71 / 29 / 18
     - 6 / 0 / 0
   * - load misses at ss (pins)
     - 4
     - 0

The six pins left at ss are the clock region inputs and sector outputs on
the long sector wires above (up to 0.91 ns), which the repair leaves alone
with the rest of the clock network. Antenna, equivalence, placement and
the slack and clock checks also passed on run 29's layout. Its DRC, LVS
and the bench on its netlist have not been run.

Run 26 built the narrowed revision from run 24's layout with the new
diode-only repair (1.5 minutes). It moved or added 13.57% of the standard
cells and routed with no router violation and no antenna fault, but the
project's check of the narrowed layout failed on one of its 165 items: the
placed cells take 62.6% of the reduced free area against the 62% that the
flow holds placement to. The route stage's repair margin added the
difference. The miss stands in ``signoff/pending``.

Not run on runs 23 to 26, 28 and 29: DRC, LVS, the bench on the netlists
and the other whole sign-off checks. Run 27 is the whole sign-off of run
24's flow from a clean checkout, without the ECO stage
(``14-signoff-release.rst``).
