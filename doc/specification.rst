.. ---------------------------------------------------------------------------
.. specification.rst   FDE block specification and plan
.. ---------------------------------------------------------------------------

===============================================
FDE Frequency-Domain Equalizer and Detector
===============================================

1. Design
=========

The FDE block is the frequency-domain equalizer and noise-predictive detector
of a SOQPSK-TG ground-station telemetry receiver. It is built in sky130
(``sky130_fd_sc_hd`` and ``sky130_sram_macros``) and runs at 78 MHz. Samples
arrive from the packet-detect front end at two per bit as 12-bit I and Q. They
are buffered, cut into 256-sample blocks that overlap by 64, transformed,
multiplied bin by bin by MMSE weights, transformed back and trimmed to the
192 valid samples of each block. The detector runs a reduced four-state
SOQPSK-TG trellis with per-survivor noise prediction and sends one hard bit
every four core cycles (19.5 Mbit/s) to the frame synchronizer on the east
side. An estimator measures the channel and the noise on each packet's
preamble and writes the weights and the predictor taps for that packet.
Control and status are on a 32-bit AHB-Lite port.

The block is laid out flat as one level, ``fde``. The narrowed revision for
the east neighbour, ``fde_narrow``, is a scripted change of the routed base
layout with the same netlist (section 8). ECO revision 1,
``fde_narrow_eco1``, adds one control bit to the narrowed layout by a scripted
functional ECO (section 9). ECO revision 2, ``fde_narrow_eco2``, corrects one
status bit by a metal-only change of that layout (section 11).

The sizing parameter ``NP_TAPS`` sets the number of noise-predictor taps
(1 or 2). It changes the detector's and estimator's size but not the
throughput.

Release 2.0 adds clock gates to the RTL (section 2.5) to bring the power at
the testbench's workload to at most 117 mW (section 7.4). The function, the
ports, the registers and the timing targets are those of release 1.2, and all
four levels are built again from the 2.0 RTL.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Period
     - Domain
   * - ``clk``
     - west, at the lower belt
     - 12.82 ns (78 MHz)
     - data path, estimator, detector, all SRAMs
   * - ``hclk``
     - south
     - 20 ns (50 MHz)
     - AHB-Lite slave and register file

Every crossing goes through a synchronizer or a handshake behind a wrapper
module. The crossings are listed in the interface specification
(FDE Interface Specification, section 5).

2.2 Timing targets
------------------

Timing is closed at ss, 1.60 V, 100 C with 5% on-chip variation, and hold at ff
as well. Setup uncertainty is 0.38 ns on ``clk`` and 0.6 ns on ``hclk``, hold
uncertainty 50 ps. The SRAMs have a typical view only and are derated by 10%.

The core-clock insertion delay is at most 3.2 ns and the skew within 0.6 ns at
the slow corner. The neighbours build their trees to the same figure, because
both data interfaces cross the boundary in one cycle. A tree much faster than
the neighbours' would break their hold, so the arrival at the port registers
must also be at least 2.6 ns at the slow corner. The window of 2.6 to 3.2 ns
holds in every revision.

2.3 Resets
----------

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a two-flop synchronizer on ``clk``. ``hresetn`` resets the fabric
domain. The fabric asserts it asynchronously and releases it synchronously to
``hclk``, as AMBA defines it, so it is used directly and timed as an ``hclk``
input. The outcome of a reset of one domain alone is given in the interface
specification (section 4).

2.4 Modes
---------

Two modes are timed. In ``func`` the clocks run at their periods. In ``shift``
both clocks run at 50 ns (20 MHz) and ``scan_en`` and ``test_mode`` are held at 1.
In ``test_mode`` the reset synchronizer is bypassed, so ``rst_n`` reaches every
core register directly, and every clock gate is transparent while ``scan_en``
is 1. While ``scan_en`` is 1 every SRAM chip select is also held inactive
(section 5.1).

2.5 Clock gates
---------------

Every core register and SRAM clock pin is clocked from ``clk``, either
directly or through one clock gate. A gate is an ``fde_clkgate``, which holds
one ``sky130_fd_sc_hd__sdlclkp_4`` with ``scan_en`` as its test enable. The
base netlist contains 51 gates. Four of them stop whole units when idle, as
in release 1.0 (``u_fft``, ``u_ifft``, ``u_est`` and ``u_wapply``). The other
47 were added in release 2.0. Most of these replace a load enable of release
1.0 and are opened by that enable, so their registers load on the same edges
as before and no path changes. The exceptions are the gates of the six free
SRAM clock pins and of the wrappers' address and data registers, and the
estimator's transform gate, whose registers loaded in every cycle before
(section 5.5).

No gate is nested under another. The clock stage feeds every gate from the
free clock and stops when a gate is fed from anything else (section 7.1). A
gate inside a gated unit therefore takes the AND of the unit's enable and its
own, written so in the RTL, and the netlist keeps both conditions. The SRAM
wrappers that sit under a unit gate (the FFT delay lines and the weight SRAM)
have no port gates.

The gate parameter ``RESET_OPEN`` sets what a gate does in reset. With
``RESET_OPEN`` = 1, the default, the gate is open while the core reset is
asserted, so that registers with a synchronous clear take their reset values.
The four unit gates use it, and so does the estimator's transform gate, since
its registers were clocked through a reset under the estimator's gate in
release 1.0. Every other gate has ``RESET_OPEN`` = 0 and stays shut in reset,
so its registers hold through a reset as the enable registers that they
replace did. Registers behind these gates that need a reset value have an
asynchronous reset.

While ``scan_en`` is 1 every gate is transparent, so the scan shift clocks
every flip-flop and SRAM clock pin as in release 1.2. The detector has a
``scan_en`` input for its gates from release 2.0.

The gates are listed below by unit. The register counts are those of the RTL
with ``NP_TAPS`` = 1. Synthesis removes registers that nothing reads (the
second tap's 32 registers in ``u_gate_finish`` and ``u_gate_solve``, unused
read-data bits), so the clock pins of section 7.1 can be fewer.

.. list-table::
   :header-rows: 1
   :widths: 20 28 30 22

   * - Unit
     - Gate
     - Enable
     - Registers
   * - ``u_fft``, ``u_ifft``
     - ``u_clkgate``
     - unit enable, as in release 1.0
     - the unit and the clock pins of its two SRAMs
   * - ``u_wapply``
     - ``u_gate``
     - unit enable, the estimator's weight write and the wrapper's cycle
       after it
     - the unit and the clock pins of the weight SRAM
   * - ``u_est``
     - ``u_clkgate``
     - unit enable (``en``)
     - the unit's registers not listed below
   * - ``u_blockf.u_buffer0``, ``u_blockf.u_buffer1``, ``u_fifo.u_store``
       (each)
     - ``u_gate_stage_write``
     - ``wr_en``
     - ``wr_addr_q``, ``wr_data_q``, 41 (40 in the 256x32)
   * - 
     - ``u_gate_stage_read``
     - ``rd_en``
     - ``rd_addr_q``, 9 (8)
   * - 
     - ``u_gate_write``
     - ``wr_en_q``
     - macro ``clk0``
   * - 
     - ``u_gate_read``
     - ``rd_en_q``
     - macro ``clk1``
   * - 
     - ``u_gate_data``
     - ``rd_pend_q``
     - ``rd_data_q``, 32
   * - ``u_blockf``
     - ``queue[0]`` to ``queue[3]``, ``u_gate``
     - ``push & (q_wr == entry)``
     - ``q_base``, ``q_desc``, ``q_time`` of the entry, 43 each
   * - 
     - ``u_gate_read_desc``
     - ``start_read``
     - ``read_rc``, ``prev_rc``, ``read_desc``, 38
   * - ``u_fifo``
     - ``u_gate_entry0``
     - ``pop_desc``, or a new descriptor with the queue empty
     - ``dq_entry0``, 20
   * - 
     - ``u_gate_entry1``
     - a new descriptor that goes to the second entry
     - ``dq_entry1``, 20
   * - 
     - ``u_gate_cur``
     - ``pop_desc``
     - ``cur``, ``prev_rc``, 28
   * - ``u_det``
     - ``u_gate_step``
     - ``launch``
     - 49
   * - 
     - ``u_gate_taps``
     - ``launch & load_pending``
     - 20
   * - 
     - ``u_gate_predict``
     - ``go1``
     - 320
   * - 
     - ``u_gate_compare``
     - ``go1``
     - 30
   * - 
     - ``u_gate_best``
     - ``go2``
     - 16
   * - 
     - ``u_gate_subtract``
     - ``go2``
     - 192
   * - 
     - ``u_gate_square``
     - ``go3``
     - 104
   * - 
     - ``u_gate_normal``
     - ``go3``
     - 56
   * - 
     - ``u_gate_metric``
     - ``go4``
     - 56
   * - 
     - ``u_gate_survivor``
     - ``go4``
     - 208
   * - ``u_est``
     - ``u_gate_transform``
     - ``en``, compute state, steps 4 to 77, 100 to 173 and 196 to 493
     - ``u_sdf``, 1,675
   * - 
     - ``store_group[0]`` to ``store_group[7]``, ``u_gate_store``
     - ``en`` and a tap-store write into the group's four words
     - 128 each
   * - 
     - ``u_gate_write``
     - ``en``, compute state, steps 255 to 510
     - ``w_wr_addr``, ``w_wr_data``, 41
   * - 
     - ``u_gate_finish``
     - ``en``, compute state, no start of packet, step 540
     - ``est_pkt``, ``est_tap0``, ``est_tap1``, ``st_noise_var``,
       ``st_ready_cycles``, 96
   * - 
     - ``u_gate_start``
     - ``en & in_valid & in_sop``
     - ``st_pkt_count``, ``st_abort_count``, 32
   * - 
     - ``u_gate_sums``
     - ``en``, compute state, step 0 and steps 258 to 525
     - ``acc0``, ``acc1_i``, ``acc1_q``, ``acc2_i``, ``acc2_q``, 129
   * - 
     - ``u_gate_solve``
     - ``en`` at steps 539, 544, 545, 558 and 562, which load the taps,
       the error and the numerator
     - ``tap0``, ``tap1``, ``err_q``, ``num_i``, ``num_q``, 113

With ``NP_TAPS`` = 2 the detector has three more gates (section 5.4), and
the estimator's finish step moves from 540 to 563.

3. Ports
========

The ports, their timing and the register map are specified in the interface
specification (FDE Interface Specification). The port budgets are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``smp_valid``, ``smp_sop``, ``smp_i``, ``smp_q``
     - west
     - ``clk``
     - input delay 5.8 ns
   * - ``bit_valid``, ``bit_data``, ``bit_sop``
     - east
     - ``clk``
     - output delay 5.1 ns
   * - AHB inputs, ``hresetn``
     - south
     - ``hclk``
     - input delay 11 ns
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - south
     - ``hclk``
     - output delay 10 ns
   * - ``scan_*`` (shift mode: every port)
     - south
     - ``clk``, ``hclk``
     - 40% of the period on each side

The delays count from the mean clock arrival at the registers. Every input is
driven by ``sky130_fd_sc_hd__buf_4`` and every output drives 15 fF. The west
inputs and east outputs are registered at the pins. The AHB inputs feed the
slave's address-phase decode (20 - 11 - 0.6 leaves 8.4 ns for it), and every
AHB output comes from a register.

4. Data Flow
============

4.1 Rates
---------

Samples arrive at most one every two cycles, 39 Msample/s at 78 MHz. Each
block of 256 samples brings 192 new ones, so at the full input rate a block is
complete every 384 cycles and the transforms are busy for 256 of them. The
detector takes two samples per bit and one bit per four cycles, which is
exactly the full input rate: 19.5 Mbit/s.

4.2 Blocks and windows
----------------------

Samples are numbered s = 0, 1, ... in the order of the sample buffer. Block m
holds the 256 samples s = 192m - 64 to 192m + 191, so its new samples are 192m
to 192m + 191. Its valid window is the block positions 32 to 223, the samples
192m - 32 to 192m + 159. The MMSE weights are not causal (a strong path behind
a weak early one gives an equalizer that looks ahead), so 32 outputs are
discarded at each end of the block rather than 64 at its start. Only the
window reaches the FIFO.

4.3 Padding
-----------

The pipelines of the transforms advance only on input, so the last samples of
a burst leave only when later samples push them out. When no sample has
arrived for 384 cycles and at least one real sample has arrived since the last
padding, the block former pads. It completes the open block, if that block
holds a real sample, and then three whole pad blocks, counting pad samples at
one every two cycles. Pad samples are never written. A block position past the
real samples of its block reads as zero. From the block read to the FIFO write
the data cross two 255-sample delay chains and the pipeline registers of both
transforms and the weight multiplier, which three pad blocks (768 samples)
cover at every end position.

A real sample that arrives while padding runs ends the padding at once. An
open block still being completed completes in that cycle, and a whole pad
block in progress is dropped. The sample then starts the next block. The real
samples of every block therefore form a prefix of its 192 new samples, and
the block's descriptor carries their count. Completing or dropping at once
keeps block completions at least 382 cycles apart at the rated input, so a
new burst never brings two blocks at once into the FIFO.

4.4 Start of packet and pairing
-------------------------------

The sample marked ``smp_sop`` begins a new packet and a new bit. The detector
restarts its pairing of samples there, and an unpaired sample before it is
discarded. Where two starts of packet fall within one block's window, only the
later one restarts the pairing and is marked on ``bit_sop``.

4.5 Page switch and hold-back
-----------------------------

A packet's preamble ends with its 256th real sample counted from the start of
packet (n = 255), provided no other start of packet comes first. Each ended
preamble gets the next 4-bit preamble number, which names the packet's weight
page. The packet's switch position is the next position written after that
sample, whether a real sample or a pad sample (section 4.3) fills it. For a
start of packet at sample S and no padding inside the preamble, it is
S + 256. Pad samples inside a preamble do not count toward its 256 samples,
so there the switch position lies later than S + 256. When no real sample
follows the preamble, the switch position is the first pad position after
it. When the next real sample is a new start of packet, the packet has no
switch position, because that sample abandons its estimate.

The first block whose window contains the switch position switches the
weight page to the packet's page, and the detector loads that page's
predictor taps with the block's first bit. A switch never acts on the page
in use and never for an abandoned estimate. When the block that carries a
switch is dropped in an overrun, the switch passes to the next block. A
completed page whose switch block has passed unused is freed at the next
switch block, so every completed page is either switched to or freed, and the
page protocol never stops. The block former and weight multiplier sections
give the details.

The block former holds every block for HOLD = 1,145 cycles after its last new
sample is written before it reads it. A switching block ends at least 32
samples after the preamble's last sample, and its first bin reaches the weight
multiplier no earlier than 256 cycles after the read starts (the forward
transform needs the whole block). The first weighted bin of the block
therefore comes at least 1,145 + 256 = 1,401 cycles after the preamble's last
sample, later than the estimator's limit of 1,400 cycles.

The buffer must still hold a block when it is read. At the full input rate
block m is complete when sample 192m + 191 is written, and its read starts
1,145 cycles (573 samples) later at sample 192m - 64. The buffer then spans
829 samples of 1,024. The block former section gives the exact figures.

4.6 FIFO and detector start
---------------------------

The FIFO presents words to the detector only once a whole block (192 words) is
stored, and then until it runs empty. At the full input rate the detector then
never waits. The FIFO section derives the occupancy, which depends on the
latency of the two transforms in samples.

5. Units
========

The units are instantiated in ``fde`` as below. The planned cell counts were
estimated from flip-flops and multipliers. The measured counts are in the run
records.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
     - Memories
     - Planned cells
   * - ``u_blockf``
     - ``fde_blockf``
     - input buffer, padding, block reads with hold-back, descriptors
     - two 512x32
     - 1,000
   * - ``u_est``
     - ``fde_est``
     - preamble averaging, channel, noise variance, weights, predictor taps
     - writes the weight SRAM
     - 8,000
   * - ``u_fft``
     - ``fde_fft``
     - 256-point radix-2\ :sup:`2` SDF transform, bit-reversed out
     - two 256x32 (delays 128 and 64)
     - 10,000
   * - ``u_wapply``
     - ``fde_wapply``
     - multiply by the weight of each bin, page table
     - one 512x32 (two pages)
     - 2,000
   * - ``u_ifft``
     - ``fde_ifft``
     - 256-point inverse transform, natural order out
     - two 256x32 (delays 64 and 128)
     - 10,000
   * - ``u_fifo``
     - ``fde_fifo``
     - valid window to 10-bit words with tags
     - one 256x32
     - 500
   * - ``u_det``
     - ``fde_det``
     - four-state trellis with noise prediction
     - none
     - 5,000 + 4,000 per tap
   * - ``u_ahb``
     - ``fde_ahb``
     - AHB-Lite slave, registers, crossings
     - none
     - 1,000

Each unit has a specification of its own beside this document, with its
arithmetic, widths, latency and size: Block Former, FFT and Inverse FFT Units,
Weight Multiplier, Estimator, Output FIFO and Trellis Detector. The reference
model and its test cases are described in Reference Model and Test Cases.
The clock gates of release 2.0 are given in this section and in section 2.5.

5.1 SRAM wrappers
-----------------

Every SRAM sits behind a wrapper (``fde_sram_256x32``, ``fde_sram_512x32``).
Port 0 only writes and port 1 only reads. Every SRAM input comes from a
register at the macro, and the read data is captured in a register at the
macro with no logic between, except for the chip selects. Each chip select
(``csb0``, ``csb1``) is its inverted enable register ORed with ``scan_en``,
and that OR is the only gate between register and macro pin, so both are
held inactive (high) while ``scan_en`` is 1. This is needed because every
SRAM clock runs in shift while the enable registers, which are scan
flip-flops, carry pattern data. A 256x32 macro would otherwise see a read and
a write of one address about once in 1,024 shift cycles with random fill,
and every cycle with the write select low would write an arbitrary word
(Design Review, finding 2-C5). ``scan_en`` reaches every wrapper through the
unit ports and is 0 in functional operation. The macros give read data
after the falling edge of their clock, so that capture has about half a
cycle. A read and a write of the same address in the same cycle are never
issued, and the wrapper asserts this in simulation. Clock gates
(``fde_clkgate``) stop ``u_fft``, ``u_wapply``, ``u_ifft`` and ``u_est`` when
idle, and a gate drives its unit's SRAM clock pins as well as its registers,
so a paused delay line stops as a whole.

From release 2.0 the wrappers of the block former's two buffers and of the
FIFO's store (``u_blockf.u_buffer0``, ``u_blockf.u_buffer1`` and
``u_fifo.u_store``, parameter ``PORT_GATES`` = 1) clock each macro port
through a gate of its own. The write clock (``clk0``) is opened by
``wr_en_q`` and the read clock (``clk1``) by ``rd_en_q``, the registered
selects at the pins. A register on the free clock makes each select one cycle
ahead, so the gate opens on exactly the edge that latches the access, and a
closed gate never stops the register that would open it. The pin registers
are gated as well: ``wr_addr_q`` and ``wr_data_q`` load on ``wr_en``,
``rd_addr_q`` on ``rd_en`` and ``rd_data_q`` on ``rd_pend_q``, the cycle
after a read. The wrapper asserts in simulation that no chip select is
active on an edge that its gate closed. The wrappers under a unit gate (the
FFT delay lines and the weight SRAM) keep ``PORT_GATES`` = 0 and run on their
unit's clock as before. The weight SRAM's write port stays on ``u_wapply``'s
gate, whose enable covers the estimator's write and the wrapper's cycle after
it (Design Review, finding P3).

Behind a port gate the read clock usually stops at the edge after a read, so
the read data must hold at the macro's output while that edge is gated. In
the macro's simulation model the read data is written at the falling edge
after a latched read and changes only at a later falling edge of a latched
read. The Liberty views of both macros (tt, 1.8 V, 25 C) time ``dout0`` and
``dout1`` from the falling edge of their own port clock alone, in one arc
with no condition on the chip select (0.38 to 0.53 ns over the load table
for the 512x32, 0.34 to 0.48 ns for the 256x32). They have no arc from the
rising edge or from any other pin. Because the arc has no condition, the
timing view lets the data change at every falling edge of the port clock,
whether or not it reads. Behind a port gate that clock has a falling edge
only in a cycle that reads, so in both views the data holds from one read's
falling edge to the next, and ``rd_data_q`` takes it at the next edge of its
own gate. A read in the following cycle changes the data only after that
edge, so capture keeps the half cycle that it had in release 1.2.

5.2 Block former and FIFO
-------------------------

The block former's completed-block queue has four entries, and an entry loads
once a block, when a block is pushed into it. Each entry's ``q_base``,
``q_desc`` and ``q_time`` are clocked by a gate of their own. The descriptor
of the block being read (``read_rc``, ``prev_rc`` and ``read_desc``) loads on
``start_read`` through one gate. In the FIFO, the two descriptor queue
entries (``dq_entry0``, ``dq_entry1``) and the descriptor in use (``cur`` and
``prev_rc``, on ``pop_desc``) have a gate each. The head entry takes the
second entry on a pop and a new descriptor when it is free. The block
former's addresses, counts and padding control and the FIFO's word entries
stay on the free clock.

5.3 Estimator
-------------

The estimator's own gate stops it when idle, as before. Inside it, fourteen
gates clock groups of its registers only in their load cycles, each gate's
enable being the AND of the unit's enable (``en``) and the group's own.

The transform (``u_sdf``, 1,675 registers, of which 1,152 are in the
butterflies, 423 in the twiddle multiplier and 100 in the eighth-turn
twiddle) is clocked from the
first product of each pass to its last bin, in steps 4 to 77 (pass A), 100 to
173 (pass B) and 196 to 493 (pass C) of the cycle table. That is about 42% of
the cycles in which the estimator's gate is open. Outside these spans the
transform holds, and its outputs are not used. The tap store (32 words of 32
bits) is gated in eight groups of four words, and a group's gate opens only
for a write into one of its words. The weight-write registers, the results at
completion, the packet and abort counts, the sums and the predictor solution
each load through a gate opened by their load steps (section 2.5). The other
registers stay on the estimator's gate (2,409 clock pins in run 66).

5.4 Detector
------------

The detector works in four-cycle steps. ``launch`` loads the rotated sample
pair and ``go1`` to ``go4`` load the pipeline groups in the step's four
cycles. In release 1.2, 1,051 of its 1,105 registers held between these loads
on load enables. In release 2.0 they are clocked by ten gates, one for each
pipeline group, each opened by the group's old load enable (section 2.5), so
they load on the same edges and no path changes. The 54 registers that stay on
the free clock are ``first_word`` and ``second_word``, which load twice a
step, the control flags and the bit outputs. With ``NP_TAPS`` = 2, three more
gates clock the second tap's terms: ``u_gate_ahead`` (``go1`` or ``go2``, 160
registers), ``u_gate_even`` (``go2``, 80) and ``u_gate_odd`` (``go3``, 80).

5.5 Registers that hold other values
------------------------------------

Every register that a later cycle reads must keep the value it had in
release 1.0. The registers below load in fewer cycles than in release 1.0, so
between their loads they can hold values that differ from release 1.0's. No
logic reads them in those cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Registers
     - Release 1.0
     - Release 2.0
     - Why the value is not read
   * - ``wr_addr_q``, ``wr_data_q`` of ``u_blockf.u_buffer0``,
       ``u_blockf.u_buffer1`` and ``u_fifo.u_store``
     - loaded every cycle
     - loaded on ``wr_en`` only
     - The macro latches them only on an edge with ``wr_en_q``, which
       follows a load.
   * - ``rd_addr_q`` of the same wrappers
     - loaded every cycle
     - loaded on ``rd_en`` only
     - The macro latches it only on an edge with ``rd_en_q``, which follows a
       load.
   * - The transform ``u_est.u_sdf`` (1,675)
     - loaded in every cycle of the estimator's gate
     - loaded in passes A, B and C only
     - Bins are taken only inside the passes, and an assertion checks that
       each comes from a transform that ticked.
   * - ``pw_i``, ``pw_q``, the squaring multipliers, ``power``, ``denom``,
       ``u_recip``, ``u_h_pipe``, ``op_i``, ``op_q``, the weight
       multipliers, ``out_i``, ``out_q``, ``u_qn``, ``qn``, ``a``
     - copy the transform's output every cycle
     - logic unchanged, but the input holds outside the passes
     - Only values that come from bins of a pass are used, and those are
       the same as in release 1.0.

6. Floorplan
============

6.1 Outline
-----------

The eight macros take 1.807 mm2 (three 683.1 x 416.5 um and five 479.8 x
397.5 um). Utilization is standard-cell area over the core area less the
macros' footprints. The plan's trial core of 1,850 x 1,480 um was sized for
0.40 mm2 of standard cells at 43%. The first synthesis measured 0.82 mm2, so
the core was grown at the same aspect ratio to 2,160 x 1,730 um, which puts
the synthesized cells at 42.4% of the free area of 1.93 mm2. With a 10 um
margin the die is 2,180 x 1,752 um (1.25:1, long side east to west). The
outline is fixed from the measured cell area at RTL freeze.

6.2 Macro placement
-------------------

The macros stand in three rows with two belts of logic between them. Their
positions are the plan's, scaled with the core. The coordinates are the lower
left corners from the core's lower left corner.

.. list-table::
   :header-rows: 1

   * - Row
     - y (um)
     - Macros, west to east, at x (um)
     - Orientation
   * - north
     - 1,205
     - block former 0 at 46, block former 1 at 891
     - MX
   * - middle
     - 661
     - FIFO at 46, FFT delay 128 at 654, FFT delay 64 at 1,261
     - R0
   * - south
     - 92
     - inverse FFT delay 128 at 46, inverse FFT delay 64 at 654, weights at
       1,262
     - R0

The plan's channels between macros were 40 um wide, the belts 69 um, the
north channel 30 um and the south channel 80 um, and they grew with the core.
Partial placement blockages cap the density
of the 40 um gaps at 50%. A macro edge is flush with the core edge or at least
30 um from it, because rows under 14 um get no tap. Each SRAM has its write
data on its bottom edge and its read data on its top edge in R0, so the
orientation sets which belt each port faces. Macros are placed R0, MX, MY or
R180 only, so their met4 pins stay on horizontal edges.

The data path runs west to east along the upper belt through the forward
transform, turns in the east beside the weight SRAM, and runs back west along
the lower belt through the inverse transform into the FIFO. The detector takes
the FIFO's read edge at the west end of the upper belt. Each of its three
output bits crosses to the east pins through a pipeline of four registers,
which the placement spreads evenly along the shortest channel path from the
detector's output register to the pin. The last stage stands just west of
the band that the narrowed revision packs anew (about 130 um west of the
narrowed core's east edge), beside its pin, so every stage drives about a
quarter of the path and the narrowed revision leaves the pipeline in place. The
estimator and the AHB slave sit in the south channel beside the south pins and
the weight SRAM's write edge.

6.3 East strip
--------------

The narrowed revision gives up a strip of 3% of the die width (65 um at the
present outline) along the east edge. No macro or south pin lies in that strip, every macro ends at
least 30 um west of it, and a partial placement blockage keeps its cell
density low from the first layout on.

6.4 Layers
----------

Signals route on met1 to met4. met5 carries only the supply grid.

7. Clock, Power and Scan
========================

7.1 Clock
---------

The core clock enters on the west edge at the height of the lower belt, so
that its trunk runs straight along the belt. This is the clock entry that the
narrowed revision keeps. The arrival at every register and SRAM clock pin
must lie between 2.6 and 3.2 ns at the slow corner, with at most 0.6 ns of
skew, measured by the project's arrival script. ``hclk`` enters at the south
edge and has its own small tree from the tree builder.

The tree is built by script from the floorplan and runs only in the belts
and channels, so that no tree wire goes round a macro. The middle and south
rows share two vertical gaps (at x 600 and 1,207 um on the frozen outline),
and these are the spines. No gap crosses all three rows, because the north
row's only gap lies between the middle row's two gaps, so the north channel
is fed up that gap (x 820 um) and past the east end of the north row (x
1,624 um). A station stands where each spine meets the south channel and the
two belts, where each north feed meets the north channel, and at the centre
of each of the three lakes east of the rows, which hold the transforms'
short delay lines. No clock cell stands in the east strip.

The tree has five levels below the port, listed here from the top. Three
trunk buffers at the port drive parallel wires along the belt, one to the
x 600 spine and two up the x 1,207 spine to the root, halfway up the middle
row, so that no trunk wire carries more than five relays. Relays at the x 600
spine drive that spine's stations, and relays at the root drive the others,
one wire to each station. Corridor buffers at a station drive the heads that
reach the station straight up or down and then along its corridor. A head
drives up to three leaves within 80 um, and a leaf up to 28 clock pins within
120 um.

The clock gates move down the tree to the heads. The clock stage makes one
branch for each gate of section 2.5 and one free branch for the registers
without a gate. A branch is named from its gate's place in the hierarchy
without the ``u_`` prefixes (``u_det.u_gate_survivor`` gives
``det_gate_survivor``, ``u_blockf.queue[2].u_gate`` gives
``blockf_queue_2``). The stage stops when a gate is not fed from the free
clock, because a gate fed from another would lose the outer enable when the
tree takes its input. Every head of a gated branch is a clone of its gate
(``sdlclkp_4``), sharing its enable and test enable, so a gate takes the
place of a buffer level instead of adding one to every path. Heads of the
free registers are 8x clock buffers, about 0.1 ns faster than the gate, and
their leaves are padded. Because every clone of a gate latches the same
enable on the same edge, a delay line's SRAM clock pins stop and restart on
the same edge as its address and read-data registers, and the weight SRAM's
write port is clocked whenever the estimator writes. The clock-gating checks
of sign-off hold at every clone. Each gate's clone count is its branch's head
count (table below), and each enable net is buffered by design repair. A gate
drives only leaf inputs, whose limit is 0.75 ns of slew at ss. The 150 ps
limit at tt applies at the register clock pins, which the leaves drive, and a
gate would reach it at about 47 fF.

The stage budget below gives each level at the slow corner on global routes,
read on the tree of run 54. The load and slew columns are the worst over all
cells of the level, and the delay column is the level's delay on the path to
the latest leaf. The wire from the port to the north-east corner is 3.3 mm,
its Manhattan distance. At about 0.2 pF/mm of met3 and met4 and 1.05 ns/pF
for a 16x buffer at ss, that wire alone costs about 0.7 ns, and each level
adds about 0.23 ns of its own (0.45 ns for the gate) and the effect of its
input slew.

.. list-table::
   :header-rows: 1
   :widths: 11 20 23 10 12 12 12

   * - Level
     - Cell
     - Drives
     - Cells
     - Load (pF)
     - Slew (ns)
     - Delay (ns)
   * - Port
     - (input)
     - three trunk buffers
     - 
     - 0.049
     - 0.226
     - 0.175
   * - Trunk
     - ``buf_16``
     - up to five relays, up to 1,482 um
     - 3
     - 0.377
     - 0.577
     - 0.567
   * - Relay
     - ``buf_16``
     - a station's corridor buffers, up to 1,381 um
     - 11
     - 0.294
     - 0.455
     - 0.641
   * - Corridor
     - ``buf_16``
     - up to 16 heads within 450 um, up to 1,150 um
     - 43
     - 0.274
     - 0.421
     - 0.517
   * - Head
     - ``sdlclkp_4`` clone or ``clkbuf_8``
     - up to 3 leaves within 80 um
     - 484
     - 0.052
     - 0.263
     - 0.662
   * - Leaf
     - ``clkbuf_16``, smaller by balance
     - up to 28 clock pins within 120 um
     - 977
     - 0.122
     - 0.201
     - 0.391

The latest leaf reaches its pins at 2.96 ns on global routes, and routing
adds about 0.1 ns (run 52), which leaves about 0.15 ns of the 3.2 ns in hand.
The arrival script takes the mean of the early and late arrival, 5% derates
included. The nearest leaves reach their pins at about 2.1 ns, under the
2.6 ns floor, so the tree is balanced in three steps. A corridor buffer
whose latest leaf is early by more than the smallest delay cell (0.35 ns) gets
a delay cell ahead of it, sized to the shortfall. Each leaf is then aimed at
the latest arrival less 0.25 ns, and never earlier than 2.85 ns: an early leaf
first gets a smaller clock buffer within its slew limit, then a delay cell
ahead of it. A leaf still more than 0.1 ns under 2.85 ns gets a second delay
cell. No step may take a leaf past the latest arrival before balance. A leaf
that drives an SRAM clock pin keeps at least the 8x clock buffer.

Release 2.0 splits the free branch by enable. A head becomes a gate clone
only where all its leaves share one enable, so the tree gains heads, and each
gate head is about 0.1 ns slower than the 8x buffer head it replaces. The
stage budget carries that delay on every gated branch, and a head becomes a
gate only where its leaves have that much padding to give up, which the
balancing step takes back. The tree is judged on global routes before
detailed routing, and its latest leaf must lie at least 0.1 ns inside the
3.2 ns cap there.

On run 66, the first layout of release 2.0, the stage cloned 51 gates. Its
tree has 717 heads (540 gate clones and 177 8x buffers), 1,186 leaves and 54
corridor buffers, against 977 leaves and 43 corridor buffers in run 54. The free branch fell from 2,769 clock pins, 304 leaves and 207 heads
in release 1.2 to 1,080 clock pins, 248 leaves and 177 heads. On global
routes at ss the leaves reached their pins at 2.109 to 3.026 ns before
padding. Aimed at 2.850 ns, 504 leaves were resized and 993 given a delay
cell, which brought them to 2.732 to 3.026 ns, against 2.739 to 2.951 ns in
the clock stage of release 1.2. The latest leaves are the detector's survivor
and step leaves, fed from the north channel's first corridor buffer (3.026 ns,
0.17 ns inside the cap), followed by leaves of the forward and inverse
transforms in the north lake. The routed arrival of release 2.0 comes from the
arrival script on every level of its release run.

The release build of run 68 placed the same gates with 648 heads, 1,081
leaves and 66 corridor buffers. Its leaves reached their pins at 2.129 to
3.101 ns before padding and 2.734 to 3.101 ns after it (366 resized, 751
given a delay cell). The latest are the leaves of the estimator's fifth
tap-store group, fed from the north channel's first corridor buffer, at
0.099 ns inside the cap, so the budget's margin of 0.1 ns on global routes
was missed by 1 ps on that layout. The routed arrival at ss stays within
the window (section 2.2 and the run's record).

The table gives each branch of run 66 with its clock pins, leaves and heads
(gate clones, or 8x buffers on the free branch).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Branch
     - Clock pins
     - Leaves
     - Heads
   * - ``blockf_buffer0_gate_data``
     - 24
     - 2
     - 1
   * - ``blockf_buffer0_gate_read``
     - 1
     - 1
     - 1
   * - ``blockf_buffer0_gate_stage_read``
     - 9
     - 3
     - 2
   * - ``blockf_buffer0_gate_stage_write``
     - 41
     - 9
     - 7
   * - ``blockf_buffer0_gate_write``
     - 1
     - 1
     - 1
   * - ``blockf_buffer1_gate_data``
     - 24
     - 2
     - 1
   * - ``blockf_buffer1_gate_read``
     - 1
     - 1
     - 1
   * - ``blockf_buffer1_gate_stage_read``
     - 9
     - 4
     - 3
   * - ``blockf_buffer1_gate_stage_write``
     - 41
     - 13
     - 10
   * - ``blockf_buffer1_gate_write``
     - 1
     - 1
     - 1
   * - ``blockf_gate_read_desc``
     - 38
     - 4
     - 2
   * - ``blockf_queue_0``
     - 43
     - 4
     - 4
   * - ``blockf_queue_1``
     - 43
     - 4
     - 4
   * - ``blockf_queue_2``
     - 43
     - 4
     - 4
   * - ``blockf_queue_3``
     - 43
     - 4
     - 4
   * - ``det_gate_best``
     - 16
     - 4
     - 3
   * - ``det_gate_compare``
     - 30
     - 2
     - 1
   * - ``det_gate_metric``
     - 56
     - 2
     - 2
   * - ``det_gate_normal``
     - 56
     - 3
     - 3
   * - ``det_gate_predict``
     - 320
     - 21
     - 16
   * - ``det_gate_square``
     - 104
     - 11
     - 8
   * - ``det_gate_step``
     - 49
     - 7
     - 4
   * - ``det_gate_subtract``
     - 192
     - 8
     - 4
   * - ``det_gate_survivor``
     - 208
     - 20
     - 10
   * - ``det_gate_taps``
     - 20
     - 5
     - 3
   * - ``est``
     - 2,409
     - 172
     - 91
   * - ``est_gate_finish``
     - 64
     - 5
     - 4
   * - ``est_gate_solve``
     - 81
     - 4
     - 3
   * - ``est_gate_start``
     - 32
     - 2
     - 1
   * - ``est_gate_sums``
     - 129
     - 10
     - 7
   * - ``est_gate_transform``
     - 1,675
     - 76
     - 41
   * - ``est_gate_write``
     - 41
     - 6
     - 3
   * - ``est_store_group_0_gate_store``
     - 128
     - 9
     - 6
   * - ``est_store_group_1_gate_store``
     - 128
     - 9
     - 6
   * - ``est_store_group_2_gate_store``
     - 128
     - 9
     - 5
   * - ``est_store_group_3_gate_store``
     - 128
     - 8
     - 7
   * - ``est_store_group_4_gate_store``
     - 128
     - 13
     - 8
   * - ``est_store_group_5_gate_store``
     - 128
     - 13
     - 10
   * - ``est_store_group_6_gate_store``
     - 128
     - 11
     - 9
   * - ``est_store_group_7_gate_store``
     - 128
     - 12
     - 10
   * - ``fft``
     - 3,443
     - 178
     - 84
   * - ``fifo_gate_cur``
     - 27
     - 1
     - 1
   * - ``fifo_gate_entry0``
     - 19
     - 1
     - 1
   * - ``fifo_gate_entry1``
     - 19
     - 1
     - 1
   * - ``fifo_store_gate_data``
     - 24
     - 1
     - 1
   * - ``fifo_store_gate_read``
     - 1
     - 1
     - 1
   * - ``fifo_store_gate_stage_read``
     - 8
     - 4
     - 4
   * - ``fifo_store_gate_stage_write``
     - 40
     - 6
     - 4
   * - ``fifo_store_gate_write``
     - 1
     - 1
     - 1
   * - ``ifft``
     - 3,443
     - 189
     - 98
   * - ``wapply``
     - 550
     - 56
     - 33
   * - free registers
     - 1,080
     - 248
     - 177
   * - Total
     - 15,523
     - 1,186
     - 717

Three earlier structures missed the window or its margin. A single tap at the
lower belt with the four gates at the tap and sector wires to every region
(runs 11 to 35) reached 3.11 to 3.61 ns, because its gates added about 0.5 ns
to every path and its sector wires to the north channel ran round the
north-row SRAMs. Stations on one spine with relays along each corridor (run
40) put one more level on the far corridors and reached 3.51 ns before
balance. Gated leaves, each a gate clone driving up to ten pins within 50 um
(run 41), needed 2,133 clones and 36 relays on the trunk, which reached
3.45 ns.

7.2 Power grid
--------------

The grid has met1 rails, met4 straps over the standard-cell areas and met5
straps at the chip grid's pitch over the whole block, macros included. The
SRAMs' met4 rings join the met5 straps through a macro grid. The static IR
drop must stay within 2% of each rail with 4 mW in every SRAM.

7.3 Scan
--------

Scan uses eight chains. Chains 0 to 6 hold the ``clk`` flip-flops, balanced
within one flip-flop of each other, and chain 7 holds the ``hclk`` flip-flops,
so no chain crosses a clock domain and no lockup latch is needed. Flip-flops
are replaced by scan flip-flops after the floorplan and stitched by location
after global placement. No chain ends on a synchronizer's first stage.
While ``scan_en`` is 1 the SRAM wrappers hold both chip selects of every
macro inactive (section 5.1), so no shift cycle reads or writes an SRAM.

7.4 Power at the workload
-------------------------

Sign-off computes the power at tt on the testbench's workload
(``power_mw``) from the routed netlist, its parasitics and the simulated
activity, and adds a fixed 4 mW to every SRAM. Release 1.2 draws 130.5 mW
(run 65). Release 2.0 must draw at most 117 mW at every level, about 10%
less, with the function, ports, registers and timing targets unchanged. The
testbench and its cases are locked, so the activity on which the power is
measured does not change.

Run 65's power splits by class as below (Power of Run 65, section 1).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Power (mW)
     - Share (%)
   * - SRAM, fixed 4 mW each
     - 32.00
     - 24.5
   * - SRAM, Liberty
     - 19.94
     - 15.3
   * - Clock network
     - 23.53
     - 18.0
   * - Register clock pins
     - 26.81
     - 20.5
   * - Register data
     - 6.96
     - 5.3
   * - Combinational logic
     - 21.17
     - 16.2
   * - Other
     - 0.05
     - 0.0
   * - Total
     - 130.47
     - 100.0

The clock network and the register clock pins take 50.3 mW, most of what a
design change can move. The fixed SRAM term is outside the design's reach.
Nearly all of the SRAMs' Liberty power is drawn on their clock pins, on every
edge whether the port is selected or not, and 11.6 mW of it on the six
free pins of the block former's buffers and the FIFO's store, whose ports are
selected 16% to 36% of the time.

Release 2.0 gates the clock by four means. The breakdown estimated each
from run 65's figures, as below (Power of Run 65, section 4).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Means
     - Saving, low (mW)
     - Saving, high (mW)
   * - Port gates on the six free SRAM clock pins
     - 7.69
     - 8.70
   * - Detector step gates
     - 3.91
     - 4.35
   * - Estimator transform and tap store gates
     - 1.69
     - 2.72
   * - Gates for groups of registers with one load enable
     - 1.72
     - 2.96
   * - Total
     - 15.01
     - 18.72
   * - Needed
     - 13.47
     - 13.47

The low figures reach the target with 1.5 mW to spare. The estimate of the
last means counted 22 groups (543 registers), among them the status hold
word of ``u_ahb``, the FIFO's word entries and the weight multiplier's
descriptor queue, which release 2.0 leaves on their load enables. It gates
instead the wrappers' address and data registers and the estimator's write,
result, count, sum and solution groups, which the estimate did not count.
The estimate also leaves out the enables' own logic, the rebuilt clock tree
and any change of data activity. The power of release 2.0 is therefore taken
from sign-off at every level of its release run.

In release 2.0 (run 68) every level that was built lies within the target.

The table below gives sign-off's power at tt on the workload by class for each level, release 1.2 (run 65) against release 2.0 (run 68), in mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Base 1.2 / 2.0
     - Narrowed 1.2 / 2.0
     - ECO revision 1 1.2 / 2.0
   * - Total
     - 130.47 / 106.93
     - 130.63 / 107.07
     - 130.67 / 107.11
   * - SRAMs (32 mW fixed)
     - 51.94 / 43.21
     - 51.94 / 43.21
     - 51.94 / 43.21
   * - Clock network
     - 23.53 / 19.92
     - 23.52 / 19.91
     - 23.53 / 19.93
   * - Registers
     - 33.77 / 25.84
     - 33.80 / 25.87
     - 33.81 / 25.88
   * - Logic
     - 21.23 / 17.95
     - 21.37 / 18.07
     - 21.39 / 18.09


8. Narrowed Revision
====================

After the base revision signs off, the east neighbour takes the east strip.
``fde_narrow`` is made by a scripted change of the routed base layout. The
east edge and the east pins move west by the strip width and keep their y
coordinates, order and spacing. The SRAMs, the clock entry and the west and
south pins do not move. Cells inside the strip are moved west and legalized,
the touched nets are rerouted, and at most 25% of the standard cells are moved
or added. The netlist stays equivalent to the frozen RTL. At the present outline
and cell area the utilization over the reduced free area is 0.82 / (2,095 x
1,730 um - 1.807 mm2), about 45%, and every other target holds.

The outline of the revision, the script that makes it and its limits are
given in Narrowed Revision, a specification of its own beside this document.

9. Revisions
============

The block has four revisions, listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 18 30 32

   * - Revision
     - Level
     - Made from
     - Difference
   * - Base, release 1.0
     - ``fde``
     - the frozen RTL, by the whole flow
     - reference for the others
   * - Narrowed, release 1.0
     - ``fde_narrow``
     - the base's routed database, by script (section 8)
     - east strip given up, same netlist
   * - ECO revision 1
     - ``fde_narrow_eco1``
     - the narrowed revision's routed database, by a scripted functional ECO
     - CTRL bit 3 (BIT_INVERT) added
   * - ECO revision 2
     - ``fde_narrow_eco2``
     - ECO revision 1's routed database, by a metal-only ECO (section 11)
     - STATUS.CTRL_PENDING corrected after a core reset

ECO revision 1 adds CTRL bit 3, BIT_INVERT. A detected bit is inverted when
the core's copy of BIT_INVERT is 1 as the bit enters the bit pipeline, four
``clk`` edges before its ``bit_valid`` cycle, and ``bit_valid``, ``bit_sop``
and the bit timing are unchanged. The bit reaches the core in the CTRL word
with the other three, so that word grows from 3 to 4 bits. The interface
specification gives the switch point and the bit's behaviour through each
reset (FDE Interface Specification, sections 4 and 5.2). A write of 1 to bit
3 has no effect in release 1.0 but inverts ``bit_data`` in the ECO revision,
which is why software must write the reserved bits of CTRL as 0 (FDE
Interface Specification, section 3.2).

Up to release 1.2 the RTL in ``rtl/`` stayed at release 1.0. Release 2.0
adds the clock gates of section 2.5 to it and builds all four levels again
from it, and release 1.2 stays buildable from its commit (f9e9cab). The RTL,
model and testbench changes of the ECO are kept as patches in ``eco/``, which
are applied to a copy of the tree, from release 2.0 on top of the 2.0 RTL. The ECO
revision is signed off as its own level against the same targets, and its
netlist must be equivalent to the RTL with the patch applied.

9.1 ECO cells
-------------

The ECO takes the full fan-in cone of every changed register from the
netlist synthesized from the patched RTL, so that the changed layout is
equivalent to that netlist. The changed registers and their cones are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 34 36 10 20

   * - Register
     - Cone
     - Clock
     - Gates
   * - ``u_ahb.u_regs.ctrl_q[3]``, CTRL bit 3 (new)
     - write decode and load mux
     - ``hclk``
     - 5
   * - ``u_ahb.u_ctrl.held_q[3]``, bit 3 of the held word (new)
     - load enable
     - ``hclk``
     - 3
   * - ``u_ahb.u_ctrl.copy_q[3]``, the core's copy (new)
     - take detector and load mux
     - ``clk``
     - 5
   * - ``u_bit_pipe.stage_q[0][1]``, first data stage of the bit pipeline
     - the XOR of the detector's bit and the core's copy
     - ``clk``
     - 1
   * - ``u_ahb.u_slave.hrdata_q[3]``, read data bit 3
     - the whole read-data cone, which now reads CTRL bit 3
     - ``hclk``
     - 50

The change therefore adds three flip-flops and 64 gates, together with tap
buffers where a cone input comes from a distant start net and repeaters on
long new wires. The 14 gates that the replaced cones leave without loads are
removed. The read-data cone lies on the AHB input paths and must meet their
8.4 ns (section 3). CTRL bit 3 and its bit of the held word join scan chain
7. The core's copy joins one of chains 0 to 6, which stay within one
flip-flop of each other (section 7.3).

9.2 Placement and timing
------------------------

Each new register is placed beside the start register of the same clock,
reset and scan enable, and each cone gate beside the register that it feeds.
The core's copy therefore stands beside the other CTRL copy registers by the
AHB port on the south edge (x about 774 um, y 82 um), and the XOR beside the
bit pipeline's first data stage (x about 452 um, y 650 um). Repeaters are not
placed beside their loads. A new wire longer than 300 um gets
``sky130_fd_sc_hd__buf_4`` repeaters on its channel path, at most 300 um
apart. The wire from the copy to the XOR runs about 890 um of channel path and
carries two.

The path from the copy to the first data stage is an ordinary single-cycle
``clk`` path, timed by sign-off with no exception, and the switch point of
the interface specification relies on it. At ss it has one period of
12.82 ns, less 0.38 ns of uncertainty, up to 0.6 ns of skew and about 0.7 ns
of clock-to-Q and setup. After the 5% late derate that leaves about 10.5 ns
for the wire, its repeaters and the XOR.

The held word's bit 3 reaches the copy on a path from ``hclk`` to ``clk``.
The constraints bound every path between the two clocks, in each direction,
to 10 ns of wire and logic without clock latency, and check no hold on them.
The held-word paths have no other exception, and these apply to the new bit
as to the other three. The earliest take comes four ``clk`` periods
(51 ns) after the send edge, so the bound leaves the held word more than
40 ns to settle.

10. Spare Cells
===============

From release 1.2 the base carries spare cell groups, so that a later fix of
the logic can reach the masks as a change of metal and via layers alone. The
spare cells serve no function until such a fix uses them. They are placed by
the base's place stage, so the base, the narrowed revision and ECO revision 1
are built again with them and signed off again in release 1.2, with their
RTL unchanged. ECO revision 2 starts from that rebuilt ECO revision 1, not
from the layout of release 1.1. A group holds the cells below, about the
smallest set from which a register, a few gates of random logic and a
repeater for a long wire can be built.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 34

   * - Role
     - Cell
     - Count
     - Connection in the base
   * - NAND, NOR
     - ``nand2_1``, ``nor2_1``
     - 1 each
     - inputs on the group's tie, output open
   * - Inverter
     - ``inv_2``
     - 2
     - input on the tie, output open
   * - Multiplexer, XOR
     - ``mux2_1``, ``xor2_1``
     - 1 each
     - inputs on the tie, output open
   * - AND-OR, OR-AND
     - ``a21o_1``, ``o21a_1``
     - 1 each
     - inputs on the tie, output open
   * - Buffer
     - ``buf_8``
     - 1
     - input on the tie, output open
   * - Antenna diode
     - ``diode_2``
     - 1
     - on the tie
   * - Flip-flop
     - ``sdfrtp_1``
     - 2
     - clock, reset and scan as any register, D on the tie
   * - Tie
     - ``conb_1``
     - 1
     - low output ties the group

The groups stand on a grid of 150 um squares over the core. A square whose
placed logic covers at least 5,000 um2 (22% of the square) gets one group
at the centroid of that logic, so groups follow the belts, lakes and channels
and none stands over a macro. No group lies in the east strip or within 20 um
of it. The fabric's flip-flops are too few to fill a square of their own, so
the group nearest their centroid is moved there and clocked by ``hclk``. Every
other group is clocked by ``clk``. In release 2.1's base (run 70) this gives
89 groups of 13 cells, 1,157 cells or 1.5% of the 76,982 synthesized cells.
93.3% of the flip-flops lie within 100 um of a group. The farthest lies
281 um from one, in a region where no square holds enough logic for a group.
The AHB slave's farthest flip-flop lies 118 um from a group.

The groups are placed by script after the first global placement and ahead
of the scan stitch. Gate inputs are tied through the group's own tie cell and
the gates' outputs are left open. The gates and the tie net are marked
dont_touch, so that repair neither removes nor resizes them. The flip-flops
are not, because a held flip-flop would stop the tree builder. Each is
clocked from the root net of its domain, which the clock stage splits into
leaves like any other, reset from the net of the nearest flip-flop of its
domain's reset, and stitched into a chain of its domain by location, so the
chains stay within one flip-flop of each other. Only D is tied, so a fix that
uses a spare flip-flop changes only its D and Q wires.

A stage that removes gates without loads starts only from the nets that its
own edit took pins off. Spare cells have no loads by design, so such a sweep
never reaches them.

11. ECO Revision 2
==================

ECO revision 2, ``fde_narrow_eco2``, corrects STATUS.CTRL_PENDING after a
core reset. It is made from ECO revision 1 and keeps its function otherwise,
BIT_INVERT included.

11.1 Function
-------------

When the core leaves reset and CTRL has been written since the fabric's
reset, the fabric repeats the last CTRL transfer (FDE Interface
Specification, section 4.2). The earlier revisions mark the repeat in
``ctrl_dirty_q``, which is loaded at H4, the first edge at which the fabric
sees the core up, and shows the repeat from H5. A STATUS read whose address
phase is at H4 therefore finds CORE_RESET and CTRL_PENDING both 0 while the
core still runs on 0x7 (Design Review, finding E12).

ECO revision 2 adds the unregistered rise to CTRL_PENDING. The rise is gated
by ``ctrl_written_q``, because the fabric's flag of the core also rises after
a reset of the fabric alone, and without the gate a read at E3 would show a
pending transfer that is never sent. The resulting edges are given for each
revision in the interface specification (FDE Interface Specification,
section 5.1). The change to each part of the design is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Change, applied after ECO revision 1's patches
   * - RTL
     - In ``fde_regs`` STATUS bit 6 becomes ``ctrl_dirty_q | ctrl_sent_q |
       (core_rise & ctrl_written_q)``, where ``core_rise`` is ``core_up &
       ~core_up_q`` as before. No register is added. The term reaches
       ``u_ahb.u_slave.hrdata_q[6]`` through the read multiplexer.
   * - Reference model
     - None. The model has no register file and does not report STATUS.
   * - Unit test
     - The CTRL crossing's unit test also runs on the RTL of both patches
       (``make ahb-ctrl-reset-eco2``). It checks every STATUS read after C2
       and a read at each of E1 to E24 after a reset of the fabric alone, and
       a copy without the gate must fail it.

The unit test's results on each revision's RTL are given below. A run holds
25,200 trials, each a reset of the fabric alone followed by a core reset,
swept over the ``rst_n`` width, the phase of C2 against ``hclk``, the number
of CTRL transfers before the core reset and the edges of up to two writes
after C2. A read fails when it finds CORE_RESET and CTRL_PENDING both 0
while the core's copy differs from CTRL, or when it shows CTRL_PENDING with
nothing written since the fabric's reset.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 16 17

   * - RTL
     - Trials
     - Passed
     - Failed
     - Reads at H4 with both bits 0
     - Reads with CTRL_PENDING and nothing written
   * - Base and narrowed
     - 25,200
     - 18,000
     - 7,200
     - 7,200
     - 0
   * - ECO revision 1
     - 25,200
     - 18,000
     - 7,200
     - 7,200
     - 0
   * - ECO revision 2
     - 25,200
     - 25,200
     - 0
     - 0
     - 0
   * - ECO revision 2 without the gate
     - 25,200
     - 0
     - 25,200
     - 0
     - 28,800

The failures of the base and ECO revision 1 stay in ``make ahb-ctrl-reset``
as a listed miss, since their RTL does not change. Without the gate, every
trial fails in its read at E3 after the reset of the fabric alone, and 3,600
reads at H4 fail in trials with no CTRL write before them.

ECO revision 1's top-level testbench runs pass on the RTL of ECO revision 2
without change (sign-off's bench check, 16 of 16 items).

11.2 Layout change
------------------

ECO revision 2's layout is a metal-only change on the spare cells of ECO
revision 1's layout. The base layers (every cell, its master and its place,
fill included) are those of ECO revision 1, and only mcon, met1, via, met2,
via2 and met3 may change, so met4, met5 and the vias to them stay as they
are.

The logic change is a netlist patch written from the RTL difference, not a
cone taken from synthesis, which would need 70 to 90 two-input cells against
the few spare gates near the AHB slave. The stage finds the nets of the
registers ``core_up_q``, ``ctrl_written_q``, ``ctrl_dirty_q`` and
``ctrl_sent_q``, of the fabric's flag of the core (the net on ``core_up_q``'s
D pin, which the synchronizer's last flop drives, so that every input of the
new term is a settled ``hclk`` register), and the input of the read data
register ``hrdata_q[6]`` by their names. It builds the new term from a
NAND of the flag and ``ctrl_written_q`` and a NOR of that with ``core_up_q``,
and joins it to the existing CTRL_PENDING logic with the AND-OR gate, whose
OR input takes the net by which ``ctrl_sent_q`` entered the read path. The
pin where that net entered (the input of the gate at which ``ctrl_sent_q``
and ``ctrl_dirty_q`` meet) moves onto the new CTRL_PENDING. The gates are
the NAND, NOR, AND-OR and 8x buffer of the one group with all four free that
lies nearest the pins they join. That group lies by the AHB slave's
registers, and the read multiplexer's entry pin can be a few hundred um away,
so the group's buffer drives that wire: the AND-OR gate alone broke the slew
limit there. The spare flip-flops are not used. If the patch needs more
spare gates than lie within about 100 um of the registers, it is written
again before any cell is added.

No cell is added, removed, moved or resized. A spare gate's input leaves the
group's tie net by the removal of that pin's own branch of the tie wire, so
every pin that stays tied keeps its connection, and the tie net's pin count
falls by exactly the freed pins. Where the router finds no way into a freed
pin past the tie wire that remains, the tie net is routed again inside its
group on met1 and met2. A pin that moves to the new gate's output
leaves its old net in the same way, its wire back to the nearest branch point
of that net being removed on met1 to met3. A gate of the old logic that loses
its loads stays in place with its inputs on their old nets. The
changed nets are routed on met1 to met3 as branches of their existing wiring,
and no other wire is removed. An antenna on a new wire is met by the group's
diode or by keeping the wire short, since no diode can be added.

12. Verification
================

The reference model in ``model/`` is bit exact with the RTL unit by unit. It
generates the test vectors in ``tests/cases/``, each file naming its
generator, and reports the bit error rate with and without equalization. The
self-checking testbench is written from this specification and the interface
specification, and its runs are listed in the verification plan (FDE
Verification Plan). The testbench and its cases are locked for release 2.0.
The clock gates are checked by assertions in the RTL, which the testbench's
simulator evaluates in every run. The 2.0 RTL is proved register by register
against release 1.0's synthesized RTL, with the six gated macro clock pins
and a listed set of registers left out (FDE Verification Plan, section 8),
among them those of section 5.5. The pins are left out because the wrappers
assert that no chip select is active on an edge that its gate closed.
