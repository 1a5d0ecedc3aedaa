<!-- ---------------------------------------------------------------------------
     README.md   FDE block: what it is, status and how to build
     --------------------------------------------------------------------------- -->

# FDE: frequency-domain equalizer and SOQPSK-TG detector

FDE is the frequency-domain equalizer and noise-predictive detector of a
SOQPSK-TG ground-station telemetry receiver, built as one flat block in
sky130 (`sky130_fd_sc_hd` and `sky130_sram_macros`) for a 78 MHz core clock.
Samples arrive at two per bit as 12-bit I and Q. A block former keeps 1,024 of
them in two 512x32 SRAMs and reads 256-sample blocks that overlap by 64. A
256-point FFT, a per-bin MMSE weight, an inverse FFT and a FIFO of the 192
valid samples of each block feed a reduced four-state trellis detector with
per-survivor noise prediction, which sends one bit every four cycles
(19.5 Mbit/s) to the east. An estimator measures the channel and the noise on
each packet's preamble and writes the weights and predictor taps. Control and
status are on an AHB-Lite port on a 50 MHz fabric clock. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
and the notes for chip integration of the four revisions are in
`doc/integration.rst`.

<img src="doc/img/fde_routed.png" alt="Routed layout of the base, run 70" width="560">

## Status

Every figure below comes from run 70 (`runs/24-release-2-1.rst`), the
release run of **release 2.1**, commit 6536f98. A fresh clone at that
commit, whose `build/` linked to the folder of run 69 (the development
build of the same RTL, flow and configuration), took every stage as built,
since no input of any stage had changed, ran the project's own checks
(`xprop`, `check`, `scan-final`, `narrow-check`, `eco1-scan`, `eco2-scan`,
`eco2-masks`, the arrival script on every level) and `signoff run
signoff/LEVEL.toml --record` on each of the four levels, two at a time,
then `--release` on each. The base, the narrowed revision and ECO
revisions 1 and 2 each ended in **SIGNOFF PASS** (29, 30, 30 and 30 checks
passed). `--release` then passed on every level (30, 31, 31 and 31 checks). The
sign-off command therefore passes release 2.1 at every level. Of the
project's own checks, `make narrow-check` (the narrowed utilization) and
`make equiv-rtl` stay open, with the size and the clock stage's margin
(below). The commits after 6536f98 add documents, figures, hand-off
tables and the estimator's ready-time test (`make ready-time`), and mend
the spare table's generator, which counted an upsized spare flip-flop as
used; no RTL, constraint or layout script changed.

Release 2.1 mends the weight-page protocol, STATUS at a core reset, the
held crossing words under reset and the SRAM port-gate checks, at the same
ports, registers, SRAMs, outline and targets:

* Every completed weight page is switched to or freed. The switch position
  is the first position after the preamble's last sample, real or pad, so a
  preamble with no sample behind it still switches; a block dropped in an
  overrun passes its switch on; and a switch block frees a waiting page
  whose own switch block has passed. Before, such a page stayed valid and
  every later estimate waited until `rst_n`.
* Pages and switch blocks carry a 4-bit preamble number, which only a
  completed preamble advances, so an abandoned estimate's switch block no
  longer matches a page after sixteen starts of packet, and a switch never
  reloads the page in use.
* STATUS reads 0x20 from H3 after `rst_n` falls (0x29 before).
* The held crossing words load through a busy register that resets to
  busy, so no reset skew can load a word while the other side copies it.
* Each SRAM port gate has a tick check against its enable (32 enable
  mutants fail it; the select assertion that it replaces reduced to 1).

The specification states the switch rule once (FDE Frequency-Domain
Equalizer and Detector, section 4.5). Two new testbench runs and three
unit tests, all in CI, fail on release 2.0's RTL and pass on 2.1's (FDE
Verification Plan, sections 2 and 7). ECO revision 2's metal-only stage,
which could not reach its entry pin on release 2.0's layout, wires four
spare cells on this one, and ECO revision 1 adds 129 cells against its goal
of 150 (158 on 2.0's layout), so both ECO revisions are signed off again.

**Release 2.0** (b362462, run 68, `runs/23-release-2-0.rst`) and **release
1.2** (f9e9cab, run 65) stay buildable with `git checkout` and `make
signoff THREADS=8` on an empty `build/`. ECO revision 2's stage and patches
run unchanged on 2.1.

The hand-off views of the four revisions of release 2.1 were written from
run 70's routed layouts by `make handoff`, and `make handoff-check` read
every one of them back (`make handoff-check-bad` failed on its three
damaged copies, as it must). The integration notes (`doc/integration.rst`)
and their generated tables describe release 2.1 from those views, and the
chip takes ECO revision 2, `fde_narrow_eco2`. The west and south pins are
not where release 1.2's views put them, so a top floorplanned on 1.2 must
take the new pin table.

Open items (`signoff/pending`, each with its figure and cause): the size
(76,982 synthesized cells against about 38,000, whose cause is in
`runs/01-first-synthesis.rst`); the narrowed revision's utilization (43.5%
of the reduced free area against about 48%, so `make narrow-check` fails
its 45% to 51% window; the strip takes a twentieth of the free area at the
real size); the clock stage's margin on global routes (the latest leaf at
3.112 ns at ss against the budget's 3.1 ns, while the routed arrival is
2.717 to 3.116 ns); and `make equiv-rtl`, the proof against release 1.0's
RTL, which ends with no answer on 2.1's RTL because the crossing words'
busy registers have no partner there (it stands for release 2.0's RTL).


## Targets and results

The table gives each target of the specification with run 70's figure for
the four revisions of release 2.1, and release 2.0's base (run 68) for
comparison. Timing is sign-off's, on the routed layout extracted at each
corner; setup is the worst of the setup, recovery and output setup items,
hold the worst of hold, removal and output hold. Clock arrival is the
project's arrival script, which reads every register and SRAM clock pin.
Power is sign-off's, at tt on the testbench's workload.

| Target | Specification | Base, run 70 | Narrowed, run 70 | ECO revision 1, run 70 | ECO revision 2, run 70 | Release 2.0 base, run 68 |
|---|---|---|---|---|---|---|
| Power at tt on the workload | <= 117 mW | met: 107.40 mW | met: 107.55 mW | met: 107.58 mW | met: 107.58 mW | 106.93 mW |
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns | met: setup +0.709 ns at ss, +3.885 at tt, +4.248 at ff | met: +0.556, +3.885, +4.248 | met: +0.556, +3.876, +4.244 | met: +0.556, +3.876, +4.243 | +0.909, +3.294, +3.861 |
| Hold, 50 ps uncertainty | >= 0 at every corner | met: +0.363 ns at ss, +0.172 at tt, +0.082 at ff, both modes | met: +0.363, +0.170, +0.081 | met: +0.363, +0.170, +0.081 | met: +0.363, +0.170, +0.081 | +0.285, +0.126, +0.073 |
| Clock-gating setup and hold at every gate | >= 0 | met: setup +1.385 ns, hold +0.467 ns at worst over 529 gates and clones, both modes, ss to ff | met: +1.385, +0.467 | met: +1.380, +0.467 | met: +1.380, +0.467 | +1.297, +0.382 |
| Fabric clock, 0.6 ns uncertainty | 20 ns | met, in the slack above | met | met | met | met |
| Modes | functional and scan shift at 20 MHz | met: both timed at ss, tt and ff, 48 slack items; shift setup +7.690 ns at ss | met: shift +7.690 ns | met: shift +7.470 ns | met: shift +7.470 ns | shift +7.668 ns |
| Core-clock arrival at ss | 2.6 to 3.2 ns | met: 2.717 to 3.116 ns | met: 2.717 to 3.116 ns | met: 2.717 to 3.117 ns | met: 2.717 to 3.117 ns | 2.740 to 3.134 ns |
| Core-clock skew | <= 0.6 ns | met: 0.399 ns by the arrival script, 0.410 ns by sign-off | met: 0.399, 0.410 | met: 0.399, 0.410 | met: 0.399, 0.410 | 0.394, 0.387 |
| Clock slew at the registers, tt | <= 150 ps | met: 142.6 ps | met: 142.6 ps | met: 143.2 ps | met: 143.2 ps | 144.0 ps |
| Slew, load and fanout limits | met | met: no pin over a limit at any corner | met | met | met | met |
| Throughput | >= 19.5 Mbit/s | met: 19.501 Mbit/s | same netlist | met: 19.501 Mbit/s | met: 19.501 Mbit/s | 19.501 |
| Estimator, preamble end to weights ready | <= 1,400 cycles | met: 590 cycles on the workload, 1,228 at most at the rated input (Estimator, section 4; `make ready-time` over every start position) | same netlist | met: 590 cycles | met: 590 cycles | 590 |
| Outline | about 1.25:1, long side east-west, die at most 3,820,000 um2 | met: die 2,180.40 x 1,751.68 um (3,819,363 um2), core 1.249:1 | met: die 2,114.62 x 1,751.68 um, east strip of 65.78 um (3.02%) given up | narrowed outline kept | narrowed outline kept | same |
| Starting utilization over the free area | 43% | 40.9% of synthesized cells (76,982) in the outline frozen at release 1.0, within the floorplan check's 40% to 46%; spare cells 11,916 um2 apart | see the last rows | - | - | 41.1% |
| Spare cells | about one group a 150 um square of logic, about 1% of the cells | 89 groups, 1,157 cells (1.5%), 11,916 um2 | inherited | inherited | 4 spares of group g14 used | 89 groups, 1,157 cells |
| Layers | signals met1 to met4, met5 supply only | met | met | met | met | met |
| Static IR drop, 4 mW a SRAM | <= 2% a rail | met: 0.031% (0.562 mV) | met: 0.031% | met: 0.031% | met: 0.031% | 0.044% |
| DRC, LVS, antennas, routing | clean | met: 0 DRC markers, LVS clean, no antenna or router violation | met | met | met | met |
| Size | about 38,000 cells | **open**: 76,982 synthesized cells (`NP_TAPS` = 1) | same netlist | 77,038 synthesized cells | 77,038 and 4 spares | 77,389 |
| Narrowed revision | 3% strip, at most 25% of cells moved or added, about 48% utilization | - | 12.71% of cells moved or added (15,257 moved, 697 added of 125,561); SRAMs, clock pin and west and south pins unmoved, east pins' order and spacing kept (164 checks pass); **open**: synthesized cells 43.5% of the reduced free area (58.0% placed) against about 48% | - | - | 43.7% |
| ECO on the routed narrowed revision (the ECO's own goals) | placement, pins, outline and clock tree kept | - | - | met: 129 added (at most 150), 10 removed (at most 14), 0 moved, 0 resized, 385 nets rerouted (at most 700) | - | 158 added, 12 removed, 623 nets |
| Metal-only ECO on ECO revision 1 (its goals) | no cell added, removed, moved or resized; only mcon to met3 change | - | - | - | met: 0 cells, 9 nets rerouted (at most 9), masks differ in mcon, met1, via, met2, via2 and met3 only | not built |

The port timing of every revision, read from run 70's timing models, is in
`doc/integration.rst` (section 3.2). `bit_data` and `bit_sop` leave their
last stage through an inverter chain that the place stage's repair put
about 410 um north of it, so their clock-to-output at ss (4.75 to 4.95 ns)
is 0.58 to 0.77 ns longer than `bit_valid`'s; `bit_sop` keeps +4.955 ns of
slack against its 5.1 ns output delay in ECO revision 2's views. Timing by mode and corner,
clock arrival, power and the clock-gating checks of every level are in
`runs/24-release-2-1.rst`, and power by class, unit and SRAM port in
`doc/generated/power_run70.rst`.

Listed misses of the project's own checks: `make equiv-rtl` (above);
`make equiv-narrow`, the equivalence proof of the narrowed routed netlist
against the RTL, did not decide in three tries of 1,500 s (exit 2, record
18), so that revision's equivalence rests on sign-off's `equiv`, `rtl` and
`frozen` checks, which pass. `make ahb-ctrl-reset` exits non-zero on its
STATUS check on the base and ECO revision 1 RTL: a STATUS read whose
address phase is at H4 after the core leaves reset shows neither
CORE_RESET nor CTRL_PENDING (design review E12, 7,200 of 25,200 trials),
stated as a known deviation of those revisions in the interface
specification. ECO revision 2 fixes it: `make ahb-ctrl-reset-eco2` passes
on its patched copy (25,200 of 25,200 trials).

Review findings still open in `doc/design_review.rst`: R1, whose fix is in
and whose weakness stays listed (on the ideal channel the equalizer costs
5 to 6 dB, because the preamble barely excites DC and the tones next to
it), E12 above, fixed in ECO revision 2 and left in the earlier
revisions, and E8 in part, whose case is checked only where the ports
show it (the bench accepts either setting for a fabric reset between H4
and 300 ns after C2). Every other finding is closed with its test or run.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It checks that the committed test cases are what the model writes, runs the
estimator model's noise-variance and predictor checks (and sees each fail on
a spoiled input), the sign-off checks of the function (`lock`, `design`,
`bench`, `coverage`, `mutants`) on the RTL and `lock`, `design` and `bench`
on each ECO revision's patched copy, the CTRL crossing's unit test on ECO
revision 2's RTL, the unit tests of the STATUS mask, the held crossing words
across a source reset and the SRAM port-gate checks (`ahb-status-reset`,
`cdc-word-reset`, `sram-gates`), the estimator's longest ready time over
every start position at the rated input (`ready-time`), the flow through placement with scan and
its stage checks, the four-state check of the outputs after reset, the
floorplan and scan checks (each also on a spoiled input that must fail), the
equivalence of the placed netlist with the RTL and the early sign-off of the
placed layout. It prints the count of steps that passed (19 steps).
CI took 531 s at f4f4544 in a clean clone with an empty HOME (19 passed,
0 failed); the commits after it change documents only.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`,
`clock`, `route`, `eco`, `gds`), runs the project's own checks (`xprop`,
`check`, `scan-final`, `arrival`) and the whole sign-off with `--record`,
then builds the narrowed revision (`narrow`, `narrow-gds`, `narrow-check`)
and runs the arrival script and its sign-off (`signoff/fde_narrow.toml`),
then builds ECO revision 1 (`eco1-src`, `eco1-synth`, `eco1`, `eco1-gds`,
`eco1-reference`), runs its shift simulation (`eco1-scan`), counts its
cells moved or added against the base (`eco1-moved`), and runs the arrival
script and its sign-off (`signoff/fde_narrow_eco1.toml`), then builds ECO
revision 2 (`eco2-src`, `eco2`, `eco2-gds`, `eco2-reference`), runs its
shift simulation (`eco2-scan`) and its mask comparison against ECO revision
1 (`eco2-masks`; `make eco2-masks-bad` sees it fail), and runs the arrival
script and its sign-off (`signoff/fde_narrow_eco2.toml`). The four sign-off
runs go one after the other, and each takes 20 to 30 minutes and up to
about 15 GB on 15 cores; four side by side ran out of the machine's 47 GB
in run 70. The layout of the base takes about twelve minutes to GDS.

`make handoff` writes the hand-off views of the four revisions (GDS, abstract
LEF, pin table from the routed DEF, plain and power netlists, SPEF and
Liberty at ss, tt and ff, SDC of both modes; `doc/integration.rst`), `make
handoff-check` reads every one of them back, and `make handoff-check-bad`
sees that check fail on damaged copies. `make integration-tables RUN=n`
writes the outline, pin, port timing and east output tables of
`doc/integration.rst` from the views of run n (`BEFORE=folder BEFORE_RUN=m`
adds an earlier run's base to the east output table). `make image-final` draws the routed base, of which
`doc/img/fde_routed.png` is a copy, `make spare-table RUN=n` writes the
spare cell tables of `doc/integration.rst` from ECO revision 2's routed DEF,
and `make area-classes` splits each
stage's cell area by origin. Other targets: `make bench` (every bench run,
quickly), `make cases`, `make noise-variance`, `make est-predict` (the
estimator model's predictor taps must lower the detector model's error count,
and the same taps negated must fail), `make equiv`, `make equiv-rtl`
(the RTL against release 1.0's, register by register, with the gated SRAM
clock pins and the listed registers left out; `make equiv-rtl-bad` must
find exactly those pins differ when they are compared; on release 2.1's RTL
it ends with no answer, listed above), `make scan`,
`make image`. `runs/power_breakdown.py` splits a level's sign-off power by
class, unit and SRAM port, and `runs/gate_checks.py` gives the worst
clock-gating setup and hold at every gate by mode and corner. Results go to `build/`, which should be a link to a folder
outside the checkout. The routed databases and views are build products and
are never committed. The table gives the target that makes each.

| Build product | Folder under `build/fde/` | Target |
|---|---|---|
| repaired routed layout of the base (database, DEF, netlist, SPEF) | `eco/` | `make eco`, part of `make signoff` |
| base GDS and its DEF and netlist | `final/` | `make gds`, part of `make signoff` |
| narrowed layout and its GDS | `narrow/` | `make narrow narrow-gds`, part of `make signoff` |
| hand-off views of the base | `handoff/` | `make handoff` |
| hand-off views of the narrowed revision | `handoff_narrow/` | `make handoff` |
| ECO revision 1's patched copy, its synthesis, cones and reference netlist | `eco1/src/`, `eco1/synth/`, `eco1/` | `make eco1-src eco1-synth eco1-reference`, part of `make signoff` |
| ECO revision 1's layout and its GDS | `eco1/` | `make eco1 eco1-gds`, part of `make signoff` |
| hand-off views of ECO revision 1 | `handoff_eco1/` | `make handoff` |
| ECO revision 2's patched copy and reference netlist | `eco2/src/`, `eco2/` | `make eco2-src eco2-reference`, part of `make signoff` |
| ECO revision 2's layout, its GDS and mask comparison | `eco2/` | `make eco2 eco2-gds eco2-masks`, part of `make signoff` |
| hand-off views of ECO revision 2 | `handoff_eco2/` | `make handoff` |

Required tools: the sign-off command `signoff` (the project's sign-off), the
team's synthesis, layout, simulation and equivalence tools (`tools/README.rst`
names them, their versions and the step each runs), Verilator, Yosys,
OpenROAD, KLayout and Python 3 with NumPy, and the sky130A PDK with
`sky130_sram_macros` under `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module a file; `fde.v` is the top |
| `tb/` | top-level testbench, runner, SRAM and clock-gate simulation models |
| `model/` | bit-exact Python model and the test-vector generator |
| `tests/` | test vectors (`cases/`), unit tests, flow and scan checks |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, grid, placement, scan, clock, routing, ECO, narrowed-revision, ECO revision and hand-off scripts |
| `eco/` | RTL, model and testbench patches of ECO revisions 1 and 2 |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table of runs and their records |
