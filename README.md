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

<img src="doc/img/fde_routed.png" alt="Routed layout of the base, run 68" width="560">

## Status

Every figure below comes from run 68 (`runs/23-release-2-0.rst`). `make
signoff THREADS=8` in a fresh clone at commit 517a948 with an empty
`build/` synthesized the RTL, built every stage of the base to GDS, ran the
project's own checks and the base's whole sign-off with `--record`, then
built, checked and signed off the narrowed revision; `signoff run
signoff/LEVEL.toml --release` followed on both in the same folder. ECO
revision 1's stage had a scan-stitch fault there, so it was built again in
that folder with the fixed script and signed off with `--record`, as `make
signoff` runs it. The base ended in **SIGNOFF PASS** (29 checks passed) and
the narrowed revision in **SIGNOFF PASS** (30), and `--release` passed on
both (30 and 31 checks). ECO revision 1 ended in SIGNOFF OPEN (30 checks
passed, `goals` open on its own target of at most 150 cells added, with
158; its first run, with the pending list of 517a948, failed the same
item). ECO revision 2 is
not built on the 2.0 layout: its metal-only stage stops on the entry pin of
its new term, which the router cannot reach with the other nets held.
**Release 2.0 is therefore signed off for the base and the narrowed
revision only.**

**Release 2.0** is commit b362462. Run 68 built the base and the narrowed
revision at 517a948, whose inputs to those stages are the same, and ECO
revision 1 with the scan-stitch fix of 20f90ad (`runs/23-release-2-0.rst`
says why). The commits after b362462 add documents and figures only.

Release 2.0 recovers power by clock gating, at the same function, ports,
registers, SRAMs, outline and timing targets. The RTL gained 47 clock
gates (51 with the four unit gates of release 1.0): a gate on each of the
six SRAM clock pins that ran on the free clock (the block former's two
SRAMs and the FIFO's), opened by the port's registered select, with gates
for the wrappers' pin registers; gates for the block former's and FIFO's
once-a-block registers; ten step gates in the detector, which hold 1,051 of
its registers; and fourteen gates inside the estimator for its transform,
tap store, results and sums. No gate is nested, and every gate opens in
scan shift. The locked testbench passes its twelve runs bit-exact, RTL
assertions check every gate, and `make equiv-rtl` proves the RTL against
release 1.0's register by register. Power at tt on the workload fell from
130.5 mW to 106.93 mW on the base and 107.07 mW on the narrowed revision (107.11 mW on ECO revision 1; `doc/generated/power_run68.rst`
splits it by class, unit and SRAM port).

**Release 1.2** stays buildable: `git checkout f9e9cab` and `make signoff
THREADS=8` on an empty `build/` rebuild it, and its figures are in
`runs/21-release-1-2.rst` and the last column below. Its ECO revision 2,
`fde_narrow_eco2` (130.7 mW), is the last metal-only fix that was signed
off, and the integration notes (`doc/integration.rst`) still describe
release 1.2's four revisions; they were not rewritten from release 2.0's
views.

Open items (`signoff/pending`, each with its figure and cause): ECO
revision 2's metal-only stage on the 2.0 layout (above); ECO revision 1's
own goal of at most 150 cells added (158 on run 68's layout, where the cone
inputs lie farther from the new registers and 54 repeaters go on the new
wires); the clock stage's margin on global routes (the latest leaf at 3.101 ns at
ss against the budget's 3.1 ns, while the routed arrival is 2.740 to
3.134 ns); the size (77,389 synthesized cells against about 38,000, whose
cause is in `runs/01-first-synthesis.rst`); and the narrowed revision's
utilization (43.7% of the reduced free area against about 48%, so `make
narrow-check` fails its 45% to 51% window; the strip takes a twentieth of
the free area at the real size, and the gates took out about 3,500 cells).


## Targets and results

The table gives each target of the specification with run 68's figure for
the four revisions of release 2.0, and release 1.2's base (run 65) for
comparison. Timing is sign-off's, on the routed layout extracted at each
corner; setup is the worst of the setup, recovery and output setup items,
hold the worst of hold, removal and output hold. Clock arrival is the
project's arrival script, which reads every register and SRAM clock pin.
Power is sign-off's, at tt on the testbench's workload.

| Target | Specification | Base, run 68 | Narrowed, run 68 | ECO revision 1, run 68 | ECO revision 2 | Release 1.2 base, run 65 |
|---|---|---|---|---|---|---|
| Power at tt on the workload | <= 117 mW | met: 106.93 mW | met: 107.07 mW | met: 107.11 mW | not built | 130.47 mW |
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns | met: setup +0.909 ns at ss, +3.294 at tt, +3.861 at ff | met: +0.813, +3.294, +3.861 | met: +0.813 ns at ss, +3.271 at tt, +3.848 at ff | not built | +0.758, +2.636, +3.423 |
| Hold, 50 ps uncertainty | >= 0 at every corner | met: +0.285 ns at ss, +0.126 at tt, +0.073 at ff, both modes | met: +0.285, +0.126, +0.073 | met: +0.299, +0.134, +0.077 | not built | +0.363, +0.171, +0.075 |
| Clock-gating setup and hold at every gate | >= 0 | met: setup +1.297 ns, hold +0.382 ns at worst over 490 gates and clones, both modes, ss to ff | met: +1.293, +0.382 | met: +1.272, +0.382 | not built | - |
| Fabric clock, 0.6 ns uncertainty | 20 ns | met, in the slack above | met | met | not built | met |
| Modes | functional and scan shift at 20 MHz | met: both timed at ss, tt and ff, 48 slack items; shift setup +7.668 ns at ss | met: shift +7.668 ns | met: shift +7.666 ns | not built | shift +7.402 ns |
| Core-clock arrival at ss | 2.6 to 3.2 ns | met: 2.740 to 3.134 ns | met: 2.740 to 3.134 ns | met: 2.741 to 3.138 ns | not built | 2.756 to 3.087 ns |
| Core-clock skew | <= 0.6 ns | met: 0.394 ns by the arrival script, 0.387 ns by sign-off | met: 0.394, 0.387 | met: 0.397, 0.390 | not built | 0.331, 0.342 |
| Clock slew at the registers, tt | <= 150 ps | met: 144.0 ps | met: 144.4 ps | met: 144.4 ps | not built | 129.7 ps |
| Slew, load and fanout limits | met | met: no pin over a limit at any corner | met | met | not built | met |
| Throughput | >= 19.5 Mbit/s | met: 19.501 Mbit/s | same netlist | met: 19.501 Mbit/s | not built | 19.501 |
| Estimator, preamble end to weights ready | <= 1,400 cycles | met: 590 cycles on the workload, 1,228 at most at the rated input (Estimator, section 4) | same netlist | met: 590 cycles | not built | 590 |
| Outline | about 1.25:1, long side east-west, die at most 3,820,000 um2 | met: die 2,180.40 x 1,751.68 um (3,819,363 um2), core 1.249:1 | met: die 2,114.62 x 1,751.68 um, east strip of 65.78 um (3.02%) given up | narrowed outline kept | not built | same |
| Starting utilization over the free area | 43% | 41.1% of synthesized cells (77,389) in the outline frozen at release 1.0, within the floorplan check's 40% to 46%; spare cells 11,918 um2 apart | see the last rows | - | not built | 42.7% |
| Spare cells | about one group a 150 um square of logic, about 1% of the cells | 89 groups, 1,157 cells (1.5%), 11,918 um2; 92.0% of flops within 100 um of a group | inherited, 163 spare cells moved | inherited | not built | 90 groups, 1,170 cells |
| Layers | signals met1 to met4, met5 supply only | met | met | met | not built | met |
| Static IR drop, 4 mW a SRAM | <= 2% a rail | met: 0.044% (0.793 mV) | met: 0.044% | met | not built | 0.041% |
| DRC, LVS, antennas, routing | clean | met: 0 DRC markers, LVS clean, no antenna or router violation | met | met | not built | met |
| Size | about 38,000 cells | **open**: 77,389 synthesized cells (`NP_TAPS` = 1) | same netlist | 77,443 synthesized cells | not built | 80,874 |
| Narrowed revision | 3% strip, at most 25% of cells moved or added, about 48% utilization | - | 12.71% of cells moved or added (15,261 moved, 584 added of 124,679); SRAMs, clock pin and west and south pins unmoved, east pins' order and spacing kept (164 checks pass); **open**: synthesized cells 43.7% of the reduced free area (58.2% placed) against about 48% | - | not built | 45.4% |
| ECO on the routed narrowed revision (the ECO's own goals) | placement, pins, outline and clock tree kept | - | - | **open**: 158 added (at most 150), 12 removed (at most 14), 0 moved, 0 resized, 623 nets rerouted (at most 700) | not built | 143 added, 9 removed, 670 nets |
| Metal-only ECO on ECO revision 1 (its goals) | no cell added, removed, moved or resized; only mcon to met3 change | - | - | - | not built | 0 cells, 9 nets |


The east outputs' clock-to-output and port timing are those of release 1.2
(`doc/integration.rst`, section 3.2, run 65). Timing by mode and corner,
clock arrival, power by class and the clock-gating checks of every level
are in `runs/23-release-2-0.rst`.

Listed misses of the project's own checks: `make equiv-narrow`, the
equivalence proof of the narrowed routed netlist against the RTL, did not
decide in three tries of 1,500 s (exit 2, record 18), so that revision's
equivalence rests on sign-off's `equiv`, `rtl` and `frozen` checks, which
pass. `make ahb-ctrl-reset` exits non-zero on its STATUS check on the 1.0
and ECO revision 1 RTL: a STATUS read whose address phase is at H4 after
the core leaves reset shows neither CORE_RESET nor CTRL_PENDING (design
review E12, 7,200 of 25,200 trials), stated as a known deviation of those
revisions in the interface specification. ECO revision 2 fixes it: `make
ahb-ctrl-reset-eco2` passes on its patched copy (25,200 of 25,200 trials).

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
revision 2's RTL, the flow through placement with scan and
its stage checks, the four-state check of the outputs after reset, the
floorplan and scan checks (each also on a spoiled input that must fail), the
equivalence of the placed netlist with the RTL and the early sign-off of the
placed layout. It prints the count of steps that passed (15 steps). CI
took 390 s at 3377176 in a clean clone with an empty HOME (15 passed, 0
failed); the commits after it change the README only.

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
runs go one after the other. In run 68 the base and narrowed revision took 61 minutes from an empty
`build/` on 15 cores, beside CI and the base's `--release` run, and ECO
revision 1's rebuild and sign-off about 30 more.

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
find exactly those pins differ when they are compared), `make scan`,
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
