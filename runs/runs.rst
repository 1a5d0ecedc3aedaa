.. ---------------------------------------------------------------------------
.. runs.rst   Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

==========
FDE Runs
==========

Every run that decided something is listed below, failed ones too, with its
record. Figures come from the flow's own reports at the slow corner unless the
record says otherwise. Placement figures are estimates without a clock tree.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 8 8 8 8 6 10 24

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Record
   * - 01
     - 58bbdbb
     - synthesis
     - 0.04
     -
     -
     -
     -
     - 79,728
     - First synthesis (``01-first-synthesis.rst``)
   * - 02
     - ac3ebbe
     - floorplan
     -
     -
     -
     -
     -
     - 80,118
     - Trial core too small (``02-core-outline.rst``)
   * - 03
     - 403f7ca
     - placement
     - -0.106
     - -0.934
     -
     - 0
     -
     - about 105,000
     - Placed without scan (``02-core-outline.rst``)
   * - 04
     - aea5ffd
     - clock tree
     - -1.30
     - -32.9
     - 0.12
     -
     -
     -
     - Tree of 4.8 to 4.9 ns (``03-first-clock-tree.rst``)
   * - 05
     - 58bbdbb
     - placement
     - 0.309
     - 0.000
     -
     - 0
     -
     - 129,417
     - Scan inserted (``04-scan-placement.rst``)
   * - 06
     - 258c3c5
     - placement
     - 0.273
     - 0.000
     -
     - 0
     -
     - 135,327
     - Two predictor taps (``05-two-taps.rst``)
   * - 07
     - 0e7ecaa
     - clock tree
     - -2.797
     - -550.2
     - 0.110
     -
     -
     -
     - Builder's tree after scan, 5.1 to 5.2 ns (``06-clock-tree.rst``)
   * - 08
     - e0ba1d4
     - clock tree
     - 0.011
     - 0.000
     - 0.250
     -
     -
     - 128,484 placed
     - Tree by script (``06-clock-tree.rst``)
   * - 09
     - 4a44611
     - routed, GDS
     - -0.834
     - -206.7
     - 0.324
     - 0
     - 0
     -
     - Route and GDS (``07-route-and-gds.rst``)
   * - 10
     - 4a44611
     - sign-off
     - 1.148
     -
     - -0.249
     - 0
     - 23
     - 1.10 mm2 of cells
     - First full sign-off, run 09's layout (``08-signoff-full1.rst``)
   * - 11
     - 1f37cb9
     - routed, timing sign-off only
     - 0.654
     -
     - 0.090
     - 0
     -
     -
     - Leaf and port fixes; slew fails on 156 pins (``08-signoff-full1.rst``)
   * - 12
     - 296f5d0
     - routed
     - -1.142
     -
     - 0.268
     - 0
     -
     - 80,683 synthesized
     - Frozen RTL; trunk fix, balance on global routes (``09-rtl-freeze.rst``, ``11-clock-balance.rst``)
   * - 13
     - 1a788c4
     - narrowed, partial sign-off
     - 0.660
     -
     - 0.084
     - 0
     -
     - 12.4% moved
     - Narrowed revision from run 11 (``10-narrowed-revision.rst``)
   * - 14
     - 296f5d0
     - routed
     - -5.724
     - -875.1
     - -0.111
     - 0
     -
     -
     - Wide clock wires, sectors on the gates (``11-clock-balance.rst``)
   * - 15
     - d55cd25
     - routed
     - -10.711
     - -1,351.3
     - -0.047
     - 0
     -
     -
     - As 14 with calibrated estimates (``11-clock-balance.rst``)
   * - 16
     - d55cd25
     - routed
     - -3.746
     - -776.0
     - 0.038
     - 0
     -
     -
     - Leaf balance within 0.45 ns (``11-clock-balance.rst``)
   * - 17
     - b00656a
     - routed
     - -2.580
     - -403.6
     - 0.007
     - 0
     -
     -
     - Leaf balance within 0.35 ns (``11-clock-balance.rst``)
   * - 18
     - 380e9fc
     - sign-off
     - 1.119
     -
     - 0.088
     - 0
     - 0
     - 1.11 mm2 of cells
     - Second full sign-off, route stage's layout (``12-signoff-full2.rst``)
   * - 19
     - c108454
     - routed
     - -4.386
     - -576.2
     - 0.044
     - 0
     -
     -
     - Clock leaves held to their slew at tt (``12-signoff-full2.rst``)
   * - 20
     - c108454
     - sign-off
     - 1.062
     -
     - 0.082
     - 0
     - 0
     - 1.12 mm2 of cells
     - Whole sign-off of run 19 with ``--record`` (``12-signoff-full2.rst``)
   * - 21
     - c108454
     - ECO on run 19
     - -7.688
     - -665.2
     - 0.055
     - 0
     -
     -
     - Slew misses 141 to 17, two paths lengthened (``12-signoff-full2.rst``)
   * - 22
     - 8d2f580
     - narrowed from run 19
     - -2.153
     - -538.2
     - 0.026
     - 34
     -
     - 13.2% moved
     - Narrowed revision on the final base (``10-narrowed-revision.rst``)
   * - 23
     - 9511e06 + relays
     - clock tree
     - -1.357
     - -307.7
     - 0.050
     -
     -
     - 1,941 clock cells
     - Relay buffers on long sector wires, latest leaf 3.750 ns, stopped (``13-antennas-and-leaves.rst``)
   * - 24
     - 98d771b
     - route, partial sign-off
     - 1.396
     - 0
     - 0.093
     - 0
     - not run
     -
     - Diode-only antenna repair, 8x SRAM leaves; slew misses 144 to 71 by sign-off (``13-antennas-and-leaves.rst``)
   * - 25
     - 98d771b + wide wires
     - route, partial sign-off
     - 0.957
     - 0
     - 0.063
     - 0
     - not run
     -
     - Double-width sector wires, arrival 3.735 ns, 123 slew misses (``13-antennas-and-leaves.rst``)
   * - 26
     - 98d771b
     - narrowed from run 24
     - -1.773
     - -306.7
     - 0.032
     - 41
     - not run
     - 13.57% moved
     - Narrowed revision, placed cells 62.6% of the reduced free area against the check's 62% (``13-antennas-and-leaves.rst``)
   * - 27
     - 22302e5
     - make signoff from a clean checkout
     - 1.396
     - 0
     - 0.093
     - 0
     - 0
     - 1.13 mm2 of cells
     - SIGNOFF OPEN, 28 checks pass, electrical open (``14-signoff-release.rst``)
   * - 28
     - 22302e5 + routed repair
     - ECO trial on run 24
     - 0.708
     - 0
     - 0.093
     - 0
     - not run
     -
     - Routed repair at a share of 0.9, slew misses 71 to 6 (``13-antennas-and-leaves.rst``)
   * - 29
     - 8a6072a
     - ECO stage on run 24
     - 0.708
     - 0
     - 0.093
     - 0
     - not run
     - 211 cells added
     - Same layout as run 28; antenna, equivalence, placement pass (``13-antennas-and-leaves.rst``)
   * - 30
     - 8a6072a + inverter tree
     - clock tree
     - -1.103
     -
     - 0.042
     -
     -
     -
     - Inverters below the gates, latest leaf 3.490 ns, stopped (``13-antennas-and-leaves.rst``)
   * - 31
     - 8a6072a + regions drawn to 1,400 um
     - ECO, partial sign-off
     - 0.086
     - 0
     - 0.106
     - 0
     - not run
     - 320 cells added
     - Two slew misses at ss, arrival 3.114 to 3.614 ns (``13-antennas-and-leaves.rst``)
   * - 32
     - 8a6072a + regions drawn to 1,200 um
     - ECO, arrival
     -
     -
     -
     - 0
     - not run
     - 521 cells added
     - Arrival 3.178 to 3.821 ns, skew 0.643 ns (``13-antennas-and-leaves.rst``)
   * - 33
     - bda7979
     - ECO, partial sign-off
     - 0.079
     - 0
     - 0.084
     - 0
     - not run
     - 223 cells added
     - Regions drawn to 1,400 um, one clock pin at 0.771 ns, arrival 3.113 to 3.610 ns (``13-antennas-and-leaves.rst``)
   * - 34
     - bda7979 at 1,300 um
     - ECO, partial sign-off
     -
     - 0
     -
     - 0
     - not run
     - 491 cells added
     - Three clock pins over, skew 0.611 ns (``13-antennas-and-leaves.rst``)
   * - 36
     - bda7979 + inverter pairs
     - ECO, arrival
     -
     -
     -
     - 0
     - not run
     - 445 cells added
     - Far sectors and regions as inverter pairs, skew 0.723 ns (``13-antennas-and-leaves.rst``)
   * - 35
     - 1dd3bed
     - make signoff from a clean checkout
     - 0.079
     - 0
     - 0.084
     - 0
     - 0
     - 1.12 mm2 of cells
     - SIGNOFF OPEN, 28 checks pass, one clock pin open in electrical; narrowed revision SIGNOFF OPEN, 29 checks pass (``14-signoff-release.rst``)
   * - 37
     - 1dd3bed + setup kept in hand
     - ECO on run 35, partial sign-off
     - 0.568
     - 0
     - 0.084
     - 0
     - not run
     - 220 cells added
     - 0.3 ns of setup kept in the routed repair; one data pin left at 0.766 ns (``14-signoff-release.rst``)
   * - 38
     - c698ab1
     - placement
     - -0.485
     - -77.8
     -
     - 0
     -
     - 126,119
     - SRAM chip selects held in shift; equivalent to 83555f3 with ``scan_en`` at 0, shift test passes (``15-scan-chip-selects.rst``)
   * - 39
     - trial on 83555f3 (one spine, junctions)
     - clock, global routes
     -
     -
     -
     -
     -
     - not counted
     - Heads 1.71 to 2.63 ns, padding ran away (``17-clock-rebuild.rst``)
   * - 40
     - trial on 83555f3 (side stations)
     - clock, global routes
     -
     -
     -
     -
     -
     - 2,199 tree cells
     - Leaves 3.05 to 3.51 ns after balance (``17-clock-rebuild.rst``)
   * - 41
     - trial on 83555f3 (gated leaves)
     - clock, global routes
     -
     -
     -
     -
     -
     - 2,133 clones
     - Leaves 3.07 to 3.45 ns (``17-clock-rebuild.rst``)
   * - 42
     - trial on 83555f3 (two spines, heads)
     - clock, global routes
     -
     -
     -
     -
     -
     -
     - Leaves 2.91 to 3.35 ns (``17-clock-rebuild.rst``)
   * - 43
     - trial on 83555f3 (one-stage trunk)
     - ECO, arrival
     - 1.197
     - 0
     - 0.051
     - 0
     - 0
     - 167 cells added
     - Routed arrival 2.700 to 3.170 ns, skew 0.470 ns, pass (``17-clock-rebuild.rst``)
   * - 44
     - trial on 83555f3 (smaller groups)
     - clock, global routes
     -
     -
     -
     -
     -
     -
     - Leaves 2.85 to 3.21 ns (``17-clock-rebuild.rst``)
   * - 45
     - trial on 83555f3 (gated leaves, shared heads)
     - clock, global routes
     -
     -
     -
     -
     -
     -
     - Leaves 2.75 to 3.09 ns (``17-clock-rebuild.rst``)
   * - 46
     - trial on 83555f3 (x 600 taps)
     - clock, global routes
     -
     -
     -
     -
     -
     -
     - Leaves 2.66 to 3.08 ns (``17-clock-rebuild.rst``)
   * - 47
     - trial on 2d18b6b (lake stations, new aim)
     - clock, global routes
     -
     -
     -
     -
     -
     -
     - Leaves 2.67 to 3.11 ns, trunk slew 0.742 ns (``17-clock-rebuild.rst``)
   * - 48
     - trial on 2d18b6b (no lake stations)
     - clock, global routes
     -
     -
     -
     -
     -
     -
     - Leaves 2.78 to 3.18 ns (``17-clock-rebuild.rst``)
   * - 49
     - trial on 2d18b6b (heads within 80 um)
     - clock, global routes
     -
     -
     -
     -
     -
     -
     - Leaves 2.63 to 3.01 ns (``17-clock-rebuild.rst``)
   * - 50
     - trial on 2d18b6b (heads within 60 um)
     - clock, global routes
     -
     -
     -
     -
     -
     -
     - Leaves 2.77 to 3.17 ns (``17-clock-rebuild.rst``)
   * - 51
     - trial on 2d18b6b (three trunk wires)
     - clock, global routes
     -
     -
     -
     -
     -
     -
     - Leaves 2.57 to 2.96 ns, some under the floor (``17-clock-rebuild.rst``)
   * - 52
     - f0fcb1b
     - ECO, arrival
     - 0.159
     - 0
     - 0.084
     - 0
     - 0
     - 127 cells added
     - Routed arrival 2.763 to 3.062 ns, skew 0.300 ns, pass (``17-clock-rebuild.rst``)
   * - 53
     - b61d0d4
     - ECO, partial sign-off
     - 0.235
     - 0
     - 0.086
     - 0
     - 0
     - 121,259
     - Chip-select netlist; sign-off slack passes, one data pin at 1.523 ns of slew (``17-clock-rebuild.rst``)
   * - 54
     - 09f99cd
     - ECO, partial sign-off
     - 0.204
     - 0
     - 0.081
     - 0
     - 0
     - 122,648
     - West-channel density cap; sign-off slack and electrical pass, arrival 2.776 to 3.081 ns (``17-clock-rebuild.rst``)
   * - 55
     - d220c74
     - sign-off, cut off
     -
     -
     -
     -
     -
     -
     - Repeats run 54; cut off by a machine shutdown during the base sign-off (``18-eco-setup-and-signoff.rst``)
   * - 56
     - 98f9ac2
     - sign-off, stopped
     - 0.033
     - 0
     - 0.089
     - 0
     - 0
     - 122,648
     - Repeats run 54; 27 sign-off checks passed, stopped during DRC for run 59 (``18-eco-setup-and-signoff.rst``)
   * - 57
     - trials on 98f9ac2
     - ECO
     - 0.872
     - 0
     - 0.089
     -
     - 0
     - 193 cells added
     - ECO repair with a setup aim (A, B) and with small buffers barred (C) on run 56's routes; B +0.872 ns (``18-eco-setup-and-signoff.rst``)
   * - 58
     - 2bfca77
     - ECO, partial sign-off
     - 0.897
     - 0
     - 0.084
     - 0
     - 0
     - 1,066,343 um2 of cells
     - ECO keeps 0.5 ns of setup and levels; sign-off slack and electrical pass (``18-eco-setup-and-signoff.rst``)
   * - 59
     - f806022
     - sign-off, both revisions
     - 0.897
     - 0
     - 0.084
     - 0
     - 0
     - 1,066,343 um2 of cells
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for the base (29 checks) and the narrowed revision (30 checks), arrival 2.776 to 3.080 ns (``18-eco-setup-and-signoff.rst``)
   * - 60
     - f85bd28 to c5fe852
     - ECO revision 1, trials
     - 0.369
     - 0
     - 0.079
     -
     -
     - 148 cells added
     - bit pipelines along their route (``bit_data`` last stage 39 -> 1,979 um); ECO trials: taps, repeaters, locked start cells, no hold pass, equivalence reference (``19-east-bits-and-eco1.rst``)
   * - 61
     - c5fe852
     - sign-off, three levels
     - 0.929
     - 0
     - 0.078
     - 0
     - 2
     - 1,071,056 um2 of cells
     - ``make signoff`` from a clean checkout: base FAIL on two ``npc.2`` markers (28 passed), narrowed PASS (30), ECO FAIL on the bench runs that the testbench patch then changed (26 passed) (``19-east-bits-and-eco1.rst``)
   * - 62
     - f806022
     - hand-off views
     - 0.872
     - 0
     - 0.089
     -
     -
     -
     - run 59's base rebuilt (same stage figures) for its east outputs' clock-to-output (``19-east-bits-and-eco1.rst``)
   * - 63
     - ef392be
     - sign-off, three levels
     - 0.929
     - 0
     - 0.078
     - 0
     - 0
     - 1,071,056 um2 of cells
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for the base (29 checks), the narrowed revision (30) and ECO revision 1 (30, goals met: 0 moved, 138 added); the ECO's release run PASS (31); release 1.1 (``19-east-bits-and-eco1.rst``)
   * - 64
     - c3310e8 to 135c6a6
     - development, four levels
     - 0.758
     - 0
     - 0.075
     - 0
     - 0
     -
     - spare cells in the base (base sign-off PASS, 30 checks, on the earlier machine); ECO revision 1 rebuilt, test_mode slew fix, 150 added; ECO revision 2 stage, frozen 8 of 8 nets; partial sign-off runs only, not recorded (``20-spares-and-eco2.rst``)
   * - 65
     - f9e9cab
     - sign-off, four levels
     - 0.758
     - 0
     - 0.075
     - 0
     - 0
     - 1,079,762 um2 of cells
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for the base (29 checks), the narrowed revision (30), ECO revision 1 (30, goals met: 143 added, 670 nets) and ECO revision 2 (30, goals met: 0 cells changed, 9 nets); ``--release`` PASS on all four; release 1.2 (``21-release-1-2.rst``)
   * - 66
     - 94a152f to 8bfd6d5
     - development, four levels
     - 0.840
     - 0
     - 0.081
     - 0
     - 0
     - 1,056,503 um2 of cells
     - release 2.0's clock gates (51 gates): base sign-off failed only the stale pending power row and ``record`` (108.74 mW, all else passed), ECO revision 1 failed its goal of 700 nets rerouted (1,034), ECO revision 2 passed; ECO revision 1's taps made 4x after 2 slew violators; partial runs, not recorded (``23-release-2-0.rst``)
   * - 67
     - 8bfd6d5
     - sign-off, base only
     - -
     - 0
     - -
     - 0
     - 0
     -
     - ``make signoff`` from a clean checkout, stopped after the base's sign-off failed ``electrical``: ``test_mode``'s net at 0.843 ns of slew at ss, hidden from the repair by its case analysis (``23-release-2-0.rst``)
   * - 68
     - 517a948, 20f90ad
     - sign-off, three levels
     - 0.813
     - 0
     - 0.073
     - 0
     - 0
     - 1,056,139 um2 of cells
     - release 2.0: base SIGNOFF PASS (29 checks) and ``--release`` PASS (30), narrowed revision PASS (30) and ``--release`` PASS (31), 106.93 and 107.07 mW; ECO revision 1 rebuilt after a scan-stitch fault, SIGNOFF OPEN (30 checks) on its goal of 150 cells added (158), 107.11 mW; ECO revision 2 not built, its metal-only stage stopping on an entry pin (``23-release-2-0.rst``)
   * - 69
     - 0e66c0b, f167f05
     - development, four levels
     - 0.556
     - 0
     - 0.081
     - 0
     - 0
     - 1,051,684 um2 of cells
     - release 2.1's RTL mends (page protocol, STATUS mask, crossing busy register, port-gate checks): every level's sign-off passed all but ``record`` (not recorded), and ECO revision 1 also ``goals`` on its stale pending row of cells added (129 against 150); ECO revision 2's metal-only stage built, 4 spares of group g14 (``24-release-2-1.rst``)
   * - 70
     - 6536f98
     - sign-off, four levels
     - 0.556
     - 0
     - 0.081
     - 0
     - 0
     - 1,051,684 um2 of cells
     - release 2.1: base SIGNOFF PASS (29 checks), narrowed revision, ECO revisions 1 and 2 PASS (30 each), ``--release`` PASS on all four (30, 31, 31, 31), 107.40 to 107.58 mW; every stage taken from run 69 unchanged; the narrowed revision's first sign-off killed by the memory limit and run again; hand-off views of the four revisions written from its layouts afterwards, read back by ``make handoff-check`` (``24-release-2-1.rst``)
