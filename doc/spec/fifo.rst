.. ---------------------------------------------------------------------------
.. fifo.rst   Output FIFO, fde_fifo
.. ---------------------------------------------------------------------------

========================
Output FIFO ``fde_fifo``
========================

1. Design
=========

The FIFO takes the inverse FFT's output in natural order, keeps block positions
32 to 223 (the valid window), converts each component to 10 bits, adds the
tags of the block descriptor and stores the 24-bit words in one
``fde_sram_256x32``. A prefetch buffer of five words in front of the detector
delivers one word a cycle. Words are presented only once a complete block is
stored, and then until the FIFO is empty.

The conversion is

    y10 = sat10((y16 + 1) >>> 1)

that is, half of y16 rounded half up and saturated to -512 to 511.

The model ``model/fifo.py`` is cycle exact with this section. ``block_words``
gives the 192 words of a block, and ``Fifo`` the unit cycle by cycle.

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
     - core clock, synchronized reset
   * - ``in_valid``, ``in_first``, ``in_i``, ``in_q``
     - in
     - 1, 1, 16, 16
     - inverse FFT output, ``in_first`` on position 0
   * - ``fdesc_valid``, ``fdesc``
     - in
     - 1, 20
     - forwarded descriptor, with the block's first inverse FFT input
   * - ``out_valid``, ``out_word``
     - out
     - 1, 24
     - head word, both from registers
   * - ``out_pop``
     - in
     - 1
     - takes the head word when ``out_valid`` is 1
   * - ``evt_overflow``
     - out
     - 1
     - one-cycle pulse after a word was lost to a full FIFO

The word format is given below. Window position i is block position minus 32.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 9:0
     - Q10
     - converted Q component
   * - 19:10
     - I10
     - converted I component
   * - 20
     - SOP
     - SOP_HIT and i = SOP_POS
   * - 21
     - PAD
     - i < 32 and 160 + i >= REAL_COUNT of the previous block, or i >= 32 and
       i - 32 >= REAL_COUNT of this block
   * - 22
     - TAP_LOAD
     - TAP_LOAD of the block, at i = 0 only
   * - 23
     - TAP_PAGE
     - TAP_PAGE of the block, at i = 0 only

3. Operation
============

3.1 Descriptors and tags
------------------------

The forwarded descriptor arrives with the block's first inverse FFT input,
which is 272 samples ahead of its first output. It waits in a two-entry queue
and is popped with ``in_first``. The previous block's REAL_COUNT is kept for
the PAD rule and resets to 0, as does the descriptor in use. A pop from an
empty queue gives a zero descriptor.

3.2 Write path
--------------

The input is registered, the word is formed from that register and presented
to the SRAM in the next cycle. A write into a full SRAM (256 words not yet
read) is dropped and gives ``evt_overflow``.

3.3 Start rule
--------------

A flag ``running`` is set in the cycle in which the word of window position
191 is presented, even if it was dropped. It is cleared in a cycle in which
the SRAM, the reads in flight and the prefetch buffer are all empty and no
block ends. Reads are issued only while ``running`` is set.

3.4 Read path
-------------

A read is issued when ``running`` is set, the SRAM holds a word, and the words
in the prefetch buffer plus the reads in flight are fewer than five. The word
arrives three cycles later and enters the buffer at the end of that cycle.
``out_valid`` is set while the buffer holds a word, and ``out_word`` is its
head. With ``out_pop`` held at 1 the FIFO delivers one word a cycle, because
five slots cover the four cycles from a pop to the arrival of the word issued
after it. ``out_pop`` reaches no read decision combinationally.

4. Occupancy
============

At the rated input, block reads in the block former are 384 cycles apart and
the detector takes one word every two cycles. With a total latency L of the
two transforms in samples, window position p of block m leaves the inverse
FFT during the read of block m + 2 when p + L - 512 < 256, and during the read
of block m + 3 otherwise.

With L = 544 (272 samples in each transform) every window position arrives
within one read, and the detector keeps pace with each block from its start,
so the peak is about 195 words. With L = 550 (275 samples in each transform,
an earlier design of the transforms) positions 218 to 223 would arrive only in
the first 6 cycles of read m + 3, the start rule would start the detector 64
cycles before block m + 1's first 186 words, and the peak would reach
192 + 186 - 125 = 253 words. The transforms were therefore held to 272
samples.

The runs of ``python3 -m model.glue_margins`` (a sustained burst, and bursts
ending at 8 positions of a block followed by new bursts after 10 gaps from
384 to 1,400 cycles) gave the figures below.

.. list-table::
   :header-rows: 1

   * - L (samples)
     - Words, total
     - Words in the SRAM
     - Limit
   * - 550
     - 255
     - 250
     - 256
   * - 544
     - 195
     - 190
     - 256

At L = 544 the peak stays 64 words below the SRAM's 256, and the model's
sustained run gives 195 words in all (192 in the SRAM), as the table shows.

5. Timing and Size
==================

Every output comes from a register. The longest path is the word formation in
the write stage: a 17-bit increment, the saturation test and the 8-bit tag
compares. Synthesis by ``tests/unit/glue_synth.sh`` (generic synthesis mapped
to sky130_fd_sc_hd at the typical corner) gave 796 cells, of which 328
are flip-flops, against 500 planned. The five-word prefetch buffer and the
descriptor queue account for most of the difference.

6. Verification
===============

``tests/unit/glue_runner.py fifo`` drives ``tests/unit/fifo_tb.v`` and compares
``out_valid``, ``out_word``, the pops and ``evt_overflow`` in every cycle with
``Fifo``. The cases take one word every two cycles at the rated block spacing,
a pop in every cycle, random pops, blocks without pauses, and no pops at all,
with REAL_COUNT at 0, 1, 95, 159, 160, 161, 191 and 192, random starts of
packet and tap bits, extreme values, and blocks whose last six window samples
arrive up to 400 cycles late.
