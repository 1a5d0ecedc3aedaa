.. ---------------------------------------------------------------------------
.. 11-clock-balance.rst   Clock tree depth and leaf balancing
.. ---------------------------------------------------------------------------

=========================
11 Clock Balance
=========================

Runs 12 and 14 to 18 rebuilt the ``clk`` tree of record 06 on the frozen
RTL, each through routing, and read the arrival at every register and SRAM
clock pin with the project's clock arrival script on the routed DEF,
extracted with the kit's slow rules. Run 11's tree read 2.43 to 3.73 ns at
ss with 1.30 ns of skew, against 2.6 to 3.2 ns and 0.6 ns in the
specification.

The clock path of the latest register in run 11 showed three faults of the
flow besides the tree's depth:

.. code-block:: text

     0.091    0.091 ^ clk (in)
     0.193    0.284 ^ clk_trunk_046142/X (sky130_fd_sc_hd__buf_16)
     0.522    0.806 ^ wire64444/X (sky130_fd_sc_hd__clkbuf_16)
     0.442    1.248 ^ clk_trunk_146143/X (sky130_fd_sc_hd__buf_16)
     0.457    1.705 ^ clk_free_start46144/X (sky130_fd_sc_hd__clkbuf_4)
     0.347    2.053 ^ clk_free_root_3/X (sky130_fd_sc_hd__buf_16)
     0.635    2.688 ^ clk_free_sector_29/X (sky130_fd_sc_hd__clkbuf_8)
     0.734    3.422 ^ clk_free_region_33/X (sky130_fd_sc_hd__clkbuf_8)
     0.345    3.766 ^ clk_free_leaf_181/X (sky130_fd_sc_hd__buf_16)

* The route stage's repair had put a wire buffer (``wire64444``) on the
  trunk, since the trunk's nets were not held. Every tree net is now held
  from repair.
* The buffer at the tap cost 0.44 ns for a fanout of five behind the slow
  edge of the long trunk wire. The trunk's last buffer now drives the tap
  cells itself, which brought the gates' clock input from 1.19 to 0.91 ns.
* The balance had given far sectors and regions 8x buffers from the placed
  wire estimate, which the routed layout found late: the slow edge of an 8x
  buffer on 0.3 pF slows the next level as much as its own delay.

Runs 14 and 15 also tried wires of twice the width and spacing on the trunk
and sector nets, and hung the farthest sectors on the gates directly. The
gates with six more loads lost 0.4 ns, and the wide wires, leaving the tap
in about a hundred nets, pushed data nets out of the channel round the tap:
a two-pin net of 220 um there had 8.7 ns of delay, and setup at ss fell to
-5.7 and -10.7 ns by the router's timing. Both were taken out again.

The tree as committed keeps every buffer above the leaves at 16x, reads the
arrivals on global routes with estimates calibrated to the kit's extraction
rules, and balances the leaves alone. An early leaf is first given a smaller
buffer within its slew limit at tt, then a delay cell (``clkbuf_2``,
``clkdlybuf4s18_2``, ``clkdlybuf4s25_2``, ``clkdlybuf4s25_1``,
``clkdlybuf4s50_2``) ahead of it, until it comes within 0.05 ns of an
arrival 0.25 ns before the latest leaf.

The table gives the extracted arrival at ss for every register and SRAM
clock pin (15,345 pins).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Min (ns)
     - Max (ns)
     - Skew (ns)
     - Route setup at ss (ns)
   * - 11
     - record 06
     - 2.429
     - 3.732
     - 1.303
     - -0.834
   * - 12
     - trunk fix, balance on global routes
     - 2.639
     - 3.712
     - 1.073
     - -1.142
   * - 14
     - wide wires, sectors on the gates
     - not read
     -
     -
     - -5.724
   * - 15
     - as 14, calibrated estimates
     - not read
     -
     -
     - -10.711
   * - 16
     - leaves only, within 0.45 ns
     - 2.882
     - 3.663
     - 0.781
     - -3.746
   * - 17
     - leaves only, within 0.35 ns
     - 2.997
     - 3.677
     - 0.680
     - -2.580
   * - 18
     - leaves only, within 0.25 ns
     - 3.150
     - 3.680
     - 0.530
     - -2.159

Run 18 (commit of this record) meets the skew limit at every corner: 0.530
ns at ss and 0.246 ns at ff, with 605 leaves behind a delay cell and 632
given a smaller buffer. The west and east port registers lie within 0.088 and
0.029 ns of each other at ss.

The latest registers are the estimator's input registers along the north
edge, about 2.3 mm from the tap, and the forward transform's registers in
the north-east. Their path, with every buffer at 16x, takes 0.91 ns to the
gates' input, 0.55 ns in the gate, and four levels of 0.35 to 0.8 ns. The
upper limit of 3.2 ns is missed by 0.48 ns, and the arrival check stays open
with the figures of run 18.
