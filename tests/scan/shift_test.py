#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# shift_test.py   Scan shift simulation of a stitched netlist
# ---------------------------------------------------------------------------
"""Shift a random pattern through every scan chain of a netlist and check it.

Every SRAM chip select (csb0 and csb1 of each macro) must also stay inactive
(high) before every rising clock edge of the shift: the SRAM clocks run in
shift while the wrappers' enable registers carry pattern data (finding C5).
The exit status is 0 when every chain and every chip select passes, 1 when
one fails and 2 when the test cannot run.
"""

import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = pathlib.Path(__file__).resolve().parents[2]
CELL_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = [
    ROOT / "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
    ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
]
CHAIN_COUNT = 8
HALF_PERIOD = 10

# chains 0 to 6 on clk, chain 7 on hclk
CHAIN_CLOCKS = {chain: "clk" for chain in range(7)} | {7: "hclk"}
FIRST_STAGES = re.compile(r"\.(meta_q|catch_q)")

# the SRAM macros of the netlist and their chip selects, held high in shift
SRAM_MASTER = re.compile(r"^sky130_sram_")
CHIP_SELECTS = ("csb0", "csb1")

# output pins of the kit's cells and of the SRAMs
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}

# ports that stay at a fixed level while shifting
HELD_PORTS = {
    "scan_en": 1,
    "test_mode": 1,
    "rst_n": 1,
    "hresetn": 1,
}


class ScanError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ScanError(f"{path}:{number}: cannot read '{line}'")
        chain, position, instance, domain = int(fields[0]), int(fields[1]), fields[2], fields[3]
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise ScanError(f"{path}:{number}: chain {chain} position {position} out of order")
        if flops and flops[0][1] != domain:
            raise ScanError(f"{path}:{number}: chain {chain} mixes {flops[0][1]} and {domain}")
        flops.append((instance.replace("\\", ""), domain))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ScanError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def read_ports(netlist):
    """Name and width of every port of module fde, from its declarations."""
    text = netlist.read_text()
    start = text.find("module fde ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        raise ScanError(f"{netlist}: no module fde")
    ports = {}
    for direction, msb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?(\w+)\s*;", text[start:end], re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    for name in ("clk", "hclk", "scan_in", "scan_out", *HELD_PORTS):
        if name not in ports:
            raise ScanError(f"{netlist}: module fde has no port {name}")
    if ports["scan_in"][1] != CHAIN_COUNT or ports["scan_out"][1] != CHAIN_COUNT:
        raise ScanError(f"{netlist}: scan_in and scan_out must be {CHAIN_COUNT} bits wide")
    return ports


def copy_logic(netlist, target):
    """Copy the netlist without tap, fill and decap cells, which have no pins."""
    empty = re.compile(r"^\s*sky130_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
    removed = 0
    with open(netlist) as source, open(target, "w") as out:
        for line in source:
            if empty.match(line):
                removed += 1
            else:
                out.write(line)
    return removed


# ---------------------------------------------------------------------------
# Chain structure
# ---------------------------------------------------------------------------
def read_cells(netlist):
    """Master and pin nets of every instance."""
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    for master, name, body in instance.findall(netlist.read_text()):
        nets = {key: net.strip().lstrip("\\") for key, net in pin.findall(body)}
        cells[name.lstrip("\\")] = (master, nets)
    if not cells:
        raise ScanError(f"{netlist}: no cell instances found")
    return cells


def clock_port(net, drivers, cells, ports):
    """Follow a clock net back through buffers, inverters and clock gates."""
    start = net
    for _ in range(64):
        if net in ports:
            return net
        if net not in drivers:
            raise ScanError(f"clock net {start} reaches no port (stops at {net})")
        master, nets = cells[drivers[net]]
        inputs = [pin for pin in nets if pin not in OUTPUT_PINS]
        if "CLK" in nets and "GCLK" in nets:
            net = nets["CLK"]
        elif len(inputs) == 1:
            net = nets[inputs[0]]
        else:
            raise ScanError(f"clock net {start} passes through {drivers[net]} ({master})")
    raise ScanError(f"clock net {start} does not end")


def check_structure(netlist, ports, chains):
    """Problems with the chains' clocks, balance and ends, as lines of text."""
    cells = read_cells(netlist)
    drivers = {}
    for name, (_, nets) in cells.items():
        for pin, net in nets.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    problems = []
    listed = set()
    for chain, flops in sorted(chains.items()):
        for position, (instance, domain) in enumerate(flops):
            listed.add(instance)
            if instance not in cells or "SCD" not in cells[instance][1]:
                problems.append(f"chain {chain} position {position}: {instance} is no scan flop of the netlist")
                continue
            clock = clock_port(cells[instance][1].get("CLK", ""), drivers, cells, ports)
            if clock != CHAIN_CLOCKS[chain] or domain != clock:
                problems.append(f"chain {chain} position {position}: {instance} is clocked by {clock}, "
                                f"listed as {domain}, chain on {CHAIN_CLOCKS[chain]}")
        if FIRST_STAGES.search(flops[-1][0]):
            problems.append(f"chain {chain} ends on the synchronizer first stage {flops[-1][0]}")

    unlisted = [name for name, (_, nets) in cells.items() if "SCD" in nets and name not in listed]
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain, such as {unlisted[0]}")

    for clock in set(CHAIN_CLOCKS.values()):
        lengths = [len(chains[chain]) for chain in chains if CHAIN_CLOCKS[chain] == clock]
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chains on {clock} are not balanced within one flop: {lengths}")
    return problems


def sram_macros(netlist):
    """Instance names of the SRAM macros, which must have both chip selects."""
    macros = []
    for name, (master, nets) in sorted(read_cells(netlist).items()):
        if SRAM_MASTER.match(master):
            missing = [pin for pin in CHIP_SELECTS if pin not in nets]
            if missing:
                raise ScanError(f"SRAM {name} ({master}) has no pin {missing[0]}")
            macros.append(name)
    if not macros:
        raise ScanError(f"{netlist}: no SRAM macro found")
    return macros


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
def escaped(name):
    return "\\" + name + " "


def write_bench(work, ports, chains, patterns, cycles, macros):
    with open(work / "scan_in.mem", "w") as out:
        for cycle in range(cycles):
            value = sum(patterns[chain][cycle] << chain for chain in range(CHAIN_COUNT))
            out.write(f"{value:02x}\n")

    lines = [
        "`timescale 1ns / 1ps",
        "`default_nettype wire",
        "module scan_tb;",
        f"    localparam CYCLES = {cycles};",
        "    reg clk = 1'b0;",
        "    reg hclk = 1'b0;",
        f"    reg [{CHAIN_COUNT - 1}:0] scan_in = 0;",
        f"    wire [{CHAIN_COUNT - 1}:0] scan_out;",
        f"    reg [{CHAIN_COUNT - 1}:0] stimulus [0:CYCLES-1];",
        "    integer cycle;",
        "    integer trace;",
        "    integer selects;",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "hclk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            level = HELD_PORTS.get(name, 0)
            connections.append(f".{name}({width}'d{level if width == 1 else 0})")
        else:
            connections.append(f".{name}()")
    lines.append("    fde dut (\n        " + ",\n        ".join(connections) + "\n    );")
    lines += [
        "    initial begin",
        '        $readmemh("scan_in.mem", stimulus);',
        '        trace = $fopen("scan_out.trace", "w");',
        '        selects = $fopen("chip_selects.trace", "w");',
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "            scan_in = stimulus[cycle];",
        f"            #({HALF_PERIOD} - 2);",
        '            $fwrite(trace, "%b\\n", scan_out);',
    ]
    # the chip selects of every macro, as the macro samples them at the coming
    # rising edge, one line a cycle
    for macro in macros:
        pins = ", ".join(f"dut.{escaped(macro)}.{pin}" for pin in CHIP_SELECTS)
        lines.append(f'            $fwrite(selects, "{"%b" * len(CHIP_SELECTS)} ", {pins});')
    lines += [
        '            $fwrite(selects, "\\n");',
        "            #2;",
        "            clk = 1'b1;",
        "            hclk = 1'b1;",
        f"            #{HALF_PERIOD};",
        "            clk = 1'b0;",
        "            hclk = 1'b0;",
        "        end",
        f"        #{HALF_PERIOD};",
        '        $fwrite(trace, "%b\\n", scan_out);',
        "        $fclose(trace);",
        "        $fclose(selects);",
        '        trace = $fopen("flops.trace", "w");',
    ]
    for chain, flops in sorted(chains.items()):
        for position, (instance, _) in enumerate(flops):
            lines.append(f'        $fwrite(trace, "{chain} {position} %b\\n", dut.{escaped(instance)}.Q);')
    lines += [
        "        $fclose(trace);",
        '        $display("shift done");',
        "        $finish;",
        "    end",
        "endmodule",
    ]
    (work / "scan_tb.v").write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Flops get one unit of clock-to-Q delay and every other cell none, so a
# flop behind a clock gate or a tree still samples its neighbour's old Q.
DEFINES = ["FUNCTIONAL", "UNIT_DELAY=#1"]
SIMULATOR = ROOT / "tools/netlist_sim.sh"


def simulate(work, sources, timeout):
    command = [str(SIMULATOR), "scan_tb", *DEFINES, "--", *[str(source.resolve()) for source in sources]]
    started = time.time()
    with open(work / "sim.log", "w") as out:
        try:
            status = subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ScanError(f"the simulation timed out after {timeout} s, see {work / 'sim.log'}")
    log = (work / "sim.log").read_text().splitlines()
    if status != 0 or "shift done" not in log:
        raise ScanError(f"the simulation exited {status} before the end, see {work / 'sim.log'}:\n" +
                        "\n".join(log[-15:]))
    print(f"shift: simulation took {time.time() - started:.0f} s")


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def read_trace(path, cycles):
    rows = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if len(rows) != cycles + 1 or any(len(row) != CHAIN_COUNT for row in rows):
        raise ScanError(f"{path}: {len(rows)} rows, expected {cycles + 1} of {CHAIN_COUNT} bits")
    # the string prints the highest bit first
    return [[row[CHAIN_COUNT - 1 - chain] for row in rows] for chain in range(CHAIN_COUNT)]


def check_stream(pattern, stream, length):
    """Mismatches of scan_out against the pattern delayed by the chain length."""
    return [cycle for cycle in range(length, len(stream))
            if stream[cycle] != str(pattern[cycle - length])]


def fitting_length(pattern, stream, longest):
    for length in range(1, longest + 1):
        if len(stream) - length >= 64 and not check_stream(pattern, stream, length):
            return length
    return None


def check_flops(path, chains, patterns, cycles):
    held = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ScanError(f"{path}:{number}: cannot read '{line}'")
        held[(int(fields[0]), int(fields[1]))] = fields[2]
    first_wrong = {}
    for chain, flops in chains.items():
        for position, (instance, _) in enumerate(flops):
            value = held.get((chain, position))
            if value is None:
                raise ScanError(f"{path}: no value for chain {chain} position {position}")
            if value != str(patterns[chain][cycles - 1 - position]):
                first_wrong[chain] = (position, instance, value)
                break
    return first_wrong


def check_selects(path, macros, cycles):
    """Cycles in which each chip select was low, and in which it was unknown.

    Returns (macro, pin, low, unknown, first) for every chip select, where
    first is the first cycle in which it was low, else the first in which it
    was unknown, or None when it was high in every cycle.
    """
    rows = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if len(rows) != cycles or any(len(row) != len(macros) for row in rows):
        raise ScanError(f"{path}: {len(rows)} rows, expected {cycles} of {len(macros)} macros")
    results = []
    for index, macro in enumerate(macros):
        for bit, pin in enumerate(CHIP_SELECTS):
            levels = [row[index][bit].lower() for row in rows]
            low = sum(level == "0" for level in levels)
            unknown = sum(level not in "01" for level in levels)
            first = next((cycle for cycle, level in enumerate(levels) if level == "0"),
                         next((cycle for cycle, level in enumerate(levels) if level != "1"), None))
            results.append((macro, pin, low, unknown, first))
    return results


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--extra", type=int, default=256, help="cycles checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    started = time.time()
    try:
        chains = read_chains(arguments.chains)
        ports = read_ports(arguments.netlist)
        problems = check_structure(arguments.netlist, ports, chains)
        if problems:
            for problem in problems:
                print(f"structure: FAIL: {problem}")
            return 1
        print(f"structure: {sum(len(flops) for flops in chains.values())} flops, clocks, balance and chain ends pass")
        macros = sram_macros(arguments.netlist)
        shutil.rmtree(arguments.work, ignore_errors=True)
        arguments.work.mkdir(parents=True)
        removed = copy_logic(arguments.netlist, arguments.work / "fde.v")

        lengths = {chain: len(flops) for chain, flops in chains.items()}
        longest = max(lengths.values())
        cycles = longest + arguments.extra
        draw = random.Random(arguments.seed)
        patterns = {chain: [draw.randint(0, 1) for _ in range(cycles)] for chain in range(CHAIN_COUNT)}
        write_bench(arguments.work, ports, chains, patterns, cycles, macros)

        sources = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v", *SRAM_MODELS,
                   arguments.work / "fde.v", arguments.work / "scan_tb.v"]
        for source in sources:
            if not source.exists():
                raise ScanError(f"missing {source}")
        print(f"shift: {sum(lengths.values())} flops in {CHAIN_COUNT} chains, {len(macros)} SRAM macros, "
              f"{cycles} cycles, {removed} cells without pins left out")
        simulate(arguments.work, sources, arguments.timeout)

        streams = read_trace(arguments.work / "scan_out.trace", cycles)
        first_wrong = check_flops(arguments.work / "flops.trace", chains, patterns, cycles)
        selects = check_selects(arguments.work / "chip_selects.trace", macros, cycles)
    except ScanError as error:
        print(f"shift: FAIL: {error}")
        return 2

    failed = 0
    print(f"{'chain':>5} {'domain':>6} {'length':>7} {'checked':>8} {'wrong':>6}  result")
    for chain in range(CHAIN_COUNT):
        length = lengths[chain]
        wrong = check_stream(patterns[chain], streams[chain], length)
        checked = len(streams[chain]) - length
        note = "pass"
        if wrong:
            measured = fitting_length(patterns[chain], streams[chain], longest + arguments.extra // 2)
            note = (f"FAIL, first at cycle {wrong[0]}, " +
                    (f"shifts as {measured} flops" if measured is not None else "no chain length fits"))
        if chain in first_wrong:
            position, instance, value = first_wrong[chain]
            note = ("FAIL, " if note == "pass" else note + "; ") + \
                f"first flop in error at position {position} ({instance})"
        if note != "pass":
            failed += 1
        print(f"{chain:>5} {chains[chain][0][1]:>6} {length:>7} {checked:>8} {len(wrong):>6}  {note}")

    # chip selects: high before every rising edge of the shift
    selects_failed = 0
    print(f"{'chip select':<44} {'low':>6} {'unknown':>8}  result")
    for macro, pin, low, unknown, first in selects:
        note = "pass"
        if first is not None:
            selects_failed += 1
            note = f"FAIL, first {'low' if low else 'unknown'} at cycle {first}"
        print(f"{macro + '.' + pin:<44} {low:>6} {unknown:>8}  {note}")
    print(f"chip selects: {len(selects) - selects_failed} passed, {selects_failed} failed, "
          f"each to be high in all {cycles} cycles")

    seconds = time.time() - started
    print(f"shift: {CHAIN_COUNT - failed} passed, {failed} failed, {seconds:.0f} s")
    return 1 if failed or selects_failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
