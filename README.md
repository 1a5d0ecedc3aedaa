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

![Placed layout, run 05](doc/img/fde_placed.png)

## Targets and results

The figures come from the runs named in the last column (`runs/runs.rst`),
at commit 58bbdbb for layout and at the commit of this README for the bench.
The block is **not signed off**: it has been placed with scan, and the clock
tree, routing and the whole sign-off run are still open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns | setup WNS +0.309 ns, TNS 0 (placement estimate, no tree) | 05 |
| Hold at ss and ff, 50 ps uncertainty | >= 0 | not yet timed with a tree | open |
| Fabric clock, 0.6 ns uncertainty | 20 ns | met in the same placement estimate | 05 |
| Modes | functional and scan shift at 20 MHz | constraints for both; early sign-off on the placed layout | CI |
| Core-clock arrival at the registers at ss | 2.6 to 3.2 ns, skew <= 0.6 ns | 4.82 to 4.92 ns, skew 96 ps (before scan) | 04, open |
| Throughput | >= 19.5 Mbit/s | 19.501 Mbit/s | bench workload |
| Estimator, preamble end to weights ready | <= 1,400 cycles | 590 cycles at the ports, 576 internal | bench workload |
| Outline | about 1.25:1 | die 2,180 x 1,750 um (1.25:1) | 05 |
| Starting utilization over the free area | 43% | 42.4% | 05 |
| Layers | signals met1 to met4, met5 supply only | held by the floorplan check | 05 |
| Static IR drop, 4 mW a SRAM | <= 2% a rail | not run | open |
| Size | about 38,000 cells | 79,728 cells (`NP_TAPS` = 1) | 01 |
| Narrowed revision | 3% strip, about 48% utilization | not started | open |

## What is closed and what is open

Closed: the specification and interface specification, the bit-exact model
with its test vectors, the full RTL, the self-checking bench (every run
passes, line and branch coverage above 90% in the sign-off coverage check),
constraints for both modes, synthesis, the floorplan of the plan with the
power grid, scan insertion in eight chains with a shift test, placement
within the period at ss, and equivalence of the placed netlist with the RTL.

Open, listed in `signoff/pending` with figures: the clock tree and its
insertion delay, routing, GDS, DRC and LVS, IR drop, hold and the fast
corner, the whole sign-off run, the narrowed revision and the size against
38,000 cells (`runs/01-first-synthesis.rst` gives the cause).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off checks of the function (`lock`, `design`, `bench`,
`coverage`, `mutants`), the flow through placement with scan, the floorplan
and scan checks, the equivalence of the placed netlist with the RTL and the
early sign-off of the placed layout. Other targets: `make synth`,
`make floorplan`, `make place`, `make clock`, `make image`, `make bench`
(every bench run, quickly), `make cases` (the committed test vectors equal the
model's), `make equiv`, `make scan`. Results go to `build/`, which should be a
link to a folder outside the checkout.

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
| `flow/` | floorplan, grid, placement, scan and clock scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, verification plan, design review |
| `runs/` | table of runs and their records |
