# ---------------------------------------------------------------------------
# integration_tables.py   Outline, pin and port timing tables of the views
# ---------------------------------------------------------------------------
import argparse
import bisect
import csv
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="run that made the views")
parser.add_argument("--base", required=True, help="hand-off folder of the base revision")
parser.add_argument("--narrow", required=True, help="hand-off folder of the narrowed revision")
parser.add_argument("--eco", required=True, help="hand-off folder of ECO revision 1")
parser.add_argument("--eco2", required=True, help="hand-off folder of ECO revision 2")
parser.add_argument("--before", help="hand-off folder of the base of an earlier run, for the east outputs")
parser.add_argument("--before-run", help="the run that made the --before views")
parser.add_argument("--out", required=True, help="folder for the generated tables")
parser.add_argument("--design", default="fde")
args = parser.parse_args()

CORNERS = ("ss", "tt", "ff")

# The interface specification's output load, at which the clock-to-output
# arcs are read. Inputs and clocks are read at an ideal edge.
OUTPUT_LOAD_PF = 0.015

# The SRAMs run on clk and have a typical view only, so clk's minimum period
# at ss and ff rests on that view and is marked as an estimate.
SRAM_CLOCK = "clk"

# port groups of the interface specification, in its order
GROUPS = [
    ("``smp_*``", ["smp_valid", "smp_sop", "smp_i", "smp_q"]),
    ("``bit_*``", ["bit_valid", "bit_data", "bit_sop"]),
    ("AHB-Lite inputs", ["hsel", "hwrite", "hready", "haddr", "htrans", "hsize", "hwdata"]),
    ("AHB-Lite outputs, ``irq``", ["hrdata", "hreadyout", "hresp", "irq"]),
    ("``hresetn``", ["hresetn"]),
    ("``rst_n``", ["rst_n"]),
    ("``scan_in``", ["scan_in"]),
    ("``scan_out``", ["scan_out"]),
]


def fail(message):
    sys.exit(f"integration_tables: {message}")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!]+|[{}();:,]')


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def parse_group(kind, name):
        nonlocal position
        group = Group(kind, name)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            word = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[word] = value.strip('"')
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:close] if value != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(word, values[0] if values else ""))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(word, []).append(values)
            else:
                fail(f"{path}: unexpected '{tokens[position]}' after '{word}'")
        fail(f"{path}: group {kind} {name} is not closed")

    if tokens[:2] != ["library", "("]:
        fail(f"{path} is not a Liberty library")
    close = tokens.index(")")
    position = close + 2
    return parse_group("library", tokens[2].strip('"'))


def numbers(values):
    return [float(value) for item in values for value in item.split(",")]


def table(group, library):
    """Index lists and rows of a table group, with its template's indices."""
    template = {lib.name: lib for lib in library.find("lu_table_template")}.get(group.name)
    indices = []
    for key in ("index_1", "index_2"):
        own = group.attributes.get(key) or (template.attributes.get(key) if template else None)
        if own:
            indices.append(numbers(own[0]))
    values = group.attributes.get("values")
    if not values:
        fail(f"a {group.kind} table without values")
    rows = [numbers([row]) for row in values[0]]
    return indices, rows


def at(indices, rows, second=None):
    """Table value at the first index, interpolated along the second."""
    first_row = rows[0]
    if second is None or len(indices) < 2:
        return first_row[0]
    axis = indices[1]
    slot = min(max(bisect.bisect_left(axis, second), 1), len(axis) - 1)
    low, high = axis[slot - 1], axis[slot]
    share = (second - low) / (high - low)
    return first_row[slot - 1] + share * (first_row[slot] - first_row[slot - 1])


def cell_pins(library, design):
    cells = [cell for cell in library.find("cell") if cell.name == design]
    if len(cells) != 1:
        fail(f"library {library.name} has no cell {design}")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.name] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name] = pin
    return pins


def port_of(pin):
    return pin.split("[")[0]


def arcs(library, pins):
    """Setup, hold and output arcs by port and related clock."""
    found = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            related = timing.attributes.get("related_pin", "")
            key = (port_of(name), related, kind)
            if kind in ("setup_rising", "hold_rising"):
                for constraint in ("rise_constraint", "fall_constraint"):
                    for group in timing.find(constraint):
                        found.setdefault(key, []).append(at(*table(group, library)))
            elif kind == "rising_edge":
                early = "sdf_cond" in timing.attributes
                for delay in ("cell_rise", "cell_fall"):
                    for group in timing.find(delay):
                        indices, rows = table(group, library)
                        found.setdefault(key + (early,), []).append(at(indices, rows, OUTPUT_LOAD_PF))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for group in timing.find("cell_rise"):
                    found.setdefault((name, name, kind), []).append(at(*table(group, library)))
            elif kind == "minimum_period":
                for group in timing.find("rise_constraint"):
                    found.setdefault((name, name, kind), []).append(at(*table(group, library)))
    return found


# ---------------------------------------------------------------------------
# Views of a revision
# ---------------------------------------------------------------------------
def read_pins(folder):
    path = os.path.join(folder, f"{args.design}_pins.csv")
    with open(path) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows or set(rows[0]) != {"name", "edge", "layer", "x_um", "y_um"}:
        fail(f"{path} is not a pin table")
    return rows


def read_outline(folder):
    path = os.path.join(folder, f"{args.design}.lef")
    with open(path) as stream:
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", stream.read(), re.MULTILINE)
    if not size:
        fail(f"{path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def read_models(label, folder):
    models = {}
    for corner in CORNERS:
        library = read_liberty(os.path.join(folder, f"{args.design}_{corner}.lib"))
        models[corner] = (library, cell_pins(library, args.design))
    return models


revisions = []
for label, folder in (("base", args.base), ("narrowed", args.narrow), ("ECO 1", args.eco), ("ECO 2", args.eco2)):
    models = read_models(label, folder)
    pin_rows = read_pins(folder)
    for corner in CORNERS:
        listed, modelled = {row["name"] for row in pin_rows}, set(models[corner][1])
        if listed != modelled:
            fail(f"the {label} pin table and {corner} model differ in {sorted(listed ^ modelled)[:5]}")
    revisions.append((label, folder, read_outline(folder), pin_rows, models))

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def list_table(caption_lines, header, rows, widths=None):
    lines = [*textwrap.wrap(" ".join(caption_lines), 78), "", ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def banner(name, description):
    rule = ".. " + "-" * 75
    return [rule, f".. {name}   {description}", rule,
            f".. Generated by doc/generated/integration_tables.py from the hand-off views",
            f".. of run {args.run}. Run make integration-tables to write it again.", ""]


def span(values, digits):
    low, high = min(values), max(values)
    return f"{low:,.{digits}f}" if abs(high - low) < 10 ** -digits else f"{low:,.{digits}f} to {high:,.{digits}f}"


# outline
(_, _, (base_width, base_height), _, _) = revisions[0]
outline = banner("outline.rst", "Outline of every revision")
outline_rows = [["base", f"{base_width:,.2f} x {base_height:,.2f}", "none"]]
for label, _, (width, height), _, _ in revisions[1:]:
    outline_rows.append([label, f"{width:,.2f} x {height:,.2f}",
                         f"{base_width - width:,.2f} ({100 * (base_width - width) / base_width:.2f}% of the width)"])
outline += list_table(
    [f"The outlines are those of the abstracts of run {args.run}."],
    ["Revision", "Die (um)", "East strip given up (um)"], outline_rows, [20, 40, 40])

# pins, one row a port
pin_lines = banner("pins.rst", "Pin positions of every revision")
for label, folder, _, pin_rows, _ in revisions:
    ports = {}
    for row in pin_rows:
        ports.setdefault(port_of(row["name"]), []).append(row)
    rows = []
    for port, members in ports.items():
        edges = sorted({member["edge"] for member in members})
        layers = sorted({member["layer"] for member in members})
        if len(edges) != 1 or len(layers) != 1:
            fail(f"port {port} of the {label} revision spans edges {edges} and layers {layers}")
        rows.append([f"``{port}``", edges[0], layers[0], str(len(members)),
                     span([float(member["x_um"]) for member in members], 3),
                     span([float(member["y_um"]) for member in members], 3)])
    pin_lines += list_table(
        [f"The {label} revision's pins lie as follows. Coordinates are pin centres in um from the",
         f"die's lower left corner, read from the routed DEF of run {args.run}. Each pin is listed",
         f"alone in ``{os.path.join(folder, args.design + '_pins.csv')}``."],
        ["Port", "Edge", "Layer", "Pins", "x (um)", "y (um)"], rows, [22, 10, 10, 8, 25, 25])

# port timing, one table a revision
timing_lines = banner("port_timing.rst", "Port timing of every revision")
for label, folder, _, pin_rows, models in revisions:
    edges = {}
    for row in pin_rows:
        edges.setdefault(port_of(row["name"]), set()).add(row["edge"])
    found = {corner: arcs(*models[corner]) for corner in CORNERS}
    rows = []
    missing = []
    for title, ports in GROUPS:
        edge = ", ".join(sorted(set().union(*(edges.get(port, set()) for port in ports))))
        clocks = sorted({key[1] for key in found["ss"] if key[0] in ports and key[1] in ("clk", "hclk")})
        for clock in clocks:
            for kind, name, pick in (("setup_rising", "setup", max), ("hold_rising", "hold", max)):
                cells = []
                for corner in CORNERS:
                    corner_values = [value for port in ports for value in found[corner].get((port, clock, kind), [])]
                    cells.append(f"{pick(corner_values):.3f}" if corner_values else "")
                if any(cells):
                    rows.append([title, edge, f"``{clock}``", name, *cells])
            cells = []
            for corner in CORNERS:
                early = [value for port in ports for value in found[corner].get((port, clock, "rising_edge", True), [])]
                late = [value for port in ports for value in found[corner].get((port, clock, "rising_edge", False), [])]
                if early or late:
                    cells.append(f"{min(early or late):.3f} to {max(late or early):.3f}")
                else:
                    cells.append("")
            if any(cells):
                rows.append([title, edge, f"``{clock}``", "clock to output", *cells])
        if not rows or rows[-1][0] != title:
            fail(f"the {label} models carry no arc of {title}")
        for corner in CORNERS:
            pins = models[corner][1]
            for pin in pins:
                if port_of(pin) in ports and not pins[pin].find("timing"):
                    missing.append(pin)
    for clock in ("clk", "hclk"):
        cells = []
        for corner in CORNERS:
            low = found[corner].get((clock, clock, "min_clock_tree_path"))
            high = found[corner].get((clock, clock, "max_clock_tree_path"))
            if not low or not high:
                fail(f"the {label} {corner} model has no clock tree path of {clock}")
            cells.append(f"{min(low):.3f} to {max(high):.3f}")
        rows.append([f"``{clock}``", ", ".join(sorted(edges[clock])), f"``{clock}``", "insertion delay", *cells])
        cells = []
        for corner in CORNERS:
            period = found[corner].get((clock, clock, "minimum_period"))
            if not period:
                fail(f"the {label} {corner} model has no minimum period of {clock}")
            estimate = clock == SRAM_CLOCK and corner != "tt"
            cells.append(f"{max(period):.3f}" + (" (estimate)" if estimate else ""))
        rows.append([f"``{clock}``", ", ".join(sorted(edges[clock])), f"``{clock}``", "minimum period", *cells])

    bits = {}
    for pin in set(missing):
        bits.setdefault(port_of(pin), []).append(int(pin.split("[")[1][:-1]) if "[" in pin else None)
    unused = []
    for port in sorted(bits):
        if bits[port] == [None]:
            unused.append(f"``{port}``")
            continue
        indices = sorted(bits[port])
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        unused += [f"``{port}[{high}:{low}]``" if high > low else f"``{port}[{low}]``" for low, high in runs]

    caption = [f"The {label} revision's timing models of run {args.run} give the arcs below in ns, read",
               "at an ideal edge on the clock and the input, and at 15 fF on the outputs.",
               "Setup and hold are the largest of the group's pins, and the clock-to-output",
               "range runs from the earliest to the latest arc."]
    timing_lines += list_table(caption, ["Ports", "Edge", "Clock", "Arc", "ss", "tt", "ff"], rows,
                               [30, 10, 9, 15, 12, 12, 12])
    if unused:
        timing_lines += [*textwrap.wrap(f"The {label} revision's models carry no arc on {len(set(missing))} "
                                        "input bits: " + ", ".join(unused) + ".", 78), ""]

# east outputs one by one, latest arc of each
def east_row(label, models):
    cells = []
    for corner in CORNERS:
        found = arcs(*models[corner])
        cells.append([max(found.get((port, "clk", "rising_edge", False), [float("nan")])) for port in EAST])
    return [[label, f"``{port}``", *(f"{cells[k][index]:.3f}" for k in range(len(CORNERS)))]
            for index, port in enumerate(EAST)]


EAST = ["bit_valid", "bit_data", "bit_sop"]
east_rows = []
if args.before:
    east_rows += east_row(f"base, run {args.before_run}", read_models("before", args.before))
for label, _, _, _, models in revisions:
    east_rows += east_row(f"{label}, run {args.run}", models)
east_lines = banner("east_outputs.rst", "Clock-to-output of each east output")
east_lines += list_table(
    ["Each east output's latest clock-to-output arc in ns, read from the timing models at an",
     "ideal clock edge and 15 fF, is given below for every revision."],
    ["Revision", "Port", "ss", "tt", "ff"], east_rows, [34, 18, 16, 16, 16])
for row in east_rows:
    print("integration_tables: east", " ".join(row))

os.makedirs(args.out, exist_ok=True)
for name, lines in (("outline.rst", outline), ("pins.rst", pin_lines), ("port_timing.rst", timing_lines),
                    ("east_outputs.rst", east_lines)):
    with open(os.path.join(args.out, name), "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"integration_tables: wrote {os.path.join(args.out, name)}")
