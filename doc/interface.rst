.. ---------------------------------------------------------------------------
.. interface.rst   FDE ports, registers, resets and crossings
.. ---------------------------------------------------------------------------

================================
FDE Interface Specification
================================

1. Design
=========

The FDE block has two clock domains. The core domain runs on ``clk`` (78 MHz)
and holds the whole data path from the sample inputs on the west edge to the
bit outputs on the east edge. The fabric domain runs on ``hclk`` (50 MHz) and
holds the AHB-Lite slave, the register file and the interrupt output on the
south edge. The two clocks are asynchronous.

Control reaches the core as one CTRL word through a request and acknowledge
handshake. Status returns to the fabric as snapshots through the same kind of
handshake, taken again as soon as the previous one has been acknowledged.
Interrupt events cross as toggles through two-flop synchronizers. Each domain
also keeps a synchronized flag of the other domain's reset, so that either
domain can be reset alone.

The block has four revisions with the same ports and register map, listed in
the table below. Where this specification says "the ECO revisions", it means
ECO revisions 1 and 2, which both carry CTRL bit 3 (BIT_INVERT). Everything
not marked for a revision applies to all four.

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 44

   * - Revision
     - Level
     - First release
     - Difference from the one above
   * - Base
     - ``fde``
     - 1.0
     -
   * - Narrowed
     - ``fde_narrow``
     - 1.0
     - east strip given up, same function
   * - ECO revision 1
     - ``fde_narrow_eco1``
     - 1.1
     - CTRL bit 3 (BIT_INVERT), which inverts ``bit_data`` (section 5.2)
   * - ECO revision 2
     - ``fde_narrow_eco2``
     - 1.2
     - STATUS.CTRL_PENDING shows the repeat of CTRL after a core reset one
       edge earlier (section 5.1)

Release 2.0 adds clock gates inside the block to lower its power (FDE
Frequency-Domain Equalizer and Detector, section 2.5) and builds all four
revisions again. It changes no port, no register and no timing at the ports
or registers, and the ports show the same function in every revision. The
locked testbench passes bit-exact on the 2.0 RTL. The only new signal is a
``scan_en`` input of the detector inside the block, driven from the block's
``scan_en`` port.

2. Ports
========

2.1 Port list
-------------

The block has the following ports. The edge is the side of the block where the
pin is placed, and the clock is the one that launches or captures the port.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 6 7 60

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     -
     - Core clock, 12.82 ns, entering on the west edge at the lower belt's height (y about 596 um).
   * - ``smp_valid``
     - in
     - 1
     - west
     - ``clk``
     - A sample is present in this cycle. At most one sample every two
       cycles.
   * - ``smp_sop``
     - in
     - 1
     - west
     - ``clk``
     - With ``smp_valid``, the first sample of a packet's preamble. Ignored
       without ``smp_valid``.
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - west
     - ``clk``
     - Sample, two's complement, valid with ``smp_valid``.
   * - ``bit_valid``
     - out
     - 1
     - east
     - ``clk``
     - One hard bit in this cycle. High for one cycle at a time, at most once
       every four cycles.
   * - ``bit_data``
     - out
     - 1
     - east
     - ``clk``
     - The hard bit, valid with ``bit_valid``. In the ECO revisions it is
       inverted when the core's BIT_INVERT was 1 just after the ``clk`` edge
       four edges before the one that starts the ``bit_valid`` cycle
       (section 5.2).
   * - ``bit_sop``
     - out
     - 1
     - east
     - ``clk``
     - With ``bit_valid``, the first bit of a packet's preamble.
   * - ``hclk``
     - in
     - 1
     - south
     -
     - Fabric clock, 20 ns, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     - south
     - ``hclk``
     - Fabric reset, active low. Asserted asynchronously and released
       synchronously to ``hclk`` by the fabric.
   * - ``hsel``
     - in
     - 1
     - south
     - ``hclk``
     - Slave select.
   * - ``hwrite``
     - in
     - 1
     - south
     - ``hclk``
     - Write (1) or read (0), address phase.
   * - ``hready``
     - in
     - 1
     - south
     - ``hclk``
     - The previous transfer on the bus completes in this cycle.
   * - ``haddr``
     - in
     - 12
     - south
     - ``hclk``
     - Byte address in the block's 4 KB window.
   * - ``htrans``
     - in
     - 2
     - south
     - ``hclk``
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ).
   * - ``hsize``
     - in
     - 3
     - south
     - ``hclk``
     - Transfer size. Only 2 (32 bits) is legal.
   * - ``hwdata``
     - in
     - 32
     - south
     - ``hclk``
     - Write data, data phase.
   * - ``hrdata``
     - out
     - 32
     - south
     - ``hclk``
     - Read data, valid in the last cycle of a read's data phase.
   * - ``hreadyout``
     - out
     - 1
     - south
     - ``hclk``
     - The slave's data phase completes in this cycle.
   * - ``hresp``
     - out
     - 1
     - south
     - ``hclk``
     - ERROR (1) or OKAY (0).
   * - ``irq``
     - out
     - 1
     - south
     - ``hclk``
     - Interrupt, active high level.
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - Core reset, active low. Asserted and released asynchronously. A
       two-flop synchronizer on ``clk`` releases the core.
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - Test mode. Held low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     -
     - Scan chains 0 to 6 on ``clk`` and chain 7 on ``hclk``.

2.2 Port timing
---------------

Each synchronous port has the budget below outside the block, counted from the
clock's rising edge at the pin. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output drives 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp_*``
     - ``clk``
     - input delay 5.8 ns
   * - ``bit_*``
     - ``clk``
     - output delay 5.1 ns
   * - ``hsel``, ``hwrite``, ``hready``, ``haddr``, ``htrans``, ``hsize``,
       ``hwdata``, ``hresetn``
     - ``hclk``
     - input delay 11 ns
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - output delay 10 ns
   * - every port in scan shift (both clocks at 50 ns)
     - both
     - 40% of the period on each side

The west inputs are captured at the pins by a register with no logic in front
of it, and the east outputs leave from a register with no logic behind it.
The AHB inputs feed the slave's address-phase decode ahead of its registers.
``hrdata``, ``hreadyout``, ``hresp`` and ``irq`` each come straight from a
register, and no path runs from an input to an output.

The sample inputs accept at most one valid sample every two cycles, and the
block is designed to sustain exactly that rate. A sample sequence with two
valid samples in consecutive cycles is outside the specification.

A faster input for long enough overruns the sample buffer, and the output
FIFO behind it. A sample that would overwrite a sample still needed, a block
that finds the block queue full and a word that finds the FIFO full are
dropped, and every loss raises ``evt_overflow``, which sets
IRQ_STATUS.OVERFLOW. ``bit_valid`` keeps its spacing. The bits of the packet
in progress when the overrun starts, and of any packet that overlaps it, are
undefined in value and in number. A block that finds the queue full leaves
its buffer slots to the next block, so no write reaches a sample of a block
still waiting for its read. A packet whose bits have all left before the
overrun starts is not affected. A packet that starts after the input has been
idle for at least 3,000 cycles is processed as if no overrun had happened,
except that its blocks before its switch block use the page left in use,
which can hold an estimate made from the overrun's samples.
``bit_valid`` is high for single cycles separated by at least three low cycles,
so the sustained rate is one bit every four cycles (19.5 Mbit/s). ``bit_data``
and ``bit_sop`` are meaningful only in a cycle with ``bit_valid``.

3. AHB-Lite Port and Registers
==============================

3.1 Transfers
-------------

The slave follows AMBA AHB-Lite. An address phase is sampled at a rising
``hclk`` edge at which ``hsel`` and ``hready`` are both 1. Its data phase
occupies the following cycle, or more when the slave inserts a wait state.
Only single 32-bit transfers to word-aligned addresses are served, and bursts
are served as a sequence of such transfers. ``hburst``, ``hprot`` and
``hmastlock`` are not connected.

The response to an address phase is decided from the address-phase signals
alone, as the table shows. The first matching row applies.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Address phase
     - Response
   * - ``htrans`` IDLE or BUSY
     - OKAY with no wait state, no effect
   * - ``hsize`` other than 2
     - ERROR
   * - ``haddr[1:0]`` not 0, or ``haddr`` at or above 0x02C
     - ERROR
   * - core-domain register while the core is unavailable (section 4.4)
     - ERROR
   * - read, in the data phase of a write answered OKAY
     - OKAY after one wait state
   * - any other read
     - OKAY with no wait state
   * - any write
     - OKAY with no wait state

The cycles of each response are given below. Cycle 1 is the cycle after the
address phase was sampled.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Response
     - Cycle 1
     - Cycle 2
     - Effect
   * - OKAY
     - ``hreadyout`` 1, ``hresp`` 0, ``hrdata`` valid for a read
     -
     - a write takes effect at the edge that ends cycle 1
   * - OKAY after one wait state
     - ``hreadyout`` 0, ``hresp`` 0
     - ``hreadyout`` 1, ``hresp`` 0, ``hrdata`` valid
     - the read returns the value after the preceding write
   * - ERROR
     - ``hreadyout`` 0, ``hresp`` 1
     - ``hreadyout`` 1, ``hresp`` 1
     - none

The read data of a zero-wait read is taken from the registers at the edge that
samples the address phase. A write takes effect one edge later, so a read in
the data phase of a write would see the register before the write. The slave
therefore adds one wait state to every read whose address phase falls in the
data phase of a write answered OKAY and takes the read data at the end of
that wait state. A write answered ERROR has no effect, so the read after it
is served with no wait state. Every read returns the current contents of the
register.

``hrdata`` holds the last read data outside a read's data phase and after an
ERROR. A write to a read-only register, or to the reserved bits of a writable
one, is ignored and completes with OKAY. Reserved bits read 0.

3.2 Register map
----------------

The registers below occupy the first 44 bytes of the window. The domain column
says where the register's contents come from. Fabric registers are served at
all times. Core registers are copies of the core's status and answer ERROR
while the core is unavailable (section 4.4).

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 13 9 45

   * - Offset
     - Name
     - Access
     - Reset value
     - Domain
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0007
     - fabric
     - Enables and BIT_INVERT, delivered to the core (section 5.1)
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0020
     - fabric
     - Page state, estimator and crossing state
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0x0000_0000
     - fabric
     - Interrupt events, write 1 to clear
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - fabric
     - Interrupt enables
   * - 0x010
     - PKT_COUNT
     - RO
     - 0x0000_0000
     - core
     - Packets started, ``st_pkt_count[15:0]`` in [15:0]
   * - 0x014
     - EST_ABORTS
     - RO
     - 0x0000_0000
     - core
     - Estimates abandoned, ``st_abort_count[15:0]`` in [15:0]
   * - 0x018
     - NOISE_VAR
     - RO
     - 0x0000_0000
     - core
     - Noise variance of the latest estimate, ``st_noise_var[15:0]`` in
       [15:0], scaled as the estimator specifies
   * - 0x01C
     - TAP0
     - RO
     - 0x0000_0000
     - core
     - Predictor tap 0 of the page that STATUS.IN_USE names, I in [31:16]
       and Q in [15:0], Q2.14. After a core reset that is page 0, whose taps
       show from its first ``est_done``, before any page is in use.
   * - 0x020
     - TAP1
     - RO
     - 0x0000_0000
     - core
     - Predictor tap 1, as TAP0. Reads 0 when ``NP_TAPS`` is 1.
   * - 0x024
     - READY_CYCLES
     - RO
     - 0x0000_0000
     - core
     - ``st_ready_cycles[11:0]`` in [11:0], cycles of ``clk`` from the last
       preamble sample to the weights being ready, for the latest completed
       estimate. At one sample every two cycles it is at most 1,228, within
       the limit of 1,400 (Estimator, section 4). At a lower input rate a
       wait for a free page lasts until the previous packet's switch block,
       which fills at the input rate, so it can exceed 1,400 while the
       weights are still ready before the packet's own switch block.
   * - 0x028
     - ID
     - RO
     - 0x4644_450\ *n*
     - fabric
     - 0x464445 ("FDE") in [31:8], 0 in [7:4], ``NP_TAPS`` (*n*) in [3:0]

The bits of CTRL are as follows. Each bit reaches the core as one word with
the others (section 5.1). Bits 0 to 2 reset to 1 and BIT_INVERT to 0, which
gives the reset value 0x0000_0007 in every revision. Software must write 0 to
every reserved bit in every revision, because a later revision can give a
reserved bit a function, as the ECO revisions do with bit 3.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Function
   * - 0
     - ENABLE
     - 1: samples are taken. 0: the core ignores ``smp_valid``.
   * - 1
     - EQ_ENABLE
     - 1: the weights of the page in use are applied. 0: unit weight.
   * - 2
     - NP_ENABLE
     - 1: the detector uses the predictor taps. 0: zero taps.
   * - 3
     - BIT_INVERT
     - ECO revisions only. 1: ``bit_data`` carries the inverse of each
       detected bit (section 5.2). 0: the bit as detected. In the base and
       narrowed revisions bit 3 is reserved, so it reads 0 and a write to it
       has no effect.

The bits of STATUS are as follows. Bits 0 to 4 come from the status snapshot
(section 5.3) and read 0 while the core is unavailable.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Function
   * - 1:0
     - PAGE_VALID
     - Weight page 1 and page 0 hold valid weights (``st_page_valid``).
   * - 2
     - IN_USE
     - Index of the page in use (``st_in_use``).
   * - 3
     - IN_USE_VALID
     - A page is in use (``st_in_use_valid``).
   * - 4
     - EST_BUSY
     - The estimator is collecting a preamble or computing (``st_busy``).
       It falls one ``clk`` edge before the completed page's PAGE_VALID bit
       is set, so one snapshot can show neither.
   * - 5
     - CORE_RESET
     - The core registers are unavailable: the core is in reset, or no
       status snapshot has arrived since the fabric's own reset
       (section 4.4).
   * - 6
     - CTRL_PENDING
     - A CTRL value waits to be sent to the core, or has been sent and not
       yet acknowledged. A core reset abandons the acknowledge, and the
       value is then sent again after the core's release (section 4.2).
       In ECO revision 2 the repeat reads as pending from H4 after C2, the
       first address phase at which CORE_RESET can read 0, so no read finds
       both bits 0 before the core has the written value. With nothing
       written since the fabric's reset, the bit reads 0 through either
       reset. Known deviation of the base, the narrowed revision and ECO
       revision 1: the repeat reads as pending only from H5, so a read at
       H4 can find CORE_RESET and CTRL_PENDING both 0 while the core still
       runs on 0x7. Section 5.1 gives the edges.

The bits of IRQ_STATUS and IRQ_ENABLE are as follows. A core event sets its
IRQ_STATUS bit, and writing 1 clears it. The enable bit of the same position
lets the status bit drive ``irq``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 20 58

   * - Bit
     - Name
     - Core event
     - Set when
   * - 0
     - DONE
     - ``evt_done``
     - the weights and taps of a packet are ready (page valid)
   * - 1
     - ABORT
     - ``evt_abort``
     - a start of packet abandoned an estimate
   * - 2
     - SOP
     - ``evt_sop``
     - a start of packet was received
   * - 3
     - OVERFLOW
     - ``evt_overflow``
     - the sample buffer or the output FIFO overran
   * - 4
     - SWITCH
     - ``evt_switch``
     - the page in use switched to another page

``irq`` is a register loaded at every ``hclk`` edge with the OR of IRQ_STATUS
AND IRQ_ENABLE, so it follows a change of either register one edge later.
After a write that clears the last enabled pending bit, ``irq`` falls at the
second edge after the write's address phase.

4. Resets
=========

4.1 Both domains
----------------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. At power-up
both are asserted. Each reset must stay asserted for at least four ``hclk``
cycles (80 ns) for the behaviour in this section.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. In the text below, C1 is the first rising ``clk`` edge at which
``rst_n`` is sampled high and C2 the next one. The core leaves reset at C2.
Because ``rst_n`` is asynchronous to ``clk``, C1 can fall one edge later when
``rst_n`` rises within the capture window of the first synchronizer flop.

``hresetn`` is released synchronously by the fabric. E1 is the first rising
``hclk`` edge at which ``hresetn`` is high.

4.2 Reset of the core alone
---------------------------

A core reset clears the data path, the estimator and both weight pages' valid
flags. The fabric registers keep their contents, and CTRL keeps the value last
written. The core's copy of the CTRL word returns to its default 0x7 until the
fabric repeats the transfer.

The fabric sees the reset through its flag and does the following:

* It raises no interrupt for any toggle that the reset causes, and events
  that the core raised within about 160 ns before the reset can be lost.
* It clears its copies of the core registers to 0, which are the core's own
  values after reset, and answers ERROR to transfers to them while the core is
  unavailable (section 4.4). STATUS stays readable and shows CORE_RESET.
* When the core leaves reset, it repeats the last CTRL transfer if CTRL was
  written since the fabric's own reset. The core therefore runs on the
  default 0x7 for a short time after C2 (section 4.5) and then on the written
  value.

In the ECO revisions a core reset also returns the core's BIT_INVERT to 0, and
the repeated transfer restores the written value within the time given in
section 4.5. No bit leaves in that time. ``bit_valid`` falls with the reset,
and the first bit after C2 comes at least 1,145 cycles (14.7 us) later,
because the first sample is taken at C3 and the block former holds every
block for that long after its last new sample before reading it (FDE
Frequency-Domain Equalizer and Detector, section 4.5). The first bit after a
core reset therefore carries the BIT_INVERT that CTRL holds at C2, unless
CTRL is written again or the fabric is reset before the core takes the
repeated transfer (section 4.3). In the second case nothing is delivered, and
the core keeps BIT_INVERT at 0.

4.3 Reset of the fabric alone
-----------------------------

A fabric reset returns the register file to its reset values and drops any AHB
transfer in flight. While ``hresetn`` is low, ``hreadyout`` is 1, ``hresp`` is
0, ``hrdata`` is 0 and ``irq`` is 0, and no transfer is accepted.

The core keeps running on the CTRL word it last received, so CTRL can read
0x7 while the core uses another value. In the ECO revisions ``bit_data`` thus
stays inverted through a fabric reset while CTRL reads 0x0000_0007. Writing
CTRL brings the two together again. A CTRL transfer that is in flight when
``hresetn`` falls is either delivered whole or not at all, and the core never
takes a word that was not written, so its BIT_INVERT is always a written value
or the reset value 0. Core events raised while ``hresetn`` is low are not
recorded, and events raised in the first 100 ns after E1 can be lost.

4.4 Core-domain ERROR window
----------------------------

Transfers to the core registers (PKT_COUNT, EST_ABORTS, NOISE_VAR, TAP0, TAP1
and READY_CYCLES) complete with ERROR while the core is unavailable. The
fabric decides this in the address phase from its flag of the core's reset,
which passes through a catch flop and two ``hclk`` flops. STATUS.CORE_RESET
shows the same condition. The window is defined below in rising ``hclk``
edges. H1 is the first rising ``hclk`` edge after the reference event. The
reference event and the H edges are taken at the registers' clock pins, as in
section 5.1, because the core clock reaches its registers 2.6 to 3.2 ns after
its port and ``hclk`` about 1 ns after its own.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Boundary
     - Reference event
     - Last address phase served as before
     - First address phase served as after
   * - start
     - ``rst_n`` falls
     - H2 (OKAY)
     - H3 (ERROR)
   * - end
     - C2, the core leaves reset
     - H3 (ERROR)
     - H4 (OKAY)

When the reference event falls within the capture window of the first flop
that samples it (about the flop's setup or recovery time before H1), both
edges of that row move one edge later. Counted from ``rst_n``'s rising edge
instead of C2, the first OKAY address phase lies between H5 and H8, because
C2 follows ``rst_n`` by two or three ``clk`` periods.

After a reset of the fabric alone, the core registers are unavailable until the
first status snapshot has arrived. Their first OKAY address phase lies between
E7 and E16, depending on where the core's handshake stood when ``hresetn``
fell and on the phase of the clocks. Software can poll STATUS.CORE_RESET.
The fabric registers are served from E1.

A transfer whose address phase lies before the window and whose data phase
overlaps its start completes normally with the copy's contents at its address
phase.

4.5 First cycles after each reset
---------------------------------

The first cycles after each reset are given below. The latencies are derived
in section 5 and measured by the unit test, except those of the two CTRL
writes, which are derived from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Behaviour
   * - ``hresetn`` released
     - The address phase at E1 is accepted. Fabric registers are at their
       reset values, STATUS reads 0x0000_0020 and core registers answer ERROR
       until the first snapshot (section 4.4). CTRL_PENDING reads 0 until
       CTRL is written (section 5.1).
   * - CTRL write at E1
     - CTRL reads the new value from E2, the write's W. The fabric sends no
       CTRL word at E1 to E5 while its side of the crossing settles
       (section 5), so if the core is out of reset this word is sent at E6
       instead of W+1. If the core is still in reset, as at power-up, the
       word waits for the core's release as in section 4.2. It is sent at H4
       after C2 or later and reaches the core within the 300 ns given below
       for CTRL after ``rst_n``. The counts of sections 5.1 and 5.2 run from
       the edge at which it is sent.
   * - ``rst_n`` released
     - The core's registers leave reset at C2. The sample register at the
       pins is reset with them, so the first sample taken is the one sampled
       at C3, and the block never accepts a sample sampled before it.
       ``bit_valid`` stays low until the first bit.
   * - CTRL after ``rst_n``
     - The core runs on 0x7 from C2. When CTRL was written since the fabric's
       reset, the written value reaches the core within 300 ns of C2 (24
       ``clk`` cycles). Until its acknowledge has returned, every STATUS read
       shows CORE_RESET or CTRL_PENDING in ECO revision 2, and every read
       but the one at H4 in the other revisions (section 5.1).
   * - CTRL write at H1 after C2
     - H1 is the first rising ``hclk`` edge after C2. CTRL reads the new value
       from H2, and no CTRL word is sent before H4, so the write meets the
       repeated transfer (section 6).
   * - ``rst_n`` asserted
     - The core's registers are reset at once. The valid flags of the output
       pipeline are reset too, so ``bit_valid`` falls with the reset and no
       further bit leaves.

5. Crossings
============

Every signal that passes between the domains goes through ``fde_sync2`` (two
flops) or is held stable while a synchronized request is seen. The crossings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Crossing
     - Direction
     - Scheme
     - Width
   * - CTRL word
     - fabric to core
     - held word, toggle request, toggle acknowledge
     - 3 bits (4 in the ECO revisions)
   * - status snapshot
     - core to fabric
     - held word, toggle request, toggle acknowledge
     - 97 bits (129 with ``NP_TAPS`` = 2)
   * - interrupt events
     - core to fabric
     - one toggle per event
     - 5 bits
   * - core reset flag
     - core to fabric
     - catch flop cleared by ``rst_n``, two flops
     - 1 bit
   * - fabric reset flag
     - fabric to core
     - catch flop cleared by ``hresetn``, two flops
     - 1 bit

A request, acknowledge or event toggle passes through the two synchronizer
flops and then two further flops before its detector. A reset flag reaches its
logic after the catch flop and two flops, so it always arrives before any
toggle that the same reset changed. While the flag of the other domain is set,
or during the domain's own reset and the five cycles after it, every detector
copies its input and raises nothing, and no held word is sent. An acknowledge
is the receiver's copy of the request, so a reset of either side can delay a
handshake but never stop it. In test mode each catch flop is cleared by its
own domain's reset.

5.1 CTRL word
-------------

A write to CTRL updates the fabric's readback copy at once and marks the value
for delivery. When no transfer is outstanding, the fabric loads the readback
copy into the held word and toggles the request. The core copies the held
word into its CTRL copy when it sees the toggle, and returns the toggle as the
acknowledge. The receiving copy resets to 0x7, with BIT_INVERT at 0.

The held word is cleared by neither reset. It loads only when the sending
side is not busy, has a value to send and is not settling after a reset. The
busy flag is a register that resets to busy, and the other two terms fall
with the sending side's reset, so a reset can close the load but never open
it, whatever the skew of the reset tree. The held word therefore never
changes while the receiving side may copy it. The status snapshot's held word
(section 5.3) is loaded the same way under ``rst_n``. ``hresetn`` resets the
request, the busy flag and the fabric's synchronizer and delay flops of the
acknowledge. ``rst_n`` resets
the core's synchronizer and delay flops of the request, the acknowledge and
the receiving copy. After a core reset the core's request flops therefore
refill from the request. The detector is quiet for the five edges after C2
(section 5), so a request left from before the reset passes into the
acknowledge at C7 without a take.

The fabric counts a transfer as outstanding while the request differs from
the acknowledge as its synchronizer and two further flops deliver it. This
comparison is not gated by the core's reset flag, so it follows every change
of the acknowledge. When a core reset returns the acknowledge to 0 while the
request is 1, the transfer stays outstanding until the acknowledge, back at
1 from C7, has reached the fabric, and the repeated transfer of section 4.2
is sent only then.

A value is sent at an ``hclk`` edge S. For a value written at the edge W (the
end of the write's data phase) while no transfer is outstanding, S is W+1.
The core takes the value at the ``clk`` edge called K below. Counted at the
registers' clock pins, K is the fifth rising ``clk`` edge after S, or the
sixth when the toggle reaches the first synchronizer flop after, or within
the capture window of, the first ``clk`` edge after S. Counted at the clock
ports, with S at the ``hclk`` port, K is the fourth to sixth edge after S,
because the core clock reaches its registers up to 3.2 ns after its port.
STATUS.CTRL_PENDING is set from W and clears when the acknowledge has
returned to the fabric. The latest times are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Latest after S
     - Latest after W, sent at W+1
   * - The core takes the value (K)
     - 80 ns
     - 100 ns
   * - The acknowledge has returned and CTRL_PENDING has cleared
     - 220 ns
     - 240 ns

A value that waits for an outstanding transfer is sent at the edge at which
that transfer's acknowledge has returned, so within 220 ns of that transfer's
own S. A value that waits for the end of a reset is sent as section 4.5
gives. In both cases the counts and times above run from the edge at which
the value is sent.

The repeat of section 4.2 is marked pending at the edge at which the fabric
first sees the core up. Counted from C2 as in section 4.4, this is H4, the
first address phase at which CORE_RESET can read 0. ECO revision 2 shows the
repeat in STATUS from that address phase. The other revisions mark it in a
register loaded at H4 and show it from H5. After a reset of the fabric alone
the fabric's flag of the core rises again while the core runs, and the
address phase at E3 is the first that sees it up. The repeat needs a CTRL
write since the fabric's reset, so no revision marks one then.

The table below gives CTRL_PENDING in a STATUS read by the edge of its
address phase. A read in the data phase of a write takes its data one edge
later (section 3.1). In the capture window of section 4.4 every H edge of the
table moves one edge later.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Reset and CTRL
     - Address phase
     - ECO revision 2
     - Base, narrowed, ECO revision 1
   * - Core reset, CTRL written since the fabric's reset
     - H1 to H3
     - 1 if a written value waits to be sent, otherwise 0. A transfer in
       flight when ``rst_n`` fell is abandoned and does not read as pending
       (section 3.2). CORE_RESET reads 1.
     - as ECO revision 2
   * - Core reset, CTRL written since the fabric's reset
     - H4
     - 1
     - 1 if a written value waits to be sent, otherwise 0 with CORE_RESET 0
       (the known deviation of section 3.2)
   * - Core reset, CTRL written since the fabric's reset
     - H5 until the acknowledge of the last value sent has returned
     - 1
     - 1
   * - Core reset, nothing written since the fabric's reset
     - every
     - 0 up to the W of the next CTRL write
     - as ECO revision 2
   * - Fabric reset alone, nothing written since
     - E1 and later
     - 0 up to the W of the next CTRL write
     - as ECO revision 2

5.2 BIT_INVERT at the bit outputs
---------------------------------

In the ECO revisions the first register of the bit pipeline to the east pins
takes the detector's bit XOR the core's BIT_INVERT. The pipeline has four
stages, so a bit that the detector registers at the ``clk`` edge D is at the
pins with ``bit_valid`` in the cycle after edge D+4, and the east neighbour
samples it at D+5. The bit is inverted when the core's BIT_INVERT is 1 just
after edge D.

A bit that the detector registers at K or later carries the new BIT_INVERT,
and an earlier bit the old one. At the pins the switch point is therefore
edge K+4. A bit whose ``bit_valid`` cycle starts at K+4 or later carries the
new setting, and a bit whose cycle starts earlier carries the old one.
Counted at the registers' clock pins, K+4 is the ninth rising ``clk`` edge
after S, or the tenth in the capture window of section 5.1. Counted at the
clock ports it is the eighth to tenth.

For a value sent at W+1, the switch point at the ports lies between 119 ns
and 152 ns after W. The earliest is the 20 ns from W to S, less the 3.2 ns
of core clock arrival, plus eight ``clk`` periods. The latest is the 100 ns
of section 5.1 plus four ``clk`` periods. Every bit whose ``bit_valid`` cycle
starts less than 119 ns after W carries the old setting, and every bit whose
cycle starts 152 ns or more after W carries the new one. Bits are at least
four cycles (51 ns) apart, so at most one bit per write starts between the
two, and a testbench must accept either setting for that bit alone.

When the value waits for an outstanding transfer, its switch point lies at
most 132 ns after its own S (152 ns less the 20 ns from W to W+1). Because
that S is at most 220 ns after the outstanding transfer's S (section 5.1),
every bit whose ``bit_valid`` cycle starts 372 ns or more after the W of the
outstanding write carries the new setting, when that write was itself sent
at its W+1.

The switch point relies on the path from the core's BIT_INVERT to the first
stage, which is timed as an ordinary single-cycle ``clk`` path with no
exception. Its budget is derived in the block specification (FDE
Frequency-Domain Equalizer and Detector, section 9).

No bit is inverted in part. Each bit is one cycle wide at every stage of the
pipeline, and its inversion is taken from one register at one edge.
``bit_valid``, ``bit_sop`` and the bit timing do not depend on BIT_INVERT.
Outside ``bit_valid`` cycles ``bit_data`` is not specified (section 2.2). In
the ECO revisions it can differ there from the 1.0 revisions, so a testbench
compares it only in ``bit_valid`` cycles.

5.3 Status snapshots
--------------------

The core loads its status inputs into a held word at one ``clk`` edge and
toggles a request. The fabric copies the whole word into its copies of
STATUS bits 0 to 4, PKT_COUNT, EST_ABORTS, NOISE_VAR, TAP0, TAP1 and
READY_CYCLES at one ``hclk`` edge, and the acknowledge lets the core take the
next snapshot. A snapshot reaches the registers 80 ns to 120 ns after it is
taken, and a new one is taken every 11 to 16 ``clk`` cycles, so the data read
is at most 350 ns old. All fields of one snapshot were taken at the same
``clk`` edge. An event can therefore reach IRQ_STATUS before the snapshot
that shows its figures: software that reads READY_CYCLES, NOISE_VAR or the
taps on the weights-ready interrupt waits 400 ns first.

5.4 Events
----------

Each event input sets a pending bit in the core. Every fourth ``clk`` cycle the
pending bits are moved into their toggles, so a toggle never changes twice
within 51 ns and each change is seen by the fabric. Events of one kind that
arrive within the same four cycles are merged. The fabric sets the IRQ_STATUS
bit at most 160 ns after the event, and ``irq`` follows one ``hclk`` edge
later.

6. Requests That Meet
=====================

The table gives the outcome of every pair of requests that can meet on one
register or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Core event and a write of 1 to the same IRQ_STATUS bit, taking effect
       at the same edge
     - The event wins and the bit stays set.
   * - Core event and a write of 1 to another IRQ_STATUS bit
     - Both take effect.
   * - Several core events of one kind within four ``clk`` cycles
     - The bit is set once.
   * - Core event and a write to IRQ_ENABLE at the same edge
     - Both take effect, and ``irq`` reflects both one edge later.
   * - CTRL write while a CTRL transfer is outstanding
     - The readback copy takes the new value at once. The outstanding transfer
       completes with the held word, then the newest value is sent as a
       second transfer. Values written between the two are never delivered.
   * - CTRL write at the edge at which the fabric sends the held word
     - The held word takes the previous value, and the new value follows in
       a second transfer.
   * - CTRL write while the core is in reset
     - The readback copy takes the value, and the transfer is sent after the
       core leaves reset (section 4.2).
   * - CTRL write after the core leaves reset, before the repeated transfer
       is sent
     - The repeated transfer carries the newest value. Depending on the
       state of the handshake, the core receives it in one transfer or in two
       transfers of the same word. The core goes from 0x7 to the newest value
       and does not receive the value written before the reset again.
   * - Core reset during a CTRL transfer
     - The core returns to 0x7 and receives the last written value after it
       leaves reset.
   * - Fabric reset during a CTRL transfer
     - The core keeps its previous word or takes the word in flight whole.
       The readback copy returns to 0x7.
   * - Read of a core register while a snapshot is captured
     - The read returns either the previous or the new snapshot's field,
       never a mix. Two reads can return fields of different snapshots.
   * - Read in the data phase of a write answered OKAY, to any register
     - One wait state, and the read returns the value after the write.
   * - Read of STATUS in the data phase of a CTRL write
     - One wait state, and CTRL_PENDING reads 1.
   * - Snapshot capture while the core's reset flag rises
     - The clear wins and the copies read 0.
   * - Transfer to a core register whose address phase precedes the ERROR
       window
     - It completes with OKAY and the copy's contents at its address phase.
   * - AHB transfer while ``hresetn`` is low
     - Not accepted, and no effect.
   * - Core event while either domain is in reset
     - Not recorded (sections 4.2 and 4.3).
