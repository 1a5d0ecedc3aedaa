.. ---------------------------------------------------------------------------
.. 14-signoff-release.rst   make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==========================================
14 Sign-off from a Clean Checkout
==========================================

Runs 27 and 35 are ``make signoff THREADS=8`` in a fresh clone with an
empty ``build/``. Each synthesized the frozen RTL, ran every layout stage to
GDS, the project's checks and the whole sign-off of the base with
``--record``, and then built the narrowed revision and ran its sign-off.
Run 27 is commit 22302e5, without the ECO stage. Its routed DEF is byte for
byte that of run 24, made with seven threads, and run 35's clock arrival
repeats run 33's to the picosecond, so the flow repeats exactly at a pinned
thread count. Run 35 is commit 1dd3bed, with the ECO stage and the clock
regions drawn in (record 13).

Run 27's base ended in ``SIGNOFF OPEN fde (not signed off): 28 passed;
open: electrical; not applicable: frozen, rebuilt, levels, faults,
record``, with DRC (0 markers, 66 minutes) and LVS passed. Its narrowed
revision's sign-off was stopped after its first checks to free the machine
for run 35, which repeats it on the final flow.

Run 35's base ended in ``SIGNOFF OPEN fde (not signed off): 28 passed; open: electrical; not
applicable: frozen, rebuilt, levels, faults, record``, with DRC (0 markers,
67 minutes) and LVS passed. The table compares the two base
runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 35
   * - setup slack at ss / tt / ff, func (ns)
     - +1.396 / +2.976 / +3.607
     - +0.079 / +2.999 / +3.674
   * - hold slack at ss / tt / ff (ns)
     - +0.387 / +0.191 / +0.093
     - +0.397 / +0.200 / +0.084
   * - shift setup at ss (ns)
     - +7.199
     - +7.171
   * - clock slew at tt (ps)
     - 128.3
     - 125.7
   * - clock skew and mean latency at ss, sign-off (ns)
     - 0.552, 3.389
     - 0.510, 3.389
   * - clock arrival at ss, project script (ns)
     - 3.119 to 3.661, skew 0.542
     - 3.113 to 3.610, skew 0.498
   * - slew and load misses at ss (pins)
     - 71, 4
     - 1 (clock region input, 0.771 ns), 0
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - IR drop
     - 0.041% (0.75 mV)
     - 0.041% (0.75 mV)
   * - power at tt (mW)
     - 132.0
     - 131.5
   * - standard-cell area (um2)
     - 1,134,459
     - 1,118,345
   * - lines and branches covered
     - 96.5%, 96.5%
     - 96.5%, 96.5%
   * - mutants caught, all and control
     - 93.3%, 80.0%
     - 93.3%, 80.0%

In both runs the project's checks gave the same results: ``xprop`` and
``check`` (319 items) passed, the shift of the routed netlist through all
eight chains passed, and the clock arrival script failed on the upper
bound only.

The ECO stage spends about 0.7 ns of setup slack at ss on its slew
repairs, which leaves +0.079 ns on the estimator's weight multiplier
(``u_est.u_weight_i``). The repair's timer reads within 0.06 ns of
sign-off at its share of 0.9, so it keeps what it reads, but it does not
yet keep a margin of its own. Run 37 repeated the ECO stage on run 35's
routed layout with 0.3 ns of setup kept in hand: sign-off read +0.568 ns
at ss, but one data pin stayed at 0.766 ns of slew beside the clock pin.
That setting is not in the flow.

Run 35's narrowed revision moved or added 13.54% of the standard cells
(17,473 moved, 603 added, 121 taps removed), and its synthesized cells take
45.3% of the reduced free area (61.7% placed). The project's check passed
all 165 items. Its sign-off ended in ``SIGNOFF OPEN fde_narrow (not signed
off): 29 passed; open: electrical; not applicable: rebuilt, levels,
faults, record``, the first whole sign-off of the narrowed revision: DRC (0
markers, 61 minutes), LVS, frozen, gatesim and mutants passed, setup at ss
was +0.076 ns and hold at ff +0.084 ns, and electrical kept the base's one
clock region input at 0.771 ns. The whole ``make signoff`` took 154
minutes and ended with exit 1, from the clock arrival script alone.
