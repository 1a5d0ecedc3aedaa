#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_break_link.py   Break one scan link in a netlist copy
# ---------------------------------------------------------------------------
"""Copy a stitched netlist with one scan link broken.

The flop at the given chain position takes its SCD from the flop two places
ahead instead of the one just ahead, so the chain loses one flop. The shift
test must fail on that chain.
"""

import argparse
import pathlib
import re
import sys


def chain_order(path, chain):
    flops = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(chain):
            flops.append(fields[2].replace("\\", ""))
    return flops


def instance_span(text, name):
    match = re.search(r"^\s*sky130_\w+\s+" + re.escape("\\" + name) + r"\s+\(", text, re.M)
    if not match:
        sys.exit(f"scan_break_link: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, *span)
    if not match:
        sys.exit(f"scan_break_link: no pin {pin} in {text[span[0]:span[0] + 80]}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=1000)
    arguments = parser.parse_args()

    flops = chain_order(arguments.chains, arguments.chain)
    if not 2 <= arguments.position < len(flops):
        sys.exit(f"scan_break_link: chain {arguments.chain} has {len(flops)} flops, "
                 f"no position {arguments.position} with two ahead of it")
    target = flops[arguments.position]
    source = flops[arguments.position - 2]

    text = arguments.netlist.read_text()
    source_q = pin_net(text, instance_span(text, source), "Q").group(1).strip()
    scd = pin_net(text, instance_span(text, target), "SCD")
    broken = text[:scd.start(1)] + source_q + " " + text[scd.end(1):]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(broken)
    print(f"scan_break_link: chain {arguments.chain} position {arguments.position} ({target}) "
          f"shifts from {source} ({source_q}), was {scd.group(1).strip()}")


if __name__ == "__main__":
    main()
