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

![Routed layout, run 19](doc/img/fde_routed.png)

## Targets and results

The figures come from the runs named in the last column (`runs/runs.rst`).
Run 20 is the whole sign-off (`signoff run signoff/fde.toml --record`) of
run 19's routed layout, built at commit c108454 from the RTL frozen at
979e98f; the bench, coverage and mutant figures are from the same run. The
block is **not signed off**: run 20 ended in SIGNOFF FAIL (27 checks passed; clocks failed on the slew of two register clock pins at tt, which is now listed; electrical open), and
`signoff/pending` lists every open item with its figure. The design is one
flat level, so no flat timing across a hierarchy applies.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns | setup slack +1.062 ns at ss, +2.930 at tt, +3.616 at ff | 20 |
| Hold, 50 ps uncertainty | >= 0 at every corner | functional +0.368 ns at ss, +0.179 at tt, +0.082 at ff; shift the same or better | 20 |
| Fabric clock, 0.6 ns uncertainty | 20 ns | included in the slack above | 20 |
| Modes | functional and scan shift at 20 MHz | both timed at ss, tt and ff, all 48 slack items pass | 20 |
| Core-clock insertion delay at ss | <= 3.2 ns | 3.12 to 3.64 ns at the registers and SRAM clock pins (project's arrival script) | 19, open |
| Core-clock skew | <= 0.6 ns | 0.524 ns at ss, 0.228 ns at ff (project's arrival script; sign-off 0.533 ns) | 19, 20 |
| Clock slew at the registers, tt | <= 150 ps | 163.7 ps on 2 of 15,536 pins | 20, open |
| Slew, load and fanout limits | met | slew misses on 144 pins of long data nets at ss | 20, open |
| Throughput | >= 19.5 Mbit/s | 19.501 Mbit/s | 20 |
| Estimator, preamble end to weights ready | <= 1,400 cycles | 590 cycles | 20 |
| Outline | about 1.25:1, long side east-west | die 2,180.40 x 1,751.68 um, core 2,160.16 x 1,729.92 um (1.249:1) | 12 |
| Starting utilization over the free area | 43% | 42.6% (822,105 um2 of synthesized cells) | 12 |
| Layers | signals met1 to met4, met5 supply only | no signal wire on met5 | 20 |
| Static IR drop, 4 mW a SRAM | <= 2% a rail | 0.041% (0.75 mV) | 20 |
| DRC, LVS, antennas, routing | clean | DRC (0 markers), LVS, antennas and routing clean | 20 |
| Size | about 38,000 cells | 80,683 synthesized cells (`NP_TAPS` = 1) | 12, open |
| Narrowed revision | 3% strip, at most 25% of cells moved or added, about 48% utilization | 13.2% moved or added, 45.3% of the reduced free area; frozen, slack, routing, grid, IR drop and 18 other checks pass, DRC and LVS not yet run | 22, open |

## What is closed and what is open

Closed: the specification and interface specification, the bit-exact model
with its test vectors, the RTL (frozen at 979e98f, `runs/09-rtl-freeze.rst`),
the self-checking bench (twelve runs pass on the RTL and on the synthesized
and routed netlists; 96.5% of lines and branches covered; 28 of 30 and 16 of
20 mutants caught), constraints for both modes, synthesis, the floorplan with
the power grid, scan in eight chains with a shift test of the routed netlist,
placement, the clock tree built by script with its skew within 0.6 ns,
routing with no overflow, router or antenna violation, GDS, DRC, LVS, the
crossings and structure checks, equivalence, IR drop, setup and hold in both
modes at every corner, the narrowed revision's stage and its own checks, and
the hand-off views (`make handoff`, written for run 19 in 1 min 51 s).

Open, listed in `signoff/pending` with figures: the upper bound of the clock
insertion delay (3.64 ns against 3.2, `runs/11-clock-balance.rst`), the
clock slew of two register pins at tt, the slew of long data nets, the size
against 38,000 cells (`runs/01-first-synthesis.rst`) and the narrowed
revision's DRC, LVS and whole sign-off. The ECO stage (`make eco`) took the
slew misses at ss from 156 to 45 on a copy of run 11's layout with setup
still met, but has not closed the electrical check nor been run on run 19,
so the GDS is still written from the route stage (`runs/12-signoff-full2.rst`).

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
`clock`, `route`, `gds`), runs the project's own checks (`xprop`, `check`,
`scan-final`, `arrival`) and then the whole sign-off. The narrowed revision
is `make narrow narrow-gds narrow-check` with its own sign-off configuration
(`signoff/fde_narrow.toml`), and `make handoff` writes the hand-off views
(GDS, abstract LEF, netlists, SPEF and Liberty at ss, tt and ff, SDC of both
modes; `doc/integration.rst`). Other targets: `make eco`, `make bench`
(every bench run, quickly), `make cases`, `make equiv`, `make scan`,
`make image`. Results go to `build/`, which should be a link to a folder
outside the checkout.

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
