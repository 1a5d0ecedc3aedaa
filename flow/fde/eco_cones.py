#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py   Fan-in cones of changed registers, for an ECO
# ---------------------------------------------------------------------------
"""Fan-in cones of changed registers, for an ECO.

Reads the netlist synthesized from the patched RTL, takes the fan-in cone of
each changed register's data inputs back to registers, ports and constants,
and writes the cells and their connections as Tcl data for the layout ECO.
Nets inside a cone are named by the cone, and a net at its edge by the
register or port that drives it, since register and port names match the
start database while gate and net names do not.
"""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
CONSTANT = re.compile(r"^1'b([01])$")

# pins of a flip-flop that the cone does not follow: the layout ECO joins
# them to the nets of the register's neighbour in the start database
SHARED_PINS = {"CLK", "CLK_N", "RESET_B", "SET_B", "GATE"}


def plain(name):
    """Instance or net name without the escape and the flop suffix."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.split("$", 1)[0]


def read_directions(lefs):
    """Output pins of every cell, from the LEF views."""
    outputs = {}
    macro = None
    pin = None
    for lef in lefs:
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


full_names = {}


def read_netlist(path):
    """Cells as name -> (master, {pin: net}), and the module's ports."""
    cells = {}
    ports = set()
    current = None
    full_names.clear()
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in ("input", "output"):
            for word in " ".join(words[1:]).rstrip(";").split(","):
                word = word.strip()
                if word:
                    ports.add(word.split()[-1])
            continue
        match = INSTANCE.match(line)
        if match:
            full = match.group(2).strip().lstrip("\\")
            current = plain(full) if "$" in full else full
            cells[current] = (match.group(1), {})
            full_names[current] = full
            continue
        if current is None:
            continue
        match = CONNECTION.match(line)
        if match:
            cells[current][1][match.group(1)] = match.group(2).strip()
        elif line.strip().startswith(");"):
            current = None
    return cells, ports


def is_register(master):
    return re.search(r"__s?e?df|__dl", master) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True,
                        help="REGISTER=ANCHOR: a changed or new register and the start register it stands beside")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    cells, ports = read_netlist(args.netlist)

    # drivers of every net
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"eco_cones: no LEF view of {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    def edge(net):
        """Name of a net at the cone's edge, or None for a net inside it."""
        constant = CONSTANT.match(net)
        if constant:
            return f"const {constant.group(1)}"
        if net not in driver and (net in ports or net.split("[")[0] in ports):
            return f"port {net}"
        if net not in driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = driver[net]
        master = cells[name][0]
        if is_register(master) or master.startswith("sky130_sram"):
            return f"register {name} {pin}"
        if "conb" in master:
            return f"const {1 if pin == 'HI' else 0}"
        return None

    changed = []
    for item in args.changed:
        register, _, anchor = item.partition("=")
        if register not in cells:
            sys.exit(f"eco_cones: no register {register} in {args.netlist}")
        changed.append((register, anchor))

    # walk each data pin back to the cone's edge
    cone = {}
    order = []
    for register, anchor in changed:
        master, pins = cells[register]
        stack = [net for pin, net in pins.items() if pin not in outputs[master] and pin not in SHARED_PINS]
        while stack:
            net = stack.pop()
            if edge(net) is not None:
                continue
            name, _ = driver[net]
            if name in cone:
                continue
            cone[name] = anchor
            order.append(name)
            gate_master, gate_pins = cells[name]
            stack.extend(net for pin, net in gate_pins.items() if pin not in outputs[gate_master])

    def shared(register, anchor, pin, net):
        """The anchor's pin that carries the same clock or reset."""
        if anchor not in cells:
            sys.exit(f"eco_cones: no anchor register {anchor}")
        for anchor_pin, anchor_net in sorted(cells[anchor][1].items()):
            if anchor_pin in SHARED_PINS and anchor_net == net:
                return f"anchor {anchor_pin}"
        sys.exit(f"eco_cones: {register} {pin} shares no net with {anchor}")

    def reference(net):
        found = edge(net)
        return found if found is not None else f"cone {net}"

    with args.out.open("w") as out:
        out.write("# generated by flow/fde/eco_cones.py from " + str(args.netlist) + "\n")
        out.write("set eco_registers {\n")
        for register, anchor in changed:
            master, pins = cells[register]
            connections = " ".join(f"{{{pin} {{{shared(register, anchor, pin, net)}}}}}"
                                   if pin in SHARED_PINS else f"{{{pin} {{{reference(net)}}}}}"
                                   for pin, net in sorted(pins.items()) if pin not in outputs[master])
            out.write(f"    {{{{{register}}} {master} {{{anchor}}} {{{connections}}} {{{full_names[register]}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in order:
            master, pins = cells[name]
            connections = " ".join(f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{{{name}}} {master} {{{cone[name]}}} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(changed)} registers, {len(order)} gates in their cones")


if __name__ == "__main__":
    main()
