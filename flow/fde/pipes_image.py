# ---------------------------------------------------------------------------
# pipes_image.py   Picture of the east bit pipelines in routed DEFs
# ---------------------------------------------------------------------------
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LABEL=DEF, one panel each")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=560)
args = parser.parse_args()

PIPES = [
    ("bit_data", r"u_bit_pipe\.stage_q\\\[(\d)\\\]\\\[1\\\]", (230, 60, 60)),
    ("bit_sop", r"u_bit_pipe\.stage_q\\\[(\d)\\\]\\\[0\\\]", (60, 140, 240)),
    ("bit_valid", r"u_bit_valid_pipe\.stage_q\\\[(\d)\\\]", (60, 200, 90)),
]
BACKGROUND = (16, 16, 16)
OUTLINE = (220, 220, 220)
MACRO = (90, 90, 110)


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    macros = []
    stages = {name: {} for name, _, _ in PIPES}
    for statement in components.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if not found:
            continue
        name, master, x, y = found.group(1), found.group(2), int(found.group(3)) / units, int(found.group(4)) / units
        if master.startswith("sky130_sram"):
            size = (683.1, 416.5) if "2kbyte" in master else (479.8, 397.5)
            macros.append((x, y, size[0], size[1]))
            continue
        for pipe, pattern, _ in PIPES:
            match = re.match(pattern, name)
            if match:
                stages[pipe][int(match.group(1))] = (x, y)
    pins = {}
    pin_text = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for statement in pin_text.split(";"):
        found = re.search(r"-\s+(bit_\w+)\s.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if found:
            pins[found.group(1)] = (int(found.group(2)) / units, int(found.group(3)) / units)
    for pipe, _, _ in PIPES:
        if sorted(stages[pipe]) != [0, 1, 2, 3] or pipe not in pins:
            sys.exit(f"pipes_image: {path} lacks a stage or the pin of {pipe}")
    return die, macros, stages, pins


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
panels = []
for item in args.defs:
    label, path = item.split("=", 1)
    panels.append((label, read_def(path)))

die_width = max(panel[1][0][2] for panel in panels)
die_height = max(panel[1][0][3] for panel in panels)
scale = (args.width - 20) / die_width
panel_height = int(die_height * scale) + 20
width, height = args.width, panel_height * len(panels)
pixels = [[BACKGROUND] * width for _ in range(height)]


def put(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        pixels[y][x] = colour


def box(x0, y0, x1, y1, colour, fill=True):
    for y in range(min(y0, y1), max(y0, y1) + 1):
        for x in range(min(x0, x1), max(x0, x1) + 1):
            if fill or y in (y0, y1) or x in (x0, x1):
                put(x, y, colour)


def line(x0, y0, x1, y1, colour):
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for k in range(steps + 1):
        put(round(x0 + (x1 - x0) * k / steps), round(y0 + (y1 - y0) * k / steps), colour)


for index, (label, (die, macros, stages, pins)) in enumerate(panels):
    top = index * panel_height + 10

    def at(x, y):
        return 10 + int(x * scale), top + int((die_height - y) * scale)

    box(*at(die[0], die[1]), *at(die[2], die[3]), OUTLINE, fill=False)
    for x, y, w, h in macros:
        box(*at(x, y), *at(x + w, y + h), MACRO)
    for pipe, _, colour in PIPES:
        points = [at(*stages[pipe][k]) for k in range(4)] + [at(*pins[pipe])]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            line(x0, y0, x1, y1, colour)
        for k, (x, y) in enumerate(points[:4]):
            size = 2 + k
            box(x - size, y - size, x + size, y + size, colour)
    print(f"pipes_image: {label}: " + ", ".join(
        f"{pipe} last stage at {stages[pipe][3][0]:.0f} {stages[pipe][3][1]:.0f} um" for pipe, _, _ in PIPES))

# ---------------------------------------------------------------------------
# PNG
# ---------------------------------------------------------------------------
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"pipes_image: wrote {args.out}")
