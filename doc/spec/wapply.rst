.. ---------------------------------------------------------------------------
.. wapply.rst   Weight multiplier and page table, fde_wapply
.. ---------------------------------------------------------------------------

=====================================
Weight Multiplier ``fde_wapply``
=====================================

1. Design
=========

The weight multiplier takes the forward FFT's bins in bit-reversed order and
multiplies each bin by the weight of that bin from the page in use. It holds
the weight SRAM (one ``fde_sram_512x32``, page p at address {p, k}), the page
table with its valid flags, packet numbers and predictor taps, and the queue
of block descriptors between the block former and the FFT output. With each
block's first output it forwards a 20-bit descriptor to the FIFO.

The product is

    Y = sat16((X W + 2048) >> 12)

for each component, with X and W complex, W in Q3.12 and the shift an
arithmetic one, so rounding is half up. W = 4096 + 0j gives Y = X exactly.
When no page is in use, or ``cfg_eq_enable`` is 0, W = 4096 + 0j is used and
the SRAM is not read.

The model ``model/wapply.py`` is cycle exact with this section. ``multiply``
and ``apply_block`` give the arithmetic, ``PageTable`` the page rules and
``Wapply`` the unit cycle by cycle.

2. Ports
========

The table lists the ports. All are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - core clock, synchronized reset, clock gate test enable
   * - ``cfg_eq_enable``
     - in
     - 1
     - 0 forces unit weights, sampled at a block's first bin
   * - ``in_valid``, ``in_first``, ``in_i``, ``in_q``
     - in
     - 1, 1, 16, 16
     - FFT bins, bit-reversed order
   * - ``desc_valid``, ``desc``
     - in
     - 1, 22
     - block descriptor from the block former, with ``fft_first``
   * - ``out_valid``, ``out_first``, ``out_i``, ``out_q``
     - out
     - 1, 1, 16, 16
     - weighted bins to the inverse FFT
   * - ``fdesc_valid``, ``fdesc``
     - out
     - 1, 20
     - forwarded descriptor, with ``out_first``
   * - ``w_wr_en``, ``w_wr_addr``, ``w_wr_data``
     - in
     - 1, 9, 32
     - weight writes from the estimator
   * - ``page_free``
     - out
     - 2
     - page is neither in use nor valid
   * - ``est_claim``, ``est_claim_page``
     - in
     - 1
     - clears the page's valid flag and makes it the claimed page
   * - ``est_done``, ``est_pkt``, ``est_tap0``, ``est_tap1``
     - in
     - 1, 4, 32, 32
     - sets the claimed page valid with its packet and taps
   * - ``tap0_p0``, ``tap1_p0``, ``tap0_p1``, ``tap1_p1``
     - out
     - 32
     - taps of each page, tap 1 is 0 when ``NP_TAPS`` = 1
   * - ``st_page_valid``, ``st_in_use``, ``st_in_use_valid``
     - out
     - 2, 1, 1
     - page status
   * - ``evt_switch``
     - out
     - 1
     - one-cycle pulse after a block that loaded a page

The forwarded descriptor is REAL_COUNT [7:0], SOP_HIT [8] and SOP_POS [16:9]
as received, TAP_LOAD [17], TAP_PAGE [18] (the page in use for the block) and
0 in bit 19.

3. Page Table
=============

The page table holds VALID, PKT and the taps of each page, the page in use
(IN_USE) and its flag IN_USE_VALID, and the claimed page. Every flag resets to
0, and the taps reset to 0.

At a block's first bin the descriptor at the head of the queue is popped. A
page is waiting when its VALID is set and it is not the page in use (IN_USE
with IN_USE_VALID set). If the descriptor's SWITCH is set, a waiting page
matches when its PKT equals SW_PKT. On a match IN_USE becomes that page,
IN_USE_VALID is set and TAP_LOAD = 1, and the page switched away from, if
IN_USE_VALID was set, has its VALID cleared, so it becomes free. The page in
use never matches, so a switch block always changes the page. Every bin of the
block then uses the page chosen at its first bin, and unit weights when
IN_USE_VALID or ``cfg_eq_enable`` is 0 at that bin.

PKT and SW_PKT are preamble numbers, which advance once for each completed
preamble, so two packets whose blocks are in flight together never share one.
A switch block also clears VALID of a waiting page whose PKT is 1 to 7 behind
SW_PKT (modulo 16). Blocks reach the page table in the order of their
preambles, so such a page's own switch block has passed or was lost, and the
clear frees it for the next claim.

A page is free when it is not the valid page in use and its VALID is clear.
``est_claim`` clears VALID of ``est_claim_page`` and records it as the claimed
page. ``est_done`` sets VALID, PKT and the taps of the claimed page. All three
updates take effect at the end of their cycle, and the switch decision uses
the flags as they were at the start of the cycle. When updates meet on one
page, ``est_done`` wins over a clear from ``est_claim`` or a switch.

The descriptor queue has two entries, which is enough while the FFT latency
is under 512 samples (it is 272). A pop from an empty queue gives a zero
descriptor, and a push to a full queue is dropped.

4. Data Path
============

4.1 Pipeline
------------

The table gives the stages, counted from the cycle c of ``in_valid``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - c
     - page decision, read of {page, bitreverse(position)} presented to the SRAM
   * - c + 1, c + 2
     - bin delayed, Booth radix-4 digits of X registered at c + 2
   * - c + 3
     - weight arrives (read latency 3), four partial-product trees to carry-save
   * - c + 4
     - real and imaginary sums with the rounding constant, carry-propagate add
   * - c + 5
     - saturation to 16 bits
   * - c + 6
     - ``out_valid``, ``out_i``, ``out_q``, and with the first bin
       ``out_first`` and ``fdesc_valid``

The latency is 6 cycles for every bin, whatever the gaps between bins.

4.2 Arithmetic
--------------

Each of the four products Xi Wi, Xq Wq, Xi Wq and Xq Wi is formed from eight
Booth digits of the X component and the 16-bit W component. Each row carries
an inverted sign bit instead of a sign extension, and one constant
(34'h355560000) restores the extensions, so every row is 18 bits wide. Four
levels of carry-save adders reduce the nine rows to two, which are registered.
The real part adds the inverted pair of Xq Wq, so the rounding constant there
is 2050, and 2048 in the imaginary part. The 34-bit sums are exact, and bits
33:12 are kept. Saturation sets 16'h7FFF or 16'h8000 when bits 21:15 of that
field differ.

4.3 Clock gating
----------------

One ``fde_clkgate`` drives the data registers and the weight SRAM wrapper.
Its enable is ``in_valid``, any of the first five stages holding a bin,
``w_wr_en`` and ``w_wr_en`` of the previous cycle. A weight write needs two
edges of the wrapper's clock (its input register and the macro's latch), and
the estimator writes at any time, so the weight SRAM's clock must run in the
cycle of every ``w_wr_en`` and in the cycle after it. The valid and first
flags, the descriptor queue, the page table and the taps are on ``clk``, so
the estimator's claims and completions are taken while the gate is closed.
``test_en`` is ``scan_en``.

5. Timing
=========

The longest stage is the partial-product tree: the SRAM wrapper's output
register, the unit-weight multiplexer, a Booth row multiplexer and four
carry-save levels, about 8 ns at the slow corner with 1.2 ns a level. The
second stage is three carry-save levels and a 34-bit carry-propagate adder.
The page decision and the SRAM address in cycle c come from registers through
a 4-bit compare and two multiplexers.

6. Size
=======

Synthesis with the open synthesis tool (generic ``synth``, then mapping to
sky130_fd_sc_hd at the typical corner by ``tests/unit/glue_synth.sh``) gave
5,202 cells for ``NP_TAPS`` = 1, of which 684 are flip-flops. The four
16 x 16 products take about 4,000 of them, so the planned 2,000 cells do not
cover a full-rate complex multiply. A three-product form would save about a
fifth, at the cost of a 17-bit pre-adder in front of the longest stage.

7. Verification
===============

``tests/unit/glue_runner.py wapply`` drives ``tests/unit/wapply_tb.v`` and
compares every output of every cycle (data, descriptors, page status, taps,
free flags, events) with ``Wapply``. Three seeds each run with ``NP_TAPS`` 1
and 2. The stimulus has blocks with and without gaps between bins, pauses of
0 to 300 cycles, random and extreme bins and weights, descriptors pushed 1 to
200 cycles ahead, switches to matching, non-matching and in-use pages, and
``cfg_eq_enable`` changes, while a stand-in for the estimator claims free pages, writes
256 weights with random gaps and completes.
