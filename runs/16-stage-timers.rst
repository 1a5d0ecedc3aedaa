.. ---------------------------------------------------------------------------
.. 16-stage-timers.rst   Stage timers against sign-off, and area by origin
.. ---------------------------------------------------------------------------

================================================
16 Stage Timers against Sign-off, Area by Origin
================================================

Up to run 35 the floorplan, place, clock and route stages timed under the
router's sign-off aim with its defaults, a share of 1.15 on late data and
its crosstalk term, while the ECO stage timed at a share of 0.9. On run
35 the earlier stages read setup at ss 2.8 to 4.0 ns below sign-off of the
same layout, and the ECO stage read 0.06 ns above it. This record finds the
cause on one path, sets every stage to the aim for sign-off by tables
alone, and shows the readings before and after on run 35's stage
databases (made at commit 1dd3bed, whose flow scripts this change starts from).
It also splits the placed area of run 35 by the step that added it.

1 Cause
=======

Sign-off's worst setup path of run 35 at ss runs from
``u_est.op_i[2]$_DFF_P_`` to ``u_est.u_weight_i.part_low[12]$_DFF_P_``
(+0.079 ns). The ECO stage's database was timed again in the router with
sign-off's own ss parasitics read in, so that wires, corner and
constraints were those of sign-off, and only the aim was changed. Slews,
loads, the 5% late derate, the clock arrivals (3.4786 ns at the launching
register against sign-off's 3.4783, 16.0108 at the capturing one against
16.0111), the 0.38 ns uncertainty, 0.1867 ns of reconvergence credit and
the 0.446 ns setup time were the same in every reading. Only the cells
and wires of the data path changed, as the table shows.

.. list-table::
   :header-rows: 1

   * - Aim of the router's timer
     - Data arrival (ns)
     - Slack (ns)
   * - default: share 1.15, crosstalk term on
     - 18.385
     - -3.013
   * - share 1.0, crosstalk term on
     - 16.441
     - -1.069
   * - share 1.0, crosstalk term off
     - 15.305
     - +0.066
   * - tables alone (``-placed``), and aim off
     - 15.294
     - +0.078
   * - sign-off
     - 15.293
     - +0.079

Of the 3.09 ns, the share of 1.15 takes 1.94 ns, spread over every data
cell (a full adder at 0.895 ns against sign-off's 0.774), and the
crosstalk term 1.14 ns, mostly on the long nets (``u_est._28405_``, an
inverter driving 176 fF, at 1.105 ns against 0.453). Sign-off times by
the kit's tables on extracted wires with no crosstalk, so neither factor
is in its reading. The ECO stage came close only because a share under 1
with the crosstalk term on reads no better than the tables, and on the
repaired layout no path is worse under the term. On the routed layout
before the ECO stage some are, and the share of 0.9 read there +0.507 ns
against sign-off's +1.112 ns.

2 Fix
=====

The constraints hook now sets ``set_signoff_aim -placed``, the router's aim
for sign-off by tables alone (share 1, no crosstalk term, port delays
fixed), and the routed repair keeps it instead of setting its own share.
The route stage's reports now read back the routes extracted with the
kit's slow rules, as the ECO stage does. They had read the global-route
estimates, because an extraction does not replace the estimates until it
is read back.

3 Readings before and after
===========================

Each stage database of run 35 was loaded as its stage script loads it,
timed as that stage reports, and read under the old and the new aim
(setup WNS at ss, ns). Sign-off's figure is that of ``--only slack`` on the
same layout. The clock stage's layout has no routes, so it was routed
here with the clock stage's own settings and no repair for sign-off to
read, and the placed layout has neither routes nor a clock tree and
has no sign-off figure. The floorplan stage holds unplaced cells and was
not timed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Before (share 1.15)
     - After (tables alone)
     - Sign-off
     - After less sign-off
   * - place
     - placement estimate, ideal clocks
     - -0.516
     - +1.497
     - none
     -
   * - clock
     - placement estimate
     - -1.336
     - +1.144
     - +1.433 (routed here)
     - -0.289
   * - route, old report
     - global-route estimate
     - -2.857
     - +0.926
     - +1.112
     - -0.186
   * - route, new report
     - extracted, slow rules
     - -2.629
     - +1.011
     - +1.112
     - -0.101
   * - ECO
     - extracted, slow rules
     - -2.916 (stage at 0.9: +0.139)
     - +0.139
     - +0.079
     - +0.060

The stages' own summaries of run 35 read -0.471 (place), -1.216 (clock)
and -2.686 ns (route) in the sessions that made them. The readings above
come from a fresh load of each database and differ from these by 0.05 to
0.17 ns.

The ECO stage and the route stage's new report are within 1% of the period
(0.13 ns). The place and clock stages time on placement estimates, which
read 0.29 ns low on the clock tree's layout, and the route stage's repair
on global-route estimates, 0.19 ns low. Both errors lie on the safe
side. The router's other estimate model (``set_estimate_model openroad``)
was tried and read the clock stage's layout within 0.005 ns but the
routed one 0.46 ns low, so the flow keeps the default.

The ECO stage spent 1.03 ns of setup at ss by sign-off's reading: +1.112 ns
on the routed layout, +0.079 ns after the repair. Its own timer read +0.485
ns before its first round and +0.139 ns at the end.

4 Area by origin
================

``make area-classes`` prints, for every stage database of a build, the
standard-cell area against the synthesized netlist, split by the step
that made each cell (by the names that the steps give them, and by a
changed master for a kept name). It fails on a missing stage, an unknown
name, or classes that do not add up to the stage's area, and
``make area-classes-bad`` shows it failing on a missing stage. The table
gives run 35's figures in um2, SRAMs and fill excluded.

.. list-table::
   :header-rows: 1

   * - Class
     - Floorplan
     - Place
     - Clock
     - Route
     - ECO
   * - synthesized cells (80,675)
     - 822,105
     - 822,105
     - 822,105
     - 822,105
     - 822,105
   * - synthesized cells taken out (4,559)
     -
     - -31,999
     - -31,999
     - -31,999
     - -31,999
   * - restructured logic (6,756 cells)
     -
     - 42,492
     - 42,496
     - 42,565
     - 42,566
   * - timing repair buffers (20,152)
     -
     - 105,491
     - 105,467
     - 105,113
     - 107,521
   * - resizing of kept cells
     -
     - 30,771
     - 30,788
     - 25,727
     - 25,884
   * - scan replacement and scan-out buffers (15,542)
     -
     - 97,288
     - 97,288
     - 97,288
     - 97,288
   * - design repair buffers
     -
     - 4,447
     - 4,648
     - 6,035
     - 8,115
   * - clock tree cells (1,812)
     -
     -
     - 33,024
     - 33,024
     - 33,024
   * - hold buffers and delay cells
     -
     -
     - 2,325
     - 10,840
     - 10,844
   * - port buffers (90)
     -
     -
     - 676
     - 676
     - 676
   * - antenna diodes (823)
     -
     -
     -
     - 2,059
     - 2,059
   * - tie cells copied to their loads (70)
     -
     - 263
     - 263
     - 263
     - 263
   * - placed cells less taps
     - 822,105
     - 1,070,857
     - 1,107,081
     - 1,113,696
     - 1,118,345
   * - taps (24,357)
     - 30,475
     - 30,475
     - 30,475
     - 30,475
     - 30,475

Of the 296,240 um2 (36.0%) that the ECO stage's layout holds over the
synthesized cells, 248,752 um2 came in the place stage: timing repair
(105,491 um2 of buffers, and restructuring that added 10,493 um2 net),
scan flops (97,288) and resizing (30,771). That repair ran under the old
aim, which read the placed layout at -0.516 ns where the tables read
+1.497 ns.

5 A flow run under the new aim
==============================

``make eco`` was run with this change's flow from run 35's synthesized
netlist in a build folder of its own (4 threads), and sign-off's
``--only slack`` read its ECO layout. The table compares it with run 35
(setup at ss in ns, area in um2 without taps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35
     - New aim
   * - place stage, setup WNS and cell area
     - -0.471, 1,070,857
     - +0.201, 1,011,151
   * - clock stage, setup WNS
     - -1.216
     - +0.123
   * - route stage, setup WNS
     - -2.686 (estimates)
     - -0.127 (extracted)
   * - ECO stage, setup WNS, limit violators, cells added
     - +0.139, 0, 223
     - +0.180, 0, 79
   * - sign-off setup at ss, func
     - +0.079
     - +0.301
   * - sign-off hold at ss and ff, func
     - +0.397, +0.084
     - +0.260, +0.071
   * - timing repair buffers, restructured logic net
     - 107,521, 10,567
     - 82,080, -5,848
   * - hold buffers and delay cells
     - 10,844 (2,208 cells)
     - 3,092 (732 cells)
   * - placed cells less taps (over synthesis)
     - 1,118,345 (+36.0%)
     - 1,048,422 (+27.5%)

Under the new aim the repairs stop near zero slack as the tables read it,
where the old aim left some 2 to 4 ns of hidden margin on every stage.
The route stage's repair ended with setup at -0.127 ns by its extraction,
and the ECO stage closed it, reading +0.180 ns against sign-off's +0.301
ns (0.12 ns low). The layout holds 69,923 um2 (6.3%) less cell area, most
of it repair buffers, restructuring and resizing of the place stage, and
fewer hold cells.

6 Not checked
=============

Sign-off's reading of the clock stage comes from a routing made for this
record, without the route stage's repairs, and the placed layout has none.
Hold was read only in the flow run's sign-off, not per stage. The flow
run under the new aim was not carried to GDS, and only sign-off's slack
was run on it: electrical limits, DRC, LVS, antennas, equivalence, the
clock arrival and the shift simulation of its new scan chains are
unchecked, as is the narrowed revision. The repairs now keep no setup
margin of their own beyond what the ECO stage finds, and no margin was
tried. The classes of the area report follow the names that the router
gives its cells in this version, and a cell that a later version names
otherwise stops the report rather than going uncounted.
