.. ---------------------------------------------------------------------------
.. det.rst   Trellis detector, fde_det
.. ---------------------------------------------------------------------------

=================================
Trellis Detector ``fde_det``
=================================

1. Design
=========

The detector turns the equalized samples, two per bit, into hard bits. It runs
a reduced four-state trellis of SOQPSK-TG (IRIG 106, Telemetry Standards,
Chapter 2) with noise prediction per survivor, and it takes one bit step every
four cycles. Each step uses the sample pair of one bit, turned by j^-k for bit
k counted from the start of the packet. In that frame the phase before the
ternary symbol of bit k depends only on the two previous frame bits, so every
step sees the same eight branch references.

The frame bit of bit k is ``d = b XOR (1 - k[1])``, where b is the data bit.
The state is the pair of the last two frame bits (d(k-2), d(k-1)), and branch
``4 d(k-2) + 2 d(k-1) + d(k)`` leads from state ``2 d(k-2) + d(k-1)`` to state
``2 d(k-1) + d(k)``. The survivor memory stores data bits, so the detector
itself undoes the frame mapping and a noiseless packet leaves as the bits that
were modulated.

The model ``model/det.py`` is bit exact with this section. Its function
``run(words, np_taps, np_enable, pages)`` takes the FIFO words and the tap
words of both pages and returns the output bits as (bit, sop) pairs in order.
Timing is not modelled, since the detector never drops a bit.

2. Ports
========

The table lists the ports. All are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized active-low reset
   * - ``cfg_np_enable``
     - in
     - 1
     - 0 forces zero taps
   * - ``fifo_valid``, ``fifo_word``
     - in
     - 1, 24
     - head word of the FIFO
   * - ``fifo_pop``
     - out
     - 1
     - consumes the head word in a cycle with ``fifo_valid``
   * - ``tap0_p0``, ``tap1_p0``, ``tap0_p1``, ``tap1_p1``
     - in
     - 32 each
     - predictor taps of pages 0 and 1, {t_i, t_q} in Q2.14
   * - ``bit_valid``, ``bit_data``, ``bit_sop``
     - out
     - 1 each
     - registered bit output

The parameter ``NP_TAPS`` (1 or 2) sets the number of predictor taps.

3. Input Words and Pairing
==========================

A FIFO word holds Q in bits 9:0 and I in bits 19:10, both 10-bit two's
complement at a nominal amplitude of 256, and the tags SOP (20), PAD (21),
TAP_LOAD (22) and TAP_PAGE (23). Words are paired in arrival order. A word
with SOP always opens a new pair and discards an unpaired word before it.

A pair with PAD on either word is a pad step. A pair whose first word carries
SOP is the first step of a packet. The bit index k is 0 at that step and
counts every later step, pad steps included, modulo 4.

A word with TAP_LOAD marks page TAP_PAGE for loading, and the next step that
starts loads the taps of that page, so its own step already uses them. This
holds also when the marked word is discarded. The taps of a page must not
change between the arrival of its TAP_LOAD word and the start of that step.

The detector pops a word whenever ``fifo_valid`` is high and it holds no
complete pair. A step starts as soon as a pair is complete and the previous
step is in its fourth cycle, so a full FIFO gives one step every four cycles.
A FIFO that runs empty delays the next step and no bit is lost.

4. Branch References
====================

The reference pair (c0, c1) of a branch is the mean of the noiseless,
de-rotated pair of bit k given its three frame bits, with all other bits
equally likely, scaled to 256 and rounded. The function
``soqpsk.branch_references`` computes it by enumerating the frame bits
d(k-5) to d(k+4), which are all the bits that reach the pair. The modulator
samples bit k at (k - 1/4)T and (k + 1/4)T, which minimizes the spread around
the references (mean square 0.0046 of the unit envelope).

The references are constants in ``rtl/fde_det_refs.v``, which
``python3 -m model.gen_det_refs`` writes. The table gives their values.

.. list-table::
   :header-rows: 1

   * - Branch
     - c0_i
     - c0_q
     - c1_i
     - c1_q
   * - 0
     - 230
     - 111
     - 111
     - 230
   * - 1
     - 255
     - -15
     - 255
     - -15
   * - 2
     - -111
     - -230
     - -230
     - -111
   * - 3
     - 15
     - -255
     - 15
     - -255
   * - 4
     - -15
     - 255
     - -15
     - 255
   * - 5
     - 111
     - 230
     - 230
     - 111
   * - 6
     - -255
     - 15
     - -255
     - 15
   * - 7
     - -230
     - -111
     - -111
     - -230

5. Arithmetic of a Step
=======================

5.1 Rotation and Taps
---------------------

The pair (r0, r1) is the two samples multiplied by j^-k. Components have 11
bits, so the negation of -512 is exact. The detector keeps bits 15:6 of each
tap component (10 bits, 1/256 steps, rounded toward minus infinity). The taps
apply to residuals in the rotated frame, so they are the predictor of the
residual sequence after the turn by j^-k. Reset loads zero taps, and
``cfg_np_enable`` = 0 replaces both taps by zero while it is low. With
``NP_TAPS`` = 1, tap1 is zero.

5.2 Prediction
--------------

Each state s keeps the residual e(s) of its survivor's last step and, with two
taps, the product ``q(s) = tap1 * e'`` of the residual one step older. All
products are exact complex products. The prediction of state s is::

    p(s) = (tap0 * e(s) + q(s) + 32) >> 6

per component, with ``>>`` an arithmetic shift. In the first step of a packet
e(s) and q(s) count as zero. The product ``tap1 * e(s)`` is formed in every
step for all four states and passed to the next step's state through the
decision (section 5.4).

5.3 Branch Metric
-----------------

For branch b from state s, with references (c0, c1)::

    u = r0 - c0 - p(s)   and   r1 - c1 - p(s)   (four components)
    v = clip(u >> 4, -32, 31)
    m(b) = sum of v^2 over the four components     (13 bits, at most 4,096)

The residual of branch b is, per component::

    e(b) = clip((r0 + r1 - c0 - c1 + 4) >> 3, -128, 127)   (8 bits, 4 LSB steps)

5.4 Add, Compare, Select
------------------------

Path metrics have 14 bits and are normalized once a step by subtracting the
smallest of the four. The new metric of state s' is the smaller of
``P(lower) + m(2 lower + d)`` and ``P(upper) + m(2 upper + d)``, with
``lower = s' >> 1``, ``upper = 2 + (s' >> 1)`` and ``d = s'[0]``. The lower
predecessor wins a tie. State s' takes e of the chosen branch and ``tap1 *
e(chosen predecessor)`` as its q. A normalized metric is at most twice the
largest branch metric, because every state is reached from the best state in
two steps, so the sum stays below 12,289 and never wraps.

The best state is the one with the smallest metric, the lowest index on a tie.
In the first step of a packet all normalized metrics are zero and every state
starts from a copy of the best survivor of the previous packet.

5.5 Survivor Memory and Output
------------------------------

The survivor memory is a register exchange of depth D = 24 bits a state. A
step shifts the data bit ``d XOR (1 - k[1])`` into the survivor of every new
state, after the survivor of its predecessor. A parallel shift register keeps
a valid and an SOP flag for every step. In every step, before the shift, the
oldest bit of the best survivor leaves on ``bit_data`` if its valid flag is
set, with ``bit_sop`` from its SOP flag. A bit therefore leaves D steps after
its own step.

A pad step keeps the path metrics, residuals and products of every state,
shifts a 0 with a clear valid flag into every survivor and emits no bit of its
own, so the pad steps after a burst push its last D bits out. A pad step that
opens a packet also zeroes the path metrics (section 5.4), clears the
residuals and products and copies the best survivor into all four states.

6. Pipeline and Timing
======================

The step takes four cycles, and every cycle ends in registers, so no multicycle
path exists. The table gives each cycle's work, widths and its delay at the
slow corner, estimated at 1.2 ns for a full adder or mux level and about 3.5 ns
for a 20-bit carry-propagate add. These are estimates from logic depth, not
from a timing run.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered widths
     - Estimated delay (ns)
   * - 1
     - Booth radix-4 rows of tap0 times e(s), four states, 11 rows (with q(s)
       and the rounding constant) compressed to carry-save form
     - 4 x 2 x (20 + 20)
     - 8.0
   * - 2
     - resolve p(s), subtract from the pair and the references, clip
     - 8 x 4 x 6
     - 9.5
   * - 3
     - squares and sum of four, normalized path metrics
     - 8 x 13, 4 x 14
     - 7.0
   * - 4
     - add, compare, select, residual and survivor update, output
     - 4 x (14 + 16 + 40 + 24)
     - 8.0

With two taps, ``tap1 * e(s)`` is formed by two shared multipliers in cycles
1 and 2 (states 0 and 2, then 1 and 3) and resolved in cycles 2 and 3, so it
is ready for the select of cycle 4. The smallest path metric is found over
cycles 1 and 2 and subtracted in cycle 3.

A step starts in the cycle after its launch, and the output registers change
in the cycle after its fourth cycle. Output bits are therefore spaced at least
four cycles apart, and ``bit_valid`` is high for one cycle per bit.

7. Verification and Figures
===========================

``tests/unit/det.sh`` writes the cases with ``tests/unit/det_cases.py``,
checks that the committed cases and ``rtl/fde_det_refs.v`` are current, and
runs ``tests/unit/det_tb.v`` in Verilator for ``NP_TAPS`` 1 and 2, with the
FIFO always valid and with random gaps. The testbench compares every output
bit and its SOP flag with the model and prints PASS or FAIL. The cases are a
noiseless pair of back-to-back packets with a stray sample before the second
SOP and a drain on pad words, whose output must equal the modulated bits, and
a packet in coloured noise at Eb/N0 = 7 dB with taps loaded from page 0 at its
start and from page 1 in its middle.

The table gives the model's bit error rate over 20,192 bits per entry, from
``python3 -m model.det_ber``. The coloured noise is white noise through a
six-sample moving average, and the taps are the least-squares predictor of the
pair-averaged noise in the rotated frame.

.. list-table::
   :header-rows: 1

   * - Noise
     - Eb/N0 (dB)
     - No prediction
     - One tap
     - Two taps
   * - white
     - 6
     - 3.55e-03
     - 3.50e-03
     - 3.50e-03
   * - white
     - 8
     - 1.00e-03
     - 1.00e-03
     - 1.00e-03
   * - white
     - 10
     - 1.00e-04
     - 1.00e-04
     - 1.00e-04
   * - coloured
     - 6
     - 6.66e-02
     - 3.42e-02
     - 2.54e-02
   * - coloured
     - 8
     - 3.33e-02
     - 1.20e-02
     - 8.35e-03
   * - coloured
     - 10
     - 1.12e-02
     - 3.10e-03
     - 1.55e-03

8. Size
=======

The table gives the cell count after Yosys synthesis (``synth -flatten``,
``dfflibmap`` and ``abc -D 10000`` on the ss 1.60 V 100 C library). This is
not the team's production synthesis and carries no timing.

.. list-table::
   :header-rows: 1

   * - NP_TAPS
     - Cells
     - Flip-flops
   * - 1
     - 15,484
     - 1,055
   * - 2
     - 20,339
     - 1,559

Both counts exceed the planned 5,000 + 4,000 per tap. Most of the excess is
the 32 squared components of the branch metrics and their subtractions in
cycles 2 and 3.
