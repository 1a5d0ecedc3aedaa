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

<img src="doc/img/fde_routed.png" alt="Routed layout of the base, run 65" width="560">

## Status

Every figure below comes from run 65, which is `make signoff THREADS=8` in a
fresh clone at commit f9e9cab with an empty `build/`
(`runs/21-release-1-2.rst`). It synthesized the RTL, ran every layout
stage of the base to GDS with its spare cells, the project's own checks and
the whole sign-off of the base with `--record`, then built and signed off
the narrowed revision, ECO revision 1 on the narrowed routed layout and ECO
revision 2 on ECO revision 1's, each with `--record` (which wrote
`runs/signoff.csv`). All four ended in **SIGNOFF PASS**: the base with 29
checks passed (frozen, rebuilt, levels, faults and record not applicable),
the narrowed revision with 30, ECO revision 1 with 30 and ECO revision 2
with 30 (`frozen` and the ECO's goals among them; rebuilt, levels, faults
and record not applicable). Then `signoff run signoff/LEVEL.toml --release`
on the same build ended in SIGNOFF PASS for every level: `fde` with 30
checks and `fde_narrow`, `fde_narrow_eco1` and `fde_narrow_eco2` with 31,
each `record` check finding every figure within its bar of
`runs/signoff.csv`. The hand-off views of all four revisions were written
from run 65's layouts and read back (`make handoff`, `make
handoff-check`), and the tables of `doc/integration.rst` come from them.
**Release 1.2** is commit f9e9cab, the commit of run 65. The commits
after it add the mask comparison (`make eco2-masks`, run on run 65's GDS
with the script as committed), the slack table generator's change,
documents, the record and the figures (the pending list's reasons
included), and change no RTL, constraint, layout stage script or sign-off
configuration.

Release 1.2 differs from release 1.1 (ef392be) in three ways. Every
revision carries 90 spare cell groups of 13 cells (1,170 cells, 1.4% of the
synthesized cells, 12,049 um2), placed by script on a 150 um grid over the
floorplan's logic regions, with the spare flip-flops clocked, reset and in
the scan chains. ECO revision 1 is rebuilt on the narrowed revision that
inherits them. ECO revision 2, `fde_narrow_eco2`, corrects design review
E12 (a STATUS read at H4 after the core leaves reset could show neither
CORE_RESET nor CTRL_PENDING) by a scripted change of metal and via layers
alone (`flow/fde/eco2.tcl`): the NAND, NOR, AND-OR gate and 8x buffer of
one spare group are wired into STATUS bit 6, no cell is added, removed,
moved or resized, 9 nets change, and only mcon, met1, via, met2, via2 and
met3 differ from ECO revision 1's GDS (`make eco2-masks`). `rtl/` is still
release 1.0's, and both ECO revisions' RTL and testbench changes are the
patches in `eco/`. **The chip takes ECO revision 2, `fde_narrow_eco2`.**

Two items stay open in `signoff/pending`, both against figures of the
requirements that the design cannot meet as the requirements state them:
the size (80,282 logic cells against about 38,000, because the estimator
and the transforms need far more than the requirements' estimate; the
cause is in `runs/01-first-synthesis.rst`) and the narrowed revision's
utilization (45.4% of the reduced free area against about 48%, because at
the real size the 3% strip takes about a twentieth of the free area, not a
tenth). Both are project rows, not sign-off checks.

## Targets and results

The table gives each target of the specification with run 65's figure for
the four revisions. Timing is sign-off's, on the routed layout extracted at
each corner; setup is the worst of the setup, recovery and output setup
items, hold the worst of hold, removal and output hold. Clock arrival is
the project's arrival script, which reads every register and SRAM clock pin.

| Target | Specification | Base, run 65 | Narrowed, run 65 | ECO revision 1, run 65 | ECO revision 2, run 65 |
|---|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns | met: setup +0.758 ns at ss, +2.636 at tt, +3.423 at ff | met: +0.450 ns at ss, +2.636 at tt, +3.423 at ff | met: +0.450 ns at ss, +2.577 at tt, +3.388 at ff | met: +0.450 ns at ss, +2.577 at tt, +3.388 at ff |
| Hold, 50 ps uncertainty | >= 0 at every corner | met: +0.363 ns at ss, +0.171 at tt, +0.075 at ff, both modes | met: +0.362, +0.171, +0.075 | met: +0.364, +0.172, +0.075 | met: +0.364, +0.172, +0.075 |
| Fabric clock, 0.6 ns uncertainty | 20 ns | met, in the slack above (`hresetn` recovery +0.879 ns at ss) | met | met (recovery +0.766 ns at ss) | met |
| Modes | functional and scan shift at 20 MHz | met: both timed at ss, tt and ff, 48 slack items pass; shift setup +7.402 ns at ss | met: 48 items; shift +7.402 ns | met: 48 items; shift +7.373 ns | met: 48 items; shift +7.373 ns |
| Core-clock arrival at ss | 2.6 to 3.2 ns | met: 2.756 to 3.087 ns | met: 2.756 to 3.091 ns | met: 2.756 to 3.098 ns | met: 2.756 to 3.099 ns |
| Core-clock skew | <= 0.6 ns | met: 0.331 ns by the arrival script, 0.342 ns by sign-off | met: 0.335, 0.347 | met: 0.342, 0.347 | met: 0.343, 0.347 |
| Clock slew at the registers, tt | <= 150 ps | met: 129.7 ps | met: 123.5 ps | met: 123.5 ps | met: 123.5 ps |
| Slew, load and fanout limits | met | met: no pin over a limit at any corner | met | met | met |
| Throughput | >= 19.5 Mbit/s | met: 19.501 Mbit/s | same netlist | met: 19.501 Mbit/s | met: 19.501 Mbit/s |
| Estimator, preamble end to weights ready | <= 1,400 cycles | met: 590 cycles | same netlist | met: 590 cycles | met: 590 cycles |
| Outline | about 1.25:1, long side east-west, die at most 3,820,000 um2 | met: die 2,180.40 x 1,751.68 um (3,819,363 um2), core 1.249:1 | met: die 2,114.62 x 1,751.68 um, east strip of 65.78 um (3.02%) given up | narrowed outline kept | narrowed outline kept |
| Starting utilization over the free area | 43% | 42.7% of synthesized cells (same netlist as run 63); spare cells 12,049 um2 apart | see the last rows | - | - |
| Spare cells | about one group a 150 um square of logic, about 1% of the cells | 90 groups, 1,170 cells (1.4%), 12,049 um2; 94.5% of flops within 100 um of a group | inherited, 159 spare cells moved | inherited | 4 used, 1,166 left |
| Layers | signals met1 to met4, met5 supply only | met: no signal wire on met5 | met | met | met |
| Static IR drop, 4 mW a SRAM | <= 2% a rail | met: 0.041% (0.745 mV) | met: 0.041% | met: 0.041% | met: 0.041% |
| DRC, LVS, antennas, routing | clean | met: 0 DRC markers, LVS clean, no antenna or router violation | met | met | met |
| Size | about 38,000 cells | **open**: 80,282 logic cells (`NP_TAPS` = 1), 80,874 synthesized | same netlist | 80,342 logic cells | 80,345 logic cells (the reference netlist with the 4 spare gates) |
| Narrowed revision | 3% strip, at most 25% of cells moved or added, about 48% utilization | - | 13.30% of cells moved or added (16,453 moved, 624 added of 128,398); SRAMs, clock pin and west and south pins unmoved, east pins' order and spacing kept (165 checks pass); **open**: synthesized cells 45.4% of the reduced free area (59.5% placed) against about 48% | - | - |
| ECO on the routed narrowed revision (the ECO's own goals) | placement, pins, outline and clock tree kept | - | - | met: 0 cells moved, 0 resized, 143 added (at most 150), 9 removed (at most 14), 670 nets rerouted (at most 700) | - |
| Metal-only ECO on ECO revision 1 (its goals) | no cell added, removed, moved or resized; only mcon to met3 change | - | - | - | met: 0 added, 0 removed, 0 moved, 0 resized, 9 nets rerouted (at most 9); via3, met4, via4, met5 and the base layers unchanged by sign-off's `frozen`; GDS differs on mcon, met1, via, met2, via2 and met3 only |

The east outputs' clock-to-output at ss, tt and ff, read from the timing
models, is in `doc/integration.rst` (section 3.2). Timing by mode and
corner before and after each ECO, the clock arrival on every layout and the
ECO revisions' frozen figures are in `runs/21-release-1-2.rst`. ECO
revision 2's stage read setup and hold at every scene equal before and
after its edit (+0.317 ns setup at ss on its own extraction).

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
about 5 dB, because the preamble barely excites DC and the tones next to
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
took 648 s at ce0fade, in a clean clone with an empty HOME (15 passed, 0
failed).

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
runs go one after the other. Run 65 took 136 minutes on 15 cores, with
the release runs of the first three levels beside it on 6 cores.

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
(the RTL against an earlier revision with `scan_en` at 0), `make scan`,
`make image`. Results go to `build/`, which should be a link to a folder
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
