.. ---------------------------------------------------------------------------
.. 07-route-and-gds.rst   Routing, GDS and the first routed timing
.. ---------------------------------------------------------------------------

=========================
07 Route and GDS
=========================

Run 09 took the tree of run 08 through global routing, antenna repair,
detailed routing on met1 to met4, fill and the GDS merge. The whole route
stage takes about four minutes on eight threads, the GDS half a minute.

The first global route, with the track cuts that served smaller sky130
blocks (0.45 on met1, 0.35 on met2, 0.1 on met3 and met4), overflowed by
9,311 tracks after repair. The overflow lay in the 30 um north channel and
in the channels round the clock tap, where about 100 clock nets leave the
tap. With the tap moved from the middle of the channel between the two FFT
delay SRAMs to the junction of that channel with the lower belt, and with
0.3 on met1 and 0.2 on met2 only, 239 tracks were left, and 0.1 on met1
alone left 8, all on gcells cut by SRAM corners (GRT-9010 reports free
tracks there). The stage now routes globally on the full capacity.

Hold repair on the global routes with a 0.05 ns margin added 3,768 delay
buffers. The router's timing aim already keeps back what switching
neighbours take from hold, so the margin was paid twice (RSZ-9967), and it
is now 0. Without setup repair on the global routes, setup at ss fell from
+0.011 ns on the tree to -1.578 ns after routing, on the estimator's long
store paths and on the reset tree's recovery checks. With it, setup ended
at -0.834 ns. The layout tool's own repair on the extracted routes did not
gain (-0.835 to -0.872 ns after two rounds) and is not used.

The GDS is written by KLayout from the routed DEF, with the kit's cell GDS
and the two SRAM GDS files merged in. The DEF's pin shapes arrive on
datatype 16 only and are copied to datatype 20 on the same layers, so that
the block's wires reach its pins. The DEF holds no metal fill, so no fill
layer needs mapping.

The table gives the figures of the stage summaries of run 09, with
estimated wires after the tree and extracted ones after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After routing
   * - setup WNS / TNS at ss (ns)
     - +0.011 / 0.0
     - -0.834 / -206.7
   * - setup WNS at ff (ns)
     - +3.061
     - +2.803
   * - hold WNS at ss / ff (ns)
     - +0.250 / +0.050
     - +0.324 / +0.041
   * - global-route overflow (tracks)
     -
     - 0
   * - router violations
     -
     - 0
   * - antenna violations
     -
     - 0
   * - signal wire (um)
     -
     - 4,253,825
   * - stage time on eight threads
     - 4 min 8 s
     - 4 min 3 s

The router's figures are pessimistic against sign-off. Its timing aim
reads setup 15% slower than the tables on a design with clock gates
(LPN-0143), and sign-off (run 10) found setup met at every corner on this
same layout. Sign-off also found two faults of this stage. Two hold buffers
of the last repair drive 128 fF at a slew of 2.35 ns at ss, over the
0.75 ns limit, because hold repair ran after the last repair of limits; and
19 AHB ports (``haddr`` and others) meet logic without a buffer, because
the router's port buffering leaves out ports with a delay and a driving
cell. The clock stage now puts a held buffer on every port that lacks one.
A second repair of limits after hold repair was tried on the route stage;
it left a 2x buffer with 4.8 ns of delay on a long net of the estimator
(setup -4.847 ns at ss by the router's reading) and was taken out again,
so the two hold buffers stay open.

OpenROAD's own extraction of the routed DEF, in a session that has both
corners, annotated no net: the clock then read 1.5 to 2.1 ns, which is the
tree without wires. The clock arrival check therefore extracts, writes and
reads back a SPEF, or reads given SPEF files, and fails when a clock driver
is left without parasitics.
