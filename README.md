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
and the notes for chip integration of the three revisions are in
`doc/integration.rst`.

<img src="doc/img/fde_routed.png" alt="Routed layout of the base, run 63" width="560">

## Status

Every figure below comes from run 63, which is `make signoff THREADS=8` in a
fresh clone at commit ef392be with an empty `build/`
(`runs/19-east-bits-and-eco1.rst`). It synthesized the RTL, ran every layout
stage to GDS, the project's own checks and the whole sign-off of the base with
`--record` (which wrote `runs/signoff.csv`), then built the narrowed revision
and ran its sign-off, then built ECO revision 1 on the narrowed routed layout
and ran its sign-off. All three ended in **SIGNOFF PASS**: the base with 29
checks passed (frozen, rebuilt, levels, faults and record not applicable), the
narrowed revision with 30 (`frozen` among them; rebuilt, levels, faults and
record not applicable) and ECO revision 1 with 30 (`frozen` and the ECO's
goals among them; rebuilt, levels, faults and record not applicable). The
hand-off views of all three revisions were written from run 63's layouts and
read back (`make handoff`, `make handoff-check`), and the tables of
`doc/integration.rst` come from them. **Release 1.1** is commit ef392be, the
commit of run 63.
After run 63 all three levels also passed sign-off's release bars on its
build: `signoff run signoff/fde_narrow_eco1.toml --release` ended in SIGNOFF
PASS with 31 checks, and the same for `fde` with 30 and `fde_narrow` with 31,
each `record` check finding every figure within 2% of `runs/signoff.csv`
(record 19). The commits after ef392be add documents, a
picture target and the pending rows' run 63 figures, and change no RTL,
constraint, layout script or sign-off configuration file.

Release 1.1 differs from release 1.0 (f806022) in three ways. The east bit
pipelines are placed along their route, so each output leaves from a
register beside its pin (`bit_data` at ss: 5.734 ns clock-to-output in run
59, 4.043 ns in run 63). The GDS merge fills the nitride poly cut gaps
that two abutting cells can leave (`runs/19-east-bits-and-eco1.rst`,
section 3). ECO revision 1, `fde_narrow_eco1`, adds CTRL bit 3
(BIT_INVERT), which inverts `bit_data`, by a scripted ECO on the narrowed
revision's routed database (`flow/fde/eco1.tcl`): no cell of the narrowed revision moved or resized, 138 cells added and 14 removed, 573 nets routed again, setup at ss unchanged at +0.558 ns. `rtl/` is still
release 1.0's, and the ECO's RTL, model and testbench changes are the
patches in `eco/`. The chip takes the ECO revision.

**Release 1.2 is in progress and not yet run.** Main now carries spare
cell groups in the base (90 groups of 13 cells, 1.4% of the synthesized
cells), ECO revision 1 rebuilt on the narrowed revision that inherits them,
and ECO revision 2 (`fde_narrow_eco2`), the metal-only fix of design
review E12 made from those spares, with its RTL and testbench patches in
`eco/` and its sign-off configuration. `make signoff` now builds and judges
all four levels. Their figures so far come from development builds and
partial sign-off runs, not from a recorded run
(`runs/20-spares-and-eco2.rst`), so the targets table below still gives
run 63 and release 1.1's three levels. Still open for release 1.2: the
release run itself with `--release` on each level, a whole sign-off of
ECO revision 1's final build and of ECO revision 2, whose `electrical`
check fails on the 393 um wire from its AND-OR spare to the entry pin (1.355
ns slew at ss, limit 0.75 ns), mutants and coverage
on ECO revision 2's patched copy, ECO revision 2's hand-off views and
integration notes, and the group tie net that ECO revision 2 reroutes
within the group.

Two items stay open in `signoff/pending`, both against figures of the
requirements that the design cannot meet as the requirements state them:
the size (80,282 logic cells against about 38,000, because the estimator
and the transforms need far more than the requirements' estimate; the
cause is in `runs/01-first-synthesis.rst`) and the narrowed revision's
utilization (45.4% of the reduced free area against about 48%, because at
the real size the 3% strip takes about a twentieth of the free area, not a
tenth). Both are project rows, not sign-off checks.

## Targets and results

The table gives each target of the specification with run 63's figure for
the three revisions. Timing is sign-off's, on the routed layout extracted at
each corner. Clock arrival is the project's arrival script, which reads
every register and SRAM clock pin.

| Target | Specification | Base, run 63 | Narrowed, run 63 | ECO revision 1, run 63 |
|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns | met: setup +0.929 ns at ss, +2.694 at tt, +3.449 at ff | met: +0.558 ns at ss, +2.694 at tt, +3.449 at ff | met: +0.558 ns at ss, +2.647 at tt, +3.424 at ff |
| Hold, 50 ps uncertainty | >= 0 at every corner | met: +0.358 ns at ss, +0.173 at tt, +0.078 at ff, both modes | met: +0.358, +0.173, +0.076 | met: +0.360, +0.173, +0.076 |
| Fabric clock, 0.6 ns uncertainty | 20 ns | met, in the slack above (worst: `hresetn` recovery, +0.929 ns at ss) | met | met |
| Modes | functional and scan shift at 20 MHz | met: both timed at ss, tt and ff, 48 slack items pass; shift setup +7.488 ns at ss | met: 48 items; shift +7.488 ns | met: 48 items; shift +7.488 ns |
| Core-clock arrival at ss | 2.6 to 3.2 ns | met: 2.790 to 3.120 ns | met: 2.791 to 3.121 ns | met: 2.791 to 3.121 ns |
| Core-clock skew | <= 0.6 ns | met: 0.330 ns by the arrival script, 0.332 ns by sign-off | met: 0.330, 0.331 | met: 0.330, 0.331 |
| Clock slew at the registers, tt | <= 150 ps | met: 128.9 ps | met: 122.4 ps | met: 123.0 ps |
| Slew, load and fanout limits | met | met: no pin over a limit at any corner | met | met |
| Throughput | >= 19.5 Mbit/s | met: 19.501 Mbit/s | same netlist | met: 19.501 Mbit/s |
| Estimator, preamble end to weights ready | <= 1,400 cycles | met: 590 cycles | same netlist | met: 590 cycles |
| Outline | about 1.25:1, long side east-west, die at most 3,820,000 um2 | met: die 2,180.40 x 1,751.68 um (3,819,363 um2), core 1.249:1 | met: die 2,114.62 x 1,751.68 um, east strip of 65.78 um (3.02%) given up | narrowed outline kept |
| Starting utilization over the free area | 43% | 42.7% (823,718 um2 of synthesized cells) | see the last row | - |
| Layers | signals met1 to met4, met5 supply only | met: no signal wire on met5 | met | met |
| Static IR drop, 4 mW a SRAM | <= 2% a rail | met: 0.041% (0.745 mV) | met: 0.041% | met: 0.041% |
| DRC, LVS, antennas, routing | clean | met: 0 DRC markers, LVS clean, no antenna or router violation | met | met |
| Size | about 38,000 cells | **open**: 80,282 logic cells (`NP_TAPS` = 1), 80,874 synthesized | same netlist | 80,342 logic cells |
| Narrowed revision | 3% strip, at most 25% of cells moved or added, about 48% utilization | - | 13.24% of cells moved or added; SRAMs, clock pin and west and south pins unmoved, east pins' order and spacing kept (165 checks pass); **open**: synthesized cells 45.4% of the reduced free area (59.1% placed) against about 48% | - |
| ECO on the routed narrowed revision (the ECO's own goals) | placement, pins, outline and clock tree kept | - | - | met: 0 cells moved, 0 resized, 138 added (at most 150), 14 removed (at most 14), 573 nets rerouted (at most 700) |

The east outputs' clock-to-output at ss, tt and ff, read from the timing
models, is in `doc/integration.rst` (section 3.2) with run 59's for
comparison. Setup at ss by the flow's own timers in run 63: the place stage
reads +0.193 ns and the clock stage +0.117 ns on placement estimates, the
route stage +0.170 ns on its extraction and the ECO stage +0.941 ns; the
narrowed stage reads +0.369 ns and the ECO revision's stage the same
before and after its edit. Sign-off read +0.929 ns on the base, +0.558 ns
on the narrowed revision and +0.558 ns on the ECO revision.

Listed misses of the project's own checks: `make equiv-narrow`, the
equivalence proof of the narrowed routed netlist against the RTL, did not
decide in three tries of 1,500 s (exit 2, record 18), so that revision's
equivalence rests on sign-off's `equiv`, `rtl` and `frozen` checks, which
pass. `make ahb-ctrl-reset` exits non-zero on its STATUS check: a STATUS
read whose address phase is at H4 after the core leaves reset shows neither
CORE_RESET nor CTRL_PENDING (design review E12, 7,200 of 25,200 trials), stated as a
known deviation in the interface specification.

Review findings still open in `doc/design_review.rst`: R1, whose fix is in
and whose weakness stays listed (on the ideal channel the equalizer costs
about 5 dB, because the preamble barely excites DC and the tones next to
it), E12 above, and E8 in part, whose case is checked only where the ports
show it (the bench accepts either setting for a fabric reset between H4
and 300 ns after C2). Every other finding is closed with its test or run.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It checks that the committed test cases are what the model writes, runs the
estimator model's noise-variance and predictor checks (and sees each fail on
a spoiled input), the sign-off checks of the function (`lock`, `design`,
`bench`, `coverage`, `mutants`) on the RTL and `lock`, `design` and `bench`
on the ECO revision's patched copy, the flow through placement with scan and
its stage checks, the four-state check of the outputs after reset, the
floorplan and scan checks (each also on a spoiled input that must fail), the
equivalence of the placed netlist with the RTL and the early sign-off of the
placed layout. It prints the count of steps that passed. CI took 9 minutes
at ef392be.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`,
`clock`, `route`, `eco`, `gds`), runs the project's own checks (`xprop`,
`check`, `scan-final`, `arrival`) and the whole sign-off with `--record`,
then builds the narrowed revision (`narrow`, `narrow-gds`, `narrow-check`)
and runs the arrival script and its sign-off (`signoff/fde_narrow.toml`),
then builds ECO revision 1 (`eco1-src`, `eco1-synth`, `eco1`, `eco1-gds`,
`eco1-reference`), runs its shift simulation (`eco1-scan`), counts its
cells moved or added against the base (`eco1-moved`), and runs the arrival
script and its sign-off (`signoff/fde_narrow_eco1.toml`). The sign-off runs
go one after the other, since two together need more memory than a 48 GB
machine has. Run 63 took 99 minutes on 15 cores.

`make handoff` writes the hand-off views of the three revisions (GDS, abstract
LEF, pin table from the routed DEF, plain and power netlists, SPEF and
Liberty at ss, tt and ff, SDC of both modes; `doc/integration.rst`), `make
handoff-check` reads every one of them back, and `make handoff-check-bad`
sees that check fail on damaged copies. `make integration-tables RUN=n`
writes the outline, pin, port timing and east output tables of
`doc/integration.rst` from the views of run n (`BEFORE=folder BEFORE_RUN=m`
adds an earlier run's base to the east output table). `make image-final` draws the routed base, of which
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
| ECO revision's patched copy, its synthesis, cones and reference netlist | `eco1/src/`, `eco1/synth/`, `eco1/` | `make eco1-src eco1-synth eco1-reference`, part of `make signoff` |
| ECO revision's layout and its GDS | `eco1/` | `make eco1 eco1-gds`, part of `make signoff` |
| hand-off views of the ECO revision | `handoff_eco1/` | `make handoff` |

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
| `eco/` | RTL, model and testbench patches of ECO revision 1 |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table of runs and their records |
