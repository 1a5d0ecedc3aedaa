# ---------------------------------------------------------------------------
# power_breakdown.py   Sign-off power by class, unit and SRAM port
# ---------------------------------------------------------------------------
# The first folder is broken down in full and the others give a row each of
# the totals table.
#
#   python3 runs/power_breakdown.py --run "run 65" --out FILE.rst FOLDER ...
import argparse
import collections
import csv
import json
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+", help="sign-off output folder of a level")
parser.add_argument("--run", required=True, help="the run that wrote the folders")
parser.add_argument("--out", required=True, help="RST file to write")
parser.add_argument("--no-estimate", action="store_true", help="leave out the yield of clock gating")
args = parser.parse_args()

UNITS = ["u_det", "u_est", "u_fft", "u_ifft", "u_wapply", "u_blockf", "u_fifo", "u_ahb"]
SPARE = "spare cells"
REST = "the rest"
HOLD_BUFFER = re.compile(r"^hold\d+$")

# Sinks' clock slews are not in the folder. The flip-flops' clock-pin
# tables change by less than 2% between 0.02 and 0.3 ns.
CLOCK_SLEW_NS = 0.1

# release 2.0 estimate
TARGET_MW = 117.0
DETECTOR_KEPT = re.compile(r"^u_det\.(flag_sop|flag_valid|bit_data|bit_sop|bit_valid|go\d|load_page|"
                           r"load_pending|first_valid|pair_valid|step_\w+|turn)[\[$]")
TRANSFORM = re.compile(r"^u_est\.u_sdf\.")
TAP_STORE = re.compile(r"^u_est\.store\[(\d+)\]\[\d+\]")
DELAY_LINE = re.compile(r"^u_i?fft\.u_stage\d+\.line_q\[")
OUTPUT_PIPE = re.compile(r"^u_est\.u_[hk]_pipe\.")

# Transform passes A, B and C, from first read to last output, as values of
# the estimator's step count in its compute state, which ends at step 540.
PASSES = [(0, 77), (96, 173), (192, 493)]
COMPUTE_STEPS = 541


def fail(message):
    sys.exit(f"power_breakdown: {message}")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r"""\s*(?:
    (?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^)]*)\)\s*\{ |
    (?P<close>\}) |
    (?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*; |
    (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>[^)]*)\)\s*;?
    )""", re.X)
NUMBER = re.compile(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?")


def interpolate(index, values, x):
    if not index or len(values) == 1:
        return values[0]
    if x <= index[0]:
        return values[0]
    for k in range(1, len(index)):
        if x <= index[k]:
            span = (x - index[k - 1]) / (index[k] - index[k - 1])
            return values[k - 1] + span * (values[k] - values[k - 1])
    return values[-1]


def read_liberty(path, wanted):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read Liberty {path} ({error})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    cell = pin = power = table = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            fail(f"{path}: cannot parse at '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            name = match.group("group_args").strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = {"pins": {}, "register": False, "gate": False} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
            elif cell is None:
                continue
            elif kind in ("ff", "latch") and len(stack) == 3:
                cell["register"] = True
            elif kind in ("pin", "bus") and stack[-2] == "cell":
                pin = cell["pins"].setdefault(name, {"power": []})
            elif kind == "internal_power" and pin is not None and stack[-2] == "pin":
                power = {}
                pin["power"].append(power)
            elif kind in ("rise_power", "fall_power") and power is not None:
                table = power.setdefault(kind, {"index": [], "values": []})
        elif match.group("close"):
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and stack and stack[-1] == "cell":
                pin = None
            elif kind == "internal_power" and stack and stack[-1] == "pin":
                power = None
            elif kind in ("rise_power", "fall_power"):
                table = None
        elif cell is None:
            continue
        elif match.group("attribute"):
            key = match.group("attribute")
            value = match.group("value").strip().strip('"')
            if key == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["gate"] = True
            elif pin is not None and power is None and key in ("direction", "capacitance", "function", "clock"):
                pin[key] = value
        elif table is not None:
            key = match.group("complex")
            if key in ("index_1", "values"):
                numbers = [float(x) for x in NUMBER.findall(match.group("complex_args"))]
                table["index" if key == "index_1" else "values"] = numbers
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"{path} holds no cell {', '.join(missing)}")
    for name, cell in cells.items():
        cell["inputs"] = [p for p, d in cell["pins"].items() if d.get("direction") == "input"]
        cell["outputs"] = [p for p, d in cell["pins"].items() if d.get("direction") == "output"]
        clocks = [p for p, d in cell["pins"].items() if d.get("clock") == "true"]
        cell["clock_pin"] = clocks[0] if len(clocks) == 1 else None
        cell["clock_energy_pj"] = {}
        for clock in clocks:
            edges = []
            for power in cell["pins"][clock]["power"]:
                if "rise_power" not in power or "fall_power" not in power:
                    fail(f"{path}: {name}/{clock} has an internal power group without both edges")
                rise = interpolate(power["rise_power"]["index"], power["rise_power"]["values"], CLOCK_SLEW_NS)
                fall = interpolate(power["fall_power"]["index"], power["fall_power"]["values"], CLOCK_SLEW_NS)
                edges.append((rise + fall) / 2)
            if not edges:
                fail(f"{path}: {name}/{clock} has no internal power")
            cell["clock_energy_pj"][clock] = sum(edges) / len(edges)
        cell["follows"] = None
        if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
            function = cell["pins"][cell["outputs"][0]].get("function", "").replace("(", "").replace(")", "").strip()
            if function in (cell["inputs"][0], "!" + cell["inputs"][0]):
                cell["follows"] = (cell["inputs"][0], cell["outputs"][0])
        if cell["gate"]:
            if cell["clock_pin"] is None or len(cell["outputs"]) != 1:
                fail(f"{path}: clock gate {name} without one clock pin and one output")
            cell["follows"] = (cell["clock_pin"], cell["outputs"][0])
    return cells


# ---------------------------------------------------------------------------
# Sign-off folder
# ---------------------------------------------------------------------------
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: no figures ({error})")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: no figure {name}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    instances = {}
    try:
        with open(path) as stream:
            reader = csv.reader(stream, delimiter="\t")
            if next(reader) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header")
            for row in reader:
                if len(row) != 6:
                    fail(f"{path}: line {reader.line_num} has {len(row)} fields")
                try:
                    values = [float(x) * 1e3 for x in row[2:]]
                except ValueError:
                    fail(f"{path}: line {reader.line_num} holds no number")
                instances[row[0]] = (row[1], values)
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    if not instances:
        fail(f"{path} is empty")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    trailer = []
    try:
        for line in open(path):
            line = line.rstrip("\n")
            if not trailer and line.startswith("set "):
                match = ACTIVITY_LINE.match(line)
                if not match:
                    fail(f"{path}: cannot parse '{line[:80]}'")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}: cannot parse '{line[:80]}'")
            elif line.strip():
                trailer.append(line)
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    # The file ends in the loop that applies the table, and holds nothing else.
    if not activity or "set_power_pin_activity" not in "\n".join(trailer):
        fail(f"{path}: no activity table with its loop")
    return activity


def read_clocks(folder):
    path = os.path.join(folder, "power", "mode.sdc")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    clocks = {}
    for line in text.splitlines():
        if line.startswith("create_clock"):
            port = re.search(r"\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
            period = re.search(r"-period\s+(\S+)", line)
            if not port or not period:
                fail(f"{path}: cannot parse '{line[:80]}'")
            clocks[port.group(1)] = float(period.group(1))
    if not clocks:
        fail(f"{path} creates no clock")
    return clocks


PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]+)\s*\)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)


def read_netlist(folder):
    path = os.path.join(folder, "layout", "final.v")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    header = text.find(";", text.find("module"))
    if header < 0:
        fail(f"{path} holds no module")
    instances = {}
    for statement in text[header + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "endmodule", "assign"):
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not read ('{statement[:60]}')")
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = PIN.findall(body)
        if len(pins) != len(re.findall(r"\.\w+\(", body)):
            fail(f"{path}: cannot parse the pins of {name}")
        connections = {}
        for pin, net in pins:
            net = net.strip()
            if net.startswith("{"):
                connections[pin] = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
            else:
                connections[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


# ---------------------------------------------------------------------------
# Analysis of one level
# ---------------------------------------------------------------------------
def tree_kind(name):
    match = re.match(r"clk_(?:\w*?_)?(leaf|head|gate|corridor|relay|trunk)(_|$)", name)
    return match.group(1) if match else None


def tree_branch(name):
    match = re.match(r"clk_(\w+?)_(leaf|head|gate)_\d+", name)
    return match.group(1) if match else None


def analyse(folder):
    figures = read_report(folder)
    power = read_instances(folder)
    activity = read_activity(folder)
    clocks = read_clocks(folder)
    netlist = read_netlist(folder)
    level = {"folder": folder, "figures": figures, "power": power, "activity": activity,
             "clocks": clocks, "netlist": netlist}

    missing = [name for name in netlist if name not in power]
    if missing:
        fail(f"{folder}: {len(missing)} netlist instances have no power, e.g. {missing[0]}")

    cells = {}
    used = {cell for cell, _ in netlist.values()}
    standard = {cell for cell in used if cell.startswith("sky130_fd_sc_hd__")}
    cells.update(read_liberty(STANDARD_LIBERTY, standard))
    for macro in sorted(used - standard):
        cells.update(read_liberty(MACRO_LIBERTY.format(cell=macro), {macro}))
    level["cells"] = cells

    # nets
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in netlist.items():
        pins = cells[cell]["pins"]
        for pin, net in connections.items():
            if pin not in pins:
                fail(f"{folder}: {name} connects pin {pin}, which {cell} lacks")
            direction = pins[pin].get("direction")
            for one in (net if isinstance(net, list) else [net]):
                if direction == "output":
                    driver[one] = (name, pin)
                elif direction == "input":
                    loads[one].append((name, pin))
                else:
                    fail(f"{folder}: {cell}/{pin} has no direction")

    # clock network
    tree = {}
    sinks = {}
    order = []
    for root in clocks:
        if root not in activity:
            fail(f"{folder}: no activity on clock port {root}")
        queue = [(root, None)]
        while queue:
            net, parent = queue.pop()
            for name, pin in loads[net]:
                cell = cells[netlist[name][0]]
                if cell["follows"] and cell["follows"][0] == pin:
                    if name in tree:
                        fail(f"{folder}: clock cell {name} is reached twice")
                    tree[name] = {"root": root, "parent": parent, "sinks": [], "children": [],
                                  "gate": cell["gate"]}
                    order.append(name)
                    if parent:
                        tree[parent]["children"].append(name)
                    out = netlist[name][1].get(cell["follows"][1])
                    if out:
                        queue.append((out, name))
                elif "__diode_" in netlist[name][0]:
                    # an antenna diode on a clock wire is no sink
                    continue
                else:
                    if (name, pin) in sinks:
                        fail(f"{folder}: clock sink {name}/{pin} is reached twice")
                    sinks[(name, pin)] = {"root": root, "parent": parent}
                    if parent:
                        tree[parent]["sinks"].append((name, pin))
    odd = [f"{name}/{pin}" for name, pin in sinks if not cells[netlist[name][0]]["register"]
           and netlist[name][0].startswith("sky130_fd_sc_hd__")]
    if odd:
        fail(f"{folder}: the clock reaches {len(odd)} pins of neither register nor SRAM, e.g. {odd[0]}")
    named = [name for name in netlist if re.match(r"clk_|clkbuf_\d|clkbuf_leaf_", name)]
    stray = [name for name in named if name not in tree]
    if stray:
        fail(f"{folder}: {len(stray)} clock-tree cells are off the clock network, e.g. {stray[0]}")
    level["tree"] = tree
    level["sinks"] = sinks
    level["main_clock"] = max(clocks, key=lambda port: activity[port][0])
    level["drivers"] = driver

    # units
    unit_memo = {}

    def unit_of(name):
        if name in unit_memo:
            return unit_memo[name]
        if "." in name:
            first = name.split(".")[0]
            unit = first if first in UNITS else REST
        elif name.startswith("spare_"):
            unit = SPARE
        else:
            unit_memo[name] = REST
            votes = collections.Counter()
            cell, connections = netlist[name] if name in netlist else (None, {})
            for pin in (cells[cell]["inputs"] if cell else []):
                source = driver.get(connections.get(pin)) if isinstance(connections.get(pin), str) else None
                if source:
                    votes[unit_of(source[0])] += 1
            unit = votes.most_common(1)[0][0] if votes else REST
        unit_memo[name] = unit
        return unit

    level["unit_of"] = unit_of

    def rate(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"{folder}: no activity on {key}")
        return activity[key]

    level["rate"] = rate

    # sink capacitance below every tree cell, by unit
    for name, sink in sinks.items():
        cell = cells[netlist[name[0]][0]]
        capacitance = cell["pins"][name[1]].get("capacitance")
        if capacitance is None:
            fail(f"{folder}: {netlist[name[0]][0]}/{name[1]} has no capacitance")
        sink["capacitance"] = float(capacitance)
        sink["unit"] = unit_of(name[0])
    for name in reversed(order):
        below = collections.Counter()
        for sink in tree[name]["sinks"]:
            below[sinks[sink]["unit"]] += sinks[sink]["capacitance"]
        for child in tree[name]["children"]:
            below.update(tree[child]["below"])
        tree[name]["below"] = below
        tree[name]["load"] = sum(below.values())

    # gating of every sink: the nearest clock gate above it
    def gating(sink):
        parent = sinks[sink]["parent"]
        while parent and not tree[parent]["gate"]:
            parent = tree[parent]["parent"]
        return parent

    level["gating"] = gating

    # classes and units
    split = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    registers = {}
    clock_kinds = collections.Counter()
    branches = collections.defaultdict(collections.Counter)
    macros = []
    for name, (cellname, values) in power.items():
        total = values[3]
        if name not in netlist:
            # fill and taps, which the netlist leaves out
            split["other"] += total
            by_unit[REST]["logic"] += total
            continue
        cell = cells[cellname]
        if not cellname.startswith("sky130_fd_sc_hd__"):
            split["sram_liberty"] += total
            by_unit[unit_of(name)]["sram_liberty"] += total
            macros.append(name)
        elif name in tree:
            split["clock"] += total
            node = tree[name]
            kind = tree_kind(name) or ("unit gate" if node["gate"] else "other")
            clock_kinds[kind] += total
            branch = tree_branch(name) or (f"{node['root']} tree" if kind == "other" else kind)
            branches[branch]["power"] += total
            branches[branch]["cells"] += 1
            node["power"] = total
            if node["load"]:
                for unit, capacitance in node["below"].items():
                    by_unit[unit]["clock"] += total * capacitance / node["load"]
            else:
                by_unit[unit_of(name)]["clock"] += total
        elif cell["register"]:
            clock = cell["clock_pin"]
            if clock is None:
                fail(f"{folder}: register cell {cellname} has no single clock pin")
            pin_power = cell["clock_energy_pj"][clock] * rate(name, clock)[0] * 1e-9
            registers[name] = {"clock_pin": pin_power, "total": total, "internal": values[0], "cell": cellname}
            split["register_clock"] += pin_power
            split["register_data"] += total - pin_power
            unit = unit_of(name)
            by_unit[unit]["register_clock"] += pin_power
            by_unit[unit]["register_data"] += total - pin_power
        elif not cell["outputs"] or HOLD_BUFFER.match(name):
            split["other"] += total
            by_unit[unit_of(name)]["logic"] += total
        else:
            split["logic"] += total
            by_unit[unit_of(name)]["logic"] += total
    level["registers"] = registers
    level["macros"] = sorted(macros)

    # SRAM power beyond Liberty
    fixed = figures["macro_power_mw"] - split["sram_liberty"]
    split["sram_fixed"] = fixed
    for name in macros:
        by_unit[unit_of(name)]["sram_fixed"] += fixed / len(macros)
    listed = sum(values[3] for _, values in power.values())
    if abs(listed + fixed - figures["power_mw"]) > 0.01:
        fail(f"{folder}: instances and SRAM fixed power give {listed + fixed:.3f} mW, "
             f"the report {figures['power_mw']:.3f} mW")
    level["split"] = split
    level["by_unit"] = by_unit
    level["clock_kinds"] = clock_kinds

    # branch load and clock rate
    for name, node in tree.items():
        branch = tree_branch(name)
        if branch and tree_kind(name) == "leaf":
            rates = [rate(sink[0], sink[1])[0] for sink in node["sinks"]]
            branches[branch]["sinks"] += len(node["sinks"])
            branches[branch]["edges"] += sum(rates)
    level["branches"] = branches
    return level


# ---------------------------------------------------------------------------
# Figures of the estimate
# ---------------------------------------------------------------------------
def share(level, sink, kinds):
    tree = level["tree"]
    sinks = level["sinks"]
    total = 0.0
    parent = sinks[sink]["parent"]
    while parent:
        node = tree[parent]
        if tree_kind(parent) in kinds and node["load"]:
            total += node["power"] * sinks[sink]["capacitance"] / node["load"]
        parent = node["parent"]
    return total


def leaf_count(level, group):
    counts = collections.Counter()
    for sink in group:
        parent = level["sinks"][sink]["parent"]
        while parent and tree_kind(parent) != "leaf":
            parent = level["tree"][parent]["parent"]
        if parent:
            counts[parent] += level["sinks"][sink]["capacitance"] / level["tree"][parent]["load"]
    return sum(counts.values()), len(counts)


def register_sink(level, name):
    return (name, clock_pin(level, name))


def clock_pin(level, name):
    return level["cells"][level["netlist"][name][0]]["clock_pin"]


def open_fraction(level, names):
    edges = sum(level["rate"](name, clock_pin(level, name))[0] for name in names)
    return edges / len(names) / level["activity"][level["main_clock"]][0]


def enable_root(level, net):
    while True:
        source = level["drivers"].get(net)
        if not source:
            return net
        cell = level["cells"][level["netlist"][source[0]][0]]
        follows = cell["follows"]
        if not follows or cell["gate"] or "!" in cell["pins"][follows[1]].get("function", ""):
            return net
        net = level["netlist"][source[0]][1][follows[0]]


def group_name(names):
    shapes = collections.defaultdict(list)
    for name in names:
        parts = re.split(r"(\[\d+\])", name.split("$")[0])
        shapes[tuple(part for part in parts if not re.fullmatch(r"\[\d+\]", part))].append(parts)
    members = max(shapes.values(), key=len)
    parts = list(members[0])
    for k, part in enumerate(parts):
        if re.fullmatch(r"\[\d+\]", part) and any(member[k] != part for member in members):
            parts[k] = "[]"
    return "".join(parts) + (" and others" if len(shapes) > 1 else "")


# ---------------------------------------------------------------------------
# RST
# ---------------------------------------------------------------------------
lines = []


def say(text=""):
    if text.startswith(".. ") or not text:
        lines.append(text)
    else:
        lines.extend(textwrap.wrap(text, 76, break_long_words=False, break_on_hyphens=False))


def table(header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")


def heading(text, mark="="):
    lines.append(text)
    lines.append(mark * len(text))
    lines.append("")


def mw(value, places=2):
    return f"{value:.{places}f}"


def code(text):
    return f"``{text}``"


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
STANDARD_LIBERTY = os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
MACRO_LIBERTY = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/lib/{cell}_TT_1p8V_25C.lib")

levels = []
for folder in args.levels:
    level = analyse(folder.rstrip("/"))
    levels.append(level if not levels else {key: level[key] for key in ("folder", "figures", "split")})
base = levels[0]
label = os.path.basename(base["folder"])
figures = base["figures"]
split = base["split"]
total_mw = figures["power_mw"]
activity = base["activity"]
netlist = base["netlist"]
cells = base["cells"]
rate = base["rate"]
unit_of = base["unit_of"]
registers = base["registers"]

roots = base["clocks"]
main_clock = base["main_clock"]
full_rate = activity[main_clock][0]
frequency = 1e3 / roots[main_clock]

gate_cells = [name for name in base["tree"] if tree_kind(name) == "gate"]
gate_mw = sum(base["tree"][name]["power"] for name in gate_cells) / len(gate_cells) if gate_cells else 0.0

say(f".. Generated by runs/power_breakdown.py from the sign-off folders of {args.run}.")
say(".. ---------------------------------------------------------------------------")
say(f".. {os.path.basename(args.out)}   Power of {args.run} by class, unit and SRAM port")
say(".. ---------------------------------------------------------------------------")
say()
title = f"Power of {args.run[:1].upper()}{args.run[1:]}"
lines.extend(["=" * len(title), title, "=" * len(title), ""])
say(f"Sign-off computes the power of {code(label)} at tt on the testbench's workload "
    f"({roots[main_clock]:.2f} ns on {code(main_clock)}) from the routed netlist, its "
    f"parasitics and the simulated activity of every pin, and adds a fixed figure to every SRAM "
    f"instance. The tables below split its {mw(total_mw, 1)} mW by the kind of cell, by unit and "
    f"by SRAM port" + ("." if args.no_estimate else ", and estimate what clock gating can take off it."))
say()

# -- 1 --------------------------------------------------------------------
heading("1 Power by class")
say("Sign-off's own figures are these:")
say()
rows = []
for name, text in [("power_mw", "Total"), ("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
                   ("leakage_power_mw", "Leakage"), ("clock_power_mw", "Clock"),
                   ("sequential_power_mw", "Sequential"), ("combinational_power_mw", "Combinational"),
                   ("macro_power_mw", "Macro"), ("pad_power_mw", "Pad")]:
    rows.append([text, mw(figures[name])])
table(["Figure", "mW"], rows, [40, 20])

fixed = split["sram_fixed"]
macro_count = len(base["macros"])
say(f"The macro figure is {mw(figures['macro_power_mw'])} mW, of which {mw(split['sram_liberty'])} mW is the "
    f"Liberty power of the {macro_count} SRAM instances in the instance table and {mw(fixed)} mW "
    f"({mw(fixed / macro_count)} mW an instance) the fixed part, which no design change moves. "
    f"The instance table and the fixed part add up to the total.")
say()
say("The split below puts every instance in one class. The clock network is every cell between a "
    "clock port and the clock pins, clock gates included. A register's clock-pin power is its clock "
    "pin's internal energy in the kit's tt Liberty, read at a slew of "
    f"{CLOCK_SLEW_NS} ns, times the pin's toggle rate, and the rest of its power (data, output, "
    "leakage) is counted as data. Other is the cells without outputs (fill, taps, antenna "
    "diodes) and the hold buffers.")
say()


def split_rows(level):
    values = level["split"]
    return [values["sram_fixed"], values["sram_liberty"], values["clock"], values["register_clock"],
            values["register_data"], values["logic"], values["other"]]


CLASS_NAMES = ["SRAM fixed", "SRAM Liberty", "Clock network", "Register clock pins", "Register data",
               "Combinational logic", "Other"]
rows = [[text, mw(value), f"{100 * value / total_mw:.1f}"] for text, value in zip(CLASS_NAMES, split_rows(base))]
rows.append(["Total", mw(sum(split_rows(base))), "100.0"])
table(["Class", "mW", "Share (%)"], rows, [40, 20, 20])

quiet = [info for name, info in registers.items()
         if all(rate(name, pin)[0] == 0 for pin in cells[info["cell"]]["outputs"])
         and rate(name, cells[info["cell"]]["clock_pin"])[0] > 0
         and all(rate(name, pin)[0] == 0 for pin in cells[info["cell"]]["inputs"]
                 if pin not in (cells[info["cell"]]["clock_pin"], "SCE", "SCD"))]
registers_total = split["register_clock"] + split["register_data"]
text = (f"Sign-off's sequential figure ({mw(figures['sequential_power_mw'])} mW) compares with the "
        f"registers' whole power here ({mw(registers_total)} mW) and its clock figure "
        f"({mw(figures['clock_power_mw'])} mW) with the clock network ({mw(split['clock'])} mW).")
if quiet:
    ratio = sum(info["internal"] for info in quiet) / sum(info["clock_pin"] for info in quiet)
    text += (f" The {len(quiet):,} registers whose outputs and data inputs never toggle draw "
             f"{100 * ratio:.1f}% of their computed clock-pin power as internal power, which bears "
             f"out the split.")
say(text)
say()

say("The clock network splits by kind of cell as follows. Leaves include their delay cells, and "
    "unit gates are the clock gates inside the units.")
say()
kinds = base["clock_kinds"]
rows = []
for kind, text in [("leaf", "Leaves"), ("head", "Heads"), ("gate", "Branch gates"), ("corridor", "Corridors"),
                   ("relay", "Relays"), ("trunk", "Trunk"), ("unit gate", "Unit gates"),
                   ("other", "Other clock buffers")]:
    if kind in kinds:
        rows.append([text, mw(kinds[kind])])
rows.append(["Total", mw(sum(kinds.values()))])
table(["Cells", "mW"], rows, [40, 20])

say("Each branch of the clock tree is listed below with its cells' power and its leaves' sinks. "
    "The open fraction is the mean clock rate of those sinks against the free clock.")
say()
rows = []
for branch, values in sorted(base["branches"].items(), key=lambda item: -item[1]["power"]):
    opened = values["edges"] / values["sinks"] / full_rate if values["sinks"] else None
    rows.append([code(branch) if values["sinks"] else branch, f"{values['cells']:.0f}", mw(values["power"]),
                 f"{values['sinks']:.0f}" if values["sinks"] else "", f"{opened:.3f}" if opened else ""])
table(["Branch", "Cells", "mW", "Sinks", "Open"], rows, [30, 15, 15, 15, 15])

# -- 2 --------------------------------------------------------------------
heading("2 Power by unit")
say("A cell belongs to the unit of the first level of its name. Cells at the top level (buffers "
    "that placement and timing repair added) go to the unit that drives them, found through "
    "their inputs. A clock-tree cell's power is shared among the units by the clock-pin "
    "capacitance of the sinks below it, so leaves go by their own sinks and heads, corridors, "
    "relays and trunk in proportion to theirs. The rest holds the small top-level pipes, the "
    "ports' buffers, fill, taps and antenna diodes.")
say()
columns = ["register_clock", "register_data", "logic", "clock", "sram_liberty", "sram_fixed"]
rows = []
sums = collections.Counter()
for unit in UNITS + [SPARE, REST]:
    values = base["by_unit"].get(unit, collections.Counter())
    sums.update(values)
    rows.append([code(unit) if unit in UNITS else unit.capitalize()] + [mw(values[column]) for column in columns]
                + [mw(sum(values[column] for column in columns))])
rows.append(["Total"] + [mw(sums[column]) for column in columns] + [mw(sum(sums[column] for column in columns))])
table(["Unit", "Register clock pins (mW)", "Register data (mW)", "Logic (mW)", "Clock tree (mW)",
       "SRAM Liberty (mW)", "SRAM fixed (mW)", "Total (mW)"], rows, [16, 12, 12, 12, 12, 12, 12, 12])

# -- 3 --------------------------------------------------------------------
heading("3 SRAM clock pins")
say("Every SRAM clock pin draws its Liberty energy on each edge, selected or not. The gating is "
    "the branch of the clock gate above the pin, or free. The select rate is the fraction of "
    "time the port's chip select is asserted (one less the duty of its active-low pin).")
say()
ports = []
for name in base["macros"]:
    cell = cells[netlist[name][0]]
    for pin in sorted(p for p in cell["pins"] if cell["pins"][p].get("clock") == "true"):
        select_pin = pin.replace("clk", "csb")
        if select_pin not in cell["pins"]:
            fail(f"{name}: no chip select {select_pin} beside {pin}")
        edges, _ = rate(name, pin)
        select_edges, select_duty = rate(name, select_pin)
        gate = base["gating"]((name, pin))
        energy = cell["clock_energy_pj"][pin]
        ports.append({"name": name, "pin": pin, "edges": edges, "energy": energy,
                      "power": energy * edges * 1e-9, "select": 1 - select_duty,
                      "bursts": select_edges / 2, "gate": gate,
                      "gating": "free" if gate is None else (tree_branch(gate) or gate)})
if len(ports) != 2 * macro_count:
    fail(f"{label}: {len(ports)} SRAM clock pins on {macro_count} instances")
rows = [[code(f"{port['name']}.{port['pin']}"), code(port["gating"]) if port["gate"] else "free",
         f"{port['edges'] / 1e6:.1f}", f"{port['energy']:.2f}", mw(port["power"]), f"{100 * port['select']:.1f}"]
        for port in ports]
rows.append(["Total", "", "", "", mw(sum(port["power"] for port in ports)), ""])
table(["Pin", "Gating", "Edges (M/s)", "Energy per edge (pJ)", "Power (mW)", "Select rate (%)"], rows,
      [40, 12, 12, 12, 12, 12])

# -- 4 --------------------------------------------------------------------
low = high = needed = None
if not args.no_estimate:
    heading("4 Yield of clock gating")
    needed = total_mw - TARGET_MW
    say(f"Release 2.0 must bring the total from {mw(total_mw, 1)} mW to at most {mw(TARGET_MW, 0)} mW, "
        f"{mw(needed)} mW less, at the same function. The estimates below take the figures above at "
        f"face value. A gated register or SRAM pin keeps its energy per edge and loses the edges in "
        f"the cycles its gate is closed, and so does its share of the leaves (and heads) that drive "
        f"it. A new gate is charged {mw(1e3 * gate_mw, 1)} uW, the mean power of the branch gates on "
        f"the free clock. Data power, logic and the enables' own logic are taken as unchanged. The "
        f"clock tree will be built again, so the shares of leaves and heads are a guide only.")
    say()
    means = []

    # a: SRAM port gates
    heading("4.1 SRAM port gates", "-")
    free_ports = [port for port in ports if port["gate"] is None]
    rows = []
    low = high = 0.0
    for port in free_ports:
        closed_high = 1 - port["select"]
        closed_low = max(0.0, closed_high - port["bursts"] / (frequency * 1e6))
        saving_high = port["power"] * closed_high - gate_mw
        saving_low = port["power"] * closed_low - gate_mw
        low += saving_low
        high += saving_high
        rows.append([code(f"{port['name']}.{port['pin']}"), mw(port["power"]), f"{100 * port['select']:.1f}",
                     f"{port['bursts'] / 1e3:.0f}", mw(saving_low), mw(saving_high)])
    rows.append(["Total", mw(sum(port["power"] for port in free_ports)), "", "", mw(low), mw(high)])
    say(f"A gate on each of the {len(free_ports)} free SRAM clock pins opens in the cycles its port "
        "is selected. The upper figure is the pin's power times the unselected fraction, less the "
        "gate. The lower one also keeps the gate open one more cycle for every run of selected "
        "cycles, in case the enable has to come a cycle early.")
    say()
    table(["Pin", "Power (mW)", "Select rate (%)", "Select runs (k/s)", "Saving, low (mW)", "Saving, high (mW)"],
          rows, [40, 12, 12, 12, 12, 12])
    means.append(("SRAM port gates", low, high))

    # b: detector step gates
    heading("4.2 Detector step gates", "-")
    detector = [name for name in registers if unit_of(name) == "u_det"]
    detector_free = [name for name in detector if base["gating"](register_sink(base, name)) is None]
    stepped = [name for name in detector if not DETECTOR_KEPT.match(name)
               and base["gating"](register_sink(base, name)) is None]
    sink_list = [register_sink(base, name) for name in stepped]
    pins_mw = sum(registers[name]["clock_pin"] for name in stepped)
    leaves_mw = sum(share(base, sink, ("leaf",)) for sink in sink_list)
    heads_mw = sum(share(base, sink, ("head",)) for sink in sink_list)
    equivalent, touched = leaf_count(base, sink_list)
    low = 0.75 * (pins_mw + leaves_mw) - touched * gate_mw
    high = 0.75 * (pins_mw + leaves_mw + heads_mw) - equivalent * gate_mw
    say(f"{code('u_det')} has {len(detector):,} registers, {len(detector_free):,} of them on the free "
        f"clock. The estimate gates {len(stepped):,} of those, every one but the "
        f"{len(detector_free) - len(stepped)} control and bit-pipeline registers with asynchronous "
        "reset (the flags, the go, load, step and turn registers and the bit outputs). They would "
        "see one clock edge in four. The low figure gates below the heads "
        "with a gate for every leaf that drives them, the high one above the heads with a gate for "
        "the leaves' equivalent number.")
    say()
    rows = [["Registers gated", f"{len(stepped):,}"],
            ["Clock-pin power (mW)", mw(pins_mw)],
            ["Share of free leaves (mW)", mw(leaves_mw)],
            ["Share of free heads (mW)", mw(heads_mw)],
            ["Leaves driving them (equivalent)", f"{touched} ({equivalent:.0f})"],
            ["Saving, low (mW)", mw(low)],
            ["Saving, high (mW)", mw(high)]]
    table(["Figure", "Value"], rows, [50, 20])
    means.append(("Detector step gates", low, high))

    # c: estimator transform and tap store gates
    heading("4.3 Estimator transform and tap store gates", "-")
    estimator = [name for name in registers if unit_of(name) == "u_est"]
    transform = [name for name in estimator if TRANSFORM.match(name)]
    store = [name for name in estimator if TAP_STORE.match(name)]
    state = {}
    for bit in (0, 1):
        found = [name for name in registers if re.match(rf"^u_est\.state\[{bit}\]\$", name)]
        if len(found) != 1:
            fail(f"{label}: no single register u_est.state[{bit}]")
        state[bit] = rate(found[0], "Q")[1]
    collect_duty, compute_duty = state[0], state[1]
    pass_steps = sum(end - start + 1 for start, end in PASSES)

    transform_open = open_fraction(base, transform)
    closed_high = max(0.0, 1 - compute_duty * pass_steps / COMPUTE_STEPS / transform_open)
    closed_low = max(0.0, 1 - compute_duty / transform_open)
    transform_sinks = [register_sink(base, name) for name in transform]
    transform_pins = sum(registers[name]["clock_pin"] for name in transform)
    transform_leaves = sum(share(base, sink, ("leaf",)) for sink in transform_sinks)
    transform_low = transform_pins * closed_low
    transform_high = (transform_pins + transform_leaves) * closed_high

    store_pins = store_leaves = store_saved_pins = store_saved_leaves = 0.0
    words = set()
    for name in store:
        words.add(TAP_STORE.match(name).group(1))
        edges = rate(name, clock_pin(base, name))[0]
        loading = rate(name, "DE")[1] if "DE" in cells[registers[name]["cell"]]["pins"] else 1.0
        closed = max(0.0, 1 - loading / (edges / full_rate)) if edges else 0.0
        leaf = share(base, register_sink(base, name), ("leaf",))
        store_pins += registers[name]["clock_pin"]
        store_leaves += leaf
        store_saved_pins += registers[name]["clock_pin"] * closed
        store_saved_leaves += leaf * closed
    store_open = open_fraction(base, store) if store else 0.0
    store_gates = len(words) * gate_mw * store_open
    store_low = store_saved_pins - store_gates
    store_high = store_saved_pins + store_saved_leaves - store_gates
    gates = collections.Counter(tree_branch(base["gating"](sink) or "") or "free" for sink in transform_sinks)
    say(f"The transform counted is every register under {code('u_est.u_sdf')}: the five delay-feedback "
        f"stages' lines and outputs, the W32 twiddle multiplier ({code('u_twiddle')}, its operand "
        f"registers and four products) and the eighth-turn butterfly ({code('u_eighth')}), "
        f"{len(transform):,} registers on the {', '.join(sorted(gates))} branch. The estimator's gate is open "
        f"{100 * transform_open:.1f}% of the time, in the collect state ({100 * collect_duty:.1f}% of "
        f"the time, duty of {code('state[0]')}) and the compute state ({100 * compute_duty:.1f}%, duty "
        f"of {code('state[1]')}). The transform runs in {pass_steps} of the {COMPUTE_STEPS} compute "
        f"steps (passes A, B and C from the first read to the last output), so a gate of its own can "
        f"be closed for {100 * closed_low:.0f}% (collect only) to {100 * closed_high:.0f}% (collect "
        f"and the gaps) of the cycles the estimator's gate is open. The low figure takes the clock "
        f"pins only, the high one their leaves too.")
    say()
    say(f"The tap store ({code('u_est.store')}) has {len(store):,} enable registers in {len(words)} words. "
        f"A gate for each word opens only when the word loads. Every register's closed fraction is "
        f"one less its enable's duty over the estimator gate's open fraction. The {len(words)} gates "
        f"are charged at that open fraction.")
    say()
    rows = [["Transform registers", f"{len(transform):,}", mw(transform_pins), mw(transform_leaves),
             f"{100 * closed_low:.0f} to {100 * closed_high:.0f}", mw(transform_low), mw(transform_high)],
            ["Tap store registers", f"{len(store):,}", mw(store_pins), mw(store_leaves),
             f"{100 * store_saved_pins / store_pins:.0f}" if store_pins else "", mw(store_low), mw(store_high)]]
    rows.append(["Total", "", mw(transform_pins + store_pins), mw(transform_leaves + store_leaves), "",
                 mw(transform_low + store_low), mw(transform_high + store_high)])
    table(["Group", "Registers", "Clock pins (mW)", "Leaf share (mW)", "Closed (%)", "Saving, low (mW)",
           "Saving, high (mW)"], rows, [22, 12, 13, 13, 14, 13, 13])
    means.append(("Estimator transform and tap store gates", transform_low + store_low, transform_high + store_high))

    # d: enable groups
    heading("4.4 Enable groups", "-")

    groups = collections.defaultdict(list)
    for name, info in registers.items():
        if "DE" not in cells[info["cell"]]["pins"] or unit_of(name) in ("u_det", "u_est"):
            continue
        sink = register_sink(base, name)
        if base["gating"](sink) is not None or base["sinks"][sink]["root"] != main_clock:
            continue
        groups[enable_root(base, netlist[name][1]["DE"])].append(name)
    rows = []
    low = high = 0.0
    counted = 0
    for net, names in sorted(groups.items(), key=lambda item: -len(item[1])):
        if len(names) < 8:
            continue
        counted += len(names)
        sink_list = [register_sink(base, name) for name in names]
        duty = sum(rate(name, "DE")[1] for name in names) / len(names)
        pins_mw = sum(registers[name]["clock_pin"] for name in names)
        tree_mw = sum(share(base, sink, ("leaf", "head")) for sink in sink_list)
        saving_low = pins_mw * (1 - duty) - gate_mw
        saving_high = (pins_mw + tree_mw) * (1 - duty) - gate_mw
        low += saving_low
        high += saving_high
        rows.append([code(group_name(names)), f"{len(names)}",
                     f"{100 * duty:.1f}", mw(pins_mw, 3), mw(tree_mw, 3), mw(saving_low, 3), mw(saving_high, 3)])
    rows.append(["Total", f"{counted}", "", "", "", mw(low), mw(high)])
    say(f"Registers with an enable pin ({code('sedfxtp')}, {code('edfxtp')}) on the free "
        f"{code(main_clock)} outside {code('u_det')} and {code('u_est')} are grouped by their enable, "
        f"traced back through buffers to one net. Each group of at least eight gets a gate that opens "
        f"with the enable. The low figure takes the clock pins only, the high one their share of "
        f"leaves and heads too, both times one less the enable's duty and less the gate. A group is "
        f"named by its registers, with the indices that differ left empty.")
    say()
    table(["Group (example)", "Registers", "Enable duty (%)", "Clock pins (mW)", "Tree share (mW)",
           "Saving, low (mW)", "Saving, high (mW)"], rows, [30, 10, 12, 12, 12, 12, 12])
    means.append(("Enable groups", low, high))

    # total
    heading("4.5 Total", "-")
    low = sum(item[1] for item in means)
    high = sum(item[2] for item in means)
    rows = [[text, mw(a), mw(b)] for text, a, b in means]
    rows.append(["Total", mw(low), mw(high)])
    rows.append(["Needed", mw(needed), mw(needed)])
    rows.append(["Total power after (mW)", mw(total_mw - low, 1), mw(total_mw - high, 1)])
    say("The four means together give the following.")
    say()
    table(["Means", "Saving, low (mW)", "Saving, high (mW)"], rows, [50, 20, 20])
    if high < needed:
        say(f"Even the high figures leave {mw(needed - high)} mW to find, so these means alone cannot "
            f"reach {mw(TARGET_MW, 0)} mW.")
    elif low < needed:
        say(f"Only the high figures reach {mw(TARGET_MW, 0)} mW. With the low ones "
            f"{mw(needed - low)} mW is left to find.")
    else:
        say(f"Even the low figures reach {mw(TARGET_MW, 0)} mW, with {mw(low - needed)} mW to spare.")
    say()

    # further candidates
    delay_lines = [name for name in registers if DELAY_LINE.match(name)]
    further = []
    if delay_lines:
        sink_list = [register_sink(base, name) for name in delay_lines]
        further.append(("Transforms' short delay lines (``u_stageN.line_q`` of ``u_fft`` and ``u_ifft``)",
                        len(delay_lines),
                        sum(registers[name]["clock_pin"] for name in delay_lines),
                        sum(registers[name]["total"] - registers[name]["clock_pin"] for name in delay_lines),
                        sum(share(base, sink, ("leaf",)) for sink in sink_list)))
    pipes = [name for name in registers if OUTPUT_PIPE.match(name)]
    if pipes:
        sink_list = [register_sink(base, name) for name in pipes]
        further.append(("Estimator's output pipes (``u_est.u_h_pipe``, ``u_k_pipe``)", len(pipes),
                        sum(registers[name]["clock_pin"] for name in pipes),
                        sum(registers[name]["total"] - registers[name]["clock_pin"] for name in pipes),
                        sum(share(base, sink, ("leaf",)) for sink in sink_list)))
    spares = [name for name in registers if unit_of(name) == SPARE]
    if spares:
        sink_list = [register_sink(base, name) for name in spares]
        further.append(("Spare flip-flops", len(spares),
                        sum(registers[name]["clock_pin"] for name in spares),
                        sum(registers[name]["total"] - registers[name]["clock_pin"] for name in spares),
                        sum(share(base, sink, ("leaf", "head")) for sink in sink_list)))
    if further:
        say("Other registers whose clock could be cut further are listed below with the power at "
            "stake. They are not in the total above.")
        say()
        rows = [[text, f"{count:,}", mw(pins), mw(data), mw(tree)] for text, count, pins, data, tree in further]
        table(["Registers", "Count", "Clock pins (mW)", "Data (mW)", "Tree share (mW)"], rows, [46, 12, 14, 14, 14])

# -- 5 --------------------------------------------------------------------
heading(f"{4 if args.no_estimate else 5} Levels")
say("Every level of the run is split the same way below.")
say()
header = ["Class"] + [code(os.path.basename(level["folder"])) for level in levels]
rows = [["Sign-off total"] + [mw(level["figures"]["power_mw"]) for level in levels]]
for k, text in enumerate(CLASS_NAMES):
    rows.append([text] + [mw(split_rows(level)[k]) for level in levels])
table(header, rows, [30] + [70 // len(levels)] * len(levels))
clock_gap = max(abs(level["split"]["clock"] - level["figures"]["clock_power_mw"]) for level in levels)
sequential_gap = max(abs(level["split"]["register_clock"] + level["split"]["register_data"]
                         - level["figures"]["sequential_power_mw"]) for level in levels)
say(f"On every level the clock network is within {mw(clock_gap, 3)} mW of sign-off's clock figure and "
    f"the registers within {mw(sequential_gap, 3)} mW of its sequential figure.")

while lines and not lines[-1]:
    lines.pop()
try:
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write {args.out} ({error})")
if args.no_estimate:
    print(f"power_breakdown: {label} {total_mw:.2f} mW, wrote {args.out}")
else:
    print(f"power_breakdown: {label} {total_mw:.2f} mW, means {low:.2f} to {high:.2f} mW against "
          f"{needed:.2f} mW, wrote {args.out}")
