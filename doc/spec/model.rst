.. ---------------------------------------------------------------------------
.. model.rst   Reference model of the whole block and its test cases
.. ---------------------------------------------------------------------------

==========================================
Reference model and test cases
==========================================

1. Design
=========

The reference model of the FDE block turns the input stream at the west pins
into the bits expected at the east pins. It is written in Python with numpy
and is bit exact with the RTL in every value that reaches an output bit. The
block's timing is modelled only where it decides which weights a block uses:
the estimator's cycle count, its wait for a free page, an abort by a new start
of packet, and the page switch in the weight multiplier.

The model is built from the unit models, one per RTL unit, and joins them in
the order of the data path. The table lists the parts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``model/soqpsk.py``
     - SOQPSK-TG modulator at two samples per bit, packet framing (preamble,
       sync word, data), preamble period and detector branch references
   * - ``model/channel.py``
     - multipath channel, carrier phase, noise, front-end scaling and 12-bit
       quantization
   * - ``model/blockf.py``
     - block former, cycle by cycle: buffer, padding, descriptors, read cycles
       and the estimator's copy of the samples
   * - ``model/est.py``
     - estimator: weights, taps, noise variance and the cycle table
   * - ``model/fft.py``
     - forward and inverse 256-point transforms
   * - ``model/wapply.py``
     - weight multiply, page table and forwarded descriptor
   * - ``model/fifo.py``
     - window selection, 10-bit conversion and word tags
   * - ``model/det.py``
     - four-state detector with per-survivor noise prediction
   * - ``model/chain.py``
     - the whole block, from pin stream to expected bits
   * - ``model/gen_vectors.py``
     - the testbench cases in ``tests/cases/``
   * - ``model/ber.py``
     - the bit error rate table of section 5

2. Channel
==========

The transmitted signal is the modulator's unit-envelope output. The channel
delays it along each path with a Kaiser-windowed sinc interpolator (49 taps,
beta 8), scales each path by its complex gain, adds the timing offset to every
path delay and turns the sum by the carrier phase. Complex white Gaussian
noise is added at the given Eb/N0, with N0 taken over the full sample rate of
two samples per bit (noise variance per complex sample 2 Es/(Eb/N0), where Es
is the mean signal power per sample). The front end holds the mean power of
signal and noise at the nominal envelope of 1024 LSB, so at low Eb/N0 the
signal itself is smaller. The result is rounded to integers and saturated to
12 bits (-2048 to 2047).

The cases below are used. A delay is given in samples and a gain relative to
the main path.

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 12

   * - case
     - paths (delay, gain)
     - timing offset
     - phase (rad)
   * - ``ideal``
     - (0, 1)
     - 0
     - 0
   * - ``tworay``
     - (0, 1), (3, 0.5 e\ :sup:`j1.1`)
     - 0.5
     - 0.6
   * - ``early``
     - (-1.5, 0.3 e\ :sup:`j0.7`), (0, 1), (2.5, 0.45 e\ :sup:`-j2.0`)
     - 0.5
     - -1.3

3. Chain
========

The chain takes one (``smp_valid``, ``smp_sop``, ``smp_i``, ``smp_q``) entry
per cycle and the CTRL settings. The steps follow.

1. The pin register delays the stream by one cycle. The block former model
   gives the blocks with their samples, descriptors and read cycles, and the
   estimator's copy of the samples, which reaches the estimator two cycles
   later.
2. The estimator's timeline is replayed in cycle order. Each start of packet
   begins a collection of 256 samples, and one arriving before the previous
   packet's ``est_done`` aborts that estimate. The claim falls
   ``first_write`` cycles after the preamble's last sample (256 cycles) or at
   the first page switch after it when no page is free, and ``est_done``
   follows ``write`` cycles later (286 cycles with one predictor tap, 309 with
   two).
3. The page decision of block m is taken at its first transform output. The
   transform emits bin 0 of block m after input sample 256m + 272, which is
   position 16 of block m+1, so the decision falls 17 cycles after the read of
   block m+1 begins. The page table of the weight multiplier model then gives
   the page in use, the tap load and whether unit weights apply.
4. Each block passes through the forward transform, the weight multiply with
   its page's weights (or unit weights when no page is valid or EQ_ENABLE is
   0), the inverse transform and the FIFO conversion with its tags.
5. Only words already pushed through both transforms reach the FIFO. With a
   transform latency of 272 input samples, the window words of block m are
   complete once block m+2 has been read in full. The three pad blocks after
   a burst therefore carry every real sample to the detector, followed by at
   least 160 pad words, which flush the detector's 24-step survivor memory.
6. The detector model takes the words in order. A tap load takes the taps of
   the page that its block switched to, as they stood at the switch.

Two starts of packet inside one window are tagged only at the later one,
because the descriptor carries one SOP position. The earlier packet's samples
are then detected as part of the packet before it, and no ``bit_sop`` marks
them (the false start of the ``odd`` case).

4. Test cases
=============

``python3 -m model.gen_vectors`` writes the cases into ``tests/cases/`` in
about ten seconds. Every random value comes from a fixed seed (``--seed``,
default 1), so the files are regenerated identically. Every case runs with
CTRL = 7 (enable, equalization and noise prediction), one predictor tap,
and starts in the first cycle after reset. Data bits are random.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - case
     - channel, Eb/N0
     - bits out
     - content
   * - ``workload``
     - ``tworay``, 14 dB
     - 3,302
     - five packets back to back at one sample every two cycles, data 600,
       500, 142, 700 and 400 bits. The third is short. The fourth packet's
       preamble ends 794 cycles after the third's ``est_done`` and about 290
       cycles before the third's page goes into use, so the fourth estimate
       waits 33 cycles for a free page.
   * - ``gaps``
     - ``early``, 16 dB
     - 1,776
     - three packets (400, 300, 500 data bits) with random gaps in
       ``smp_valid``, geometric with mean 1.2 extra cycles and four gaps of 40
       to 319 cycles per packet, all shorter than the 384-cycle padding limit
   * - ``drain``
     - ``tworay``, 18 dB
     - 3,586
     - seven bursts ending at block positions 34, 1, 161, 162, 191, 0 and 98,
       each followed by 2,200 idle cycles except the fourth, whose successor
       arrives 700 cycles later while padding runs. The bursts ending at odd
       positions have an odd number of samples.
   * - ``sop_abort``
     - ``tworay``, 20 dB
     - 1,559
     - a packet starting right after reset is cut 400 samples after its start
       of packet, 290 cycles after its preamble's last sample and 252 cycles
       before its ``est_done``. The next is cut during its
       preamble (150 samples). Both estimates abort, so the first packets are
       detected with unit weights and zero taps. Two whole packets follow.
   * - ``odd``
     - ``early``, 18 dB
     - 1,794
     - a packet of 985 samples followed at once by another, so one sample is
       left unpaired. Then a false start 37 samples ahead of the true one,
       whose estimate aborts.

Each case has three files, all readable with ``$readmemh``. Lines starting
with ``//`` are comments, and the header names the generator and its
arguments. The table gives the word formats.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - file
     - one word per line
   * - ``NAME.smp``
     - one valid sample, 64 bits: [63:32] cycle, [24] ``smp_sop``,
       [23:12] ``smp_i``, [11:0] ``smp_q``. Cycle 0 is the first cycle after
       reset, and ``smp_valid`` is 0 in every cycle not listed.
   * - ``NAME.bits``
     - one expected bit, 2 bits: [1] ``bit_sop``, [0] ``bit_data``. The header
       lists every packet with its start of packet and preamble end (cycles at
       the estimator input), abort, page and ready cycles.
   * - ``NAME.cfg``
     - four 32-bit words: sample count, bit count, CTRL value and a run
       length in cycles that covers the last block read plus 2,000 cycles

The expected bits are compared in order. Their cycles are not modelled. The
estimator aborts in ``sop_abort`` (packets 1 and 2) and in ``odd`` (the false
start, packet 3). The ready time from a preamble's last sample to
``est_done`` is 542 cycles for every completed estimate, except 575 cycles
for the fourth packet of ``workload``, which waits for a page. These figures
come from the estimator's cycle table through the chain's timeline.

Every timing decision in the cases keeps a margin, so that a difference of a
few cycles between the model's timeline and the RTL cannot change a bit. The
smallest margins are 252 cycles between an aborting start of packet and the
``est_done`` it prevents, 284 cycles between an ``est_done`` and the next
start of packet, and 1,070 cycles between an ``est_done`` and the switch to
its page. The generator stops with an error when a margin falls under 64
cycles (``--min-margin``).

5. Error rate
=============

The table gives the bit error rate over the data bits (the preamble and sync
word are excluded, because they precede the page switch) with the bit-exact
chain, one predictor tap, 400 packets of 1,200 data bits per point, each
packet alone after reset. Errors come in clusters by packet, because every
packet has its own channel estimate, so a point needs some hundreds of
packets. The table was made with ``python3 -m model.ber --ebn0 6 9 12 15 inf
--packets 400 --seed 11``, where inf is the channel without noise. With
``--seed 7`` every equalized entry stays within 16% of the table.
The columns are without equalization (EQ_ENABLE = 0, NP_ENABLE = 0), with
equalization, and with equalization and noise prediction.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 20 20 20

   * - channel
     - Eb/N0 (dB)
     - data bits
     - no equalization
     - equalization
     - equalization and prediction
   * - ``ideal``
     - 6.0
     - 480,000
     - 3.99e-03
     - 4.67e-02
     - 4.68e-02
   * - ``ideal``
     - 9.0
     - 480,000
     - 2.00e-04
     - 1.22e-02
     - 1.25e-02
   * - ``ideal``
     - 12.0
     - 480,000
     - 8.33e-06
     - 2.22e-03
     - 2.44e-03
   * - ``ideal``
     - 15.0
     - 480,000
     - 2.08e-06
     - 1.98e-04
     - 2.79e-04
   * - ``ideal``
     - no noise
     - 480,000
     - 0.00e+00
     - 0.00e+00
     - 0.00e+00
   * - ``tworay``
     - 6.0
     - 480,000
     - 2.46e-01
     - 6.42e-02
     - 5.72e-02
   * - ``tworay``
     - 9.0
     - 480,000
     - 2.43e-01
     - 2.06e-02
     - 1.81e-02
   * - ``tworay``
     - 12.0
     - 480,000
     - 2.44e-01
     - 3.70e-03
     - 3.65e-03
   * - ``tworay``
     - 15.0
     - 480,000
     - 2.49e-01
     - 3.35e-04
     - 3.81e-04
   * - ``tworay``
     - no noise
     - 480,000
     - 2.77e-01
     - 0.00e+00
     - 0.00e+00

Equalization removes the error floor of about 0.25 that the two-ray channel
leaves, and reaches 3.4e-4 at 15 dB. On the ideal channel it costs 5 to 6 dB
(1.2e-2 at 9 dB against 2.0e-4 without it). The cause is the channel
estimate. The preamble pattern puts almost all of its energy into 8 of the 32
tones (1, 3, 4, 5 and their negatives), while the tones at DC and at plus and
minus 2, where the data spectrum peaks, are 20 to 30 dB lower. The
regularized inverse passes the noise on those tones into the weights near DC,
and the tap window of delays -4 to 11 removes only part of it. Noise
prediction lowers the rate on the two-ray channel by about 11% at 6 and 9 dB,
leaves it unchanged at 12 dB and raises it by 14% at 15 dB. On the ideal
channel it raises the rate at 12 and 15 dB. Without noise, both equalized
columns are free of errors on both channels.
