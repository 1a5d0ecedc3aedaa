.. ---------------------------------------------------------------------------
.. fft.rst   Forward and inverse FFT units
.. ---------------------------------------------------------------------------

======================================
FFT and Inverse FFT Units
======================================

1. Design
=========

``fde_fft`` transforms each 256-sample block from the block former into 256
bins in bit-reversed order. ``fde_ifft`` takes the weighted bins in the same
bit-reversed order and returns 256 time samples in natural order. Both are
radix-2\ :sup:`2` single-path delay feedback (SDF) pipelines of eight
butterfly stages, with a twiddle multiplier after stages 2, 4 and 6. They
take one complex sample per valid input and return one per valid input, and
they advance only on a valid input, so a block can be paused anywhere.

The forward unit computes
X[k] = (1/256) sum x[n] exp(-j 2 pi n k / 256) by decimation in frequency.
The inverse unit runs the same algorithm with conjugate twiddles on the
bit-reversed stream, which reverses the order of its delays, and computes
y[n] = (1/16) sum Y[k] exp(+j 2 pi n k / 256).

The stages are listed below in pipeline order. Delays are counted in samples.
The 64- and 128-sample delays are held in ``fde_sram_256x32`` wrappers, and
the shorter ones in flip-flops (63 words, 2,016 flip-flops per unit).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fde_fft`` delay
     - ``fde_fft`` scaling
     - ``fde_ifft`` delay
     - ``fde_ifft`` scaling
     - Then
   * - 1
     - 128, SRAM
     - 1/2
     - 1
     - 1
     -
   * - 2
     - 64, SRAM
     - 1/2
     - 2
     - 1
     - twiddle 1
   * - 3
     - 32
     - 1/2
     - 4
     - 1
     -
   * - 4
     - 16
     - 1/2
     - 8
     - 1
     - twiddle 2
   * - 5
     - 8
     - 1/2
     - 16
     - 1/2
     -
   * - 6
     - 4
     - 1/2
     - 32
     - 1/2
     - twiddle 3
   * - 7
     - 2
     - 1/2
     - 64, SRAM
     - 1/2
     -
   * - 8
     - 1
     - 1/2
     - 128, SRAM
     - 1/2
     -

The inverse unit halves in its last four stages. Its first four stages add
without rounding, so only the halving stages and the twiddles round and
their errors are not amplified by later gain. The intermediate values grow
by at most 2 per unscaled stage, and about 1.4 for typical spectra, and
saturate only for spectra far above the nominal level.

2. Ports
========

Both units have the same ports, all on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``scan_en``
     - in
     - 1
     - opens the unit's clock gate in scan shift
   * - ``in_valid``
     - in
     - 1
     - one input sample this cycle
   * - ``in_first``
     - in
     - 1
     - with ``in_valid``, position 0 of a block
   * - ``in_i``, ``in_q``
     - in
     - 16 each
     - two's complement sample or bin
   * - ``out_valid``
     - out
     - 1
     - one output word this cycle
   * - ``out_first``
     - out
     - 1
     - with ``out_valid``, position 0 of a block
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - two's complement bin or sample

3. Arithmetic
=============

3.1 Stage order and index
-------------------------

The arithmetic is defined on a working array Z[v], v = 0 to 255. For
``fde_fft``, Z[v] starts as input sample v, and output position t carries
Z[t] at the end, which is X[k] with t the 8-bit reversal of k. For
``fde_ifft``, Z[v] starts as the input word at position rev(v), which is
Y[v], and output position u carries Z[rev(u)], which is y[u].

Stage s (1 to 8) has span D = 256 / 2\ :sup:`s`. For every v whose bit D is
0 it takes a = Z[v] and b = Z[v + D] and writes Z[v] = S(a + r b) and
Z[v + D] = S(a - r b), where S is the rounding and saturation of section
3.2. The factor r is 1, except in the even stages where
bit 2D of v is 1. There r = -j in ``fde_fft`` and r = +j in ``fde_ifft``.
The rotation is exact, because it only swaps and negates the components of b
inside the full-width sum.

After stages 2, 4 and 6 (pair p = 1, 2, 3) every word is multiplied by the
twiddle W(e) with exponent e = 4\ :sup:`p-1` n (k1 + 2 k2), where k1 is bit
9 - 2p of v, k2 is bit 8 - 2p of v and n is v modulo 2\ :sup:`8-2p`.

3.2 Butterfly rounding and saturation
-------------------------------------

Each component of a + r b and a - r b is formed exactly in 17 bits. In a
halving stage the sum s is divided by 2 and rounded to nearest with ties to
even, h = floor(s/2) + (s[0] AND s[1]). Round half up would add a bias of a
quarter LSB per halving stage to every bin, which the inverse transform
gathers into one time sample of each block. The result, halved or not, is
saturated to [-32768, 32767]. In a halving stage only a sum of exactly 65535
saturates.

3.3 Twiddle factors
-------------------

The twiddle for exponent e is W(e) = c + jd, with c = round(32767
cos(2 pi e / 256)) and d = -round(32767 sin(2 pi e / 256)) in ``fde_fft``
and d = +round(32767 sin(2 pi e / 256)) in ``fde_ifft``. No value lies on a
rounding tie. The ROM holds cos and sin for r = 0 to 32 (33 words of 2 x 15
bits) and builds every other angle by symmetry, so it is exact for all 256
exponents. With r = e[5:0], the angle within the quadrant reads the table
at r, or at 64 - r with cos and sin swapped when r > 32. The quadrant e[7:6]
then maps (cos, sin) to (cos, sin), (-sin, cos), (-cos, -sin) or (sin, -cos).

The product with a data word a + jb is

* real part: (a c - b d + 2\ :sup:`14`) >> 15, saturated to 16 bits,
* imaginary part: (a d + b c + 2\ :sup:`14`) >> 15, saturated to 16 bits,

with an arithmetic shift, so ties round up. The sums are exact, and the
multiplier forms them from three products, c (a + b), a (d - c) and
b (c + d).

3.4 Accuracy
------------

The model's accuracy check (``python3 -m model.fft``, 50 blocks of random
12-bit input scaled by 8) gives the errors below against a floating-point
transform of the same input.

.. list-table::
   :header-rows: 1

   * - Unit
     - Largest error
     - RMS error
   * - ``fde_fft``
     - 1.78 LSB
     - 0.66 LSB
   * - ``fde_ifft`` (on the forward output)
     - 1.92 LSB
     - 0.67 LSB

4. Operation
============

4.1 Pausing
-----------

Each unit has one ``fde_clkgate`` with ``en = in_valid`` and
``test_en = scan_en``. The gated clock drives every register of the unit,
the twiddle ROM pipeline and both SRAM wrappers, so registers, SRAM
addresses, the macros and their read data registers all stop on the same
edge and resume exactly where they stopped. Only the ``out_valid`` flop runs
on ``clk``.

4.2 Position and first flag
---------------------------

A position counter gives every input sample its block position. It is reset
to 255, so the first sample after reset is position 0, and ``in_first`` sets
the position to 0. All stage controls are decoded from this counter, offset by
each stage's input latency, and registered with the data they steer. The block
former sends ``in_first`` with every 256th sample, so the flag only confirms
the count. A flag off that grid restarts the block there, and the blocks then
in the pipeline are lost.

4.3 Latency and output valid
----------------------------

Latency is counted in input samples, because the pipeline moves only on a
valid input. The output word of position k of block m leaves in the cycle
after the valid input of stream sample 256 m + k + 272, where valid samples
are counted from 0 at position 0 of block 0. For k below 240 that is sample
k + 16 of block m + 1. The 272 samples are the 255 of the delays, one output
register in each of the 8 stages and 3 registers in each of the 3 twiddle
multipliers. A block therefore leaves only while later samples come in.

The two units in series take 544 samples, so the last word of a block's valid
window (position 223) leaves ``fde_ifft`` with the last sample of the second
block after it. The three padding blocks that follow a burst therefore bring
out the window of the block after the last real one, which can still hold
real samples. The latency must not grow beyond 272.

``out_valid`` is the ungated flop ``in_valid`` delayed by one cycle, ANDed
with a primed flag. The primed flag is set when the word of position 0 of
block 0 reaches the output, and a fill counter of 9 bits counts to it.
Before that every output is suppressed, because the delay lines and the
SRAMs still hold data from before reset. An ``in_first`` off the block grid
before priming restarts the count, so block 0 is the first block wholly
input after reset. ``out_first`` marks every word of position 0.

4.4 SRAM delay lines
--------------------

The 64- and 128-sample delays each use one ``fde_sram_256x32`` as a circular
buffer of DELAY - 2 words (62 or 126), written and read in every active
cycle. The word written is {I, Q}, 16 bits each. The read address runs one
word ahead of the write address, so a read never meets a write of the same
word. A word written in active cycle t is read again when the read address
comes round to it, in cycle t + DELAY - 3, and appears on ``rd_data`` three
active cycles later, in cycle t + DELAY. The loop through the butterfly, the
wrapper registers and the macro is therefore exactly DELAY samples. The read
pointer resets to 1 and the write pointer to 0.

5. Implementation
=================

5.1 Pipeline
------------

Every path is register to register on the gated clock. The table lists the
registers and the logic between them.

.. list-table::
   :header-rows: 1

   * - Register
     - Logic in front of it
   * - input register
     - none
   * - stage output, delay line input, SRAM write data
     - rotation multiplexers, one 17-bit add or subtract, rounding
       increment, saturation and a 2-way multiplexer
   * - multiplier stage 1
     - three 17-bit pre-adders (a + b, d - c, c + d)
   * - multiplier stage 2
     - three 17 x 16 products
   * - multiplier stage 3
     - two 34-bit sums with the rounding constant, saturation
   * - twiddle ROM, three registers
     - exponent n (k1 + 2 k2), octant lookup, quadrant signs

The stage controls (butterfly phase, rotation) are registered, and the
twiddle exponent is registered two samples ahead of the data it multiplies,
so that the ROM's output register is loaded together with that data.

5.2 Size and timing
-------------------

The unit test's synthesis check (open synthesis with Booth multipliers,
mapped to the slow-corner library) reports the counts below. The flip-flops
include the 2,016 of the short delay lines and the 166 of the two SRAM
wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - SRAMs
     - Clock gates
   * - ``fde_fft``
     - 19,116
     - 3,407
     - 2
     - 1
   * - ``fde_ifft``
     - 18,941
     - 3,407
     - 2
     - 1

The twiddle multipliers are the largest part. Synthesized alone in the same
way, one multiplier maps to 3,862 cells (229 flip-flops) and a butterfly
stage with a one-word delay to 562 cells, so the three multipliers take
about 60% of each unit. The longest paths are the product stage of the
multipliers and the butterfly that feeds the SRAM write data.

6. Verification
===============

The model ``model/fft.py`` is bit exact to both units and provides the
functions below. Words are (I, Q) pairs of integers.

.. list-table::
   :header-rows: 1

   * - Function
     - Input
     - Output
   * - ``fft_block``
     - 256 samples, natural order
     - 256 bins, bit-reversed order
   * - ``ifft_block``
     - 256 bins, bit-reversed order
     - 256 samples, natural order
   * - ``fft_arrays``, ``ifft_arrays``
     - I and Q arrays
     - I and Q arrays, orders as above
   * - ``stream``
     - valid samples from reset, blocks back to back
     - output words with their first flag, in order

The unit testbench (``tests/unit/fft.sh``) drives both units with blocks of
random, tone, constant and full-scale data, paced as 256 valid cycles and 128
idle ones and then with random gaps, after a lead-in without a first flag. It
compares every output word and first flag with ``stream`` and checks that no
output appears in a cycle that did not follow a valid input.
