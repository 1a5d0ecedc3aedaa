.. ---------------------------------------------------------------------------
.. 17-clock-rebuild.rst   Core clock tree rebuilt from the floorplan
.. ---------------------------------------------------------------------------

=============================================
17 Core Clock Tree Rebuilt from the Floorplan
=============================================

Run 35's tree, a trunk down the west channel to one tap in the lower belt
with the four clock gates and a sector wire to every region, reached 3.113
to 3.610 ns at ss against the window of 2.6 to 3.2 ns. Its gates added about
0.5 ns to every path, and its sector wires to the north channel ran round the
north-row SRAMs. Runs 39 to 54 rebuilt the tree from the floorplan as the
specification's clock section describes, with the clock pin moved to the
lower belt's height. Every run below went from the same netlist through the
clock stage, and each was judged on global routes by the clock stage's own
reading (the mean of early and late arrival at ss over each leaf's first four
pins). Runs 43 and 52 were routed and read by the arrival script.

Structures tried
================

The table lists each tree, its leaves' arrival on global routes before and
after balance, and what limited it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 14 14 30

   * - Run
     - Tree
     - Before balance (ns)
     - After balance (ns)
     - Limit
   * - 39
     - One spine, junctions on four corridors, gate clones as heads, corridor
       buffers at the junctions driving heads up to 2,287 um away
     - heads 1.71 to 2.63
     - stopped
     - Corridor wires to the lakes from the lower belt; the padding of
       corridor buffers chased its own latest and ran to 4.8 ns
   * - 40
     - One spine, root halfway up the middle row, side stations every
       700 um along each corridor fed by relays, two-stage trunk
     - 2.22 to 3.51
     - 3.05 to 3.51
     - The side relay is one more level on every far corridor
   * - 41
     - Two spines, gated leaves (2,133 gate clones of up to ten pins within
       50 um)
     - 2.62 to 3.45
     - 3.07 to 3.45
     - 36 relays on the trunk; its load and slew slow every path
   * - 42
     - Two spines, gate clones as heads over three leaves, two-stage trunk
     - 2.27 to 3.35
     - 2.91 to 3.35
     - The padding of corridor buffers went by their heads, not by their
       latest leaf, and delayed gated branches
   * - 43
     - As 42 with a one-stage trunk and padding by each corridor's latest
       leaf
     - 2.16 to 3.07
     - 2.67 to 3.07
     - Routed: 2.700 to 3.170 ns, skew 0.470 ns (arrival script, pass)
   * - 44
     - As 43 with smaller leaves, heads and corridor groups
     - 2.33 to 3.21
     - 2.85 to 3.21
     - More relays on the trunk
   * - 45
     - Gated leaves under shared 16x heads
     - 2.18 to 3.09
     - 2.75 to 3.09
     - No faster than 43, with 2,133 clones
   * - 46
     - As 43, with the x 600 stations fed from the trunk where it crosses
       that spine, and no padding past the latest leaf
     - 2.03 to 3.08
     - 2.66 to 3.08
     - Same worst path (the north-east relay)
   * - 47
     - As 46 with lake stations, on the placement of the new timer aim
       (record 16)
     - 2.08 to 3.11
     - 2.67 to 3.11
     - The single trunk carried eleven relays at 0.742 ns of slew at ss
   * - 48
     - As 47 without lake stations
     - 2.01 to 3.22
     - 2.78 to 3.18
     - Longer corridor wires into the lakes
   * - 49
     - As 47 with heads within 80 um
     - 2.13 to 3.01
     - 2.63 to 3.01
     - Gate load down from 62 to about 40 fF
   * - 50
     - As 49 with heads within 60 um
     - 2.10 to 3.17
     - 2.77 to 3.17
     - More heads and corridor buffers
   * - 51
     - As 49 with three trunk wires from the port, up to five relays each
     - 2.13 to 2.94
     - 2.57 to 2.96
     - Some leaves left under the floor
   * - 52
     - As 51 with a second delay cell for leaves under the floor
     - 2.13 to 2.94
     - 2.73 to 2.96
     - Routed: 2.763 to 3.062 ns, skew 0.300 ns at ss, 0.161 ns at ff
       (arrival script, pass)

Three different structures missed the window: the tap tree of runs 11 to
35, the one-spine tree with side stations (run 40) and the gated leaves
(runs 41 and 45). The fourth, two spines with gate clones as heads, met it
from run 43 on.

Worst path
==========

On run 43's tree the latest leaf sat behind the single trunk (0.425 pF,
0.583 ns), the relay to the north-east station (0.344 pF, 0.825 ns, input
slew 0.649 ns), a corridor buffer (0.246 pF, 0.671 ns), a gate clone
(0.052 pF, 0.575 ns) and a leaf (0.120 pF, 0.404 ns). The wire from the port
to that station is its Manhattan distance, 2.7 mm, so the delay lies in the
loads and slews of the levels, not in detours. Three trunk wires (run 51)
took the trunk from 0.487 to at most 0.377 pF, and heads within 80 um (run
49) the gate load from 0.062 to about 0.04 pF. Run 54's budget is in the
specification's clock section.

Netlist of the chip-select change
=================================

Run 53 took the netlist of record 15 (SRAM chip selects held in shift) and
the timer aim of record 16 through the ECO stage. The clock stage read 2.728
to 3.076 ns. Sign-off's slack check passed (48 items), and its electrical
check found one pin over the limit, ``u_det._18242_/B2`` at 1.523 ns of slew
at ss. Its net, five pins within 80 um of each other in the west channel
beside the inverse transform's delay-128 SRAM, was routed round that SRAM
through the south channel and the x 600 gap, because the channel's vertical
tracks were closed there (the router reported signal layers closed in
places). The route stage read setup at ss at -2.233 ns, and the ECO stage
brought it to +0.235 ns but left that pin.

The west channel is as narrow as a gap (46.6 um) and faces the write-port
pins of the first SRAM of each row. Run 54 caps its density at 50%, as in
the gaps. Its route stage read setup at ss at +0.643 ns and the ECO stage
+0.033 ns, with no pin over a limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 53
     - Run 54
   * - placement setup at ss, stage timer (ns)
     - +0.164
     - +0.364
   * - clock stage, leaves on global routes (ns)
     - 2.728 to 3.076
     - 2.721 to 2.977
   * - route stage setup at ss, extracted (ns)
     - -2.233
     - +0.643
   * - ECO stage setup at ss (ns)
     - +0.235
     - +0.033
   * - ECO stage cells added
     - 929
     - 190
   * - pins over a limit after ECO (stage timer)
     - 1
     - 0

Not checked here: hold at ff on the routed layout of runs 43 and 52 beyond
the ECO stage's own reading, and the narrowed revision, which follow from
the whole sign-off of the final run.
