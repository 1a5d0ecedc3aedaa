.. ---------------------------------------------------------------------------
.. 12-signoff-full2.rst   Whole sign-offs of the frozen RTL's layouts
.. ---------------------------------------------------------------------------

=========================
12 Sign-off of the Frozen RTL
=========================

Runs 18 and 20 are whole sign-offs (``signoff run signoff/fde.toml -j 8``)
of the routed layouts of runs 18 and 19, built from the frozen RTL with the
``and2_0`` padding and the clock tree of record 11. The DEF and netlist are
the route stage's, and the GDS is written from them by the flow's KLayout
merge. Run 20 was made with ``--record`` and wrote ``runs/signoff.csv``.

Run 18 (``build/signoff/full2``, 61 min) ended in ``SIGNOFF FAIL fde (not
signed off): 24 passed; failed: gatesim, rtl, drc, clocks; open: electrical,
record``. The failures of ``gatesim``, ``rtl`` and ``drc`` were only pending
rows with nothing left under them: every bench run passed on both netlists,
the routed netlist matched the RTL, and the 23 npc.2 markers of run 10 were
gone. ``clocks`` found seven register clock pins at up to 173.7 ps of slew
at tt behind 4x leaves of five pins, so the tree now holds 4x leaves to three
pins and 8x leaves to eight (run 19).

Run 20 (``build/signoff/fde``, 78 min beside two other runs) ended in
``SIGNOFF FAIL fde (not signed off): 27 passed; failed: clocks; open:
electrical``. DRC, LVS, routing, antennas, equivalence, the bench on both
netlists, coverage, mutants, crossings, IR drop and all 48 slack items
passed. The table compares both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - setup slack at ss / tt / ff, func (ns)
     - +1.119 / +2.994 / +3.656
     - +1.062 / +2.930 / +3.616
   * - hold slack at ss / tt / ff, func (ns)
     - +0.404 / +0.188 / +0.088
     - +0.368 / +0.179 / +0.082
   * - clock skew (sign-off, ns)
     - 0.538
     - 0.533
   * - clock slew at tt (ps)
     - 173.7 on 7 pins
     - 163.7 on 2 pins
   * - slew misses at ss (pins)
     - 104
     - 144
   * - DRC markers
     - 0
     - 0
   * - IR drop (%)
     - 0.041
     - 0.041
   * - power at tt (mW)
     - 130.8
     - 131.3

The two pins over the clock slew limit in run 20 sit behind a 4x leaf of
three pins, one of which is the FIFO SRAM's read clock, whose pin load the
pin count does not show. A leaf that drives an SRAM clock pin needs at least
the 8x buffer. The slew misses are on long data nets that detailed routing
made longer than the global routes on which the route stage last repaired.

Run 21 ran a draft of the ECO stage (``make eco``) on run 19's routed
database. In two rounds of repair on its own extraction with the kit's slow
rules, with the touched nets routed again, the slew misses at ss fell from
141 to 17 and the load misses from 5 to 2, with no router or antenna
violation. Two new buffers on rerouted estimator nets took 3.3 and 3.7 ns,
and the router's setup figure at ss fell from -3.46 to -7.69 ns.

The committed stage (``flow/fde/eco.tcl``) resizes first, buffers with a
20% slew margin only in the first round, holds the second round to sizing
and to the layout's starting worst slack, and extracts the fast corner with
the kit's minimum rules. On a copy of run 11's routed layout it took 21 min
34 s on four threads, and sign-off (``--only electrical,slack``) read the
following. It has not been run on run 19.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the ECO stage
   * - slew misses at ss (pins, of them on the clock tree)
     - 156 (17)
     - 45 (17)
   * - worst slew at ss (ns)
     - 2.16
     - 2.80
   * - load misses at ss
     - 11, worst 464 fF
     - 5, worst 535 fF
   * - setup slack at ss (ns)
     - +0.654
     - +1.043
   * - hold slack at ff (ns)
     - +0.090
     - +0.088

The remaining data nets cross the junction of the lower belt with the gap
between the two middle-row SRAMs, where the clock tap stands and global
routing already asks 132% of the tracks. Rerouted there, a net of 183 um
span took 2.3 mm of wire round an SRAM, which no sizing repairs. The GDS is
therefore still written from the route stage. Room for routes at the tap
junction, in the floorplan or by moving the tap, is the fix to try.

The project's own checks on run 19's final DEF pass, except the clock
arrival window: the scan shift of the routed netlist through all eight
chains, the four-state check, the floorplan check (319 items), and the clock
arrival script, which reads 3.119 to 3.644 ns at ss with 0.524 ns of skew
(0.228 ns at ff) against 2.6 to 3.2 ns.
