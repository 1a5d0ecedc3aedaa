.. ---------------------------------------------------------------------------
.. est.rst   Channel and noise estimator, fde_est
.. ---------------------------------------------------------------------------

===================================
Estimator ``fde_est``
===================================

1. Design
=========

The estimator measures the channel and the noise on the preamble of every
packet and turns them into the 256 MMSE weights of one weight page and the
noise-predictor taps of that packet. The preamble is eight periods of the
16-bit pattern (``PATTERN``, default 16'hCD98, IRIG 106 Telemetry Standards,
Chapter 2), 32 samples a period at two samples per bit. The first period is a
guard, because channel echoes and the modulation's memory carry the previous
packet into it. Periods 1 to 7 are summed into one period and into the energy
that gives the noise variance.

After the preamble's last sample, a 32-point transform engine computes the
spectrum of the summed period, multiplies it by a stored regularized inverse
of the pattern's spectrum, and transforms it back into 32 channel taps. Eight
twiddled 32-point transforms of the taps give the channel response at all 256
bins. Each bin passes through one pipelined reciprocal, which gives the
weight and the bin's share of the error correlation from which the predictor
taps are solved.

The datapath shares nothing with the data path. It consists of a 32-word tap
store, a 32-point radix-2\ :sup:`2` single-path delay feedback (SDF) transform
with its own 31 words of delay lines, two general complex multipliers (the
input multiplier in front of the transform and the W32 twiddle inside it), the
weight pipeline with one reciprocal, and the correlation accumulators. The
tap store is needed in addition to the transform's delay lines because each
of the eight response transforms starts again from the unchanged taps.

The model ``model/est.py`` is bit exact with this section. Its function
``estimate_detail`` returns every intermediate result named below, and
``reference`` computes the same estimate in floating point.

2. Ports
========

The table lists the ports. All are in the ``clk`` domain. Outputs are
registered.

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
   * - ``scan_en``
     - in
     - 1
     - makes the clock gate transparent
   * - ``in_valid``, ``in_sop``
     - in
     - 1
     - sample valid, start of packet (with ``in_valid``)
   * - ``in_i``, ``in_q``
     - in
     - 12
     - sample, two's complement, at most one every two cycles
   * - ``page_free``
     - in
     - 2
     - free weight pages, bit j for page j
   * - ``w_wr_en``, ``w_wr_addr``, ``w_wr_data``
     - out
     - 1, 9, 32
     - weight write, address {page, k}, data {w_i, w_q}
   * - ``est_claim``, ``est_claim_page``
     - out
     - 1
     - one-cycle claim of a free page
   * - ``est_done``, ``est_pkt``
     - out
     - 1, 4
     - one-cycle completion, preamble number of the estimate
   * - ``est_tap0``, ``est_tap1``
     - out
     - 32
     - predictor taps {t_i, t_q}, Q2.14, valid with ``est_done``
   * - ``st_noise_var``
     - out
     - 16
     - noise variance of the latest completed estimate
   * - ``st_pkt_count``, ``st_abort_count``
     - out
     - 16
     - starts of packet, abandoned estimates (both wrap)
   * - ``st_ready_cycles``
     - out
     - 12
     - cycles from the preamble's last sample to ``est_done`` of the latest
       completed estimate, saturating at 4095
   * - ``st_busy``
     - out
     - 1
     - from a start of packet to ``est_done`` or abort
   * - ``evt_sop``, ``evt_done``, ``evt_abort``
     - out
     - 1
     - one-cycle events

``est_tap1`` is zero when ``NP_TAPS`` is 1.

3. Algorithm and Number Formats
===============================

3.1 Notation
------------

All quantities are integers. ``sat16`` clips to [-32768, 32767].
``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` for s > 0 (round half up,
arithmetic shift) and ``v << -s`` for s <= 0. A complex product with shift s
is rounded and saturated per component::

    cmul(a, c, s) = ( sat16(rnd(ar*cr - ai*ci, s)), sat16(rnd(ar*ci + ai*cr, s)) )

``cos14(a)`` and ``sin14(a)`` take an 8-bit angle a in units of 2*pi/256 and
return ``round(16384 cos)``, folded from a 65-entry quarter-wave table, with
``sin14(a) = cos14(a - 64)``. A twiddle of angle a is ``(cos14(a), -sin14(a))``.

3.2 Collection
--------------

A sample with ``in_valid`` and ``in_sop`` is preamble sample n = 0, and every
following valid sample increments n. For n = 32 to 255, with j = n mod 32::

    S[j] = sum over p = 1..7 of x[32p + j]        (16-bit components, |S| <= 14336)
    E    = sum of xi^2 + xq^2                      (31 bits unsigned)

Sample 255 is the preamble's last sample. The estimate starts in the cycle
after it.

3.3 Noise Variance
------------------

While the period sums leave the tap store for the first transform, their
energy is summed. The noise variance per complex sample is
``v = (E - sum |S[j]|^2 / 7) / 192``, and the estimator keeps it in the units
of ``|H|^2`` below, where the nominal envelope of 1024 input LSB is 4096::

    N7     = 7 E - sum |S[j]|^2                    (35 bits, never negative)
    sigma2 = (N7 * 780) >> 16                      (28 bits, ~ 16 v)

The factor 780 / 65536 stands for 1/84 (0.02% low). ``st_noise_var`` is
``min(sigma2 >> 8, 65535)``, the noise variance relative to the nominal
input power (1024 LSB squared) in Q0.16. The front end holds signal and
noise together at that power, so the register reads about 65536 N/(S+N):
32768 at a signal-to-noise ratio of 0 dB, and 65535 only for noise alone.
The last preamble period already carries the start of the sync word, so a
noiseless two-ray packet reads ``sigma2`` = 544 (``st_noise_var`` = 2).

For the error spectrum, ``sigma2`` is normalized once to a mantissa
``sm`` in [2^15, 2^16) and an exponent ``ps`` (its leading-one position),
with truncation. ``sigma2 = 0`` gives ``sm = 0``.

3.4 Transform Engine
--------------------

The transform is a 32-point radix-2\ :sup:`2` decimation-in-frequency SDF
pipeline with natural input order and bit-reversed output order. Input
position n enters at cycle n of a frame, and the output at position t holds
bin ``bitrev5(t)``. The stages, with x in position order:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay
     - Operation on positions (b, b + D) of each block of 2D
   * - 0
     - 16
     - sum, difference
   * - 1
     - 8
     - second operand times -j in positions 16 to 31, then sum, difference
   * - twiddle
     -
     - position p times W32^(p[2:0] * (p[4] + 2 p[3])), ``cmul`` shift 14
   * - 2
     - 4
     - sum, difference
   * - 3
     - 2
     - second operand times -j where p[2] = 1, then sum, difference
   * - W8
     -
     - odd positions times W8^e, e = p[2] + 2 p[1]
   * - 4
     - 1
     - sum, difference

Every sum and difference is computed at 17 bits and, with the scale option,
rounded as ``(v + 1) >> 1``, then saturated to 16 bits. W8 uses
``C = 11585`` (1/sqrt(2) in Q1.14)::

    e = 1:  ( sat16((zr + zi)*C + 8192 >> 14),  sat16((zi - zr)*C + 8192 >> 14) )
    e = 2:  ( zi, sat16(-zr) )
    e = 3:  ( sat16((zi - zr)*C + 8192 >> 14),  sat16((-zr - zi)*C + 8192 >> 14) )

With the scale option the transform computes ``(1/32) sum x[n] W32^(nk)``,
without it ``sum x[n] W32^(nk)``. The inverse transform swaps the real and
imaginary parts at its input and output.

3.5 Channel Taps
----------------

Pass A transforms the period sums with scaling, ``F = DFT(S) / 32``. For a
channel of gain g, ``F[m] = 224 g P[m]``, where P is the 32-point spectrum of
the noiseless unit-amplitude preamble period. Pass B multiplies by the stored
inverse and transforms back with scaling::

    T[m] = cmul(F[m], R[m], 9)
    h    = swap(SDF(swap(T), scale))               (16-bit, 4096 = unit tap)

The table R is ``round(512 * (4096/224) * conj(P) / (|P|^2 + eps))`` per
component, with eps = 1.0. The pattern's spectrum is concentrated on tones
1, 3, 4 and 5 and their mirror images (``|P|^2`` up to 223, mean 32). Tone 0 is
20 dB below the mean (0.30), and tones 9 to 23 are below 0.06, so the
estimate of those tones is mostly noise amplified by ``1/|P|``. A small eps
(0.05 was tried) keeps every tone unbiased but leaves that noise in all 32
taps, and the weights near DC then vary by a factor of two to four at
Eb/N0 = 15 dB. With eps = 1.0 the weak tones are pulled toward zero, and the
tap window below restores them by interpolation from the strong tones. The
table is generated by ``python3 -m model.est_tables`` into
``fde_est_rtab.v`` for the default pattern, and a change of ``PATTERN``
needs a new table.

Tap i has the signed delay d = i for i = 0 to 23 and d = i - 32 for i = 24 to
31, because a half-sample timing offset and the regularized inverse put
energy at negative delays. Only the 16 taps with delays -4 to 11 enter the
response (i = 0 to 11 and 28 to 31). The others carry mostly estimation
noise, and dropping them lowers the model's error count at Eb/N0 = 10 dB on
the two-ray and early-path channels by about a factor of ten, while noiseless
packets on the same channels still detect without error. Echoes longer than
11 samples (5.5 bits) are cut off.

3.6 Channel Response
--------------------

Pass C runs eight times, r = 0 to 7, without scaling::

    x_r[i] = cmul(h[i], twiddle((r * d_i) mod 256), 14)   for -4 <= d_i <= 11, else 0
    H[8m + r] = SDF(x_r)[bitrev5^-1(m)]           (16-bit, 4096 = unit gain)

3.7 Weights
-----------

For every bin, in the order the transform produces them::

    D  = Hr^2 + Hi^2 + sigma2                      (32 bits unsigned)
    p  = leading-one position of D,  m = D normalized to [2^15, 2^16), truncated
    y0 = SEED[m[14:8]]                             (10 bits, 2^25 / interval midpoint)
    y  = (y0 * (2^26 - m * y0)) >> 19              (17 bits, ~ 2^31 / m)
    w_i = sat16(rnd( Hr * y, p - 8))
    w_q = sat16(rnd(-Hi * y, p - 8))

``1/D`` is ``y * 2^(-16-p)``. The weight is ``G conj(H) / D`` with
G = 2^24, which is ``4096 * 4096``: one factor turns the unit gain of H (4096)
back into 1, the other is the Q3.12 unit of the weight. The data path applies
W to bins of ``x16 = 8 x12`` scaled by 1/256 and its inverse transform scales
by 1/16, so a flat channel of gain g (H = 4096 g) without noise gives
``W = 4096 / g``, unit weight for g = 1. D = 0 gives y = 0 and W = 0.
The word ``{w_i, w_q}`` is written to address {page, k}.

3.8 Predictor Taps
------------------

The detector predicts the pair-averaged residual of each bit in the frame
de-rotated by (-j)^k. With the MMSE error spectrum ``Q[k] = sigma2 / D`` and
the pair average's power response ``cos^2(pi k / 256)``, the correlation at a
lag of L bits is::

    rL = (-j)^L sum over k of Q[k] cos^2(pi k/256) exp(j 2 pi k 2L / 256)
       =        sum over k of a[k] exp(j pi L (k - 32) / 64)

In fixed point, per bin::

    Q  = min(rnd(sm * y, min(p - ps + 15, 40)), 65535)     (Q0.16, 0 if sm = 0)
    c  = (1024 + (cos14(k) >> 4)) >> 1                      (Q1.10)
    a  = (Q * c + 512) >> 10
    r0 += a
    r1 += ( (a * (cos14(e1) >> 4) + 512) >> 10,  (a * (sin14(e1) >> 4) + 512) >> 10 ),  e1 = 2(k-32) mod 256
    r2 += same with e2 = 4(k-32) mod 256                    (NP_TAPS = 2)

r0 has 25 bits, r1 and r2 26 bits a component. After the last bin the
correlations are shifted right by ``s = max(0, bitlength(r0) - 15)`` to
n0 < 2^15, with n1, n2 saturated to 16 bits. Division ``q = num / den`` in
Q2.14 uses the reciprocal of 3.7 on ``den``: ``q = sat16(rnd(num * y, p + 2))``
per component. The taps are:

.. list-table::
   :header-rows: 1

   * - NP_TAPS
     - Solution
   * - 1
     - ``tap0 = n1 / n0``
   * - 2
     - ``f = n1 / n0``, ``u = cmul(n1, conj f, 14)``, ``v = cmul(n1, f, 14)``,
       ``err = n0 - u_i``, ``k2 = sat16(n2 - v) / err``,
       ``tap0 = sat16(f - cmul(k2, conj f, 14))``, ``tap1 = k2``

r0 = 0 gives zero taps. With two taps and ``err <= 0``, tap0 = f and tap1 = 0.
This is the Levinson recursion of the Yule-Walker equations
``tap0 r0 + tap1 conj(r1) = r1`` and ``tap0 r1 + tap1 r0 = r2``.

4. Cycle Table
==============

The estimate is driven by one cycle counter t, which starts at 0 in the
cycle after the preamble's last sample and stops only while the estimator
waits for a free page. Every step is decoded from t, and its result is
registered at the end of that cycle. The table gives the schedule with a
free page.

.. list-table::
   :header-rows: 1

   * - t
     - Step
   * - 0 to 31
     - pass A: period sums from the tap store, through the input multiplier
       (4 cycles) into the transform (42 cycles), and into the energy sum
   * - 36 to 38
     - N7 and sigma2
   * - 39 to 59
     - serial normalization of sigma2
   * - 46 to 77
     - pass A results written to the tap store at their natural index
   * - 96 to 127
     - pass B: spectrum times R, swapped, into the transform
   * - 142 to 173
     - channel taps written to the tap store
   * - 192 to 447
     - passes C, r = (t - 192) / 32, back to back
   * - 238 to 493
     - channel response, one bin a cycle, into the weight pipeline
       (17 cycles from the transform output to the weight)
   * - 254
     - page claim, ``est_claim`` in cycle 255, the counter holds here until a
       page is free
   * - 255 to 510
     - weights, written with ``w_wr_en`` in cycles 256 to 511
   * - 258 to 515
     - correlation sums
   * - 516 to 525
     - correlations shifted below 2^15
   * - 526 to 539
     - reciprocal of n0 and the first quotient (tap0 with one tap)
   * - 540 to 562
     - two taps only: u, v, err, reciprocal of err, tap1, tap0
   * - 540 or 563
     - completion, ``est_done`` in the next cycle

``est_done`` follows the preamble's last sample by 542 cycles with one tap
and 565 with two, the value that ``st_ready_cycles`` then shows. A claim that
finds no free page waits until a switch block reaches the weight multiplier
and frees a page, and it is taken two cycles later. The switch block that
ends the wait is the previous packet's. At the rated input of one sample
every two cycles the wait is longest when the previous packet's first sample
after its preamble lies at window position 0 of its switch block and the
packet's start of packet is the first sample at or after the previous
``est_done``. The table gives that case in cycles from the previous packet's
last preamble sample at the estimator input.

.. list-table::
   :header-rows: 1

   * - Event
     - One tap
     - Two taps
   * - previous switch block complete, 224 samples after the preamble
     - 446
     - 446
   * - previous ``est_done``
     - 542
     - 565
   * - start of packet
     - 542
     - 566
   * - last preamble sample, 255 samples later
     - 1,052
     - 1,076
   * - previous switch block's ``fft_first``, ``HOLD`` after completion
     - 1,591
     - 1,591
   * - its first bin at the weight multiplier, 17 cycles into the read of
       the next block, which starts 384 cycles later
     - 1,992
     - 1,992
   * - ``est_claim``
     - 1,994
     - 1,994
   * - ``est_done``
     - 2,280
     - 2,303
   * - ``st_ready_cycles``
     - 1,228
     - 1,227

The limit of 1,400 cycles is set for the rated input, and ``st_ready_cycles``
stays within 1,228 there. ``make ready-time`` finds the same worst figures
on the RTL over every start position (FDE Verification Plan, section 7). At a lower input rate the wait lasts until the
previous switch block, which fills at the input rate, so ``st_ready_cycles``
can exceed 1,400. The weights are still ready in time, because the packet's
own switch block reaches the weight multiplier at least 382 cycles after the
previous one, and ``est_done`` follows that one by 288 or 311 cycles.

5. Page Protocol
================

When t reaches the claim step, the estimator takes page 0 if bit 0 of
``page_free`` is set, else page 1 if bit 1 is set. It asserts ``est_claim``
for one cycle with ``est_claim_page``, and the first weight write follows two
cycles later. If no page is free, the counter and the clock gate hold the
whole datapath at that step, including the transforms in flight, and the
claim is taken in the first cycle in which a page is free. After the 256th
write and the taps, ``est_done`` is asserted for one cycle with ``est_pkt``,
``est_tap0`` and ``est_tap1``, and ``st_noise_var`` and ``st_ready_cycles``
are updated.

6. Start of Packet and Abort
============================

Every sample with ``in_sop`` increments ``st_pkt_count``, asserts
``evt_sop`` and starts a collection. The 256th sample of a collection ends
the preamble and increments the preamble number (4 bits, reset 0), which
``est_pkt`` carries, so the first preamble after reset is number 1. The
block former numbers the switch blocks by the same rule.

An estimate is in progress from its start of packet up to ``est_done``. A
start of packet in that time abandons it: ``st_abort_count`` increments,
``evt_abort`` is asserted for one cycle, and the new packet's collection
starts with that sample. A page already claimed is left without
``est_done``, so it stays not valid and free. The abandoned packet's switch
block, if it has one, matches no page. ``st_busy`` is high while an estimate
is in progress.

7. Clocking
===========

One ``fde_clkgate`` drives every datapath register (tap store, transform,
multipliers, weight pipeline, accumulators). Its enable is high while samples
are collected and while the counter runs, and ``scan_en`` is its test enable.
The control state, the counters, the status registers and the weight-write
outputs are on ``clk``.

8. Size and Timing
==================

The datapath holds 5,345 flip-flops: the tap store (1,024), the transform's
delay lines (992), the pipelines of the weight path, and the pipeline stages
of 20 multipliers (18 with one tap). Every 16-bit multiplier has two stages,
one for the partial products of each half of its second operand and one for
their sum. The table gives the cell counts of the unit alone at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - NP_TAPS = 1
     - NP_TAPS = 2
   * - ``tests/unit/est.sh``, generic synthesis and mapping
     - 40,799
     - 43,800
   * - synthesis flow, 12.82 ns with 0.38 ns uncertainty, one run of the unit
     - 28,445
     - 29,846

Both are far above the 8,000 cells planned for the estimator. The multipliers
account for most of the difference (about 1,000 to 1,700 cells each in the
generic run), followed by the tap store with its read and write selection and
the transform's butterflies. The synthesis flow's run met the period by its
own layout estimate, with its latest path inside the W32 twiddle multiplier
(one tap) and from the reciprocal into a weight multiplier (two taps). No
placed timing has been run.
