# ---------------------------------------------------------------------------
# gen_vectors.py   Testbench input streams and expected bits
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

from model import chain, channel, soqpsk

SEED = 1
OUT_DIR = os.path.join("tests", "cases")
TAIL_IDLE = 4000
SAMPLE_SPACING = 2


# ---------------------------------------------------------------------------
# Stream builder
# ---------------------------------------------------------------------------
class Stream:
    """Per-cycle input built from transmitted bursts and idle time."""

    def __init__(self):
        self.cycles = []
        self.sops = []
        self.samples = []
        self.sent = []
        self.cycle = 0

    def burst(self, x, sop_at=(0,), spacing=None):
        """Queue unit-envelope samples x, one every two cycles by default."""
        for n in range(len(x)):
            self.cycles.append(self.cycle)
            self.sops.append(int(n in sop_at))
            self.samples.append(x[n])
            step = SAMPLE_SPACING if spacing is None else int(spacing[n])
            self.cycle += step

    def idle(self, cycles):
        self.cycle += cycles

    def packet(self, data_bits, spacing=None, keep=None, note=""):
        """Queue one packet, cut to its first keep samples if given."""
        bits = soqpsk.packet_bits(data_bits)
        x = soqpsk.modulate(bits)
        if keep is not None:
            x = x[:keep]
        self.sent.append({"bits": bits[:len(x) // 2], "start": len(self.samples),
                          "samples": len(x), "note": note})
        self.burst(x, (0,), spacing)

    def render(self, link):
        """Pass every sample through the channel and lay out the cycles."""
        i, q = link(np.array(self.samples))
        length = self.cycle + TAIL_IDLE
        valid = np.zeros(length, dtype=np.int64)
        sop = np.zeros(length, dtype=np.int64)
        smp_i = np.zeros(length, dtype=np.int64)
        smp_q = np.zeros(length, dtype=np.int64)
        at = np.array(self.cycles)
        valid[at] = 1
        sop[at] = self.sops
        smp_i[at] = i
        smp_q[at] = q
        return valid, sop, smp_i, smp_q


def random_bits(rng, count):
    return [int(b) for b in rng.integers(0, 2, count)]


# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------
def workload(rng, short_data):
    """Back-to-back packets on two rays, one short packet at the page limit."""
    stream = Stream()
    for count in (600, 500, short_data, 700, 400):
        stream.packet(random_bits(rng, count))
    link = channel.Channel("tworay", ebn0_db=14.0, seed=rng.integers(1 << 30))
    return stream, link


def gaps(rng):
    """Random gaps in smp_valid, all shorter than the padding limit."""
    stream = Stream()
    for count in (400, 300, 500):
        bits = soqpsk.packet_bits(random_bits(rng, count))
        spacing = 2 + rng.geometric(0.45, 2 * len(bits)) - 1
        long_gaps = rng.choice(2 * len(bits), 4, replace=False)
        spacing[long_gaps] = rng.integers(40, 320, 4)
        stream.sent.append({"bits": bits, "start": len(stream.samples),
                            "samples": 2 * len(bits)})
        stream.burst(soqpsk.modulate(bits), (0,), spacing)
        stream.idle(int(rng.integers(1, 300)))
    link = channel.Channel("early", ebn0_db=16.0, seed=rng.integers(1 << 30))
    return stream, link


# Last real sample position within its block after each burst, with the
# idle time that follows. Every burst starts on a block boundary because
# padding ends on one. The burst after 700 idle cycles arrives while padding
# is still running.
DRAIN_ENDS = ((34, 2200), (1, 2200), (161, 2200), (162, 700), (191, 2200),
              (0, 2200), (98, 2200))


def drain(rng):
    """Bursts that end at several positions within a block."""
    stream = Stream()
    for end, idle in DRAIN_ENDS:
        odd = end % 2
        data = ((end + odd) // 2) % 96 + 96 * 3
        keep = 2 * (soqpsk.PREAMBLE_PATTERN_BITS * soqpsk.PREAMBLE_REPEATS
                    + soqpsk.SYNC_BITS + data) - odd
        stream.packet(random_bits(rng, data), keep=keep)
        stream.idle(idle)
    link = channel.Channel("tworay", ebn0_db=18.0, seed=rng.integers(1 << 30))
    return stream, link


def sop_abort(rng):
    """Starts of packet during an estimate, the first right after reset."""
    stream = Stream()
    stream.packet(random_bits(rng, 8), note="cut during its estimate")
    stream.packet([], keep=150, note="cut during its preamble")
    stream.packet(random_bits(rng, 500))
    stream.packet(random_bits(rng, 400))
    link = channel.Channel("tworay", ebn0_db=20.0, seed=rng.integers(1 << 30))
    return stream, link


def odd(rng):
    """Odd-length burst, then a false start an odd count before the true one."""
    stream = Stream()
    stream.packet(random_bits(rng, 301), keep=2 * (192 + 301) - 1, note="odd length")
    stream.packet(random_bits(rng, 400))
    junk = soqpsk.modulate(random_bits(rng, 19))[:37]
    stream.sent.append({"bits": [], "start": len(stream.samples), "samples": 37,
                        "note": "false start"})
    stream.burst(junk, (0,))
    stream.packet(random_bits(rng, 500))
    link = channel.Channel("early", ebn0_db=18.0, seed=rng.integers(1 << 30))
    return stream, link


# ---------------------------------------------------------------------------
# Page-limit placement
# ---------------------------------------------------------------------------
def place_short_packet(seed, units):
    """Data length of the third workload packet that centres the next preamble.

    The next preamble must end after the short packet's estimate is done and
    before its page goes into use. The length is chosen from one trial run.
    """
    trial = 203
    stream, link = workload(np.random.default_rng(seed), trial)
    result = chain.run(*stream.render(link), units=units)
    short = result.packets[2]
    bits_per_cycle = 1.0 / (2 * SAMPLE_SPACING)
    earliest = short.done_cycle - short.sop_cycle
    latest = short.switch_cycle - short.sop_cycle - 2 * SAMPLE_SPACING * chain.PREAMBLE // 2
    total = int(round((earliest + latest) / 2 * bits_per_cycle))
    return total - soqpsk.PREAMBLE_PATTERN_BITS * soqpsk.PREAMBLE_REPEATS - soqpsk.SYNC_BITS


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
def banner(name, text):
    rule = "// " + "-" * 75
    return [rule, "// %-14s %s" % (name, text), rule]


def write_case(out_dir, name, command, stream, valid, sop, smp_i, smp_q, result, ctrl):
    at = np.nonzero(valid)[0]
    last_read = result.blocks[-1].read_cycle if result.blocks else 0
    run_cycles = int(last_read + chain.BLOCK + 2000)
    ctrl_word = ctrl.enable | (ctrl.eq_enable << 1) | (ctrl.np_enable << 2)

    lines = banner(name + ".smp", "Input samples, one word per valid sample")
    lines += ["// generated by %s" % command,
              "// [63:32] cycle  [24] smp_sop  [23:12] smp_i  [11:0] smp_q"]
    for t in at:
        word = (int(t) << 32) | (int(sop[t]) << 24) | ((int(smp_i[t]) & 0xFFF) << 12) \
            | (int(smp_q[t]) & 0xFFF)
        lines.append("%016x" % word)
    with open(os.path.join(out_dir, name + ".smp"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = banner(name + ".bits", "Expected output bits in order")
    lines += ["// generated by %s" % command,
              "// [1] bit_sop  [0] bit_data"]
    skips = {(s << 1) | b for b, s in result.bits if s > 1}
    if 4 in skips:
        lines += ["// 4: the bits up to the next bit_sop are not checked"]
    if 5 in skips:
        lines += ["// 5: the bits up to the first bit_sop after the last start of packet"
                  " at the pins are not checked"]
    lines += ["// packets, cycles at the estimator input:"]
    lines += ["// packet %2d pkt %2d sop %6d preamble_end %6d %s" % (
        n, p.pkt, p.sop_cycle, p.preamble_end_cycle, packet_note(p))
        for n, p in enumerate(result.packets)]
    lines += ["%x" % ((s << 1) | b) for b, s in result.bits]
    with open(os.path.join(out_dir, name + ".bits"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = banner(name + ".cfg", "Run settings")
    lines += ["// generated by %s" % command,
              "// samples, bits, CTRL, run cycles"]
    lines += ["%08x" % len(at), "%08x" % len(result.bits), "%08x" % ctrl_word,
              "%08x" % run_cycles]
    with open(os.path.join(out_dir, name + ".cfg"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return run_cycles


def packet_note(p):
    if p.aborted:
        return "aborted"
    if p.done_cycle < 0:
        return "no estimate"
    return "page %d ready_cycles %d page_wait %d" % (p.page, p.ready_cycles, p.page_wait)


def bit_errors(stream, result):
    """Errors of each sent packet against the expected bits."""
    segments = []
    for b, s in result.bits:
        if s:
            segments.append([])
        if segments:
            segments[-1].append(b)
    errors = []
    for entry, found in zip(stream.sent, segments):
        sent = entry["bits"]
        count = sum(a != b for a, b in zip(sent, found)) + abs(len(sent) - len(found))
        errors.append((len(sent), len(found), count))
    return errors


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
SCENARIOS = ("workload", "gaps", "drain", "sop_abort", "odd")
MIN_MARGIN = 64


def build(name, seed, units):
    rng = np.random.default_rng([seed, SCENARIOS.index(name)])
    if name == "workload":
        short = place_short_packet([seed, SCENARIOS.index(name)], units)
        return workload(rng, short)
    return globals()[name](rng)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", default=OUT_DIR)
    parser.add_argument("--only", choices=SCENARIOS, action="append")
    parser.add_argument("--min-margin", type=int, default=MIN_MARGIN)
    args = parser.parse_args(argv)
    command = "python3 -m model.gen_vectors --seed %d" % args.seed

    os.makedirs(args.out, exist_ok=True)
    units = chain.Units()
    ctrl = chain.Ctrl()
    for name in args.only or SCENARIOS:
        stream, link = build(name, args.seed, units)
        valid, sop, smp_i, smp_q = stream.render(link)
        result = chain.run(valid, sop, smp_i, smp_q, ctrl, units)
        run_cycles = write_case(args.out, name, command, stream, valid, sop, smp_i, smp_q,
                                result, ctrl)
        print("%-10s samples %6d  bits %6d  run_cycles %6d  margins %s" % (
            name, int(valid.sum()), len(result.bits), run_cycles, result.margins))
        for n, p in enumerate(result.packets):
            print("  packet %d pkt %2d %s" % (n, p.pkt, packet_note(p)))
        for n, (sent, found, errors) in enumerate(bit_errors(stream, result)):
            print("  segment %d sent %5d found %5d errors %4d" % (n, sent, found, errors))

        # A decision this close to its limit could fall the other way in the RTL.
        tight = {key: value for key, value in result.margins.items()
                 if value is not None and value < args.min_margin}
        if tight:
            print("error: %s: timing margins under %d cycles: %s" % (name, args.min_margin, tight))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
