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
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Routed layout, run 35](doc/img/fde_routed.png)

## Targets and results

The figures come from the runs named in the last column (`runs/runs.rst`).
Run 35 is `make signoff THREADS=8` from a clean checkout at commit 1dd3bed:
every stage from synthesis through the ECO stage to GDS, the project's own
checks, the whole sign-off of the base with `--record` (which wrote
`runs/signoff.csv`), and the narrowed revision with its own sign-off. The
block is **not signed off**: the base ended in SIGNOFF OPEN (28 checks
pass, and electrical is open on one clock pin), the narrowed revision the
same (29 checks pass), and `signoff/pending` lists every
open item with its figure. The design is one flat level, so no flat timing
across a hierarchy applies.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns | setup slack +0.079 ns at ss, +2.999 at tt, +3.674 at ff | 35 |
| Hold, 50 ps uncertainty | >= 0 at every corner | +0.397 ns at ss, +0.200 at tt, +0.084 at ff, both modes | 35 |
| Fabric clock, 0.6 ns uncertainty | 20 ns | included in the slack above | 35 |
| Modes | functional and scan shift at 20 MHz | both timed at ss, tt and ff, all 48 slack items pass; shift setup +7.171 ns at ss | 35 |
| Core-clock insertion delay at ss | <= 3.2 ns | 3.113 to 3.610 ns at the registers and SRAM clock pins (project's arrival script) | 35, open |
| Core-clock skew | <= 0.6 ns | 0.498 ns at ss (project's arrival script), 0.510 ns by sign-off | 35 |
| Clock slew at the registers, tt | <= 150 ps | 125.7 ps | 35 |
| Slew, load and fanout limits | met | one clock region input at 0.771 ns of slew at ss (limit 0.75); no data pin over a limit | 35, open |
| Throughput | >= 19.5 Mbit/s | 19.501 Mbit/s | 35 |
| Estimator, preamble end to weights ready | <= 1,400 cycles | 590 cycles | 35 |
| Outline | about 1.25:1, long side east-west | die 2,180.40 x 1,751.68 um, core 2,160.16 x 1,729.92 um (1.249:1) | 12 |
| Starting utilization over the free area | 43% | 42.6% (822,105 um2 of synthesized cells) | 12 |
| Layers | signals met1 to met4, met5 supply only | no signal wire on met5 | 35 |
| Static IR drop, 4 mW a SRAM | <= 2% a rail | 0.041% (0.75 mV) | 35 |
| DRC, LVS, antennas, routing | clean | DRC (0 markers), LVS, antennas and routing clean | 35 |
| Size | about 38,000 cells | 80,683 synthesized cells (`NP_TAPS` = 1) | 12, open |
| Narrowed revision | 3% strip, at most 25% of cells moved or added, about 48% utilization | 13.54% of standard cells moved or added, synthesized cells 45.3% of the reduced free area (61.7% placed); SIGNOFF OPEN with 29 checks passed, DRC and LVS clean, setup +0.076 ns at ss, electrical open on the same clock pin as the base | 35, open |

## What is closed and what is open

Closed: the specification and interface specification, the bit-exact model
with its test vectors, the RTL (frozen at 979e98f, `runs/09-rtl-freeze.rst`),
the self-checking bench (twelve runs pass on the RTL and on the synthesized
and routed netlists; 96.5% of lines and branches covered; 28 of 30 and 16 of
20 mutants caught), constraints for both modes, synthesis, the floorplan with
the power grid, scan in eight chains with a shift test of the routed netlist,
placement, the clock tree built by script with its skew within 0.6 ns and
its clock slew within 150 ps, routing with no overflow, router or antenna
violation, the ECO stage that repairs slew and load on the extracted
routes, GDS, DRC, LVS, the crossings and structure checks, equivalence, IR
drop, setup and hold in both modes at every corner, `make signoff` from a
clean checkout, the narrowed revision's stage, and the hand-off views of
both revisions (`make handoff`, written from run 35's layouts and read back
by `make handoff-check`).

Open, listed in `signoff/pending` with figures: the upper bound of the clock
insertion delay (3.61 ns against 3.2, `runs/11-clock-balance.rst` and
`runs/13-antennas-and-leaves.rst`), the slew of one clock region input at
the end of a 2.3 mm sector wire (0.771 ns against 0.75 at ss), the size
against 38,000 cells (`runs/01-first-synthesis.rst`), and the narrowed revision, which
carries the base's open clock pin and arrival.
Setup at ss is met with little in hand (+0.079 ns), since the ECO stage
spends about 0.7 ns of it on the slew repairs (`runs/14-signoff-release.rst`).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It checks that the committed test cases are what the model writes, runs the
sign-off checks of the function (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through placement with scan and its stage checks, the
four-state check of the outputs after reset, the floorplan and scan checks
(each also on a spoiled input that must fail), the equivalence of the placed
netlist with the RTL and the early sign-off of the placed layout.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`,
`clock`, `route`, `eco`, `gds`), runs the project's own checks (`xprop`,
`check`, `scan-final`, `arrival`) and the whole sign-off with `--record`,
then builds the narrowed revision (`narrow`, `narrow-gds`, `narrow-check`)
and runs its sign-off (`signoff/fde_narrow.toml`). The two sign-off runs go
one after the other, since together they need more memory than a 48 GB
machine has. `make handoff` writes the hand-off views of both revisions
(GDS, abstract LEF, pin table from the routed DEF, plain and power netlists,
SPEF and Liberty at ss, tt and ff, SDC of both modes; `doc/integration.rst`),
`make handoff-check` reads every one of them back, and `make
handoff-check-bad` sees that check fail on damaged copies. `make
integration-tables RUN=n` writes the outline, pin and port timing tables of
`doc/integration.rst` from the views of run n. Other targets: `make bench`
(every bench run, quickly), `make cases`, `make equiv`, `make equiv-rtl`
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
| `doc/` | specification, interface, verification plan, design review |
| `runs/` | table of runs and their records |
