.. ---------------------------------------------------------------------------
.. 06-clock-tree.rst   Clock trunk and branches built by script
.. ---------------------------------------------------------------------------

=========================
06 Clock Tree by Script
=========================

Run 07 repeated the clock stage of run 04 on the scan placement of run 05,
with the tree builder's own tree from the clock port. It was as slow as
before: 5.10 to 5.19 ns of insertion at ss by the builder's report, 19
levels and 1,946 buffers. Setup after the tree and its repair was -2.797 ns
(TNS -550.2 ns), hold +0.110 ns, at ss only.

The level table of that tree, walked from the port, shows where the time
went. Three 16x buffers carry the clock 1,400 um towards the centre. Below
them each level holds one to 81 nets of 300 to 900 um, so the tree splits
in two at every level, and the four clock gates hang at levels 5, 6, 7 and
9, each with a tree of its own that spans the whole core. The free
registers were padded to the depth of the deepest gated branch. Each level
costs 0.27 to 0.35 ns at ss, so the 15,345 sinks on a 2,160 um core cost
nine or ten levels below the centre alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Longest net (um)
     - Cells driven
   * - 0 to 3
     - 1 each
     - 566
     - trunk, 16x buffers
   * - 4 to 14
     - 3 to 81
     - 911
     - 4x to 16x buffers, clock gates at 5, 6, 7 and 9
   * - 15
     - 202
     - 473
     - 890 4x leaf buffers
   * - 16 to 19
     - 1,188 to 2
     - 590
     - 10,853 and 4,481 sinks, the rest padding

Neither cluster settings nor a placed trunk changed the shape. With the
trunk and the gates placed by script and ``-clk_nets`` naming the tap and
the four gated nets (scratch runs, not in the table), the builder still
made nine or ten levels below each net and hung the gates on leaves of the
free tree, which put the gated registers at 8.5 ns.

The clock stage now builds the ``clk`` tree itself and leaves only ``hclk``
to the tree builder:

* A trunk of two 16x buffers runs 1,729 um from the west port down the west
  channel and along the lower belt to the tap, where the belt meets the
  channel between the two FFT delay SRAMs, next to the centre of the macro
  field.
* The four clock gates stand at the tap, with a 4x clock buffer in their
  place for the free registers, so that all five branches start there.
* Each branch has roots at the tap for up to ten sectors, sector buffers at
  the tap that drive the long wires, region buffers for up to twelve leaves
  within 450 um, and leaves for up to 28 clock pins within 120 um. Groups are
  made by halving the loads across their longer side, and a region more
  than 1,000 um from the tap gets a sector of its own.
* Buffers that the clock reaches early are given smaller sizes, level by
  level, until they come within 0.06 ns of the arrival that 80% of their
  level reach.

Run 08 is the clock stage as committed, on the placement that the flow
rebuilt for the netlist of the day (128,484 cells, setup +0.271 ns at ss).
The table compares it with run 07. Arrivals are from the project's clock
arrival script, in OpenROAD on the stage's DEF with wires estimated from
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07, builder's tree
     - Run 08, tree by script
   * - clk insertion at ss (ns)
     - 5.10 to 5.19 (builder's report)
     - 2.422 to 3.549, mean 3.252
   * - clk skew at ss / ff (ns)
     - 0.089 (builder's report)
     - 1.127 / 0.447
   * - cells from the port to a register
     - 19
     - 7
   * - clock buffers
     - 1,946
     - 1,116, ``hclk`` included
   * - setup WNS / TNS at ss after repair (ns)
     - -2.797 / -550.2
     - +0.011 / 0.0
   * - hold WNS at ss / ff (ns)
     - +0.110 / not run
     - +0.250 / +0.050

The tree is four times shallower and setup now meets on the tree, but the
clock arrival check fails on this layout: the latest registers arrive at
3.549 ns, 0.35 ns over the limit, and the skew is 1.127 ns at ss, where
0.6 ns is allowed. On the routed layout of run 09, with the parasitics that
sign-off extracted in run 10, the check reads the figures below and fails
the same way.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ss
     - all
     - 15,345
     - 2.429
     - 3.306
     - 3.732
     - 1.303
   * - ss
     - west port registers
     - 26
     - 3.288
     - 3.456
     - 3.490
     - 0.202
   * - ss
     - east port registers
     - 3
     - 3.292
     - 3.340
     - 3.365
     - 0.072
   * - ff
     - all
     - 15,345
     - 0.878
     - 1.186
     - 1.326
     - 0.448
   * - ff
     - west port registers
     - 26
     - 1.207
     - 1.247
     - 1.258
     - 0.051
   * - ff
     - east port registers
     - 3
     - 1.207
     - 1.207
     - 1.209
     - 0.002

The earliest and the latest register are both on the estimator's branch
(``u_est.w_wr_data[15]`` at 2.429 ns, ``u_est.store[26][6]`` at 3.732 ns),
so the spread lies within a branch, between sectors of different wire
length, and not between the branches. ``make arrival-bad`` was run once on
the tree's DEF with a window of 2.9 to 3.0 ns and failed, as it must; the
plain check failed on the same layout too, so that run shows only that the
narrowed window is refused.

The balancing sizes buffers by the router's own estimate on placed wires.
That estimate put the latest leaf at 3.35 ns, where the routed layout reads
3.73 ns, and it does not see the spread that routing adds, so the sizes
chosen on it leave 1.3 ns of skew. What limits the late end is the path
itself: about 0.95 ns to the tap, 0.34 ns in the clock gate, and four
buffer levels of 0.3 to 0.6 ns each at ss, the sector level driving up to
1.7 mm of wire. A trunk of three stages was 0.25 ns slower than two, and
the clock buffer is 50 ps slower a stage than the plain 16x buffer, which
the tree now uses on its long nets.

The next step is to balance on extracted routes: route, extract, resize the
early sector, region and leaf buffers, and route the touched nets again,
as an ECO round of the route stage. The late end needs the far sectors
split with a repeater, or a second tap in the upper belt, to come under
3.2 ns.

``hclk`` is built by the tree builder: 207 sinks, 18 buffers, 3 levels,
about 1.1 ns at ss.
