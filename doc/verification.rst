.. ---------------------------------------------------------------------------
.. verification.rst   Top-level testbench of the FDE block
.. ---------------------------------------------------------------------------

==========================
FDE Top-Level Verification
==========================

1. Testbench
============

The testbench ``fde_tb`` (``tb/fde_tb.sv``) holds one instance of ``fde``,
named ``dut``, with its default parameters, and works only through the
block's ports. It was written from the block specification and the interface
specification, not from the RTL. It reads the model's cases from
``tests/cases`` with ``$readmemh``, writes no file and uses no DPI.

``clk`` runs at the period given by ``+period_ns`` (12.82 ns for sign-off) and
``hclk`` at 20 ns, started 3.37 ns late so that the two clocks drift against
each other. ``rst_n`` is asserted and released away from any clock edge, and
``hresetn`` is asserted at any time and released one nanosecond after an
``hclk`` edge, as the fabric does. Every input changes one nanosecond after the
edge of its clock, and every output is sampled at the edge.

A case consists of three files written by the model's vector generator. The
cases gaps_eq_off, predictor, predictor_np_off, wrap, loud and pad_race come
from ``tb/gen_cases.py``, which runs the same model on streams and CTRL
values of its own. The ``.smp`` file holds one word per valid sample with its
cycle number, the ``.bits`` file the expected output bits in order, and the
``.cfg`` file the sample count, the bit count, the CTRL value and the run
length. The sample player repeats the cycle pattern of the ``.smp`` file
exactly.

The bit checker compares ``bit_data`` and ``bit_sop`` at every ``bit_valid``
with the next expected bit. The comparison is in order and not cycle exact.
A case passes when every expected bit has left, no further bit follows within
3,000 cycles, and no two bits are closer than four cycles.

The AHB-Lite master issues queues of transfers back to back, so that the
address phase of one transfer lies in the data phase of the one before. Every
queue entry, IDLE and BUSY included, has its response checked cycle by cycle
against the interface specification:

* IDLE and BUSY get OKAY with no wait state.
* A read whose address phase lies in the data phase of a served write gets
  exactly one wait state. Every other served transfer gets none.
* ERROR takes exactly two cycles, ``hreadyout`` low in the first and high in
  the second, with ``hresp`` high in both.
* ``hreadyout`` is high and ``hresp`` low in every cycle with no data phase to
  the block, including the data phase of another slave.

While ``hresetn`` is held low, ``hreadyout`` must be 1, ``hresp`` 0,
``hrdata`` 0 and ``irq`` 0 at every ``hclk`` edge. An interrupt service task
reads and clears IRQ_STATUS whenever ``irq`` is high, and counts each event.

Every run has a watchdog, set from the case's run length. A run ends with the
line ``BENCH PASS`` or ``BENCH FAIL``, and every failed check prints a line
starting with ``BENCH FAIL`` with its time.

2. Runs
=======

The table lists the runs, the case each plays, and what each checks beyond
the bits of its case. design.json lists them for sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Run
     - Case
     - Checks
   * - ``workload``
     - workload
     - Five back-to-back packets at one sample every two cycles on a two-ray
       channel, including a short packet whose preamble ends before the
       previous page is in use. Weights ready for every packet, READY_CYCLES
       against the delay seen at the ports, no overflow. Prints the two
       figures of section 3.
   * - ``core_reset``
     - gaps, gaps_eq_off
     - ``rst_n`` alone in mid-traffic, right after CTRL is written to 0x6
       (ENABLE clear). Probes at H2 (OKAY, the value before the reset) and H3
       (ERROR) after ``rst_n`` falls, and at H3 (ERROR) and H4 (OKAY, 0) after
       C2. In reset, every core register answers ERROR, STATUS shows
       CORE_RESET and IRQ_STATUS stays 0. ``irq`` never rises from the reset.
       After the release, the repeated CTRL keeps samples out (PKT_COUNT and
       IRQ_STATUS stay 0 under 300 samples). A start of packet sampled at
       C2 is never taken, one sampled at C3 is. CTRL is then written to 0x5
       (EQ_ENABLE clear) and the core reset once more, and the equalizer-off
       case must come out bit for bit with no further CTRL write.
   * - ``fabric_reset``
     - gaps, gaps_eq_off
     - ``hresetn`` alone, six times in mid-traffic at 0 to 5 ``hclk`` edges
       after a CTRL write, and once in the data phase of a write, which is
       dropped. At E1 to E5 the fabric registers read their reset values
       (STATUS 0x20), the core registers answer ERROR before E7 and OKAY from
       E16. No bit of the case is lost. CTRL written to 0x6, then a fabric
       reset: CTRL reads 0x7 but the core still ignores samples until CTRL is
       written again. CTRL written to 0x5, a core reset to clear the data
       path, then a fabric reset: the equalizer-off case comes out bit for
       bit while CTRL reads 0x7.
   * - ``registers``
     - odd
     - Reset value of every register, writable and reserved bits, writes to
       read-only registers ignored, read after write in back-to-back
       transfers, CTRL_PENDING, IDLE, BUSY, SEQ, another slave's wait states,
       ERROR for every other size and for unmapped and unaligned addresses
       with no effect and ``hrdata`` held. ``irq`` as a level, one edge after
       IRQ_STATUS and IRQ_ENABLE. A write-one-to-clear swept across a
       start-of-packet event and then aimed at the edge at which the event
       sets its bit, with the outcome checked against the edge at which
       ``irq`` rose, and the abort bit beside it kept. PKT_COUNT and
       EST_ABORTS after the sweep's starts of packet. Then the case after a
       core reset.
   * - ``sop_abort``
     - sop_abort
     - Starts of packet during an estimate and right after reset with no
       valid page. STATUS shows no valid page before the first packet, and at
       least one estimate is abandoned.
   * - ``gaps``
     - gaps
     - Random gaps in ``smp_valid``, all shorter than the padding limit.
   * - ``drain``
     - drain
     - Bursts ending at several positions within a block, one of them
       arriving while padding runs. Every bit leaves.
   * - ``odd``
     - odd
     - An odd-length burst and a false start an odd number of samples before
       the true one.
   * - ``predictor``
     - predictor, predictor_np_off
     - Three packets on a close echo at 8 dB, where the predictor changes 53
       of the 1,776 decisions. TAP0 is not zero afterwards. CTRL is then
       written to 0x3 (NP_ENABLE clear), the core is reset, and the case
       with the predictor off must come out bit for bit.
   * - ``wrap``
     - wrap
     - Eighteen packets, so the 4-bit packet number passes through zero.
       Every packet gets its weights and its page switch.
   * - ``limits``
     - loud, pad_race
     - Three packets at an envelope of 1,536 LSB, the top of the front end's
       range, on the strong-echo channel. After a core reset, four bursts
       whose next burst arrives while the open block is still being padded.

Every run that plays a case also checks CTRL against the case's setting,
PKT_COUNT against the starts of packet sent, the start-of-packet events
against the same count, and that no overflow event was raised. Where a run
enables both events, EST_ABORTS must equal the abort events, and every start
of packet must end in an abort or a weights-ready event.

3. Figures
==========

The workload run prints two figures.

``bit_rate_mbps`` counts the output bits from the first bit to the last bit of
the packet before the final one, and divides the number of bit intervals by
the time between those two bits. The input runs at one sample every two
cycles until the final packet ends, so the drain by padding after the input
stops is never measured.

``weights_ready_cycles`` is the largest delay, in ``clk`` cycles, from the edge
that samples a preamble's last sample at the pins to the rise of ``irq`` with
IRQ_ENABLE.DONE set. It includes the crossing to the fabric, so it is above
the READY_CYCLES value of the same packet, which is printed beside it.

4. Running
==========

``tb/run_bench.sh`` builds the testbench with Verilator into
``build/bench/obj`` from the files listed in design.json, runs every run that
design.json lists (or those named on its command line) with
``+period_ns=12.82``, and prints one verdict line per run with its wall time
and figures. The logs stay in ``build/bench``. Two plusargs, passed through
``BENCH_ARGS``, help when a run fails: ``+cases=DIR`` reads the cases from
another directory, and ``+ahb_trace`` prints the bus at every ``hclk`` edge of
a transfer queue. ``python3 tb/gen_cases.py`` writes the testbench's own
cases again.

5. Not Checked
==============

The runs leave out the following, and coverage is expected to miss the
logic behind them:

* ``NP_TAPS`` = 2, since the testbench never overrides a parameter.
* The overflow events of the block former and of the FIFO, which no input
  within the specification can raise. The OVERFLOW bit is only checked to
  stay clear.
* The 16-bit counters wrapping. The longest case has eighteen packets.
* The one-edge uncertainty of the reset windows, because every reset edge is
  placed at least 3 ns from the clock edges.
* A CTRL write while a transfer is outstanding, beyond the final value
  reaching the core, and the coherence of one status snapshot.
* Scan shift and ``test_mode``, which stay low.
* Two core events of one kind within four ``clk`` cycles, which are merged.
* Any ``clk`` period other than the one given by ``+period_ns``.

6. Results
==========

The table gives the result of ``tb/run_bench.sh`` on the committed RTL with
Verilator 5.046 at ``+period_ns=12.82``. The eleven runs took 3 s of wall
time together, after a build of seven to ten minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 60

   * - Run
     - Result
     - Wall time
     - Figures and counts
   * - ``workload``
     - pass
     - 0.3 s
     - ``bit_rate_mbps`` 19.501 over 2,710 bits, ``weights_ready_cycles`` 590
       (READY_CYCLES 576, for the page-limit packet, which waited for a page)
   * - ``core_reset``
     - pass
     - 0.3 s
     - 593 of 1,776 bits out before reset A, then 1,776 of gaps_eq_off
   * - ``fabric_reset``
     - pass
     - 0.4 s
     - 1,776 bits of gaps through eight fabric resets, then gaps_eq_off
   * - ``registers``
     - pass
     - 0.2 s
     - 24 clears against an event: 8 before it, 16 at or after it, 6 of
       them at the same edge
   * - ``sop_abort``
     - pass
     - 0.2 s
     - 1,559 bits, 2 estimates abandoned
   * - ``gaps``
     - pass
     - 0.2 s
     - 1,776 bits
   * - ``drain``
     - pass
     - 0.3 s
     - 3,586 bits
   * - ``odd``
     - pass
     - 0.1 s
     - 1,794 bits, the false start abandoned
   * - ``predictor``
     - pass
     - 0.3 s
     - 1,776 bits with the predictor on and 1,776 with it off
   * - ``wrap``
     - pass
     - 0.4 s
     - 7,956 bits, 18 packets, 18 weights ready
   * - ``limits``
     - pass
     - 0.3 s
     - 1,476 bits of loud, then 2,055 bits of pad_race

The checks were seen to fail. Against stub units used before the RTL existed,
the registers run reported stale reads and missing wait states, and with one
expected bit of the odd case inverted the odd run fails at that bit. On the
RTL, the workload run caught an estimator revision whose 1,081-cycle latency
abandoned the page-limit packet, and a power-up reset without a falling edge
on the core reset left the forward FFT's delay line reading and writing one
SRAM address at its first block.

The sign-off command's ``gatesim`` check ran all eleven runs on the
synthesized netlist from three random start states and from all ones, and
every run passed. The routed netlist did not exist yet, so that half of the
check was not run.

The sign-off command passed its ``design``, ``bench``, ``coverage`` and
``mutants`` checks on the same RTL: every run, both figures, line and branch
coverage of at least 90%, and the mutant bars (27 of 30 caught over all
modules, 15 of 20 in control logic). Coverage lists 37 points that no run
reaches. Most of them are saturation arms of the multipliers, the FFT adders
and the estimator, the estimator's second-tap steps, the third entry of the
descriptor queues in the weight multiplier and the FIFO, and the
``test_mode`` arms of the reset synchronizer and flags. The surviving
mutants are listed below with the reason no run can see them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - SRAM wrapper enables with their reset lost (inverse FFT stage 8 read,
       weight SRAM write)
     - The simulator starts every register at 0, which is the reset value.
   * - Forward FFT stage 1 write enable stuck on at the macro
     - The macro writes the held word to the held address again.
   * - Detector branch clip and residual limit stuck at full scale
     - No case drives the detector into its clipping range.
   * - FIFO descriptor queue at two entries
     - The queue never holds more than one block's descriptor.
   * - Block former write clash inverted
     - A clash needs an input rate above the specification's.
   * - Estimator page claim outside an estimate
     - It clears the flag of a page that is already free.
