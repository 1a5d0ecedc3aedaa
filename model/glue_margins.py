# ---------------------------------------------------------------------------
# glue_margins.py   Buffer, queue and FIFO peaks at the rated input
# ---------------------------------------------------------------------------
import argparse
import random

from model import blockf, fifo

try:
    from model import fft as fft_model
    FFT_LATENCY = fft_model.LATENCY
except ImportError:
    FFT_LATENCY = 275

WAPPLY_CYCLES = 6
DETECTOR_SPACING = 2


def burst(n, start_gap=0, seed=0):
    rng = random.Random(seed)
    stream = [(0, 0, 0, 0)] * start_gap
    for _ in range(n):
        stream.append((1, 0, rng.randrange(4096), rng.randrange(4096)))
        stream.append((0, 0, 0, 0))
    return stream


def fifo_peak(result, latency):
    """FIFO occupancy with the detector taking one word every two cycles."""
    inputs = [c for c, *_ in result.fft]
    writes = {}
    descs = {}
    for j in range(len(inputs) - latency):
        cycle = inputs[j + latency] + WAPPLY_CYCLES
        writes[cycle] = j
    for m, block in enumerate(result.blocks):
        j = 256 * m + FFT_LATENCY
        if j < len(inputs):
            descs[inputs[j] + WAPPLY_CYCLES] = block.desc & 0x1FFFF
    unit = fifo.Fifo()
    last_pop = -DETECTOR_SPACING
    end = max(writes) + 2000 if writes else 0
    for c in range(end):
        inp = {}
        if c in writes:
            j = writes[c]
            inp.update(in_valid=1, in_first=int(j % 256 == 0), in_i=0, in_q=0)
        if c in descs:
            inp.update(fdesc_valid=1, fdesc=descs[c])
        pop = unit.outputs()["out_valid"] and c - last_pop >= DETECTOR_SPACING
        if unit.step(inp, pop) is not None:
            last_pop = c
        if unit.evt:
            return None
    return unit.peak, unit.peak_sram


def scenarios():
    yield "sustained", burst(3000, 3)
    for end in range(0, 192, 24):
        for gap in (384, 385, 420, 500, 640, 767, 768, 900, 1152, 1400):
            yield "end %d gap %d" % (end, gap), \
                burst(960 + end, 1) + [(0, 0, 0, 0)] * gap + burst(1500, 0, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency", type=int, default=2 * FFT_LATENCY)
    args = parser.parse_args()
    worst = {"buffer": (0, ""), "pending": (0, ""), "fifo": (0, ""), "sram": (0, "")}
    failures = 0
    for name, stream in scenarios():
        result = blockf.run(stream)
        peaks = fifo_peak(result, args.latency)
        if result.overflow_cycles or peaks is None:
            failures += 1
            print("overflow in %s" % name)
            continue
        for key, value in (("buffer", result.max_occupancy),
                           ("pending", result.max_pending), ("fifo", peaks[0]),
                           ("sram", peaks[1])):
            if value > worst[key][0]:
                worst[key] = (value, name)
    print("buffer occupancy peak  %4d of 1024  (%s)" % worst["buffer"])
    print("completed blocks peak  %4d of %d     (%s)" % (worst["pending"][0],
                                                       blockf.QUEUE_DEPTH, worst["pending"][1]))
    print("FIFO words peak        %4d of %d   (%s)" % (worst["fifo"][0],
                                                     fifo.DEPTH + fifo.PREFETCH, worst["fifo"][1]))
    print("FIFO SRAM words peak   %4d of %d   (%s)" % (worst["sram"][0], fifo.DEPTH,
                                                     worst["sram"][1]))
    print("overflows              %4d" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
