#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fft_size.py   Cell, flip-flop and macro counts of the FFT synthesis
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

# Registers written in the RTL are about 3,440 per unit, so a count far below
# means that synthesis dropped part of the pipeline.
MIN_FLOPS = 3350
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp"


def count(path):
    cells = None
    flops = 0
    macros = 0
    gates = 0
    for line in path.read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+\S+\s+cells$", line)
        if match:
            cells = int(match.group(1))
            continue
        match = re.match(r"\s+(\d+)\s+\S+\s+(\S+)$", line)
        if not match:
            continue
        number, cell = int(match.group(1)), match.group(2)
        if re.match(r"sky130_fd_sc_hd__(df|sdf|edf)", cell):
            flops += number
        elif cell == MACRO:
            macros += number
        elif cell.startswith(CLOCK_GATE):
            gates += number
    return cells, flops, macros, gates


def main():
    directory = Path(sys.argv[1])
    failed = False
    for top in ("fde_fft", "fde_ifft"):
        path = directory / (top + ".stat.txt")
        if not path.exists():
            print("%-8s no statistics file %s" % (top, path))
            failed = True
            continue
        cells, flops, macros, gates = count(path)
        print("%-8s %s cells, %d flip-flops, %d SRAMs, %d clock gates"
              % (top, cells, flops, macros, gates))
        if cells is None or flops < MIN_FLOPS or macros != 2 or gates != 1:
            failed = True
    print("FAIL fft_size" if failed else "PASS fft_size")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
