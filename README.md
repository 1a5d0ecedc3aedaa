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

![Routed layout, run 09](doc/img/fde_routed.png)

## Targets and results

The figures come from the runs named in the last column (`runs/runs.rst`).
Run 10 is the first whole sign-off (`signoff run signoff/fde.toml`) of the
routed layout of run 09 (commit 4a44611); the bench figures are from the
function checks at commit 379630e. The block is **not signed off**: run 10
ended in SIGNOFF FAIL, and `signoff/pending` lists every open item with its
figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns | setup slack +1.148 ns at ss, +2.897 at tt, +3.567 at ff | 10 |
| Hold, 50 ps uncertainty | >= 0 at every corner | functional +0.435 ns at ss, +0.103 ns at ff; shift -0.249 ns at ss (removal at the reset synchronizer, since held off by the shift constraints, not re-run) | 10 |
| Fabric clock, 0.6 ns uncertainty | 20 ns | included in the slack above | 10 |
| Modes | functional and scan shift at 20 MHz | both timed at ss, tt and ff | 10 |
| Core-clock arrival at the registers at ss | 2.6 to 3.2 ns, skew <= 0.6 ns | mean 3.31 ns, skew 1.30 ns, port skew 0.62 ns | 10, open |
| Clock slew at the registers, tt | <= 150 ps | 306 ps on 2,068 of 15,536 pins | 10, open |
| Throughput | >= 19.5 Mbit/s | 19.501 Mbit/s | bench workload |
| Estimator, preamble end to weights ready | <= 1,400 cycles | 590 cycles at the ports, 576 internal | bench workload |
| Outline | about 1.25:1 | die 2,180 x 1,752 um (1.245:1) | 10 |
| Starting utilization over the free area | 43% | 42.4% | 05 |
| Layers | signals met1 to met4, met5 supply only | no signal wire on met5 | 10 |
| Static IR drop, 4 mW a SRAM | <= 2% a rail | 0.034% VDD, 0.041% VSS | 10 |
| DRC, LVS, antennas, routing | clean | LVS, antennas and routing clean; 23 npc.2 DRC markers | 10, open |
| Size | about 38,000 cells | 79,728 cells (`NP_TAPS` = 1) | 01 |
| Narrowed revision | 3% strip, about 48% utilization | not started | open |

## What is closed and what is open

Closed: the specification and interface specification, the bit-exact model
with its test vectors, the full RTL, the self-checking bench (twelve runs
pass; 96.5% of lines and branches covered; 28 of 30 and 16 of 20 mutants
caught), constraints for both modes, synthesis, the floorplan with the power
grid, scan insertion in eight chains with a shift test, placement, a clock
tree built by script, routing with no overflow, router or antenna violation,
GDS, LVS, the crossings and structure checks, IR drop and functional setup
and hold at every corner.

Open, listed in `signoff/pending` with figures: the clock arrival window and
skew, the clock slew at the registers, 23 npc.2 DRC markers, the electrical
limits on two hold buffers and the unbuffered AHB inputs, a whole sign-off
run on the present RTL and constraints (the block former's overrun fix and
the shift constraints came after run 10), the recorded sign-off figures, the
size against 38,000 cells (`runs/01-first-synthesis.rst` gives the cause)
and the narrowed revision. RTL freeze has not been declared.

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
`scan-final`, `arrival`) and then the whole sign-off. Other targets:
`make bench` (every bench run, quickly), `make cases`, `make equiv`,
`make scan`, `make image`. Results go to `build/`, which should be a link to
a folder outside the checkout.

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
