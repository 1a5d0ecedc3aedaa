# ---------------------------------------------------------------------------
# chain.py   Whole-block reference: input stream to output bits
# ---------------------------------------------------------------------------
import heapq
from dataclasses import dataclass, field

from model import blockf, det, est, fifo, fft, wapply

BLOCK = 256
STEP = 192
WINDOW_START = 32
PREAMBLE = 256

# Cycles from the west pins to the block former and to the estimator
PIN_TO_BLOCKF = 1
BLOCKF_TO_EST = 2


# ---------------------------------------------------------------------------
# Settings and results
# ---------------------------------------------------------------------------
@dataclass
class Ctrl:
    enable: int = 1
    eq_enable: int = 1
    np_enable: int = 1


@dataclass
class Packet:
    pkt: int
    sop_cycle: int
    preamble_end_cycle: int = -1
    claim_cycle: int = -1
    done_cycle: int = -1
    ready_cycles: int = -1
    page: int = -1
    aborted: bool = False
    abort_cycle: int = -1
    switch_block: int = -1
    switch_cycle: int = -1
    switched: bool = False
    page_wait: int = 0
    noise_var: int = 0
    taps: tuple = (0, 0)
    samples: list = field(default_factory=list, repr=False)
    weights: list = field(default_factory=list, repr=False)


@dataclass
class Result:
    bits: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    pages: list = field(default_factory=list)
    words: list = field(default_factory=list)
    margins: dict = field(default_factory=dict)


# ---------------------------------------------------------------------------
# Estimator and page timeline
# ---------------------------------------------------------------------------
def estimator_runs(est_stream):
    """Preamble samples per start of packet, with the cycle of the last one.

    A run that completes its preamble takes the next 4-bit preamble number,
    the first after reset being 1. Other runs keep -1.
    """
    runs = []
    current = None
    number = 0
    for cycle, (valid, is_sop, si, sq) in enumerate(est_stream):
        if not valid:
            continue
        if is_sop:
            current = {"sop_cycle": cycle, "samples": [], "end_cycle": -1, "number": -1}
            runs.append(current)
        if current is not None and len(current["samples"]) < PREAMBLE:
            current["samples"].append((si, sq))
            if len(current["samples"]) == PREAMBLE:
                current["end_cycle"] = cycle
                number = (number + 1) % blockf.PKT_MODULUS
                current["number"] = number
    return runs


def page_timeline(blocks, runs, units):
    """Replays estimator claims, completions and page switches in cycle order.

    A block's page decision is taken at its first FFT output, which leaves
    the transform once the next block has delivered the rest of the latency.
    """
    timing = units.timing
    packets = []
    for run in runs:
        packet = Packet(pkt=run["number"], sop_cycle=run["sop_cycle"])
        packet.preamble_end_cycle = run["end_cycle"]
        packet.samples = run["samples"]
        packets.append(packet)

    events = []
    order = 0

    def push(cycle, kind, data):
        nonlocal order
        heapq.heappush(events, (cycle, order, kind, data))
        order += 1

    for n, packet in enumerate(packets):
        push(packet.sop_cycle, "sop", n)
        if packet.preamble_end_cycle >= 0:
            push(packet.preamble_end_cycle + timing["first_write"], "ready", n)
    for m in range(len(blocks) - 1):
        cycle = blocks[m + 1].read_cycle + units.fft_latency - BLOCK + 1
        push(cycle, "first_out", m)

    pages = wapply.PageTable(units.np_taps)
    page_weights = {}
    page_owner = {}
    active = None
    waiting = None
    decisions = {}
    margins = {"sop_after_done": None, "switch_after_done": None,
               "abort_before_done": None}

    def keep_least(key, value):
        best = margins[key]
        margins[key] = value if best is None else min(best, value)

    def claim(n, cycle):
        nonlocal waiting
        free = pages.free()
        if not any(free):
            waiting = n
            return
        waiting = None
        page = 0 if free[0] else 1
        packet = packets[n]
        packet.claim_cycle = cycle
        packet.page = page
        packet.page_wait = cycle - (packet.preamble_end_cycle + timing["first_write"])
        pages.step(None, 1, page, 0, 0, 0, 0)
        push(cycle + timing["write"], "done", n)

    while events:
        cycle, _, kind, data = heapq.heappop(events)
        if kind == "sop":
            if active is not None:
                old = packets[active]
                old.aborted = True
                old.abort_cycle = cycle
                if old.claim_cycle >= 0:
                    keep_least("abort_before_done",
                               old.claim_cycle + timing["write"] - cycle)
                if waiting == active:
                    waiting = None
            elif data > 0 and packets[data - 1].done_cycle >= 0:
                keep_least("sop_after_done", cycle - packets[data - 1].done_cycle)
            active = data
        elif kind == "ready":
            if active == data:
                claim(data, cycle)
        elif kind == "done":
            if active == data:
                packet = packets[data]
                packet.done_cycle = cycle
                packet.ready_cycles = cycle - packet.preamble_end_cycle
                packet.weights, packet.taps, packet.noise_var = units.estimate(packet.samples)
                pages.step(None, 0, 0, 1, packet.pkt, packet.taps[0], packet.taps[1])
                page_weights[packet.page] = packet.weights
                page_owner[packet.page] = data
                active = None
        elif kind == "first_out":
            block = blocks[data]
            load, page, in_use_valid = pages.step(block.desc, 0, 0, 0, 0, 0, 0)
            if load:
                packet = packets[page_owner[page]]
                packet.switched = True
                packet.switch_block = data
                packet.switch_cycle = cycle
                keep_least("switch_after_done", cycle - packet.done_cycle)

            # a claim waiting for a page takes one freed by a switch or a stale clear
            if waiting is not None and any(pages.free()):
                claim(waiting, cycle + 1)
            weights = page_weights[page] if in_use_valid else None
            taps = (pages.tap0[page], pages.tap1[page]) if in_use_valid else (0, 0)
            decisions[data] = (load, page, in_use_valid, weights, taps)
    return packets, decisions, margins


# ---------------------------------------------------------------------------
# Whole chain
# ---------------------------------------------------------------------------
class Units:
    """Unit models used by the chain."""

    def __init__(self, np_taps=1):
        self.np_taps = np_taps
        self.fft = fft.fft_arrays
        self.ifft = fft.ifft_arrays
        self.fft_latency = fft.LATENCY
        self.ifft_latency = fft.LATENCY
        self.estimate = lambda samples: est.estimate(samples, np_taps)
        self.timing = est.timing(np_taps)


def detect(words, loads, np_taps, np_enable):
    """Detector run in which every tap load takes the taps of its block."""
    detector = det.Detector(np_taps, bool(np_enable))
    pending = list(loads)
    plain_load = detector.load_taps

    def load_taps(page):
        page_taps = pending.pop(0)
        detector.pages[page] = page_taps
        plain_load(page)

    detector.load_taps = load_taps
    for first, second, load in det.steps_from_words(words):
        detector.step(first, second, load)
    return detector.outputs


def run(valid, sop, smp_i, smp_q, ctrl=None, units=None):
    """Input per cycle at the pins to the expected (bit, sop) list in order."""
    ctrl = ctrl or Ctrl()
    units = units or Units()
    stream = [(0, 0, 0, 0)] * PIN_TO_BLOCKF
    stream += [(int(v), int(s), int(i), int(q)) for v, s, i, q in zip(valid, sop, smp_i, smp_q)]
    former = blockf.run(stream, ctrl.enable)
    blocks = former.blocks
    est_stream = [(0, 0, 0, 0)] * BLOCKF_TO_EST + former.est
    runs = estimator_runs(est_stream)
    packets, decisions, margins = page_timeline(blocks, runs, units)

    result = Result(packets=packets, blocks=blocks, margins=margins)
    words = []
    loads = []
    previous_real = 0
    for m in range(len(blocks) - 1):
        block = blocks[m]
        load, page, in_use_valid, weights, taps = decisions[m]
        i16 = [x[0] for x in block.samples]
        q16 = [x[1] for x in block.samples]
        x_i, x_q = units.fft(i16, q16)
        if not ctrl.eq_enable:
            weights = None
        y = wapply.apply_block(list(zip(x_i, x_q)), weights)
        t_i, t_q = units.ifft([v[0] for v in y], [v[1] for v in y])
        fdesc = wapply.fdesc_word(block.desc, load, page)
        words += fifo.block_words(list(zip(t_i, t_q)), fdesc, previous_real)
        if load:
            loads.append(taps)
        result.pages.append((m, page if in_use_valid else None, load, taps))
        previous_real = block.real_count

    # Only words already pushed through both transforms reach the FIFO.
    available = BLOCK * len(blocks) - units.fft_latency - units.ifft_latency
    count = 0
    for n in range(len(words)):
        m, window = divmod(n, STEP)
        if BLOCK * m + WINDOW_START + window < available:
            count = n + 1
    result.words = words[:count]
    result.bits = detect(result.words, loads, units.np_taps, ctrl.np_enable)
    return result
