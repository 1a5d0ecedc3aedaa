#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fft_vectors.py   Stimulus and expected words for the FFT testbench
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import fft  # noqa: E402

LEAD_IN = 37
PACED_BLOCKS = 4
RANDOM_BLOCKS = 4


# ---------------------------------------------------------------------------
# Block contents
# ---------------------------------------------------------------------------
def forward_blocks(rng):
    n = np.arange(fft.BLOCK)
    blocks = []
    for _ in range(3):
        blocks.append((rng.integers(-2048, 2048, (fft.BLOCK, 2)) * 8).tolist())
    tone = 8192 * np.exp(2j * np.pi * 37 * n / fft.BLOCK)
    blocks.append([(int(round(v.real)), int(round(v.imag))) for v in tone])
    blocks.append([(16376, -16384)] * fft.BLOCK)
    phase = rng.uniform(0, 2 * np.pi, fft.BLOCK)
    envelope = np.round(1024 * np.exp(1j * phase)) * 8
    blocks.append([(int(v.real), int(v.imag)) for v in envelope])
    # full 16-bit range, beyond the block former's, to reach every saturation
    blocks.append(rng.choice([-32768, 32767], (fft.BLOCK, 2)).tolist())
    blocks.append(rng.integers(-32768, 32768, (fft.BLOCK, 2)).tolist())
    return blocks


def inverse_blocks(rng):
    blocks = []
    for _ in range(2):
        x = rng.integers(-2048, 2048, (fft.BLOCK, 2)) * 8
        blocks.append(fft.fft_block(x.tolist()))
    for scale in (512, 2048):
        bins = np.round(rng.normal(0, scale, (fft.BLOCK, 2))).astype(int)
        blocks.append(fft.saturate(bins).tolist())
    single = [(0, 0)] * fft.BLOCK
    single[fft.bit_reverse(5)] = (20000, -7000)
    blocks.append(single)
    blocks.append([(3000, -3000)] * fft.BLOCK)
    blocks.append(rng.choice([-32768, 32767], (fft.BLOCK, 2)).tolist())
    blocks.append(rng.integers(-32768, 32768, (fft.BLOCK, 2)).tolist())
    return blocks


# ---------------------------------------------------------------------------
# Valid pattern
# ---------------------------------------------------------------------------
def valid_pattern(rng, total):
    """Per-cycle valid: paced blocks first, then random gaps."""
    pattern = [0] * 5
    sent = 0
    while sent < total:
        if sent < LEAD_IN + PACED_BLOCKS * fft.BLOCK:
            burst = fft.BLOCK if sent >= LEAD_IN else LEAD_IN
            burst = min(burst, total - sent)
            pattern += [1] * burst + [0] * 128
            sent += burst
        else:
            if rng.random() < 0.02:
                pattern += [0] * int(rng.integers(20, 300))
            on = int(rng.random() < 0.55)
            pattern.append(on)
            sent += on
    return pattern + [0] * 8


def write_unit(directory, name, blocks, inverse, rng):
    samples = [tuple(s) for block in blocks for s in block]
    # a run of one extra block pushes the last real block out
    samples += [(0, 0)] * fft.BLOCK
    lead = [tuple(v) for v in rng.integers(-4000, 4000, (LEAD_IN, 2)).tolist()]
    stream = lead + samples
    firsts = [0] * LEAD_IN + [int(k % fft.BLOCK == 0) for k in range(len(samples))]
    expected = fft.stream(samples, inverse=inverse)
    pattern = valid_pattern(rng, len(stream))

    def word(i, q):
        return ((i & 0xFFFF) << 16) | (q & 0xFFFF)

    with open(os.path.join(directory, name + "_in.hex"), "w") as f:
        for (i, q), first in zip(stream, firsts):
            f.write("%09x\n" % ((first << 32) | word(i, q)))
    with open(os.path.join(directory, name + "_valid.hex"), "w") as f:
        f.write("".join("%x\n" % v for v in pattern))
    with open(os.path.join(directory, name + "_out.hex"), "w") as f:
        for i, q, first in expected:
            f.write("%09x\n" % ((first << 32) | word(i, q)))
    with open(os.path.join(directory, name + "_count.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n" % (len(pattern), len(stream), len(expected)))
    return len(pattern), len(stream), len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    for name, blocks, inverse in (("fft", forward_blocks(rng), False),
                                  ("ifft", inverse_blocks(rng), True)):
        cycles, inputs, outputs = write_unit(args.directory, name, blocks, inverse, rng)
        print("%-4s %6d cycles %5d samples %5d expected words" % (name, cycles, inputs, outputs))


if __name__ == "__main__":
    main()
