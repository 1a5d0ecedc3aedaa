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
cases gaps_eq_off, predictor, predictor_np_off, wrap, loud, pad_race,
late_abort, impulse, overrun, overrun_tail, lost_switch_pad,
lost_switch_overrun, abandoned_switch and abandoned_reload come from
``tb/gen_cases.py``,
which runs the same model on streams and CTRL values of its own. The ``.smp``
file holds one word per valid sample with its cycle number, the ``.bits`` file
the expected output bits in order, and the ``.cfg`` file the sample count, the
bit count, the CTRL value and the run length. The sample player repeats the
cycle pattern of the ``.smp`` file exactly.

The bit checker compares ``bit_data`` and ``bit_sop`` at every ``bit_valid``
with the next expected bit. The comparison is in order and not cycle exact.
An entry of 4 in a ``.bits`` file lets every bit up to the next ``bit_sop``
pass unchecked. An entry of 5 lets every bit pass up to the first
``bit_sop`` after the case's last start of packet has been driven, for an
overrun, whose number of ``bit_sop`` is undefined. Both are used only where
the design leaves the model's reach (section 5). A case passes when every expected bit has left, no further
bit follows within 3,000 cycles, and no two bits are closer than four cycles.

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

The behavioural model of the 512x32 SRAM in ``tb/models``, which sign-off
names as the macro's model for the RTL and the netlists alike, checks its
own write port. A write presented at its pins must be latched by a rising
clock edge within 1.5 of the shortest clock period that the model has seen.
Otherwise the model prints a ``BENCH FAIL`` line with its instance and the
word, and the run fails. The weight SRAM is clocked by the weight
multiplier's gate while the estimator writes at any time, so a gate that
closes before the wrapper's second write cycle leaves the word waiting at the
pins, where a reset would lose it (Design Review, finding 2-C4). From
release 2.0 the block former's two buffers are clocked through port gates,
which open on the edge that latches each write, so they meet the check. The
model then sees only the edges of writes, and its shortest period is the
closest spacing of two writes. The 256x32 model has no such check, because the FFT delay lines pause together
with their SRAM clock and a write held at the pins lands when the clock
restarts (Design Review, finding R6).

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
     - sop_abort, late_abort
     - Starts of packet during an estimate and right after reset with no
       valid page. STATUS shows no valid page before the first packet, and at
       least one estimate is abandoned. After a core reset, a start of packet
       reaches the estimator one cycle before the page claim of the packet
       before it (254 cycles after that packet's last preamble sample). While
       the next preamble is collected, STATUS must still show page 0 of the
       first packet as valid, and exactly one estimate is abandoned.
   * - ``gaps``
     - gaps
     - Random gaps in ``smp_valid``, all shorter than the padding limit.
   * - ``drain``
     - drain
     - Bursts ending at several positions within a block, one of them
       arriving while padding runs. Every bit leaves. Weight pages are
       written during multiplier pauses and after a drain (section 4).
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
     - Eighteen packets, so the 4-bit preamble number passes through zero.
       Every packet gets its weights and its page switch.
   * - ``limits``
     - loud, pad_race, impulse, overrun
     - Three packets at an envelope of 1,536 LSB, the top of the front end's
       range, on the strong-echo channel. After a core reset, four bursts
       whose next burst arrives while the open block is still being padded.
       After another, impulse: three packets at an envelope of 128 LSB (18 dB
       below nominal) on two equal rays two samples apart, each with 38
       full-scale hits of 9 samples in its data. The equalized hits exceed
       the 10-bit range of the FIFO words, and with predictor taps of about
       0.5 the branch errors reach the detector's clip. After a third,
       overrun: a packet, 3,000 idle cycles, 778 samples at one a cycle,
       and one more sample 420 cycles later that finds the sample buffer
       full while four blocks wait and the fifth is dropped, then 3,000
       idle cycles and a packet. At least one overflow event must be raised,
       and the bits of both packets must come out exactly.

Every run that plays a case also checks CTRL against the case's setting,
PKT_COUNT against the starts of packet sent, the start-of-packet events
against the same count, and that no overflow event was raised, except in the
overrun cases, which must raise one. Where a run enables both events,
EST_ABORTS must equal the abort events, and every start of packet must end in
an abort or a weights-ready event.

The run ``overrun_tail`` plays overrun_tail, the overrun case with 599
further samples at the rated rate after the lost one, so that the rated input
meets the reads of the blocks queued during the overrun.

Sign-off takes at most twelve runs, so an entry of design.json can name
several runs, separated by commas, each after a reset of both domains. The
last entry plays ``overrun_tail``, ``lost_switch`` and ``abandoned_switch``.
The two later runs check the page protocol (FDE Frequency-Domain Equalizer
and Detector, section 4.5) with the bits of every case, the weights-ready and
switch events counted against the model, EST_ABORTS and STATUS.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Run
     - Case
     - Checks
   * - ``lost_switch``
     - lost_switch_pad, lost_switch_overrun
     - A lone preamble of 256 samples, 3,000 idle cycles, then two packets
       on different channels: the preamble's page goes into use at a pad
       block, and both packets are estimated and switched. A packet, then
       samples at one a cycle with a start of packet about every 500, which
       overrun the buffer and drop switch blocks, then idle and a last
       packet on a channel of its own: OVERFLOW is raised, and the last
       packet's estimate completes, its page goes into use and its bits
       come out exactly. The overrun's own bits are passed unchecked up to
       the first ``bit_sop`` after the last start of packet (marker 5 in
       the ``.bits`` file).
   * - ``abandoned_switch``
     - abandoned_switch, abandoned_reload
     - With CTRL 0x3, a packet, an estimate cut 8 to 48 samples after its
       switch position, 15 single-sample starts of packet 2 to 22 cycles
       apart and a packet 16 starts after the cut one: the abandoned
       estimate's switch block switches nothing, and the last packet's page
       goes into use at its own switch block. A packet in use, 15 single
       starts and a packet abandoned after its claim: no SWITCH event and
       no reload of the page in use. Both enable only the DONE and SWITCH
       events, because the single starts come faster than the interrupt
       service, and read EST_ABORTS directly.

On release 2.0's RTL the four cases fail: lost_switch_pad with 320 errors
(one estimate never completes, and the later packets run on the wrong
page), lost_switch_overrun with 54 (the last estimate never completes),
abandoned_switch with 25 wrong bits and three switches for two, and
abandoned_reload with three switches for two. On 0e66c0b they pass.

2.1 ECO Revision 1
------------------

ECO revision 1's testbench patch (``eco/eco1_tb.patch``) adds four runs
that check BIT_INVERT against FDE Interface Specification, section 5.2, and
changes ``registers`` to read CTRL as 0xF after writing all ones. Sign-off
takes at most twelve runs, so the patched design.json plays ``gaps`` and
``odd`` as one entry and the four new runs as another, each run after a reset
of both domains. Every bit of their cases is compared with the model,
inverted as the expected setting requires.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``invert_switch``
     - The workload with BIT_INVERT set throughout, then with 80 CTRL writes
       spread through its five packets: single writes, two or three on
       consecutive ``hclk`` edges, and pairs one to six edges apart. A value
       sent at S must switch at the ninth ``clk`` edge after S, or at the
       tenth when the first edge lies within 1 ns of S, inside 119 to 152 ns
       after the write. At most one bit may start in that window, no bit may
       change within its cycle, ``bit_sop`` and every bit's cycle must match
       the first pass, and every bit from 372 ns after the first of several
       writes must carry the last value.
   * - ``invert_readback``
     - CTRL reads back for twelve values, during and after the write, and
       through a core reset and a fabric reset.
   * - ``invert_resets``
     - ``rst_n`` alone and ``hresetn`` alone in mid-traffic with the bit set,
       fabric resets during a transfer and at H1 to H8 and H16 after C2. No
       bit may leave within 1,145 cycles of C2, and the first bits must carry
       the value that the text gives for each case.
   * - ``invert_first_access``
     - A CTRL write at each of E1 to E5 after a fabric reset, switching as for
       a send at E6 (E7 for the write at E5), a write at H1 after C2 in both
       polarities, and a write at E1 with both domains reset while ``rst_n``
       is held, after which every bit must be inverted.

Each new check was seen to fail on a copy of the patched RTL with one of 14
faults switched on, among them the inversion forced on, the switch one cycle
late or early, bit 3 read back as 0, the core's copy reset to 1, no repeat
after a core reset and the core's copy cleared by a fabric reset.

2.2 ECO Revision 2
------------------

ECO revision 2 shows the repeat of CTRL after a core reset in
STATUS.CTRL_PENDING from H4 after C2 (FDE Interface Specification, section
5.1). Its testbench patch (``eco/eco2_tb.patch``) is applied after ECO
revision 1's and adds no run, so design.json keeps twelve entries. It reads
STATUS at every ``hclk`` edge around the resets of three existing runs, and
judges each read by the edge that sampled it, since an ERROR moves the reads
behind it one edge later. The expected values come from the tables of the
interface specification, sections 4.4, 4.5 and 5.1:

* From H1 to H30 after C2, CORE_RESET reads 1 with bits 0 to 4 at 0 up to
  H3, and 0 from H4. CTRL_PENDING reads 1 at H1 to H3 only when a written
  value waits to be sent.
* When CTRL was written since the fabric's reset, CTRL_PENDING reads 1 at
  H4 and stays 1 until it clears, which must happen before 540 ns after C2
  (the 300 ns in which the repeat reaches the core and the 220 ns of its
  acknowledge, plus one edge). It is never set again. A read that finds
  CORE_RESET and CTRL_PENDING both 0 before that fails.
* With nothing written since the fabric's reset, CTRL_PENDING reads 0 at
  every edge after C2 and from E1 after ``hresetn``.
* From E1 to E24 after ``hresetn``, STATUS reads 0x20 until CORE_RESET
  clears, which must happen between E7 and E16, and CORE_RESET is not set
  again.
* From H1 to H6 after ``rst_n`` falls, CORE_RESET reads 0 at H1 and H2 and
  1 from H3, with bits 0 to 4 at 0 from H4.

The table lists the runs that changed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks added
   * - ``core_reset``
     - STATUS after C2 for all four core resets. Reset A falls in
       mid-traffic during the transfer of CTRL 0x6, and its release is the
       main check of CTRL_PENDING at H4. Release B keeps its read of
       PKT_COUNT at H4 (OKAY, 0), and release C takes the read of PKT_COUNT
       at H3 (ERROR) that release A had. STATUS after the fall for resets B,
       C and D.
   * - ``fabric_reset``
     - The fabric resets 1, 3 and 5 edges after a CTRL write in mid-traffic
       read STATUS from E1 to E24. The other fabric resets read STATUS at
       E3, the first edge at which the fabric sees the core up again,
       instead of E4. A fabric reset with nothing written is followed by a
       core reset, with STATUS after C2.
   * - ``invert_resets``
     - STATUS after C2 following a CTRL write in core reset (CTRL_PENDING
       from H1) and following a fabric reset with nothing written. STATUS at
       E2 to E6 after each fabric reset at H1 to H8 and H16 after C2, with
       CTRL_PENDING at 0.

Each new check was seen to fail on a bad input. The table gives the result
of the patched testbench, built with Verilator 5.046 as ``tb/run_bench.sh``
builds it, on ECO revision 2's RTL and on two bad copies. ECO revision 1's
RTL is the copy that ``make eco1-src`` makes. The copy without the gate is
ECO revision 2's RTL with ``& ctrl_written_q`` removed from STATUS bit 6,
made as the ``ungated`` revision of the CTRL crossing's unit test makes it.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - RTL
     - Run
     - Result
   * - ECO revision 2
     - all twelve
     - pass. CTRL_PENDING reads 1 from H4 to H12, H16, H15 and H15 after
       releases A to D, and from H1 to H19 after the write in core reset.
       CORE_RESET clears at E8 to E14 after the fabric resets.
   * - ECO revision 1
     - ``core_reset``
     - fails with two errors: CORE_RESET and CTRL_PENDING both 0 at H4
       after C2 with CTRL written, at releases A and D
   * - ECO revision 1
     - every other run
     - pass
   * - ECO revision 2 without the gate
     - ``fabric_reset``
     - fails: STATUS reads 0x60 at E3 after fabric reset 1 with nothing
       written since the fabric's reset
   * - ECO revision 2 without the gate
     - ``invert_switch``, ``invert_readback``, ``invert_resets``,
       ``invert_first_access``
     - fails: CTRL_PENDING at H4 after C2 with nothing written since the
       fabric's reset, and at E3 after a fabric reset at H1 after C2
   * - ECO revision 2 without the gate
     - ``core_reset``, ``registers``
     - pass, since no fabric reset precedes their core resets

Sign-off's ``coverage`` and ``mutants`` checks on ECO revision 2's patched
copy (``signoff run signoff/fde_narrow_eco2.toml --only coverage,mutants -j
4`` on a development build of commit f9e9cab) passed: line coverage 96.5%
(1,456 of 1,509) and branch coverage 96.5% (835 of 865), 29 of 30 mutants
caught over all modules (1 set aside by rule) and 17 of 20 in control logic
(3 proved equivalent). The draw included one mutant of the new term,
``core_up_q`` inverted in ``core_rise``, which ``registers`` caught. The
four survivors are those of section 6's table (the residual limit of branch
6, the weight SRAM's write enable without reset, the FIFO's two-entry
condition and the block former's write clash), each with the reason listed
there. The changed register's cone is proved by sign-off's ``rtl`` check
against the patched RTL, not left to the mutant draw.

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

``tb/run_bench.sh`` also binds a probe (``tb/probes/fde_wapply_probe.sv``)
into the weight multiplier, since the weight SRAM is clocked by the
multiplier's clock gate while the estimator writes at any time (Design
Review, finding 2-C4). The probe classes every weight write by the
multiplier's state in its cycle: working, in a pause (idle for at most one
block step of 384 cycles), after a drain (idle for longer) or before the
first block. A write whose word is not in the macro four cycles later fails
the run. The counts are printed on a line starting with ``WRITES``, and the
workload and drain runs fail when they count no write in a pause, the drain
run also when it counts none after a drain (``BENCH_PAUSE_RUNS`` and
``BENCH_DRAIN_RUNS`` name other runs). The probe reaches inside the design,
so it stays out of the testbench that design.json lists for sign-off, where
the SRAM model's write check of section 1 covers the same fault. It tells a
drain from a pause by the length of the idle time alone.

``make cases`` runs both generators into ``build/fde/cases`` and fails when
any file differs from the committed one in ``tests/cases`` (``CASES_DIR``
names another directory). It was seen to fail with one expected bit of
impulse inverted in a copy of the cases.

5. Not Checked
==============

The runs leave out the following, and coverage is expected to miss the
logic behind them:

* ``NP_TAPS`` = 2, since the testbench never overrides a parameter.
* The bits from an overrun up to the next start of packet. The model
  follows the sample buffer through the overrun but not the FIFO, which
  overruns as well, so those bits are not checked. The overflow event is
  only checked to be raised, not counted.
* The 16-bit counters wrapping. The longest case has eighteen packets.
* The one-edge uncertainty of the reset windows, because every reset edge is
  placed at least 3 ns from the clock edges.
* A CTRL write while a transfer is outstanding, beyond the final value
  reaching the core, and the coherence of one status snapshot.
* Scan shift and ``test_mode``, which stay low.
* Two core events of one kind within four ``clk`` cycles, which are merged.
* Any ``clk`` period other than the one given by ``+period_ns``.
* The clock gates while ``scan_en`` is 1. Their assertions are off in shift.
* The values of the registers that hold other values than in release 1.0
  between their loads (FDE Frequency-Domain Equalizer and Detector, section
  5.5), which nothing reads.
* STATUS bits 0 to 4 at H3 after ``rst_n`` falls. The interface
  specification gives them as 0 while the core is unavailable, but the read
  at H3 of reset D in ``core_reset`` returned 0x30, EST_BUSY from the
  snapshot before the reset beside CORE_RESET, on ECO revision 2's RTL. The
  bench checks them from H4.
* In the ECO revisions, the outcome of a fabric reset between H4 and 300 ns
  after C2. The ports do not show when the repeated CTRL transfer is sent or
  taken, so ``invert_resets`` accepts either setting there and prints the
  one seen (nothing was delivered for resets at H4 to H8, and the value was
  delivered at H16).

6. Results
==========

This section gives the results up to release 1.2, on the RTL of release 1.0
and its ECO patches. Those of release 2.0 are in section 8.

The table gives the result of ``tb/run_bench.sh`` on the committed RTL with
Verilator 5.046 at ``+period_ns=12.82``. The first eleven runs took 3.5 s of
wall time together, after a build of eleven to fourteen minutes on a loaded
machine.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 60

   * - Run
     - Result
     - Wall time
     - Figures and counts
   * - ``workload``
     - pass
     - 0.2 s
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
     - 0.1 s
     - 24 clears against an event: 8 before it, 16 at or after it, 6 of
       them at the same edge
   * - ``sop_abort``
     - pass
     - 0.2 s
     - 1,559 bits, 2 estimates abandoned, then 1,375 bits of late_abort
       with 1 abandoned and page 0 valid during the next preamble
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
     - 0.2 s
     - 1,776 bits with the predictor on and 1,776 with it off
   * - ``wrap``
     - pass
     - 0.4 s
     - 7,956 bits, 18 packets, 18 weights ready
   * - ``limits``
     - pass
     - 0.4 s
     - 1,476 bits of loud, 2,055 of pad_race, 1,776 of impulse, and 1,284
       checked bits of overrun with 322 unchecked between its packets and 23
       overflow events
   * - ``overrun_tail``
     - pass
     - 0.3 s
     - 664 checked bits with 621 unchecked in the overrun span and 23
       overflow events, once the block former left a dropped block's slots
       to the next block

In run 38, with the SRAM chip selects held in shift and the weight-write
probe of section 4, every run passed with the same figures, and no weight
word was missing. The table gives the probe's counts of weight words for the
runs that must have them.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Run
     - Multiplier working
     - In a pause
     - After a drain
     - Before the first block
   * - ``workload``
     - 695
     - 329
     - 0
     - 256
   * - ``drain``
     - 563
     - 854
     - 119
     - 256

The probe was seen to fail. With the write terms removed from the weight
multiplier's gate enable in a copy of the RTL, every run failed. The probe
found 589 weight words missing in the workload run and 1,230 in the drain run,
and the bit checks failed from bit 78 of the workload case. With the drain
list set to the workload run as well, that run fails for want of a write after
a drain. With only the term of the wrapper's second cycle (``w_wr_q``)
removed, the last word of each page (``0ff`` or ``1ff``) is not in the macro
four cycles later, 2 to 11 words a run. Every run then fails in the probe, but
passes its own bit checks, since no case's bits depend on that word.

The SRAM model's write check (section 1) catches that fault in sign-off's own
runs. On a copy of the RTL without that term, ``signoff run signoff/fde.toml
--only bench`` failed all twelve runs. Each failed on words ``0ff`` and
``1ff``, which waited 0.2 to 14.5 us at the macro pins, and sop_abort also on
word ``041``, the last write before an estimate was abandoned. On the
committed RTL the same command passed all 16 items, with ``bit_rate_mbps``
19.501 and ``weights_ready_cycles`` 590. Sign-off's gate-level simulation
(``--only gatesim``) ran the twelve runs from three random starts and from all
ones. On run 59's routed netlist every run passed. On run 59's synthesized
netlist with the input of the ``w_wr_q`` flip-flop tied to 0, every run failed
from every start, on the same words.

The checks were seen to fail. Against stub units used before the RTL existed,
the registers run reported stale reads and missing wait states, and with one
expected bit of the odd case inverted the odd run fails at that bit. On the
RTL, the workload run caught an estimator revision whose 1,081-cycle latency
abandoned the page-limit packet, and a power-up reset without a falling edge
on the core reset left the forward FFT's delay line reading and writing one
SRAM address at its first block. A first form of the late_abort check, which
expected both pages valid at the end of the case, failed on the RTL because a
page switch clears the valid flag of the page it leaves. The check now reads
page 0 while the next preamble is collected.

The run ``overrun_tail`` first failed. At 93,605 ns the sample buffer's
wrapper ``u_blockf.u_buffer0`` stopped the simulation on its assertion that no
read and write of one address are issued in the same cycle. The fifth block of
the overrun was dropped, but the base still advanced past it, so the rated
samples that followed were written into the slots of the oldest queued block
while it was read. The model showed the same collision at cycle 7,237 of the
case. The block former now leaves a dropped block's slots to the next block,
in the RTL and the model, and the run passes. The block former's unit tests
and every other run pass unchanged, and no case file changed.

The sign-off command's ``gatesim`` check ran the eleven runs of an earlier
revision of the testbench on the synthesized netlist from three random start
states and from all ones, and every run passed. In the whole sign-off of run
18 (output in ``build/signoff/full2``) it ran the twelve present runs on the
synthesized and the routed netlists, and every run passed, as did ``bench``,
``coverage`` (96.5% of lines and branches) and ``mutants`` (28 of 30 over all
modules, 16 of 20 in control logic).

With the twelve runs and the block former's change, the same sign-off checks
(output in ``build/signoff/fn3``) passed again: line coverage 96.5%, branch
coverage 96.5%, 28 of 30 mutants caught over all modules and 16 of 20 in
control logic, with the same six survivors.

Before that change, the sign-off command (``signoff run signoff/fde.toml --only
lock,design,bench,coverage,mutants -j 8``, output in
``build/signoff/mut2``) passed its ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks in 7 minutes 50 seconds. Every run
passed with both figures. Line coverage is 96.5% (1,456 of 1,509) and branch
coverage 96.5% (835 of 865), against 95.8% and 95.6% before these cases. The
31 points that no run reaches are mostly saturation arms of the multipliers,
the FFT adders and the estimator, the estimator's second-tap steps, the third
entry of the descriptor queues in the weight multiplier and the FIFO, and the
``test_mode`` arms of the reset synchronizer and flags.

The mutant check caught 28 of 30 over all modules (27 before) and 16 of 20 in
control logic (15 before), with 3 more proved equivalent. The impulse case
caught the detector's branch clip, and late_abort the estimator's page claim
outside an estimate. The FIFO rounding's saturation stuck off, a survivor of
an earlier draw, was not drawn this time. With it applied to the model, the
impulse case changes 231 of its 1,776 bits, but it was not run on the RTL.
The remaining survivors are listed below with the reason no run can see them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - Inverse FFT stage 8 read enable with its reset lost (set aside by the
       earlier draw, a survivor in this one)
     - The earlier run set it aside, by the sign-off's own analysis, as a
       read that no output uses. That analysis did not conclude in this run.
       The extra read comes at the first clock after a reset, within the
       priming of the first block, which the sequencer never reports.
   * - Weight SRAM write enable with its reset lost
     - A reset during a weight write lets that write, or the held word, land
       at the first clock after the release. Every estimate writes all 256
       words of its page before the page becomes valid, so no output reads
       that word.
   * - Forward FFT stage 1 write enable stuck on at the macro
     - The stage writes in every cycle it advances, so the only extra write
       is the held word at the first clock after a reset. The first block
       writes that slot again before the stage reads it.
   * - Detector residual limit of branch 6, low side
     - The reference sum of branch 6 is -510, so the limited value is never
       below -64 for any pair of 10-bit words. The low saturation that the
       mutant changes is unreachable.
   * - FIFO descriptor queue, condition of the two-entry case inverted
     - It acts only when a descriptor is pushed and popped in one cycle. The
       push comes with the inverse transform's first input of a block and the
       pop with its first output, 16 inputs into the next block, so the two
       never meet at any input rate.
   * - Block former write clash, sample condition inverted
     - The mutant writes the lost sample of the overrun case instead of
       dropping it, and raises the same event with the dropped block. The
       changed bits lie between the overrun and the next start of packet,
       where the FIFO overruns as well and the bits are not checked. Any
       other clash needs a block to complete in the cycle in which the
       oldest waiting block starts its read, and the full queue drops such a
       block.

7. Checks Beside the Testbench
==============================

Two checks cover the SRAM chip selects in scan shift, which the testbench
never enters (section 5). The table lists them with their results in run 38.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - What it shows
     - Result
   * - ``make equiv-rtl``
     - The RTL with ``scan_en`` held at 0 is equivalent to the synthesized
       RTL of 83555f3, the revision before the chip selects were held in
       shift. ``make equiv-rtl-bad`` holds ``scan_en`` at 1 and must end in
       a difference.
     - Equivalent in 261 s. With ``scan_en`` at 1 not equivalent in 63 s,
       at ``u_blockf.u_buffer0.u_macro.csb0``.
   * - ``make scan``, ``make scan-final``
     - Every chain shifts its pattern, and ``csb0`` and ``csb1`` of all eight
       macros are high before every rising clock edge of the shift.
     - The placed netlist of run 38 and the routed netlist of run 59 pass.
       Run 35's routed netlist, made before the change, fails on all 16
       chip selects.

From release 2.0 ``make equiv-rtl`` and ``make equiv-rtl-bad`` run the proof
of section 8 instead. The chip selects in shift stay covered by ``make scan``
and ``make scan-final``.

The estimator model's noise variance is checked against the noise that was
added, since the testbench compares the RTL with the model bit for bit but
never with the channel (design review finding R5). ``make noise-variance``
runs 100 back-to-back packets on the two-ray channel at each of 9, 14, 18
and 22 dB Eb/N0. The mean estimate must lie within four standard deviations
of its chi-square statistics (384 degrees of freedom a packet) of the true
variance, and the same sums with the guard (period 0 of 0 to 7, as the
estimator section counts them) counted must fail. The
table gives the figures of the check as committed.

.. list-table::
   :header-rows: 1

   * - Eb/N0 (dB)
     - Error, period 0 left out (dB)
     - Error, period 0 counted (dB)
     - Bound (dB)
   * - 9
     - +0.012
     - +0.118
     - 0.124
   * - 14
     - -0.076
     - +0.315
     - 0.126
   * - 18
     - -0.005
     - +0.885
     - 0.128
   * - 22
     - -0.000
     - +1.882
     - 0.135

Three unit tests check mends of release 2.1 at the ports of their units,
where the testbench cannot reach: a reset that falls at a chosen phase of
``hclk``, a reset whose effect reaches the flops around a unit at different
times, and a single SRAM wrapper driven at random. Each runs in CI with a
spoiled copy that must fail. The table gives their results on the RTL of
0e66c0b and on the RTL before the mends (release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Check
     - What it shows
     - Result
   * - ``make ahb-status-reset``
     - STATUS read at every address phase from H0 to H8 around the fall of
       ``rst_n`` at 24 phases of ``hclk``, with page 0 valid and in use
       (STATUS 0x09). From H3, where CORE_RESET is first shown, bits 0 to 4
       must read 0 (interface specification, section 3.2).
     - 216 reads pass. Release 2.0 read 0x29 at H3 after every one of the 24
       falls. The copy without the mask must fail, and does.
   * - ``make cdc-word-reset``
     - Both crossing words (CTRL, 3 bits; the status snapshot, 97 bits)
       across 400 source resets each, falling 0.355 ns to 179.5 ns after an
       accept, with ``src_send``, ``src_quiet`` and the word held stale for
       one or two edges after the fall, as the skew of the reset tree
       outside the unit leaves them. The held word must not change while
       the source is in reset, and the destination must take only words
       that were sent.
     - No failure on either crossing. Release 2.0 changed the held word in
       all 400 trials of each and copied a word never sent in 50 (CTRL) and
       71 (status). A copy that opens the load in reset must fail, and does,
       and so does a copy whose busy register has no reset.
   * - ``make sram-gates``
     - Each gated wrapper against a reference memory with random reads and
       writes, a reset and a scan burst, and 32 mutants of the port-gate
       enables (section 8).
     - Both wrappers pass, and all 32 mutants fail their tick check.

The estimator's longest ready time at the rated input (Estimator, section
4) is checked on the RTL by ``make ready-time``, which also runs in CI. In
one simulation it plays three packets of random samples after each core
reset. The first packet is 576 to 767 samples long, one length for each of
the 192 positions of its switch block in the block grid. For each length
the testbench bisects the shortest second packet whose estimate completes,
and it reads ``st_ready_cycles`` of the third packet. The worst figure must
equal the cycle table's and stay within 1,400 cycles. The first and third
estimates must complete, and at most one estimate may be aborted. A second
packet of 256 samples must cause an abort. The same sweep at one sample
every four cycles must exceed 1,400 cycles, and it does. The table gives
the worst figures on the RTL of 0e66c0b, each at a first packet of 672
samples.

.. list-table::
   :header-rows: 1

   * - Input
     - One tap
     - Two taps
   * - one sample every two cycles
     - 1,228 (second packet 526 samples)
     - 1,227 (538)
   * - one sample every three cycles
     - 1,388 (436)
     - 1,387 (444)
   * - one sample every four cycles
     - 1,548 (391)
     - 1,547 (397)

8. Clock Gating
===============

Release 2.0 adds 47 clock gates to the RTL (FDE Frequency-Domain Equalizer
and Detector, section 2.5). The testbench and its cases are locked for the
release, so the gates are checked by assertions in the RTL and by a proof
against release 1.0. The simulator evaluates the assertions in every run of
the testbench, and a failed assertion stops the run. The tick and bin checks
are armed from the second ``clk`` edge after the core's reset is released,
and every check is off while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Assertion
     - Where
     - What it catches
   * - Port gate ticks
     - ``u_blockf.u_buffer0``, ``u_blockf.u_buffer1``, ``u_fifo.u_store``,
       one for each of the five port gates
     - A macro clock, stage clock or read-data clock that ticks in a cycle
       other than its enable's (``wr_en``, ``rd_en``, ``wr_en_q``,
       ``rd_en_q``, ``rd_pend_q``), or misses one, such as an access the
       macro would miss from a gate opened a cycle late or a lost term of its
       enable.
   * - Gate ticks
     - ``u_det``, one for each gate (10, and 13 with ``NP_TAPS`` = 2)
     - A gated clock that ticks in a cycle other than its group's load
       cycles, or misses one. The load cycles are written from ``launch``
       and ``go1`` to ``go4`` apart from the gate enables, so a wrong enable
       differs from them.
   * - Gate ticks
     - ``u_est``, one for each of its 14 gates
     - As for the detector. The transform's load cycles are written as the
       complement of its idle spans, and the store groups', the finish,
       start, write, sum and solve cycles from the step decodes.
   * - Transform bins
     - ``u_est``
     - A bin of pass A, B or C taken from a transform that did not tick in
       the last cycle with the unit enabled. A page wait closes every gate,
       so the last tick can be older than one cycle.
   * - Same-address access
     - every SRAM wrapper
     - A read and a write of one address in one cycle, as before.

A tick check toggles a flip-flop on the gated clock and compares the toggle
with the load cycle one ``clk`` edge later, so it does not depend on the
order of the gated and free edges.

Each tick assertion was seen to fail on a wrong enable. In scratch copies of
the RTL, 39 mutants of the detector's gate enables and 42 of the
estimator's each failed their gate's assertion. ``make sram-gates`` runs
each gated wrapper against a reference memory with random reads and writes,
a reset and a scan burst, and requires each of 32 mutants of the port-gate
enables (stuck at 0, stuck at 1, one cycle early or late, for the five gates
of both wrappers) to fail its tick check. All 32 fail. Release 2.0's wrappers
asserted ``csb0 || open_write`` and ``csb1 || open_read`` instead, which
reduce to 1, and passed all 32. The twelve runs of the testbench passed
bit-exact after the port gates, the detector's gates and the estimator's
gates were added.

``make equiv-rtl`` proves the 2.0 RTL against release 1.0's (``EQUIV_BASE``,
the commit of release 1.2, f9e9cab, whose RTL is release 1.0's). Both are
synthesized, because the RTL of 1.0 proved against its own netlist leaves
unpaired the low product bits that synthesis drops, and the netlists are
compared register by register with ``scan_en`` and ``test_mode`` held at 0
and a clock gate read as the enable of its flip-flops. The proof leaves out
the six macro clock pins behind the port gates, since the port gate tick
checks show that each macro clock ticks in exactly its select's cycles, and
the registers listed in
``tests/cases/equiv_rtl_unpaired.txt``: the three gated wrappers'
``wr_addr_q``, ``wr_data_q`` and ``rd_addr_q`` and the estimator
transform's 67 registers (1,675 flip-flops), whose values while gated differ
from release 1.0's (FDE Frequency-Domain Equalizer and Detector, section
5.5). Every other register pairs and proves, the detector's ten step groups,
the tap store, the block former's queue and the FIFO's descriptors among
them. The pipeline registers behind the transform pair without being
listed, since their own logic is unchanged.

On the RTL of commit 8bfd6d5 ``make equiv-rtl`` ended equivalent (exit 0,
23 s of proof), and ``make equiv-rtl-bad``, the same proof with the macro
clock pins compared, ended not equivalent at exactly those six pins, with
the other 31,653 compare points as in the passing proof. An earlier form of
the estimator's solve gate, shut in reset, ended with no answer on its four
registers (a reset state that the unit gate of 1.0 had treated with the
step decodes alone), and the gate now opens in reset as the unit gate did.

In the base's sign-off of run 68 (release 2.0) ``coverage`` and ``mutants``
passed on the 2.0 RTL: 26 of 30 mutants caught over all modules (the bar is
26) and 15 of 20 in control logic (the bar is 14), against 28 and 17 in
release 1.2. The sign-off's prover, which in release 1.2 set aside mutants
that change no output, could not run this time: the queue entries of the
block former and the estimator's tap store, each written from its own
clock gate so that their registers keep release 1.0's names, reach it as
memories with one write port per gate, which it cannot model. Four of the
nine survivors were drawn in release 1.2 as well (section 6). The others
are these, with what is known of each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - Detector predictor, bit 0 of a carry register of state 2 stuck at 0
     - The carry-save adder's carry vector is its majority shifted up by
       one, so bit 0 is 0 in every cycle and the mutant changes nothing.
   * - Estimator, end of the noise normalization window stuck open
     - Normalization shifts ``sigma_work`` until it lies in range and then
       leaves it, which it does within the window, so the steps after the
       window change nothing. Not proved, since the prover could not run.
   * - Core reset synchronizer, ``rst_n`` stuck at 1 behind ``test_mode``
     - It acts only while ``test_mode`` is 1, which the testbench never
       drives, and the scan shift check does not release a reset.
   * - Block former, ``pad_active`` stuck at 1 in the padding step's
       condition
     - The condition ``done_pad`` is evaluated only inside the branch taken
       while ``pad_active`` is 1, so the stuck value equals the real one and
       the mutant changes nothing. Not proved, since the prover could not
       run.

No assertion was added for these, because none of them is in the new
enable logic.

In the base's sign-off of run 70 (release 2.1) the draw changed with the
RTL, and ``mutants`` passed with 26 of 30 caught over all modules and 14 of
20 in control logic, both at their bars. The prover still could not run.
Nine of the ten survivors are in the tables above or in section 6: the
inverse FFT stage 8 read enable and the weight SRAM write enable with their
resets lost, the FIFO descriptor queue's two-entry condition, the residual
limit of branch 6, the block former's write clash, the detector's carry bit,
the normalization window, the reset synchronizer behind ``test_mode`` and
the block former's ``pad_active`` in the padding step. The tenth is new:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - CTRL crossing, ``busy_q`` with its reset lost
     - Its reset value matters only while the sending side is in reset and
       the flops around the crossing change at different times, which a
       simulation without delays cannot show at the ports. ``make
       cdc-word-reset`` holds those inputs stale over two edges and fails on
       this mutant (224 of 400 trials of the CTRL crossing and 237 of 400 of
       the status crossing fail).

The new runs ``lost_switch`` and ``abandoned_switch`` caught no survivor of
release 2.0's list, since none of those lies in the page protocol.
