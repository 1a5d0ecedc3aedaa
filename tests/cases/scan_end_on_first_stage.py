#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_end_on_first_stage.py   Chain order that ends on a first stage
# ---------------------------------------------------------------------------
"""Copy a chain file with a chain's last flop swapped for a first stage.

The first synchronizer first stage of the chain trades places with the last
flop, so the chain ends on it. The structure check must fail on that chain.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--chain", type=int, default=7)
    arguments = parser.parse_args()

    lines = arguments.chains.read_text().splitlines()
    rows = [index for index, line in enumerate(lines)
            if line.split()[:1] == [str(arguments.chain)]]
    stages = [index for index in rows if re.search(r"\.(meta_q|catch_q)", lines[index].split()[2])]
    if not stages:
        sys.exit(f"scan_end_on_first_stage: chain {arguments.chain} has no first stage")
    first, last = stages[0], rows[-1]

    def instance(index):
        return lines[index].split()[2]

    # the instance columns trade places, positions stay
    first_name, last_name = instance(first), instance(last)
    lines[first] = lines[first].replace(first_name, last_name, 1)
    lines[last] = lines[last].replace(last_name, first_name, 1)

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"scan_end_on_first_stage: chain {arguments.chain} now ends on {first_name}")


if __name__ == "__main__":
    main()
