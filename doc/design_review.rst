.. ---------------------------------------------------------------------------
.. design_review.rst   Design review findings and their coverage
.. ---------------------------------------------------------------------------

================================
FDE Design Review
================================

1. Findings
===========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second reading of the plan added the
cases C1 to C6. A second round, on the revised clock structure, numbers its
findings anew, and they are listed as 2-C1 to 2-C5. A reading of the clock
section with its stage budget, against the requirements alone, added K1 to
K6. Each finding below names the fix that the specification now carries and
the test or run that covers it. The last column says whether that test or run
has been made on the current design and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - R1
     - Taps by plain correlation with the preamble period are skewed by the
       pattern's own autocorrelation (1, 0.75, 0.17, 0.41, 0.68, 0.54 for lags
       0 to 5), so the weights vary by about 25 dB over the band.
     - Blocker
     - The channel is estimated in the 32-tone domain with a stored
       regularized inverse of the pattern's spectrum.
     - Model error-rate table (Reference Model and Test Cases, section 5): on
       the two-ray channel at 9 dB equalization lowers the error rate from
       0.24 to 2.1e-2. On the ideal channel it costs 5 to 6 dB, because the
       preamble barely excites DC and the tones next to it; listed as a
       weakness. The workload run on a two-ray case passes bit for bit.
   * - R2
     - Two multiply-accumulate units need about 144L + 344 cycles for L taps,
       over the 1,400-cycle limit.
     - Blocker
     - DFT, inverse, inverse DFT and eight twiddled DFTs on a radix-2 engine
       with two complex multipliers; cycle table in the estimator section.
     - Workload run: 590 cycles at the ports, 576 inside. Closed.
   * - R3
     - An AHB slave with every input registered cannot give a zero-wait OKAY to
       IDLE, nor start ERROR in the first data-phase cycle.
     - Blocker
     - Inputs feed the address-phase decode ahead of its registers, outputs
       stay registered.
     - Registers run and the register-file unit test pass, with zero-wait
       IDLE and BUSY and the two-cycle ERROR. Run 10 met the AHB port budgets
       at every corner. Closed.
   * - R4
     - A west turn of the data path crowds the FFTs' short delay lines and
       multipliers into about 0.11 mm2 of free area.
     - Blocker
     - The turn is in the east lakes beside the weight SRAM; the detector takes
       the FIFO's read edge in the west.
     - Placement runs 03 and 05: no global-route overflow and no congested
       GCell. Run 09 routed with no overflow and no router violation.
       Closed.
   * - R5
     - The first preamble period carries the previous packet's tail, so the
       noise variance reads 5.3 dB high on a two-ray channel (at about 29 dB
       Eb/N0; the excess falls with the noise, to 0.3 dB at 14 dB).
     - Serious
     - Period 0 is a guard; sums run over periods 1 to 7.
     - Workload run with back-to-back packets on the two-ray channel passes.
       ``make noise-variance``: on 100 back-to-back two-ray packets at each
       of 9, 14, 18 and 22 dB the estimator model's mean noise variance lies
       within 0.08 dB of the added noise, inside a bound of four standard
       deviations of the mean (0.12 to 0.14 dB). With period 0 summed as
       well it reads 0.12 to 1.88 dB high and fails from 14 dB up; at 9 dB
       the excess stays inside the bound. The last period holds the start
       of the sync word, which leaves a floor of ``sigma2`` = 544 on a
       noiseless packet, listed as a weakness. Closed.
   * - R6
     - A delay line that pauses its registers while its SRAM clock runs
       re-latches the held address and corrupts one word per pause.
     - Serious
     - The unit's clock gate drives its SRAM clock pins too.
     - Workload run (a pause in every block) and the FFT unit test with paced
       and random pauses pass bit for bit. Closed.
   * - R7
     - At the end of a burst about 575 samples stay inside the transforms and
       the FIFO.
     - Serious
     - After 384 idle cycles the block former pads the open block and sends
       three pad blocks (see C4).
     - Drain run: every input bit leaves. Closed.
   * - R8
     - A reset of one domain alone toggles the crossing flops and raises
       spurious events, or leaves the core on a configuration CTRL does not
       show.
     - Serious
     - Reset flags of the other domain, quiet toggle detectors, CTRL repeated
       when the core leaves reset.
     - Core-reset and fabric-reset runs pass. Closed.
   * - R9
     - With ``hresetn`` through a synchronizer the first transfer after release
       completes while the slave is still in reset; the core-reset ERROR window
       has no defined edge.
     - Serious
     - ``hresetn`` is released synchronously by the fabric and timed as an
       ``hclk`` input; the ERROR window is defined in ``hclk`` edges.
     - First-access checks in the core-reset and fabric-reset runs pass.
       Closed.
   * - R10
     - A packet whose preamble ends before the previous page is in use
       overwrites the pending page.
     - Serious
     - A page is free only when neither in use nor valid; the estimator holds
       its first write until one is.
     - Workload run: the page-limit packet waits 33 cycles for a free page
       and is ready after 576 cycles. Closed.
   * - R11
     - A fabric reset during a CTRL transfer changes the held word inside the
       core's capture window.
     - Serious
     - Held crossing words are reset by neither domain; only request and
       acknowledge flops are reset.
     - Fabric-reset run and the register-file unit test (a fabric reset at
       eight offsets of a CTRL transfer) pass, and the sign-off crossings
       check passes (run 10). Closed.
   * - R12
     - With two predictor taps the detector's multiply stage needs about
       13.4 ns at ss against 10.7 ns.
     - Serious
     - Prediction in carry-save form into the subtract stage; the second tap's
       product computed a step ahead for every predecessor.
     - Placed timing at ss: the detector's worst path has +0.320 ns with one
       tap (run 05) and +0.275 ns with two (run 06). Closed for placement.
   * - R13
     - The estimator needs 7,000 to 8,000 cells, not 4,500.
     - Serious
     - Planned at 8,000 cells; the total corrected to about 41,500.
     - Run 01: the estimator measured 31,252 cells, more than the corrected
       plan; the cause is recorded there. Closed.
   * - C1
     - Channel taps before the marked start (a half-sample timing offset puts
       a main tap at delay -1) appear as delay 31 in the circular inverse DFT
       and corrupt seven bins in eight.
     - Serious
     - The taps are read as signed delays: the window keeps delays -4 to 11
       of the circular inverse transform, and the twiddles use the signed
       delay.
     - Estimator unit test with a half-sample offset and an early path passes
       bit for bit. The window was narrowed to delays -4 to 11, which lowered
       the error count tenfold at 10 dB. Closed.
   * - C2
     - Reset flags set asynchronously inside a running domain can give a
       one-cycle AHB ERROR or a mixed CTRL load.
     - Serious
     - The asynchronously set flop only catches the reset; two more flops of
       the receiving clock come before any logic, and the toggle detectors are
       two stages later still.
     - Register-file unit test (no one-cycle ERROR in 40 resets at random
       points), the core-reset run and the sign-off crossings check (run 10)
       pass. Closed.
   * - C3
     - The core-clock tree has no lower latency bound, so a fast tree can
       break hold at a neighbour that assumed the common 3.2 ns figure.
     - Serious
     - Clock arrival at the port registers must lie between 2.6 and 3.2 ns at
       the slow corner, in both revisions.
     - Clock-arrival script after the clock tree, seen to fail on a narrowed
       window. On run 35's routed layout it read 3.11 to 3.61 ns at ss. On
       the rebuilt tree of run 59 (record 18) it reads 2.776 to 3.080 ns
       with 0.304 ns of skew at ss (0.172 ns at ff) on the base, and
       2.776 to 3.084 ns with 0.308 ns of skew on the narrowed revision. Closed.
   * - C4
     - Two pad blocks do not push the last samples of some bursts out of the
       transforms once their pipeline registers are counted.
     - Serious
     - Three pad blocks; a real sample arriving during padding starts the next
       block not yet begun.
     - Block-former unit test at all 192 end positions and the drain run
       pass. Closed.
   * - C5
     - After an odd number of samples the next packet is paired half a bit
       out of step.
     - Serious
     - The sample marked ``smp_sop`` always begins a new bit; an unpaired
       sample before it is discarded.
     - Odd run passes. Closed.
   * - C6
     - Discarding the first 64 outputs of each block suits only a causal
       filter; the MMSE weights look ahead, so about ten bits per block are
       wrong behind a weak early path.
     - Serious
     - Block positions 32 to 223 are the valid window, with 32 discarded at
       each end.
     - Gaps and odd runs on the early-path channel (a weak path 1.5 samples
       ahead of the strong one) pass. Closed.
   * - 2-C1
     - No vertical gap crosses all three macro rows, so a spine in a gap of
       the middle and south rows stops under the north row, and the north
       channel (detector, west port registers, bit pipeline) is the farthest
       branch.
     - Medium
     - Two spines in the gaps that the middle and south rows share, the north
       channel fed up the north row's gap and past its east end, and the clock
       pin at the lower belt's height (Specification, Clock).
     - Arrival script on the routed layout of run 59: 2.776 to 3.080 ns at ss
       with 0.304 ns of skew. The latest sink is in the estimator's delay
       line (``u_est.u_sdf``), not the north channel, whose 26 west port
       registers read 2.867 to 3.009 ns. Closed.
   * - 2-C2
     - A rib repeated at the tt slew pitch puts the far end of a 1,100 um
       half rib 0.72 ns behind its near end.
     - High
     - Stations are fed in one wire each from the trunk or the root, corridor
       buffers drive up to 1,150 um, and early corridor buffers and leaves are
       padded with delay cells.
     - Global-route arrivals by station in the clock stage's log, and the
       arrival script (run 59: skew 0.304 ns at ss, 0.172 ns at ff).
       Closed.
   * - 2-C3
     - A gate clone in place of a region buffer drives about 370 fF, over its
       0.334 pF limit.
     - Medium
     - The clones are heads that drive up to three leaf buffers within 80 um,
       about 40 fF. The clone count per unit is in the specification.
     - Electrical check of sign-off (runs 53 and 59: no clock pin over a
       limit) and the clocks check of run 59 (122.0 ps of clock slew at tt
       at the worst register, against 150 ps). Closed.
   * - 2-C4
     - The weight SRAM's write port is clocked by the weight multiplier's
       clock gate, which is closed for 128 cycles of every block and once the
       blocks have drained, while the estimator writes a page at any time. A
       write in a closed cycle is lost.
     - High
     - The gate is held open for a weight write and the wrapper's two cycles
       after it.
     - Drain run with the weight-write probe of ``make bench`` (run 38):
       854 weight words written in multiplier pauses and 119 after a drain
       are all found in the macro, and the bits match the model. The
       workload run writes 329 in pauses. With the gate's write terms
       removed every run fails, in the probe and in the bit checks. With
       only the second cycle's term removed the last word of each page
       waits at the macro pins until the gate next opens, which the bit
       checks miss. The 512x32 SRAM model now fails a run in which a write
       waits at its pins for more than 1.5 clock periods, and sign-off's
       bench and gate-level simulation use that model. On a copy of the RTL
       without that term, sign-off's bench failed all twelve runs, on words
       ``0ff`` and ``1ff`` after waits of 0.2 to 14.5 us, and on the
       committed RTL it passed. Its gate-level simulation passed every run
       on run 59's routed netlist and failed every run on the synthesized
       netlist with the ``w_wr_q`` flip-flop's input tied to 0. Closed.
   * - 2-C5
     - In scan shift every SRAM clock runs while the wrappers' enable
       registers carry pattern data. With random fill a 256x32 macro sees a
       read and a write of one address about once in 1,024 shift cycles, and
       every cycle with the write select low writes an arbitrary word.
     - Medium
     - Both wrappers hold ``csb0`` and ``csb1`` high while ``scan_en`` is 1,
       with the OR as the only gate between enable register and macro pin.
     - ``make equiv-rtl``: with ``scan_en`` at 0 the RTL is equivalent to
       that of 83555f3, and with it at 1 the proof fails (run 38). The scan
       shift test checks every chip select in every shift cycle. It fails on
       all 16 in run 35's routed netlist and passes on run 38's placed
       netlist. Closed for the RTL and placement. The routed netlist of the
       change has not been made.
   * - K1
     - The stage budget adds to 3.16 ns on global routes, and routing was
       said to add about 0.1 ns, which would put the routed arrival over
       3.2 ns.
     - Blocker
     - Three trunk wires from the port, so that none carries more than five
       relays (the single trunk reached 0.74 ns of slew), heads within 80 um,
       and a second delay cell only for leaves under the floor. The arrival
       script reads the mean of the early and late arrival, derates included.
     - Run 59: 2.721 to 2.977 ns on global routes and 2.776 to 3.080 ns on
       the extracted routed layout, so routing added 0.10 ns at the top and
       left 0.12 ns under 3.2 ns. Closed.
   * - K2
     - The budget's load and delay columns disagree with the section's own
       delay model.
     - High
     - The table is restated from the path report of one tree (loads from
       the extracted or estimated nets, delays at ss), with its slews.
     - Specification, Clock, stage budget table (run 54, whose clock stage
       run 59 repeats exactly). Closed.
   * - K3
     - The stations on the x 600 spine were fed from the root, so their
       wires ran back along the trunk, 1.78 mm of detour for the south-west
       station.
     - Medium
     - Stations on a spine that the trunk crosses are fed from the trunk
       there.
     - Clock stage log, wire from each station's tap (runs 52 and 59: 539 um
       for the south-west station against 1,421 um). Closed.
   * - K4
     - A leaf padded by the smallest delay cell can pass the latest arrival
       before balance, which raises the maximum.
     - Medium
     - A padding step that passes the latest leaf before balance is taken
       back, for corridor buffers and leaves alike.
     - Clock stage log: the latest leaf rose 0.018 ns in balance in run 52
       (2.938 ns before it and 2.956 ns after), and which step raised it was
       not traced. In run 59 the latest leaf reads 2.977 ns before balance
       and after it. Closed at run 59's figure.
   * - K5
     - A head drove up to 50 fF, over the 47 fF at which the gate reaches
       150 ps at tt.
     - Medium
     - The 150 ps limit holds at register clock pins, which the leaves
       drive. A head drives leaf inputs, whose limit is 0.75 ns at ss, and is
       held within 80 um for its delay.
     - Electrical and clocks checks of sign-off in run 59: no pin over a
       limit, and 122.0 ps of clock slew at tt at the worst register.
       Closed.
   * - K6
     - The free heads were said to match the gate's delay, the clone count of
       the gated-leaf trial was misstated, and the x 1,207 spine was called
       central.
     - Low
     - Text corrected. The free heads are about 0.1 ns faster and are padded.
     - None needed. Closed.

2. ECO Revision
===============

The specification and interface text of the ECO revision (CTRL bit 3,
BIT_INVERT) were reviewed against the requirements before the ECO was built.
Each finding below says whether the fault holds for the RTL or only for the
text, and names the fix and the test or run that covers it. The bench runs
of the ECO revision are ``invert_switch``, ``invert_readback``,
``invert_resets`` and ``invert_first_access``, which sign-off runs as one
entry, each after a reset of both domains. Every bit of their cases is
compared with the model, inverted as the expected setting requires. No
result is recorded here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - After a core reset that follows an odd number of CTRL transfers, a
       request synchronizer without reset would return a stale acknowledge
       that the fabric takes for that of the repeated transfer. A second
       write could then change the held word at the core's take edge.
     - High
     - The text misstated the RTL. ``rst_n`` resets the request
       synchronizer and its delay flops, so the stale request passes into
       the acknowledge at C7 while the detector is quiet, and the fabric's
       busy compares the request with the synchronized acknowledge at every
       edge, so the repeat waits for that acknowledge. Interface
       Specification, section 5.1 now states both. The RTL is not changed.
     - ``make ahb-ctrl-reset`` (``tests/unit/ahb_ctrl_reset_tb.v``): in
       25,200 trials a revision (0 to 2 transfers, core resets of 80, 120
       and 400 ns, writes at H1 to H10 and in pairs, 80 clock phases) the
       core's copy only ever held 0x7 or a written word, and the held word
       was at least four ``clk`` periods old at every take edge, on the 1.0
       and the ECO RTL. The same checks failed on copies with the
       review's two premises forced in. Metastability is not simulated.
   * - E2
     - K and K+4 were counted in edges without saying where. At the clock
       ports a late core clock captures the toggle one edge earlier, so a
       bit at the eighth edge after W+1 already carries the new setting, and
       no lower bound in ns was given.
     - Medium
     - Text only. Interface Specification, sections 5.1 and 5.2 count
       edges at the registers' clock pins (K the fifth or sixth after S) and
       give the port count (the fourth to sixth). The switch point lies 119
       to 152 ns after W, and at most one bit per write falls between.
     - Bench run ``invert_switch``. The workload case is played with
       BIT_INVERT set throughout, then again with CTRL written every 16 to
       48 bits. For a value sent at S, a bit whose ``bit_valid`` cycle
       starts before the ninth ``clk`` edge after S must carry the old
       setting, and a bit from the tenth edge on the new one. A bit at the
       ninth edge must carry the new setting too, unless the first edge
       after S lies within 1 ns of S. In simulation the register clock pins
       are the ports, and these edges lie inside 119 to 152 ns after W. The
       run also checks that at most one bit starts in that window, that
       ``bit_data`` does not change within a ``bit_valid`` cycle, and that
       ``bit_sop`` and the cycle of every bit equal those of the first pass.
   * - E3
     - The switch point needs the path from the core's copy to the first bit
       stage to settle in one ``clk`` period, and the text gave it neither a
       budget nor a rule against a false-path or multicycle exception.
     - Medium
     - Text only. The constraints have no exception on that path. Interface Specification, section 5.2 and Specification,
       section 9.2 now state a single-cycle path with about 10.5 ns at ss.
     - ``fde_narrow_eco1`` sign-off, slack check.
   * - E4
     - Three flip-flops and one XOR cannot read bit 3 back or load and hold
       the new registers, so an ECO built from that list fails equivalence
       with the patched RTL.
     - Medium
     - Text only, the ECO takes the full cones. Specification, section 9.1
       lists three flip-flops and 64 gates (the three load and enable cones,
       the XOR and the whole read-data cone of ``hrdata`` bit 3), taps and
       repeaters, and 14 dead gates removed. The read-data cone is timed
       with the AHB input paths.
     - ``fde_narrow_eco1`` sign-off, frozen and slack checks.
   * - E5
     - Read literally, new cells beside their loads put every repeater at
       the XOR and leave the copy driving about 0.9 mm alone. Moving the
       copy to the XOR instead would make the long wire a held-word path
       without a stated bound.
     - Low
     - Text only. The copy stays by the AHB port, and repeaters stand on the
       channel path at most 300 um apart (two on the 890 um wire). The held
       word's paths keep the 10 ns bound of every path between the clocks.
     - ``fde_narrow_eco1`` sign-off, electrical, slack and frozen checks.
   * - E6
     - A write made while a transfer is outstanding is sent up to about
       240 ns later, so bits well past 152 ns after its W still carry the
       old setting.
     - Low
     - Text only. A waiting value is sent within 220 ns of the outstanding
       transfer's send edge, and every bit starting 372 ns or more after the
       outstanding write's W carries the new setting.
     - Bench run ``invert_switch``, with two or three CTRL writes on
       consecutive ``hclk`` edges and two writes one to six edges apart.
       The first value must switch as in E2, and every bit starting 372 ns
       or more after the first W must carry the last value. Bits in between
       may still carry the first value, and a value written between the
       first and the last must never appear.
   * - E7
     - With both domains reset and CTRL written at E1, the core is still in
       reset at E6, so the word is not sent there as Interface
       Specification, section 4.5 said.
     - Low
     - Text only. The row for a write at E1 now sends the word after the
       core's release when the core is still in reset.
     - Bench run ``invert_first_access``. Both domains are reset, and CTRL
       is written with BIT_INVERT set at E1 while ``rst_n`` is held. CTRL
       must read the new value at E2, CTRL_PENDING must still read 1 after
       E6, and every bit of the case played after the core's release must
       be inverted. The same run writes CTRL at each of E1 to E5 after a
       fabric reset while bits flow, and checks the switch as for a value
       sent at E6, or at E7 for the write at E5.
   * - E8
     - A fabric reset after the repeated transfer is sent but before the
       core takes it delivers nothing, so the first bit is not inverted
       although CTRL held BIT_INVERT 1 at C2.
     - Low
     - Text only. Interface Specification, section 4.2 names that case.
     - Bench run ``invert_resets``. With BIT_INVERT written before a core
       reset, the fabric is reset at each of H1 to H8 and H16 after C2, and
       the first bits of the case that follows are checked. A fabric reset
       that falls before H4 must leave BIT_INVERT at 0, and one 300 ns or
       more after C2 must leave it at 1. In between, the ports do not show
       whether the repeated transfer was sent or taken, so either value
       passes and the run prints the one it saw.
   * - E9
     - The port row and the revision text said ``bit_data`` is inverted
       while BIT_INVERT is 1, which misses the four-stage lag, so a checker
       built from them fails on the bit registered just before K.
     - Low
     - Text only. Both now take the value four edges before the bit's
       ``bit_valid`` cycle.
     - Text only.
   * - E10
     - The value of ``bit_data`` outside ``bit_valid`` cycles was given
       without its copy, lag or condition, and cannot be checked after
       either reset.
     - Low
     - Text only. ``bit_data`` is not specified outside ``bit_valid``
       cycles.
     - Text only.
   * - E11
     - A 1.0 driver that writes 1 to reserved bit 3 inverts every bit on the
       ECO revision, and no rule required reserved bits to be written 0.
     - Low
     - Text only. The CTRL bit table requires 0 in every reserved bit in
       every revision, and Specification, section 9 notes the change.
     - Text only.
   * - E12
     - Found by the unit test of E1, in every revision: after a core reset
       with CTRL written, a STATUS read whose address phase is at H4 after
       C2 returns CORE_RESET 0 and CTRL_PENDING 0 while the core still runs
       on 0x7 (7,200 of 25,200 trials, all at H4). The fabric sees the core
       up after H3 and marks the repeat pending from its registered rise
       one edge later.
     - Low
     - Fixed in ECO revision 2 (section 3 below), which marks the repeat
       pending from the unregistered rise of the core's flag. The base,
       narrowed revision and ECO revision 1 keep the RTL of their releases,
       so the interface's CTRL_PENDING row states the deviation for them.
       Software that polls STATUS after a core reset on those revisions
       reads it twice.
     - ``make ahb-ctrl-reset``, which fails on this check on the base and
       ECO revision 1 RTL and stays in as a listed miss, and ``make
       ahb-ctrl-reset-eco2``, which passes on ECO revision 2's RTL (25,200
       of 25,200 trials).

3. Spare Cells and ECO Revision 2
=================================

The plan of release 1.2 (spare cells in the base and a metal-only fix of
finding E12) was read against the requirements with the project's ECO
scripts and the ECO revision's sign-off configuration, which gave S1 to S5.
The specification's sections 10 and 11 and the interface text of ECO
revision 2 were then read against the requirements alone, which gave V1 to
V13. Checks that held are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - ECO revision 1's sweep removed every gate whose outputs reach no
       input, which is every spare gate, so about 850 cells would go in its
       first round and the frozen placement would fail.
     - High
     - The sweep starts only from nets that the edit took pins off and
       skips spare cells (``flow/fde/eco_edit.tcl``).
     - ECO revision 1's stage on the base with spares: 9 gates removed, all
       of the replaced cones, and 1,170 spare cells in its layout.
   * - S2
     - Spares change every signed-off layout, and ECO revision 1's frozen
       exceptions name repair cells of the old run.
     - Medium
     - The spares stay in the base. The three levels are rebuilt and
       signed off again in release 1.2, and the exceptions are taken from
       the rebuilt run.
     - Run 65, the release run of all four levels: SIGNOFF PASS for each,
       ECO revision 1's goals met (143 added, 9 removed, 670 nets) with no
       stale exception, and ``--release`` PASS on each.
   * - S3
     - Spare flip-flops with tied clocks are unconstrained endpoints and
       scan flip-flops in no chain.
     - High
     - Spare flip-flops are clocked from the root net of their domain,
       built into the tree, reset from their domain's reset and stitched by
       location. Only D is tied.
     - Stage checks, ``make scan-final`` (eight chains) and the arrival
       script on the base with spares (2.756 to 3.087 ns at ss).
   * - S4
     - A cone taken whole from resynthesis needs 70 to 90 two-input cells
       against 10 to 20 spare gates near the AHB slave.
     - High
     - A netlist patch written from the RTL difference at nets found by
       register name, mapped onto the nearest free spare gates.
     - The ECO stage's list of used spares; sign-off's ``rtl`` proves the
       changed register's cone.
   * - S5
     - The ECO recipe destroys each touched net's wire and routes it again
       up to met4, so met4 and via3 change.
     - High
     - Changed nets are routed on met1 to met3 as branches of their
       existing wiring, and ``layers`` names at most mcon, met1, via, met2,
       via2 and met3.
     - Sign-off's ``frozen`` with base_layers and layers, and ``make
       eco2-masks``, which compares the two revisions' GDS layer by layer
       (only mcon, met1, via, met2, via2 and met3 differ; li1 does not).
   * - S6
     - The first mapping drove CTRL_PENDING from the AND-OR spare over the
       393 um to the read multiplexer's entry pin, since the group lies by
       the registers. Sign-off's ``electrical`` failed with 1.355 ns of
       slew at ss against 0.75 ns, which the stage did not check.
     - High
     - The group's 8x buffer drives that wire, and the stage fails on any
       pin over a slew, capacitance or fanout limit.
     - The stage's limit check, seen failing with 2 pins on the first
       mapping; sign-off's ``electrical`` on ECO revision 2.
   * - V1
     - The text left open which released layout first carries the spares,
       so the start of the metal-only change was undefined.
     - High
     - Specification, section 10: the spares come with release 1.2, whose
       base, narrowed revision and ECO revision 1 are rebuilt with them.
     - As S2.
   * - V2
     - A join of the new term at the read data register's input without a
       STATUS qualifier corrupts bit 6 of reads of other registers at H4.
     - Medium
     - The join is made where the term reaches only STATUS bit 6
       (Specification, section 11.2).
     - Sign-off's ``rtl`` on ECO revision 2 against the patched RTL.
   * - V3
     - A pin that moves to a new gate's output keeps its old wire and
       shorts two drivers.
     - Medium
     - The pin's own branch of the old wire is removed on met1 to met3.
     - Sign-off's ``lvs`` and ``frozen`` on ECO revision 2.
   * - V4
     - Cutting the tie wire at a freed pin can float every pin beyond it.
     - Medium
     - Only the freed pin's own branch is removed, and the tie net keeps
       every other pin. Where the router then finds no way into a freed
       pin past the remaining tie wire, the tie net is routed again inside
       its group (Specification, section 11.2), as it was on this layout.
     - Sign-off's ``lvs`` on ECO revision 2.
   * - V5
     - The flag net was not named, and an earlier synchronizer stage would
       carry a metastable value into the read data.
     - Low
     - The flag is the net on ``core_up_q``'s D pin, driven by the
       synchronizer's last flop.
     - ECO revision 2's stage log names the net and its driver.
   * - V6
     - The pending rule of the H1 to H3 row did not say how a transfer in
       flight at the core reset reads.
     - Low
     - Interface, section 5.1: such a transfer is abandoned and does not
       read as pending.
     - Text only.
   * - V7
     - The H edges of sections 4.4 and 5.1 were not tied to clock pins or
       ports, so a bench at the ports could count one edge off.
     - Low
     - Interface, section 4.4: the edges are taken at the registers' clock
       pins.
     - Text only.
   * - V8
     - Section 11.1 put the load of ``ctrl_dirty_q`` one edge after H4.
     - Low
     - Corrected to H4.
     - Text only.
   * - V9
     - 5,000 um2 is 22% of a 150 um square, not a fifth.
     - Low
     - Corrected.
     - Text only.
   * - V10
     - Groups in the band that the narrowed revision packs anew are moved
       cell by cell, and the reach figures are the base's.
     - Low
     - None in the layout. The narrowed revision's check counts the spare
       cells moved, and ECO revision 2's stage gives the distances of the
       spares that it uses in ECO revision 1's layout.
     - ``make narrow-check`` (159 of 1,170 spare cells moved).
   * - V11
     - No check stated that ECO revision 2 is equivalent to the patched
       RTL and changes only the allowed layers.
     - Low
     - Sign-off's ``rtl`` against the RTL of both patches, ``equiv``, and
       ``frozen`` with base_layers and the allowed layers.
     - Sign-off of ``fde_narrow_eco2``.
   * - V12
     - No timing budget was given for the changed paths.
     - Low
     - The stage reports setup and hold of both modes at ss, tt and ff
       before and after, and ECO revision 1's setup at ss must hold.
     - ECO revision 2's stage summary and sign-off's ``slack``.
   * - V13
     - Spare cells serve no function, against the rule that every cell
       serves the function, and no reason was written.
     - Low
     - Specification, section 10 gives the reason.
     - Text only.

4. Power Recovery
=================

The plan of release 2.0 (clock gating that brings ``power_mw`` at tt on the
workload from 130.5 mW in run 65 to a target at the same function, ports,
registers and timing) was read against the requirements with the
specification, the SRAM wrappers, the clock stage, the constraints and the
SRAM Liberty, which gave P1 to P5. P6 was found in the flow during the
release. Checks that held are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A first target of 110 mW is out of reach. Of the SRAMs' 51.9 mW,
       32 mW is the fixed 4 mW that sign-off adds to every macro. Port gates
       on the six free SRAM clock pins (11.6 mW) save about 8.7 mW at the
       workload's select rates, detector step gates at most 4.7 mW and
       enable groups 1 to 2 mW, which ends near 115 mW.
     - High
     - The budget keeps the fixed term apart and adds the estimator's
       transform and tap store as a further means. The target is 117 mW,
       about 10% below 130.5 mW, and a breakdown of run 65 confirms each
       means' yield before the RTL changes (Specification, section 7.4).
     - Run record 22, the breakdown of run 65: the four means give 15.0 to
       18.7 mW against 13.5 mW needed. Sign-off's ``power_mw`` in run 68,
       the release run: 106.93 mW on the base, 107.07 mW on the narrowed revision and 107.11 mW on ECO revision 1, against at most 117; ECO revision 2 was not built on the 2.0 layout.
   * - P2
     - The clock arrival cap. A gate head is about 0.1 ns slower than the
       8x buffer head it replaces, the latest arrival was 3.087 ns at ss
       (3.099 ns on ECO revision 2) on the free north feed, where the
       detector and the block former's write ports sit, and splitting free
       branches by enable adds heads, which moved the latest leaf from 3.01
       to 3.17 ns in run 50.
     - High
     - The stage budget carries each gate's extra delay and the new heads. A
       head becomes a gate only where its leaves have that padding to give
       up, and the latest leaf must lie at least 0.1 ns inside the cap on
       global routes before detailed routing (Specification, section 7.1).
     - The clock stage's list of latest leaves and the arrival script on
       global routes and on every routed level. On run 66's global routes
       the latest leaf was at 3.026 ns, 0.17 ns inside the cap. On run 68's
       it was at 3.101 ns, so the 0.1 ns margin was missed by 1 ps (listed
       as open). The routed arrival at ss of run 68: 2.740 to 3.134 ns on the base and the narrowed revision and 2.741 to 3.138 ns on ECO revision 1, skew at most 0.397 ns.
   * - P3
     - A write-port gate on the weight SRAM opened by the estimator's write
       enable loses the last word of each page, because the wrapper
       registers the write and the macro needs the next edge, which that
       gate closes.
     - Medium
     - A port gate is opened by the port's registered select at the pin,
       and the weight SRAM's write port stays on ``u_wapply``'s gate, whose
       enable covers the write and the cycle after it (Specification,
       section 5.1).
     - The testbench's weight checks and the weight-write probe, and the
       wrappers' assertion that no select is active on a gated edge. The
       locked testbench passed its twelve runs on the 2.0 RTL of release
       2.0 (commit 4a68474 on), with the probe counting 329 weight words
       written in a multiplier pause in the workload, 854 in a pause and
       119 after a drain in the drain run, and none missing.
   * - P4
     - Nested gates lose the outer enable. The clock stage feeds every gate
       from the ungated tree, so a port gate in a delay line's wrapper, or a
       group gate inside the estimator, would load while its unit is stopped
       (a group decoding the held step count during a page wait), and
       sign-off's ``rtl`` and ``equiv`` would fail.
     - Medium
     - No gate is nested. A gate inside a gated unit takes the AND of the
       unit's enable and its own in the RTL, and the wrappers under a unit
       gate have no port gates (Specification, section 2.5).
     - Sign-off's ``rtl`` and ``equiv`` passed on the three levels of run
       68.
       The clock stage stops on a gate not fed from the free clock, and on
       runs 66 and 68 it cloned all 51 gates without stopping.
   * - P5
     - With the testbench locked, a surviving mutant of the new enable logic
       cannot be answered by a new run, extra testbenches do not count at a
       release, and ``make equiv-rtl`` cannot prove a macro clock pin that
       changes source.
     - Medium
     - The gating checks are assertions in the RTL. Sign-off's mutant check
       sets aside power-saving enables whose extra loads nothing uses, and a
       survivor that neither catches is listed with its reason. ``make
       equiv-rtl`` leaves the macro clock pins out, with the select
       assertion as the reason.
     - The assertions (FDE Verification Plan, section 8), seen to fail on
       39 detector and 42 estimator enable mutants. In run 68 sign-off's
       ``mutants`` passed with 26 of 30 and 15 of 20 caught and
       ``coverage`` with 96.2% of lines and branches. No survivor is in the
       new enable logic, and the survivors are listed with their reasons
       (FDE Verification Plan, section 8). ``make equiv-rtl`` against
       release 1.0 is equivalent on the RTL of 8bfd6d5, which release 2.0
       keeps.
   * - P6
     - On an empty build folder synthesis ran twice, because the synthesis
       stamp hashed the SRAM views before they were written and saw them
       change.
     - Low
     - The SRAM views are written before the synthesis stamp hashes them.
     - Run 68's log shows one synthesis, after the views were written.
