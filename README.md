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
and the notes for chip integration of both revisions are in
`doc/integration.rst`.

<img src="doc/img/fde_routed.png" alt="Routed layout of the base, run 59" width="560">

## Status

Every figure below comes from run 59, which is `make signoff THREADS=8` in a
fresh clone at commit f806022 with an empty `build/`
(`runs/18-eco-setup-and-signoff.rst`). It synthesized the RTL, ran every
layout stage to GDS, the project's own checks, the whole sign-off of the base
with `--record` (which wrote `runs/signoff.csv`), then built the narrowed
revision and ran its sign-off. The base ended in **SIGNOFF PASS** (29 checks
passed; frozen, rebuilt, levels, faults and record not applicable).
The narrowed revision ended in **SIGNOFF PASS** as well (30 checks passed,
`frozen` among them; rebuilt, levels, faults and record not applicable).
The hand-off views of both revisions were written from run 59's layouts and
read back (`make handoff`, `make handoff-check`), and the tables of
`doc/integration.rst` come from them. The RTL was frozen at 979e98f and
changed once since, to hold the SRAM chip selects inactive in scan shift
(8afdcdc, `runs/15-scan-chip-selects.rst`).

Two items stay open in `signoff/pending`, both against figures of the
requirements that the design cannot meet as the requirements state them:
the size (80,282 logic cells against about 38,000, because the estimator
and the transforms need far more than the requirements' estimate; the
cause is in `runs/01-first-synthesis.rst`) and the narrowed revision's
utilization (45.4% of the reduced free area against about 48%, because at the
real size the 3% strip takes about a twentieth of the free area, not a
tenth). Both are project rows, not sign-off checks.

After run 59 both revisions also passed sign-off's release bars on its
build: `signoff run signoff/fde.toml --release` ended in SIGNOFF PASS with
30 checks and the same for `fde_narrow` with 31, each `record` check finding
every figure within 2% of `runs/signoff.csv` (record 18). **Release 1.0** is
commit f806022, the commit of run 59. The commits after it add make
targets, a model check and documents, and change no RTL, constraint, layout
script or sign-off configuration file; the text of the pending rows was
updated with run 59's figures.

## Targets and results

The table gives each target of the specification with run 59's figure for
both revisions. Timing is sign-off's, on the routed layout extracted at each
corner. Clock arrival is the project's arrival script, which reads every
register and SRAM clock pin.

| Target | Specification | Base, run 59 | Narrowed, run 59 |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns | met: setup +0.897 ns at ss (+0.962 on core-clock data), +2.612 at tt, +3.384 at ff | met: +0.680 ns at ss, +2.612 at tt, +3.384 at ff |
| Hold, 50 ps uncertainty | >= 0 at every corner | met: +0.271 ns at ss, +0.149 at tt, +0.084 at ff, both modes | met: +0.271 ns at ss, +0.149 at tt, +0.081 at ff, both modes |
| Fabric clock, 0.6 ns uncertainty | 20 ns | met, in the slack above (worst: `hresetn` recovery, +0.897 ns at ss) | met (`hresetn` recovery +0.897 ns at ss) |
| Modes | functional and scan shift at 20 MHz | met: both timed at ss, tt and ff, 48 slack items pass; shift setup +7.464 ns at ss | met: 48 slack items pass; shift setup +7.464 ns at ss |
| Core-clock arrival at ss | 2.6 to 3.2 ns | met: 2.776 to 3.080 ns | met: 2.776 to 3.084 ns |
| Core-clock skew | <= 0.6 ns | met: 0.304 ns at ss by the arrival script, 0.312 ns by sign-off | met: 0.308 ns at ss by the arrival script, 0.315 ns by sign-off |
| Clock slew at the registers, tt | <= 150 ps | met: 122.0 ps | met: 122.0 ps |
| Slew, load and fanout limits | met | met: no pin over a limit at any corner | met: no pin over a limit |
| Throughput | >= 19.5 Mbit/s | met: 19.501 Mbit/s | same netlist |
| Estimator, preamble end to weights ready | <= 1,400 cycles | met: 590 cycles | same netlist |
| Outline | about 1.25:1, long side east-west, die at most 3,820,000 um2 | met: die 2,180.40 x 1,751.68 um (3,819,363 um2), core 1.249:1 | met: die 2,114.62 x 1,751.68 um, east strip of 65.78 um (3.02%) given up |
| Starting utilization over the free area | 43% | 42.7% (823,718 um2 of synthesized cells) | see the last row |
| Layers | signals met1 to met4, met5 supply only | met: no signal wire on met5 | met |
| Static IR drop, 4 mW a SRAM | <= 2% a rail | met: 0.041% (0.745 mV) | met: 0.041% (0.745 mV) |
| DRC, LVS, antennas, routing | clean | met: 0 DRC markers, LVS clean, no antenna or router violation | met: 0 DRC markers, LVS clean, no antenna or router violation |
| Size | about 38,000 cells | **open**: 80,282 logic cells (`NP_TAPS` = 1), 80,874 synthesized | same netlist |
| Narrowed revision | 3% strip, at most 25% of cells moved or added, about 48% utilization | - | 13.21% of cells moved or added; SRAMs, clock pin and west and south pins unmoved, east pins' order and spacing kept (165 checks pass); **open**: synthesized cells 45.4% of the reduced free area (58.8% placed) against about 48% |

Setup at ss by the flow's own timers in run 59: the place stage reads
+0.364 ns and the clock stage +0.143 ns on placement estimates, the route
stage +0.643 ns on its extraction (sign-off read +0.838 ns on the identical
routed layout of run 54), and the ECO stage +0.872 ns, 0.025 ns under
sign-off's +0.897 ns on the final layout. The ECO stage now keeps 0.5 ns of setup in hand
and ends above the routed layout's +0.838 ns, where it used to spend 0.63 ns
on its slew repairs (`runs/18-eco-setup-and-signoff.rst`). Placed cells take
1,066,343 um2, 129.5% of the synthesized area, accounted for by class in
`make area-classes` (record 18).

Listed misses of the project's own checks: `make equiv-narrow`, the
equivalence proof of the narrowed routed netlist against the RTL, did not
decide in three tries of 1,500 s (exit 2, record 18), so that revision's
equivalence rests on sign-off's `equiv`, `rtl` and `frozen` checks, which
pass. The place and clock stages' timers were not compared with sign-off on
run 59's layouts, and the route stage's reads 0.195 ns (1.5% of the period)
under sign-off, on the safe side.

Review findings still open in `doc/design_review.rst`: R1, whose fix is in
and whose weakness stays listed (on the ideal channel the equalizer costs
about 5 dB, because the preamble barely excites DC and the tones next to
it). Every other finding is closed with its test or run.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It checks that the committed test cases are what the model writes, runs the
estimator model's noise-variance check (and sees it fail with the guard
period counted), the sign-off checks of the function (`lock`, `design`,
`bench`, `coverage`, `mutants`), the flow through placement with scan and its
stage checks, the four-state check of the outputs after reset, the floorplan
and scan checks (each also on a spoiled input that must fail), the
equivalence of the placed netlist with the RTL and the early sign-off of the
placed layout.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`,
`clock`, `route`, `eco`, `gds`), runs the project's own checks (`xprop`,
`check`, `scan-final`, `arrival`) and the whole sign-off with `--record`,
then builds the narrowed revision (`narrow`, `narrow-gds`, `narrow-check`),
runs the arrival script on it and its sign-off (`signoff/fde_narrow.toml`).
The two sign-off runs go one after the other, since together they need more
memory than a 48 GB machine has. Run 59 took 154 minutes on 15 cores.

`make handoff` writes the hand-off views of both revisions (GDS, abstract
LEF, pin table from the routed DEF, plain and power netlists, SPEF and
Liberty at ss, tt and ff, SDC of both modes; `doc/integration.rst`), `make
handoff-check` reads every one of them back, and `make handoff-check-bad`
sees that check fail on damaged copies. `make integration-tables RUN=n`
writes the outline, pin and port timing tables of `doc/integration.rst` from
the views of run n. `make image-final` draws the routed base, of which
`doc/img/fde_routed.png` is a copy, and `make area-classes` splits each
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
| `flow/` | floorplan, grid, placement, scan, clock, routing, ECO, narrowed-revision and hand-off scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table of runs and their records |
