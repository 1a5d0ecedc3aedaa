.. ---------------------------------------------------------------------------
.. 15-scan-chip-selects.rst   SRAM chip selects held in scan shift
.. ---------------------------------------------------------------------------

==========================================
15 SRAM Chip Selects Held in Shift
==========================================

In shift every SRAM clock runs while the wrappers' enable registers, being
scan flip-flops, carry pattern data. With random fill a 256x32 macro sees a
read and a write of one address about once in 1,024 shift cycles, and every
cycle with the write select low writes an arbitrary word (Design Review,
finding 2-C5). Both SRAM wrappers now drive ``csb0`` and ``csb1`` as the
inverted enable register ORed with ``scan_en``, which reaches the eight
wrappers through the unit ports. Every other macro input still comes
straight from its register. Run 38 is this change at commit c698ab1 on four threads, against the RTL
of 83555f3.

Equivalence
===========

``make equiv-rtl`` synthesizes the RTL of 83555f3 and proves that netlist
against the new RTL as reference, with ``test_mode`` and ``scan_en`` held at
0. ``make equiv-rtl-bad`` repeats the proof with ``scan_en`` at 1, where it
must fail. The table gives both outcomes.

.. list-table::
   :header-rows: 1

   * - Target
     - ``scan_en``
     - Verdict
     - Time
   * - ``equiv-rtl``
     - 0
     - equivalent (exit 0), registers free, eight SRAM boxes compared at
       their pins
     - 261 s, after 28 s of synthesis
   * - ``equiv-rtl-bad``
     - 1
     - not equivalent (exit 1), first difference at
       ``u_blockf.u_buffer0.u_macro.csb0``
     - 63 s

Scan Shift
==========

The shift test now also records ``csb0`` and ``csb1`` of every macro before
each rising clock edge of the shift, and fails when any is low or unknown.
On run 35's routed netlist (the RTL before the change, with its place
stage's chains) the eight chains pass and all 16 chip selects fail. On the
placed netlist of the new RTL all pass, and ``make scan`` passes with its
broken-chain and chain-end cases failing as they must.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Chip selects
     - Low cycles of 2,446
     - First low cycle
   * - run 35, routed (before)
     - 8 pass
     - 0 pass, 16 fail
     - 146 to 1,177 per select
     - 113 (``u_ifft.u_stage8`` write select)
   * - run 38, placed (after)
     - 8 pass
     - 16 pass
     - 0
     - none

At placement the setup WNS moved from -0.471 ns (run 35) to -0.485 ns and
the TNS from -36.3 ns to -77.8 ns. The layout flow times no setup path from
``scan_en``, and the cause of the larger TNS was not traced. The four-state
RTL simulation (``make xprop``) passes, and fails with the fabric reset
left unknown, as it must.

Testbench
=========

All twelve runs of ``tb/run_bench.sh`` pass on the new RTL with the
figures unchanged (``bit_rate_mbps`` 19.501, ``weights_ready_cycles`` 590),
and the sign-off command with ``--only lock,design,bench`` passed
``design`` (14 of 14) and ``bench`` (16 of 16, 113 s). Its ``lock`` check
failed on one file alone, the limits file, which differs from the locked
copy. The block former's, weight multiplier's and FIFO's unit tests (21)
and the FFT unit test pass.

The same build carries the weight-write probe of the verification plan
(Design Review, finding 2-C4). It found every weight word in the macro.

.. code-block:: text

   workload  PASS  695 while the multiplier works, 329 in a pause, 0 after a drain, 256 before its first block, 0 missing
   drain     PASS  563 while the multiplier works, 854 in a pause, 119 after a drain, 256 before its first block, 0 missing

With the gate's write terms removed in a copy of the weight multiplier every
run failed, with 589 words missing in the workload run and 1,230 in the
drain run, and the bit checks failed too. With only the term of the
wrapper's second cycle (``w_wr_q``) removed, the last word of each page was
lost (2 to 11 words a run). Every run failed in the probe but passed its
bit checks, so the testbench that sign-off runs, which has no probe, misses
this fault.

.. code-block:: text

   BENCH FAIL 14018.7 ns weights: word 0ff written four cycles ago holds 00000000, 08b3ed6a written
   run workload: no errors
   BENCH PASS

Not Run
=======

The routed netlist of the new RTL was not made, so ``make scan-final`` and
the whole sign-off were not run on it. The routed layout, its timing in
shift and the hold repair on the new ``scan_en`` loads stay to be seen.
