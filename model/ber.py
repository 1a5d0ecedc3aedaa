# ---------------------------------------------------------------------------
# ber.py   Bit error rate table of the whole block
# ---------------------------------------------------------------------------
import argparse
import sys

import numpy as np

from model import chain, channel, soqpsk

MODES = (
    ("none", chain.Ctrl(eq_enable=0, np_enable=0)),
    ("eq", chain.Ctrl(eq_enable=1, np_enable=0)),
    ("eq+np", chain.Ctrl(eq_enable=1, np_enable=1)),
)
HEADER_BITS = soqpsk.PREAMBLE_PATTERN_BITS * soqpsk.PREAMBLE_REPEATS + soqpsk.SYNC_BITS


def packet_stream(data_bits, link):
    """One packet at the full input rate followed by enough idle to drain."""
    bits = soqpsk.packet_bits(data_bits)
    i, q = link(soqpsk.modulate(bits))
    length = 2 * len(i) + 4000
    valid = np.zeros(length, dtype=np.int64)
    sop = np.zeros(length, dtype=np.int64)
    smp_i = np.zeros(length, dtype=np.int64)
    smp_q = np.zeros(length, dtype=np.int64)
    valid[0:2 * len(i):2] = 1
    sop[0] = 1
    smp_i[0:2 * len(i):2] = i
    smp_q[0:2 * len(i):2] = q
    return bits, (valid, sop, smp_i, smp_q)


def data_errors(sent, result):
    """Errors over the data bits, which all follow the page switch."""
    found = [b for b, _ in result.bits]
    if len(found) != len(sent):
        raise RuntimeError("chain gave %d bits for %d sent" % (len(found), len(sent)))
    return sum(a != b for a, b in zip(sent[HEADER_BITS:], found[HEADER_BITS:]))


def measure(case, ebn0_db, packets, data_length, seed, units):
    counts = {name: 0 for name, _ in MODES}
    total = 0
    for n in range(packets):
        rng = np.random.default_rng([seed, n])
        link = channel.Channel(case, ebn0_db=ebn0_db, seed=int(rng.integers(1 << 30)))
        sent, stream = packet_stream(rng.integers(0, 2, data_length), link)
        for name, ctrl in MODES:
            counts[name] += data_errors(sent, chain.run(*stream, ctrl=ctrl, units=units))
        total += data_length
    return {name: counts[name] / total for name in counts}, total


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the bit error rate table.")
    parser.add_argument("--cases", nargs="+", default=["ideal", "tworay"])
    parser.add_argument("--ebn0", nargs="+", type=float, default=[6.0, 9.0, 12.0])
    parser.add_argument("--packets", type=int, default=8)
    parser.add_argument("--data", type=int, default=1200)
    parser.add_argument("--np-taps", type=int, default=1, choices=(1, 2))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args(argv)

    units = chain.Units(args.np_taps)
    print("%-8s %6s %8s %10s %10s %10s" % ("channel", "Eb/N0", "bits", "none", "eq", "eq+np"))
    for case in args.cases:
        for ebn0_db in args.ebn0:
            rates, total = measure(case, ebn0_db, args.packets, args.data, args.seed, units)
            print("%-8s %6.1f %8d %10.2e %10.2e %10.2e" % (
                case, ebn0_db, total, rates["none"], rates["eq"], rates["eq+np"]))
            sys.stdout.flush()
    return 0


if __name__ == "__main__":
    sys.exit(main())
