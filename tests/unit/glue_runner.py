#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# glue_runner.py   Block former, weight multiplier and FIFO unit tests
# ---------------------------------------------------------------------------
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import blockf, fifo, wapply  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit", "glue")
MODELS = [os.path.join(ROOT, "tb", "models", name) for name in (
    "sky130_fd_sc_hd__sdlclkp_4.v", "sky130_sram_1kbyte_1rw1r_32x256_8.v",
    "sky130_sram_2kbyte_1rw1r_32x512_8.v")]
RTL = {
    "blockf": ["fde_blockf.v", "fde_sram_512x32.v"],
    "wapply": ["fde_wapply.v", "fde_wapply_mult.v", "fde_csa.v", "fde_sram_512x32.v",
               "fde_clkgate.v"],
    "fifo": ["fde_fifo.v", "fde_fifo_round.v", "fde_sram_256x32.v"],
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def simulate(unit, name, lines, cycles, params=None):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    stim = os.path.join(folder, "stim.hex")
    log = os.path.join(folder, "out.log")
    with open(stim, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    binary = os.path.join(folder, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "tb"]
    for key, value in (params or {}).items():
        command.append("-Ptb.%s=%s" % (key, value))
    command += [os.path.join(ROOT, "tests", "unit", unit + "_tb.v")]
    command += [os.path.join(ROOT, "rtl", f) for f in RTL[unit]] + MODELS
    subprocess.run(command, check=True)
    run = subprocess.run(["vvp", "-n", binary, "+stim=" + stim, "+log=" + log,
                          "+cycles=%d" % cycles], capture_output=True, text=True)
    if run.returncode != 0 or "FATAL" in run.stdout or "assert" in run.stdout.lower():
        raise RuntimeError("simulation failed: %s %s" % (run.stdout[-2000:], run.stderr[-2000:]))
    with open(log) as handle:
        return [line.split() for line in handle if line.strip()]


def first_difference(expected, actual, label):
    for n, (e, a) in enumerate(zip(expected, actual)):
        if e != a:
            return "%s entry %d: expected %s, got %s" % (label, n, e, a)
    if len(expected) != len(actual):
        return "%s: expected %d entries, got %d" % (label, len(expected), len(actual))
    return None


# ---------------------------------------------------------------------------
# Block former
# ---------------------------------------------------------------------------
def burst(rng, n, sop_at=(), spacing=2):
    stream = []
    for k in range(n):
        stream.append((1, int(k in sop_at), rng.randrange(4096), rng.randrange(4096)))
        stream += [(0, 0, 0, 0)] * (spacing - 1)
    return stream


def idle(n):
    return [(0, 0, 0, 0)] * n


def blockf_cases():
    rng = random.Random(11)
    cases = []

    # sustained input with starts of packet at odd and even offsets
    stream = idle(5) + burst(rng, 2400, sop_at=(7, 301, 1100, 1363))
    cases.append(("blockf_sustained", stream, 1))

    # page switch points and starts of packet on window edges
    stream = idle(1) + burst(rng, 2600, sop_at=(95, 480, 863, 1248, 1250, 1599, 1600, 2143))
    cases.append(("blockf_window_edges", stream, 1))

    # bursts ending at every position of a block, each fully padded
    for part in range(4):
        stream = idle(3)
        for p in range(part * 48 + 1, part * 48 + 49):
            stream += burst(rng, 192 + p, sop_at=(p % 5,)) + idle(2100)
        cases.append(("blockf_ends_%d" % part, stream, 1))

    # gaps under and over the idle limit
    stream = idle(2)
    for _ in range(60):
        stream += burst(rng, rng.randrange(1, 200), sop_at=(rng.randrange(300),),
                        spacing=rng.choice((2, 2, 3, 5)))
        stream += idle(rng.choice((1, 50, 383, 384, 385, 600, 2000)))
    cases.append(("blockf_gaps", stream, 1))

    # a new burst at every phase of padding
    stream = idle(4)
    for delay in list(range(380, 400)) + list(range(400, 2400, 37)) + [766, 767, 768, 769,
                                                                     1150, 1151, 1152, 1153]:
        stream += burst(rng, 250 + delay % 150, sop_at=(3,)) + idle(delay)
    stream += burst(rng, 300) + idle(2500)
    cases.append(("blockf_restart", stream, 1))

    # enable gating and an input faster than rated
    stream = idle(3) + burst(rng, 900, sop_at=(11,))
    enable = [1] * len(stream)
    for c in range(400, 900):
        enable[c] = 0
    cases.append(("blockf_enable", stream, enable))
    stream = idle(3) + burst(rng, 3000, spacing=1)
    cases.append(("blockf_overrun", stream, 1))
    return cases


def run_blockf(name, stream, enable):
    result = blockf.run(stream, enable)
    cycles = len(result.est)
    lines = []
    for c in range(cycles):
        if c < len(stream):
            e = enable[c] if isinstance(enable, list) else enable
            v, s, i, q = stream[c]
            lines.append("%07x" % ((e << 27) | (v << 26) | (s << 25) | (i << 12) | q))
        else:
            lines.append("0000000")
    log = simulate("blockf", name, lines, cycles)
    exp_e, exp_f, exp_o = [], [], []
    for c, (v, s, i, q) in enumerate(result.est):
        if v:
            exp_e.append((c, s, i, q))
    for c, first, i16, q16, desc in result.fft:
        exp_f.append((c, first, i16, q16, desc if first else 0))
    exp_o = [(c,) for c in result.overflow_cycles if c < cycles]
    got_e, got_f, got_o = [], [], []
    for row in log:
        if row[0] == "E":
            got_e.append((int(row[1]), int(row[2]), signed(int(row[3]), 12),
                          signed(int(row[4]), 12)))
        elif row[0] == "F":
            got_f.append((int(row[1]), int(row[2]), signed(int(row[3]), 16),
                          signed(int(row[4]), 16), int(row[5])))
        elif row[0] == "O":
            got_o.append((int(row[1]),))
    exp_f = [x for x in exp_f if x[0] < cycles]
    for label, e, a in (("est", exp_e, got_e), ("fft", exp_f, got_f),
                        ("overflow", exp_o, got_o)):
        problem = first_difference(e, a, label)
        if problem:
            return problem
    return "%d blocks, %d overflow pulses" % (len(result.blocks), len(exp_o))


# ---------------------------------------------------------------------------
# Weight multiplier
# ---------------------------------------------------------------------------
EXTREMES = (-32768, 32767, -32767, 0, 1, -1, 4096, -4096)


def random_word(rng):
    def value():
        return rng.choice(EXTREMES) if rng.random() < 0.2 else rng.randrange(-32768, 32768)
    return ((value() & 0xFFFF) << 16) | (value() & 0xFFFF)


def wapply_case(seed, np_taps, blocks=14):
    rng = random.Random(seed)
    unit = wapply.Wapply(np_taps)
    lines = []
    expected = []
    plan = []
    t = 0
    # bins: blocks of 256 with pauses, a few gapped blocks
    for m in range(blocks):
        gap = rng.choice((0, 1, 128, 128, 300))
        t += gap
        style = rng.choice(("run", "run", "gaps"))
        for k in range(256):
            plan.append((t, m, k))
            t += 1 if style == "run" or rng.random() < 0.8 else rng.randrange(2, 5)
    total = t + 40
    bins = {c: (m, k) for c, m, k in plan}
    first_cycle = {}
    for c, m, k in plan:
        if k == 0:
            first_cycle[m] = c
    # descriptors pushed some cycles ahead of their block's first bin
    desc_at = {}
    for m in range(blocks):
        earliest = first_cycle[m - 1] + 1 if m > 0 else 0
        desc_at[max(earliest, first_cycle[m] - rng.randrange(1, 200))] = m

    est_state = "wait"
    est_timer = rng.randrange(50, 300)
    est_written = 0
    pkt = 0
    done_pkts = []
    eq_enable = 1
    for c in range(total):
        inp = {"cfg_eq_enable": eq_enable}
        if c in bins:
            m, k = bins[c]
            inp.update(in_valid=1, in_first=int(k == 0), in_i=random_word(rng) >> 16,
                       in_q=random_word(rng) & 0xFFFF)
            if k == 0 and rng.random() < 0.15:
                eq_enable ^= 1
                inp["cfg_eq_enable"] = eq_enable
        if c in desc_at:
            rc = rng.randrange(193)
            sop_hit = rng.randrange(2)
            desc = rc | (sop_hit << 8) | (rng.randrange(192) << 9)
            choice = rng.random()
            if done_pkts and choice < 0.6:
                desc |= (1 << 17) | (done_pkts[-1] << 18)
            elif choice < 0.75:
                desc |= (1 << 17) | (rng.randrange(16) << 18)
            inp.update(desc_valid=1, desc=desc)

        # estimator stand-in: claim, 256 writes, done
        free = unit.pages.free()
        if est_state == "wait":
            est_timer -= 1
            if est_timer <= 0 and any(free):
                page = free.index(1) if rng.random() < 0.5 else (1 if free[1] else 0)
                inp.update(est_claim=1, est_claim_page=page)
                est_page = page
                est_state = "write"
                est_written = 0
        elif est_state == "write":
            if rng.random() < 0.7:
                inp.update(w_wr_en=1, w_wr_addr=(est_page << 8) | est_written,
                           w_wr_data=random_word(rng))
                est_written += 1
                if est_written == 256:
                    est_state = "done"
        elif est_state == "done":
            pkt = (pkt + rng.choice((1, 1, 2, 16))) % 16
            inp.update(est_done=1, est_pkt=pkt, est_tap0=random_word(rng),
                       est_tap1=random_word(rng))
            done_pkts.append(pkt)
            est_state = "wait"
            est_timer = rng.randrange(100, 1500)

        out = unit.step(inp)
        flags = (inp.get("in_valid", 0) | inp.get("in_first", 0) << 1
                 | inp.get("desc_valid", 0) << 2 | inp.get("w_wr_en", 0) << 3
                 | inp.get("est_claim", 0) << 4 | inp.get("est_claim_page", 0) << 5
                 | inp.get("est_done", 0) << 6 | inp.get("cfg_eq_enable", 0) << 7
                 | inp.get("est_pkt", 0) << 8)
        data = ((inp.get("in_i", 0) & 0xFFFF) << 16) | (inp.get("in_q", 0) & 0xFFFF)
        lines.append("%x %x %x %x %x %x %x" % (flags, data, inp.get("desc", 0),
                                              inp.get("w_wr_addr", 0), inp.get("w_wr_data", 0),
                                              inp.get("est_tap0", 0), inp.get("est_tap1", 0)))
        free_bits = out["page_free"][0] | out["page_free"][1] << 1
        valid_bits = out["page_valid"][0] | out["page_valid"][1] << 1
        row = (c, out["out_valid"], out["out_first"],
               out["out_i"] & 0xFFFF if out["out_valid"] else 0,
               out["out_q"] & 0xFFFF if out["out_valid"] else 0,
               out["fdesc_valid"], out["fdesc"] if out["fdesc_valid"] else 0,
               free_bits, valid_bits, out["in_use"], out["in_use_valid"], out["evt_switch"],
               out["tap0"][0], out["tap1"][0], out["tap0"][1], out["tap1"][1])
        expected.append(row)
    return lines, expected


def run_wapply(name, seed, np_taps):
    lines, expected = wapply_case(seed, np_taps)
    log = simulate("wapply", name, lines, len(lines), {"NP_TAPS": np_taps})
    got = []
    for row in log:
        got.append((int(row[0]), int(row[1]), int(row[2]), int(row[3], 16), int(row[4], 16),
                    int(row[5]), int(row[6], 16), int(row[7]), int(row[8]), int(row[9]),
                    int(row[10]), int(row[11]), int(row[12], 16), int(row[13], 16),
                    int(row[14], 16), int(row[15], 16)))
    problem = first_difference(expected, got, "cycle")
    if problem:
        return problem
    switches = sum(r[11] for r in expected)
    return "%d outputs, %d switches" % (sum(r[1] for r in expected), switches)


# ---------------------------------------------------------------------------
# FIFO
# ---------------------------------------------------------------------------
def fifo_case(seed, pop_style, blocks=10, pause=128, hold=True):
    rng = random.Random(seed)
    unit = fifo.Fifo()
    plan = {}
    desc_at = {}
    t = 5
    prev_first = 0
    for m in range(blocks):
        first = t
        for k in range(256):
            value_i = rng.choice(EXTREMES) if rng.random() < 0.1 else rng.randrange(-1200, 1200)
            value_q = rng.choice(EXTREMES) if rng.random() < 0.1 else rng.randrange(-1200, 1200)
            plan[t] = (int(k == 0), value_i & 0xFFFF, value_q & 0xFFFF)
            t += 1
            # the last samples of a window wait for the next block's input
            if hold and k == 217 and rng.random() < 0.5:
                t += rng.randrange(1, 400)
        t += rng.choice((0, pause, pause, 7)) if hold else pause
        rc = rng.choice((0, 1, 95, 159, 160, 161, 191, 192, 192, 192))
        sop_hit = rng.randrange(2)
        fdesc = rc | (sop_hit << 8) | (rng.randrange(192) << 9) | (rng.randrange(2) << 17) \
            | (rng.randrange(2) << 18)
        desc_at[max(prev_first + 1, first - rng.randrange(1, 300))] = fdesc
        prev_first = first
    total = t + 2500
    lines = []
    expected = []
    last_pop = -10
    for c in range(total):
        inp = {}
        if c in plan:
            first, value_i, value_q = plan[c]
            inp.update(in_valid=1, in_first=first, in_i=value_i, in_q=value_q)
        if c in desc_at:
            inp.update(fdesc_valid=1, fdesc=desc_at[c])
        if pop_style == "half":
            enable = int(c - last_pop >= 2)
        elif pop_style == "always":
            enable = 1
        elif pop_style == "none":
            enable = 0
        else:
            enable = int(rng.random() < 0.45)
        out = unit.outputs()
        popped = unit.step(inp, enable)
        if popped is not None:
            last_pop = c
        if out["out_valid"] or out["evt_overflow"]:
            expected.append((c, out["out_valid"], out["out_word"] if out["out_valid"] else 0,
                             int(popped is not None), out["evt_overflow"]))
        flags = inp.get("in_valid", 0) | inp.get("in_first", 0) << 1 \
            | inp.get("fdesc_valid", 0) << 2 | enable << 3
        data = (inp.get("in_i", 0) << 16) | inp.get("in_q", 0)
        lines.append("%x %x %x" % (flags, data, inp.get("fdesc", 0)))
    return lines, expected, unit.peak


def run_fifo(name, seed, pop_style, blocks=10, pause=128, hold=True):
    lines, expected, peak = fifo_case(seed, pop_style, blocks, pause, hold)
    log = simulate("fifo", name, lines, len(lines))
    got = [(int(r[0]), int(r[1]), int(r[2], 16), int(r[3]), int(r[4])) for r in log]
    problem = first_difference(expected, got, "cycle")
    if problem:
        return problem
    return "%d words popped, %d overflow pulses, peak %d" % (
        sum(r[3] for r in expected), sum(r[4] for r in expected), peak)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def all_cases():
    for name, stream, enable in blockf_cases():
        yield name, run_blockf, (name, stream, enable)
    for seed in (1, 2, 3):
        for taps in (1, 2):
            name = "wapply_seed%d_taps%d" % (seed, taps)
            yield name, run_wapply, (name, seed, taps)
    for seed, style, blocks, pause, hold in ((1, "half", 12, 128, False),
                                             (2, "always", 10, 128, True),
                                             (3, "random", 10, 128, True),
                                             (4, "half", 12, 0, True),
                                             (5, "none", 3, 0, True)):
        name = "fifo_%s_%d" % (style, seed)
        yield name, run_fifo, (name, seed, style, blocks, pause, hold)


def main():
    parser = argparse.ArgumentParser(description="unit tests of the glue units")
    parser.add_argument("pattern", nargs="?", default="", help="run cases containing this")
    args = parser.parse_args()
    passed = failed = 0
    for name, function, arguments in all_cases():
        if args.pattern not in name:
            continue
        try:
            message = function(*arguments)
            ok = message is not None and "expected" not in message
        except (RuntimeError, subprocess.CalledProcessError) as error:
            message = str(error)
            ok = False
        print("%s %-24s %s" % ("PASS" if ok else "FAIL", name, message), flush=True)
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    raise SystemExit(main())
