# ---------------------------------------------------------------------------
# est_vectors.py   Estimator unit-test stimulus and expected results
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import channel, est, soqpsk  # noqa: E402

RECORD = 520


def packet_samples(case, ebn0, seed, lead_bits=150, data_bits=160):
    """Previous packet's tail, then preamble, sync and data, quantized."""
    rng = np.random.default_rng(seed)
    bits = list(rng.integers(0, 2, lead_bits)) + soqpsk.packet_bits(rng.integers(0, 2, data_bits))
    received_i, received_q = channel.Channel(case, ebn0, seed=seed)(soqpsk.modulate(bits))
    samples = list(zip(received_i.tolist(), received_q.tolist()))
    return samples, 2 * lead_bits


def build(np_taps):
    # case, Eb/N0, seed, lead bits, idle cycles before, samples kept after the
    # SOP (None keeps all), page plan
    plan = [
        ("early", 15.0, 11, 150, 60, None, "both"),
        ("ideal", None, 14, 40, 300, 100, "both"),
        ("tworay", 20.0, 12, 40, 700, 426, "one"),
        ("early", 10.0, 13, 20, 0, None, "late"),
    ]
    stim = [0] * 20
    records = []
    sops = 0
    aborts = 0

    def emit(valid, sop, free, si=0, sq=0):
        stim.append((valid << 31) | (sop << 30) | (free << 28) | ((si & 0xFFF) << 12) | (sq & 0xFFF))

    free = 3
    for n, (case, ebn0, seed, lead, gap, cut, pages) in enumerate(plan):
        samples, sop_index = packet_samples(case, ebn0, seed, lead_bits=lead)
        free = {"both": 3, "one": 2, "late": 0}[pages]
        for _ in range(gap):
            emit(0, 0, free)
        if cut is not None:
            samples = samples[:sop_index + cut]
            aborts += 1
        last_cycle = None
        for index, (si, sq) in enumerate(samples):
            emit(1, int(index == sop_index), free, si, sq)
            if index == sop_index + 255:
                last_cycle = len(stim) - 1
            emit(0, 0, free)
        sops += 1
        if last_cycle is None:
            continue

        detail = est.estimate_detail(samples[sop_index:sop_index + 256], np_taps)
        ready = est.ready_cycles(np_taps)
        page = {"both": 0, "one": 1, "late": 0}[pages]
        if pages == "late":
            release = last_cycle + 1 + est.CLAIM + 37
            while len(stim) < release:
                emit(0, 0, 0)
            for idx in range(release, len(stim)):
                stim[idx] |= 1 << 28
            ready += 37
            free = 1
        record = [sops, page, detail["tap_words"][0], detail["tap_words"][1],
                  detail["noise_var"], ready, int(cut is not None), 0]
        for k, word in detail["writes"]:
            record += [k, word]
        records.append(record)
        if cut is None:
            for _ in range(1500):
                emit(0, 0, free)

    done = sum(1 for r in records if not r[6])
    header = [len(records), done, aborts, len(stim), sops, 0, 0, 0]
    golden = header + [w for r in records for w in r]
    return stim, golden, records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--np-taps", type=int, default=1)
    args = parser.parse_args()
    stim, golden, records = build(args.np_taps)
    with open(os.path.join(args.out, "est_stim.hex"), "w") as handle:
        handle.write("".join("%08x\n" % w for w in stim))
    with open(os.path.join(args.out, "est_expect.hex"), "w") as handle:
        handle.write("".join("%08x\n" % (w & 0xFFFFFFFF) for w in golden))
    for r in records:
        print("record pkt %d page %d tap0 %08x tap1 %08x noise %d ready %d aborted %d"
              % tuple(r[:7]))


if __name__ == "__main__":
    main()
