.. ---------------------------------------------------------------------------
.. blockf.rst   Block former, fde_blockf
.. ---------------------------------------------------------------------------

===============================
Block Former ``fde_blockf``
===============================

1. Design
=========

The block former registers the input samples, keeps them in a circular buffer
of 1,024 samples and reads them as blocks of 256 samples that overlap by 64.
Samples are numbered s = 0, 1, ... in buffer order. Block m holds samples
192m - 64 to 192m + 191, its new samples are 192m to 192m + 191, and its valid
window is block positions 32 to 223. Each block is read in 256 consecutive
cycles into the forward FFT, with a 22-bit descriptor on its first sample, and
every read starts ``HOLD`` = 1,145 cycles after the block completed.

The buffer is two ``fde_sram_512x32`` wrappers, and address bit 9 selects the
macro. A word holds the 12-bit components as {8'h00, I, Q}. On the read side
each component is sign extended and multiplied by 8 (x16 = 8 x12).

Real samples always form a prefix of a block's 192 new samples, so the rest of
a block is padding. Padding is never written. A block position that lies past
the real samples of its block reads as zero, which also covers the 64
never-written samples in front of block 0. Padding is therefore a matter of
block completion times only, counted at one pad sample every two cycles.

The model ``model/blockf.py`` is cycle exact with this section. Its function
``run`` takes the stream of (valid, sop, i, q) at the unit's inputs, one entry
a cycle, and returns every block with its descriptor, completion cycle and the
cycle of its ``fft_first``, together with the estimator copy, the FFT output
stream and the ``evt_overflow`` cycles.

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
   * - ``cfg_enable``
     - in
     - 1
     - 0 ignores every input sample
   * - ``in_valid``, ``in_sop``, ``in_i``, ``in_q``
     - in
     - 1, 1, 12, 12
     - samples from the pin registers
   * - ``est_valid``, ``est_sop``, ``est_i``, ``est_q``
     - out
     - 1, 1, 12, 12
     - the input register after enable gating, for the estimator
   * - ``fft_valid``, ``fft_first``
     - out
     - 1
     - block sample, first sample of a block
   * - ``fft_i``, ``fft_q``
     - out
     - 16
     - x16 = 8 x12, or zero past the real samples
   * - ``fft_desc``
     - out
     - 22
     - block descriptor, valid with ``fft_first``
   * - ``evt_overflow``
     - out
     - 1
     - one-cycle pulse, a sample or a block was lost

The descriptor fields are given below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - REAL_COUNT
     - real samples among the block's 192 new samples, 0 to 192
   * - 8
     - SOP_HIT
     - a start of packet lies in the valid window
   * - 16:9
     - SOP_POS
     - window position (0 to 191) of the last such start of packet
   * - 17
     - SWITCH
     - the window holds a packet's switch position, or a dropped block's
       switch was passed on
   * - 21:18
     - SW_PKT
     - that packet's preamble number

3. Operation
============

3.1 Input and packets
---------------------

A sample presented in cycle t is in the input register in cycle t + 1 and is
written to the buffer in that cycle. A sample is real when ``in_valid`` and
``cfg_enable`` are both 1 in its cycle. The input register drives ``est_*``
directly, so the estimator sees exactly the samples that are buffered.

The unit counts the real samples from each start of packet (n = 0). The
sample n = 255 ends the preamble and increments the 4-bit preamble number PRE
(reset 0), so the first preamble after reset is number 1. The next position
written, by a real sample or a pad sample, is the packet's switch position
(FDE Frequency-Domain Equalizer and Detector, section 4.5), and the block
whose window holds it gets SWITCH = 1 and SW_PKT = PRE. A new start of
packet restarts the count, and one at the switch position marks no switch.
When two switch positions fall in one window, the later one is kept. The
estimator counts preambles by the same rule, because it sees exactly the
buffered samples.

A sample, real or pad, at block position j (0 to 191) lies in the window of
its own block at position j + 32 when j < 160, and otherwise in the window of
the next block at position j - 160. SOP_POS is the position of the last start of packet
in the window.

3.2 Completion and padding
--------------------------

A block completes in the cycle in which its 192nd new sample is written.
Padding starts in the first cycle with no real sample after 384 cycles without
one, provided a real sample has arrived since padding last started. It then
counts pad samples at one every two cycles, the first in the cycle after the
start. A block that holds real samples (the open block) is completed first,
then three whole pad blocks. A whole pad block therefore completes 384 cycles
after the block before it.

A real sample that arrives while padding runs ends the padding at once:

* If the open block is still being completed, it completes in that cycle and
  the sample is written to position 0 of the next block.
* If a whole pad block is in progress, that block is dropped and the sample is
  written to its position 0. The dropped block would only have repeated the
  tail of the previous block, which the new block's overlap and window carry
  as well.

Completing or dropping at once keeps consecutive completions at least 382
cycles apart at the rated input. Completing the pad block at the pad rate
would put two blocks within a few cycles of each other, and the extra 192
words would stay in the FIFO for the whole following burst, above its depth.

3.3 Hold-back and reads
-----------------------

Each completed block enters a queue of four entries with its base address,
descriptor and completion time (an 11-bit free-running cycle count). The
head's read is started so that ``fft_first`` is asserted exactly ``HOLD``
cycles after its completion, or 256 cycles after the previous ``fft_first``
if that is later. The read addresses run from base - 64 for 256 cycles, and
the data reach ``fft_*`` four cycles after each address. Block position p
reads zero when p < 64 and 128 + p >= REAL_COUNT of the previous block, or
when p >= 64 and p - 64 >= REAL_COUNT of this block.

3.4 Overflow
------------

A write overflows when its slot still holds a sample that an unread block
needs. The unit counts the slots from the oldest needed sample to the base of
the block being written (``held_base``, reset 64 for the history of block 0).
It adds 192 when a block is queued and subtracts one for each of the first
192 positions read, which are the last reads of their samples. A real sample
at block position j overflows when ``held_base`` + j >= 1,024. The sample is
then not written. A block that completes while four are queued is dropped
and its slots count as free. Either event gives one ``evt_overflow`` pulse in
the next cycle. A dropped block's SWITCH and SW_PKT pass to the next block,
unless that block holds a later switch position, so a completed page still
reaches the page table.

A dropped block leaves its slots to the next block: the base moves on only
for a queued block, and a real sample that completes an open block into a
full queue is written at position 0 of the same base. The accounting of
``held_base`` then stays exact through an overrun, and no write reaches a
sample of a queued block. The descriptors of the blocks around a dropped one
are not meaningful, so the data of an overrun are undefined until the buffer
has drained, as the interface specification states for the ports.

4. Hold-back Derivation
=======================

The switch block must reach the weight multiplier no earlier than one cycle
after the estimator has finished. The table gives the shortest path, counted
from the write of the preamble's last sample (n = 255) in cycle u, at one
sample every two cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Reason
   * - n = 256 at window position 191, block completes
     - 66
     - 33 samples later, the smallest distance to completion
   * - completion to ``fft_first``
     - 1,145
     - ``HOLD``
   * - ``fft_first`` to the first FFT output
     - 273
     - FFT latency of 272 samples, the next block's read starting at the
       earliest 256 cycles later, plus the output cycle
   * - total
     - 1,484
     - earliest page decision in the weight multiplier

The estimator sees the sample two cycles after the write and has 1,400 cycles
from then, so its page is valid by cycle u + 1,403. The margin is 81 cycles,
and the smallest ``HOLD`` that meets the limit is 1,064.

5. Buffer Occupancy
===================

At the rated input a block completes every 384 cycles. The buffer is fullest
just before a block's first read address, HOLD - 4 cycles after it completed.
It then holds the 64 samples of overlap, the 192 new samples and the 570 or
571 samples written since completion, 827 at most. From the first read on, slots
are freed at one a cycle and filled at one every two cycles. The reads of one
block never wait for the previous one, because completions are at least 382
cycles apart, so the margin to 1,024 is 197 samples. At most three blocks are
queued, because ``HOLD`` spans under three block periods (1,145 / 384).

The runs of ``python3 -m model.glue_margins``, which cover a sustained burst
and bursts ending at 8 positions of a block followed by a new burst after 10
gaps from 384 to 1,400 cycles, gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - buffer occupancy
     - 827
     - 1,024
   * - queued blocks
     - 3
     - 4
   * - overflow events
     - 0
     - 0

6. Registers, Timing and Size
=============================

The unit has no registers visible to software. Every path runs from a
register to a register or to the SRAM wrappers' input registers. The longest
paths are the 11-bit age comparison of the queue head and the 11-bit overflow
sum, both under 20 gate levels. The unit is not clock gated.

Synthesis by ``tests/unit/glue_synth.sh`` (generic synthesis mapped to
sky130_fd_sc_hd at the typical corner) gave 1,203 cells, of which 460 are
flip-flops, against 1,000 planned. The descriptor queue with its completion
times takes 176 of the flip-flops.

7. Verification
===============

``tests/unit/glue_runner.py blockf`` drives ``tests/unit/blockf_tb.v`` with
generated streams and compares the estimator copy, every FFT output sample
with its cycle and descriptor, and every overflow pulse with the model. The
cases are a sustained burst with starts of packet at odd offsets, starts of
packet and switch points on the window edges, bursts ending at every position
of a block followed by full padding, gaps below and above the idle limit, a new
burst at every phase of padding, enable gating and an input at one sample a
cycle that overruns the buffer.
