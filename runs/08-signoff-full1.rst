.. ---------------------------------------------------------------------------
.. 08-signoff-full1.rst   First full sign-off of the routed layout
.. ---------------------------------------------------------------------------

=========================
08 First Full Sign-off
=========================

Run 10 is the first full sign-off of the routed layout of run 09
(``signoff run signoff/fde.toml -j 8 --out build/signoff/full1``), with the
DEF and GDS under ``build/fde/final`` and the synthesized netlist of the
same build. It took 57 min 43 s on eight threads and ended with
``SIGNOFF FAIL fde (not signed off): 20 passed; failed: bench, coverage,
mutants, gatesim, rtl, drc, slack, clocks, electrical, record``.

The table gives each check's line of the run.

.. list-table::
   :header-rows: 1
   :widths: 14 8 60

   * - Check
     - Result
     - Line
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - design
     - PASS
     - 14 of 14 items passed, 4 s
   * - size
     - PASS
     - 2 of 2 items passed, 26 s
   * - structure
     - PASS
     - 7 of 7 items passed, 86 s
   * - bench
     - FAIL
     - 14 of 15 items passed, 182 s
   * - coverage
     - ERROR
     - 1 of 2 items passed, 185 s
   * - crossings
     - PASS
     - 7 of 7 items passed, 373 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 506 s
   * - grid
     - PASS
     - 7 of 7 items passed, 543 s
   * - mutants
     - ERROR
     - 0 of 1 items passed, 548 s
   * - placement
     - PASS
     - 4 of 4 items passed, 625 s
   * - macros
     - PASS
     - 11 of 11 items passed, 668 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 706 s
   * - electrical
     - FAIL
     - 10 of 19 items passed, 706 s
   * - slack
     - FAIL
     - 45 of 48 items passed, 716 s
   * - corners
     - PASS
     - 12 of 12 items passed, 726 s
   * - antenna
     - PASS
     - 1 of 1 items passed, 728 s
   * - gatesim
     - FAIL
     - 21 of 22 items passed, 1090 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 1105 s
   * - constrained
     - PASS
     - 19 of 19 items passed, 1113 s
   * - clocks
     - FAIL
     - 14 of 16 items passed, 1114 s
   * - sdc
     - PASS
     - 21 of 21 items passed, 1116 s
   * - power
     - PASS
     - 4 of 4 items passed, 1242 s
   * - ir
     - PASS
     - 2 of 2 items passed, 1396 s
   * - routing
     - PASS
     - 6 of 6 items passed, 1507 s
   * - rtl
     - FAIL
     - 7 of 8 items passed, 1662 s
   * - lvs
     - PASS
     - 11 of 11 items passed, 2118 s
   * - drc
     - FAIL
     - 3 of 4 items passed, 3454 s
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 2 of 2 items passed, 0 s
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - ERROR
     - 0 of 1 items passed, 0 s

Setup met in both modes at every corner, and hold met in the functional
mode. The router's own reading of the same layout was -0.834 ns at ss,
because its timing aim reads setup 15% slower on a design with clock
gates, so the route stage's summary is not the figure to close on.

The figures line reads ``setup_slack_ns=1.1484 hold_slack_ns=-0.24879
cell_area_um2=1.1026e+06 wire_length_um=4.2505e+06 power_mw=127.9``, with
the bench's 19.501 Mbit/s and 590 cycles to weights ready. LVS, routing,
antennas, the grid, IR drop and equivalence pass.

The layout checks that fail come from the clock and route stages:

* ``clocks``: 2,068 of 15,536 register clock pins have more than 150 ps of
  slew at tt, up to 306 ps at ``u_ifft.u_sequencer.fill_q[8]``. The
  balancing had given leaves of up to 28 pins the 4x clock buffer. Leaves
  are now held to the 16x buffer above 12 pins and to the 8x one above 6.
* ``electrical``: two hold buffers of the route stage's last repair drive
  128 fF at 2.35 ns of slew, which stays open (record 07). 19 AHB ports
  meet logic without a buffer; the clock stage now buffers every such
  port.
* ``drc``: 23 markers of npc.2 (NPC spacing under 0.27 um), at
  (2112.86, 621.78), (2069.62, 648.98), (1886.08, 1339.86) and 20 more. The
  three looked at each sit where an ``and2_0`` abuts an ``o21ai_0`` or a
  ``nand2_1``, the same fault that the kit's ``conb_1`` shows beside such
  cells. Padding those masters in legalization, as is done for ``conb_1``,
  is the fix to try; it was not run.
* ``slack``: removal from ``rst_n`` to the reset synchronizer's output
  register (``u_rst_core.sync_q``) in the shift mode, -0.249 ns at ss,
  -0.128 ns at tt and -0.082 ns at ff. The functional constraints hold
  ``test_mode`` at 0 by case analysis, so the flow never sees the reset
  bypass that shift mode times, and repairs nothing on it. The functional
  constraints would need to leave ``test_mode`` free (with its former bound
  and reason), or the flow to repair hold once more under the shift
  constraints.

``record`` failed because ``runs/signoff.csv`` has no row for this design;
a run with ``--record`` writes one. The other failures are not of the
layout: the testbench case ``sop_abort``
fails on the RTL and on the netlists (``bench``, ``coverage``, ``mutants``,
``gatesim``), and ``design.json`` declares ``hresetn`` synchronous while it
resets registers only asynchronously (``rtl``).

The clock arrival check, run on this layout with the parasitics that this
sign-off extracted, reads 2.429 to 3.732 ns at ss with 1.303 ns of skew and
fails (record 06). Sign-off's own clock checks do not hold the 2.6 to
3.2 ns window.

Run 11 rebuilt the layout with the leaf and port fixes above, on the
netlist and constraints of the day, and had only the timing checks of
sign-off (``--only slack,electrical,clocks``, 8 min 55 s, in
``build/signoff/it3``). ``clocks`` passed 16 of 16 and ``slack`` 48 of 48,
the shift-mode removal included (setup +0.654 ns, hold +0.090 ns), and the
port buffer item passed. ``electrical`` still failed, now on 156 pins of
long data nets at ss, up to 2.16 ns of slew (``antbuf69576/A``,
``rebuffer7886/A``) and 464 fF on ``rebuffer7885/Y``; the router's own
reading of that layout was -5.666 ns of setup at ss, on a 208 um net
beside the clock tap that sign-off does not find slow. DRC, LVS and the
rest were not run on it. The layout of run 09, which had the full sign-off,
is kept in ``build/fde/full1``.
