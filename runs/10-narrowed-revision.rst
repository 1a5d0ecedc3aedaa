.. ---------------------------------------------------------------------------
.. 10-narrowed-revision.rst   First narrowed layout from the routed base
.. ---------------------------------------------------------------------------

=========================
10 Narrowed Revision
=========================

Run 13 made ``fde_narrow`` from the routed layout of run 11, whose route
stage (database, DEF and netlist) was copied into a build folder of its own.
It ran ``make narrow narrow-gds narrow-check narrow-check-bad`` with
``BUILD`` set to that folder, at commit 1a788c4. The stage took 1 min 8 s on
four threads, the GDS 27 s and the check 35 s. A second run of the stage
wrote the same DEF and netlist, byte for byte. The die went from 2,180.40 to
2,114.62 um wide, and the three east pins moved 65.78 um west.

The first script pushed the strip's 1,853 cells against the new core edge
and legalized them with the rest locked. The legalizer had no room near the
edge, where the band next to the strip was 66% full, and moved 790 cells
over more than 12 rows, up to 435.7 um. With the cells of a 130 um band made
movable the worst move was 103.8 um and the layout routed clean, but setup at
ss fell from -2.617 to -3.195 ns by the router's timing. The loss sat in the
inverse transform's first multiplier (``u_ifft.u_cmul1``), which lay across
the strip's edge and was torn apart. Its nets grew up to 26-fold, from 1.8 to
46.7 um on ``u_ifft._11979_``. Spreading the strip's cells over the band
(-8.689 ns) and scaling all x positions over 200 um (-5.322 ns) were worse.

The stage now packs each row of a 100 um band anew. The band's and the
strip's cells keep their order, and the free space between them shrinks by
one factor a row. The band goes from 66% to 79% full, 36 rows overflow into
their neighbours, and setup and hold stay at the base's figures, so the stage
runs no timing repair. A band of 130 um gave
the same slack (-2.621 ns) but moved 20,319 cells against 15,945 (trial
runs in which only the band's cells could move).

The check reads

::

    pass  die 2114.62 x 1751.68 um, east edge 65.78 um west of the base's (strip of 65.78 um, 3.0% of 2180.40 um)
    pass  east pin order kept (bit_valid bit_sop bit_data)
    pass  east pin spacing kept (1.36 1.36 um)
    pass  16116 moved and 94 added of 130480 standard cells (12.42%, at most 25%), 33 removed
    utilization over the reduced free area of 1815932 um2: synthesized 45.3% (80675 cells), placed 60.2%
    165 passed, 0 failed

and on the spoiled layout

::

    FAIL  u_wapply.u_weights.u_macro at (1261.90, 103.36) R0, as in the base
    FAIL  clock entry clk on the west edge unchanged

The table compares the base with the narrowed layout. Router figures are the
stage summary's, timed on wires extracted with the platform's rules. Sign-off
figures for the base are those of run 11.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 11)
     - Narrowed (run 13)
   * - Setup WNS / TNS at ss, router (ns)
     - -2.617 / -278.8
     - -2.618 / -384.2
   * - Setup WNS at ff, router (ns)
     - +2.826
     - +2.826
   * - Hold WNS at ss / ff, router (ns)
     - +0.356 / +0.038
     - +0.352 / +0.038
   * - Setup / hold slack, sign-off ``slack`` (ns)
     - +0.654 / +0.090
     - +0.660 / +0.084
   * - Signal wire (um)
     - 4,305,724
     - 4,315,097
   * - Router violations / antenna violations
     - 0 / 0
     - 0 / 0
   * - Standard cells moved / added / removed
     -
     - 16,116 / 94 / 33
   * - Nets rerouted
     -
     - 14,420
   * - Global-route overflow (tracks)
     - 0
     - 39

The 94 added cells are 80 antenna diodes and 14 taps at row ends, and the 33
removed ones are taps that no longer fit. 171 of the moved cells lie outside
the band. Run 11 was legalized before ``and2_0`` was padded, and these cells
stood beside a padded cell without its free site. Sign-off's ``frozen``
counts 12,341 moved and 57 added cells, taps left out, and 15,008 rerouted
nets, with no change of logic or pin order.

Sign-off was run on the narrowed layout with ``--only
placement,macros,grid,routing,antenna,frozen`` (16 min 36 s) and ``--only
slack`` (8 min 7 s), and every one of these checks passed. DRC, LVS, power,
IR drop, the logic checks other than ``frozen``, the clock and electrical
checks and the whole sign-off were not run. The synthesized cells of run 12
take 45.3% of the reduced free area against the requirement's 48%. Global routing left
39 tracks of overflow, which detailed routing cleared.

Run 22 made the narrowed revision again from the final base, run 19, with
``make narrow narrow-gds narrow-check narrow-check-bad`` at commit 8d2f580
(3 min 24 s for all four). It moved 17,293 and added 117 of 131,658 standard
cells (13.2%), removed 131 taps, rerouted 15,676 nets and left no router or
antenna violation. The router reads the same timing as the base's
(setup -2.153 ns at ss, hold +0.026 ns at ff, against -2.152 and +0.027).
The narrowed check passed all 165 items and failed, as it must, on a moved
SRAM and on a missing base. Utilization over the reduced free area is 45.3%
for the synthesized cells and 61.5% for the placed cells. A whole sign-off
of the narrowed layout (``signoff run signoff/fde_narrow.toml -j 6``) was
started beside the base's and was killed by the machine after 19 minutes,
with lock, design, size, structure, crossings, placement, grid, antenna,
bench, equiv, macros, parasitics, slack (all 48 items), corners and coverage
passed and electrical failing on the base's long nets (153 slew misses at
ss). A second run with ``--only
frozen,placement,macros,grid,routing,antenna,clocks,power,ir`` (20 min 18 s,
``build/signoff/fde_narrow_layout``) passed eight checks, frozen among them,
and left clocks open on the base's two leaf pins at 163.7 ps at tt. DRC,
LVS, gatesim, mutants, rtl and the record were not run on the narrowed
layout.
