# ---------------------------------------------------------------------------
# chain.py   Whole-block reference: input stream to output bits
# ---------------------------------------------------------------------------
import heapq
from dataclasses import dataclass, field

import numpy as np

from model import soqpsk

try:
    from model import fft as fft_unit
except ImportError:
    fft_unit = None

BLOCK = 256
STEP = 192
OVERLAP = 64
WINDOW_START = 32
PREAMBLE = 256
HOLD = 1145
IDLE_LIMIT = 384
PAD_BLOCKS = 3
BUFFER = 1024
PKT_MODULUS = 16

# Cycle offsets from the west pins, used only for the page timeline
PIN_TO_EST = 4
PIN_TO_BUFFER = 2
BUFFER_TO_FFT = 4
WAPPLY_POP = 1


# ---------------------------------------------------------------------------
# Settings and results
# ---------------------------------------------------------------------------
@dataclass
class Ctrl:
    enable: int = 1
    eq_enable: int = 1
    np_enable: int = 1


@dataclass
class Block:
    index: int
    i16: np.ndarray
    q16: np.ndarray
    real_count: int
    sop_hit: int
    sop_pos: int
    switch: int
    sw_pkt: int
    complete_cycle: int
    read_cycle: int = -1


@dataclass
class Packet:
    pkt: int
    sop_sample: int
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


@dataclass
class Result:
    bits: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    pages: list = field(default_factory=list)
    words: list = field(default_factory=list)
    margins: dict = field(default_factory=dict)


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def bit_reverse(k, bits=8):
    return int(format(k, "0%db" % bits)[::-1], 2)


def pack_word(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def unpack_word(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


# ---------------------------------------------------------------------------
# Block former stand-in
# ---------------------------------------------------------------------------
def form_blocks(valid, sop, smp_i, smp_q, enable=1):
    """Blocks with descriptors and the cycles at which each is read."""
    n_cycles = len(valid)
    store = {}
    written = {}
    complete = {}
    est_samples = []
    sops = []

    next_real = 0
    idle = 0
    real_since_pad = False
    padding = False
    pad_next = 0
    pad_end = 0
    last_pad_write = -2
    pkt = 0

    for t in range(n_cycles + 8 * IDLE_LIMIT):
        live = t < n_cycles and enable and valid[t]
        real_write = False

        # real sample
        if live:
            if padding and next_real < pad_end:
                begun = pad_next // STEP
                start = begun * STEP if pad_next % STEP == 0 else (begun + 1) * STEP
                pad_end = start
                next_real = start
            s = next_real
            next_real += 1
            is_sop = int(sop[t])
            if is_sop:
                pkt = (pkt + 1) % PKT_MODULUS
                sops.append((s, t, pkt))
            store[s] = (int(smp_i[t]), int(smp_q[t]), True, is_sop)
            est_samples.append((t, is_sop, int(smp_i[t]), int(smp_q[t])))
            written[s // STEP] = written.get(s // STEP, 0) + 1
            if written[s // STEP] == STEP:
                complete[s // STEP] = t
            real_write = True
            idle = 0
            real_since_pad = True
        else:
            idle += 1

        # padding start
        if not padding and idle >= IDLE_LIMIT and real_since_pad:
            padding = True
            real_since_pad = False
            pad_next = next_real
            open_end = -(-next_real // STEP) * STEP
            pad_end = open_end + PAD_BLOCKS * STEP
            next_real = pad_end

        # pad write in a free cycle
        if padding and not real_write and t - last_pad_write >= 2:
            s = pad_next
            store[s] = (0, 0, False, 0)
            written[s // STEP] = written.get(s // STEP, 0) + 1
            if written[s // STEP] == STEP:
                complete[s // STEP] = t
            pad_next += 1
            last_pad_write = t
            if pad_next >= pad_end:
                padding = False
                if next_real < pad_end:
                    next_real = pad_end

    # descriptors
    switch_of = {}
    for s, _, p in sops:
        target = s + PREAMBLE
        m = -(-(target - (STEP - WINDOW_START - 1)) // STEP)
        switch_of[m] = p

    blocks = []
    read_free = 0
    m = 0
    while m in complete:
        i16 = np.zeros(BLOCK, dtype=np.int64)
        q16 = np.zeros(BLOCK, dtype=np.int64)
        sop_hit = 0
        sop_pos = 0
        real_count = 0
        for pos in range(BLOCK):
            s = STEP * m - OVERLAP + pos
            if s < 0:
                continue
            si, sq, real, is_sop = store[s]
            i16[pos] = si * 8
            q16[pos] = sq * 8
            if pos >= OVERLAP and real:
                real_count += 1
            window = pos - WINDOW_START
            if is_sop and 0 <= window < STEP:
                sop_hit = 1
                sop_pos = window
        block = Block(m, i16, q16, real_count, sop_hit, sop_pos,
                      int(m in switch_of), switch_of.get(m, 0),
                      complete[m] + PIN_TO_BUFFER)
        block.read_cycle = max(block.complete_cycle + HOLD, read_free)
        read_free = block.read_cycle + BLOCK
        blocks.append(block)
        m += 1
    return blocks, est_samples, sops


# ---------------------------------------------------------------------------
# Floating-point stand-ins for the data path
# ---------------------------------------------------------------------------
def fft_standin(i16, q16):
    x = np.asarray(i16, dtype=float) + 1j * np.asarray(q16, dtype=float)
    spectrum = np.fft.fft(x) / BLOCK
    order = [bit_reverse(k) for k in range(BLOCK)]
    out = spectrum[order]
    return np.round(out.real).astype(np.int64), np.round(out.imag).astype(np.int64)


def wapply_standin(bins_i, bins_q, weights):
    """Bins in bit-reversed order times the weight words of natural bins."""
    out_i = np.zeros(BLOCK, dtype=np.int64)
    out_q = np.zeros(BLOCK, dtype=np.int64)
    for position in range(BLOCK):
        k = bit_reverse(position)
        w_i, w_q = unpack_word(weights[k])
        x_i, x_q = int(bins_i[position]), int(bins_q[position])
        out_i[position] = (x_i * w_i - x_q * w_q + 2048) >> 12
        out_q[position] = (x_i * w_q + x_q * w_i + 2048) >> 12
    return saturate(out_i, 16), saturate(out_q, 16)


def ifft_standin(bins_i, bins_q):
    natural = np.zeros(BLOCK, dtype=complex)
    for position in range(BLOCK):
        natural[bit_reverse(position)] = bins_i[position] + 1j * bins_q[position]
    y = np.fft.ifft(natural) * BLOCK / 16
    return (saturate(np.round(y.real).astype(np.int64), 16),
            saturate(np.round(y.imag).astype(np.int64), 16))


UNIT_WEIGHTS = [pack_word(4096, 0)] * BLOCK
PERIOD = 32
GUARD_PERIODS = 1
TAP_DELAYS = np.array([i if i < 24 else i - PERIOD for i in range(PERIOD)])


def estimate_standin(samples, reference, np_taps=1, eps=0.05):
    """Floating-point estimate: weight words, tap words and noise variance."""
    x = np.array([complex(i, q) for i, q in samples]) / 1024.0
    periods = x.reshape(PREAMBLE // PERIOD, PERIOD)[GUARD_PERIODS:]
    count = len(periods)
    mean = periods.mean(axis=0)
    noise = np.sum(np.abs(periods - mean) ** 2) / ((count - 1) * PERIOD)

    # channel taps through the regularized inverse of the pattern
    p = np.fft.fft(reference)
    h = np.fft.ifft(np.fft.fft(mean) * np.conj(p) / (np.abs(p) ** 2 + eps))
    k = np.arange(BLOCK)
    response = np.exp(-2j * np.pi * np.outer(k, TAP_DELAYS) / BLOCK) @ h

    weights = np.conj(response) / (np.abs(response) ** 2 + noise)
    words = []
    for w in weights:
        w_i = int(saturate(int(np.round(w.real * 4096)), 16))
        w_q = int(saturate(int(np.round(w.imag * 4096)), 16))
        words.append(pack_word(w_i, w_q))

    # predictor on the pair-averaged, de-rotated error
    error = noise / (np.abs(response) ** 2 + noise)
    lags = np.arange(-1, 2 * np.max([np_taps, 1]) * 2 + 2)
    r_sample = {int(l): np.sum(error * np.exp(2j * np.pi * k * l / BLOCK)) / BLOCK
                for l in lags}

    def r_bit(lag):
        two = 2 * lag
        value = (2 * r_sample[two] + r_sample[two + 1] + r_sample[two - 1]) / 4
        return value * (-1j) ** lag

    if np_taps == 1:
        taps = [r_bit(1) / r_bit(0)]
    else:
        matrix = np.array([[r_bit(0), np.conj(r_bit(1))], [r_bit(1), r_bit(0)]])
        taps = list(np.linalg.solve(matrix, [r_bit(1), r_bit(2)]))
        # Yule-Walker system in the conjugate convention of r_bit
    tap_words = []
    for tap in taps + [0] * (2 - len(taps)):
        t_i = int(saturate(int(np.round(np.real(tap) * 16384)), 16))
        t_q = int(saturate(int(np.round(np.imag(tap) * 16384)), 16))
        tap_words.append(pack_word(t_i, t_q))
    return words, tuple(tap_words), noise


def viterbi_standin(samples, np_tap=0j):
    """Four-state detector on complex samples from a start of packet."""
    means = soqpsk.branch_means() * soqpsk.REFERENCE_AMPLITUDE
    pairs = soqpsk.derotate(np.asarray(samples[:len(samples) // 2 * 2]))
    metric = np.zeros(4)
    residual = np.zeros(4, dtype=complex)
    history = []
    for r0, r1 in pairs:
        new_metric = np.full(4, np.inf)
        choice = np.zeros(4, dtype=int)
        new_residual = np.zeros(4, dtype=complex)
        for branch in range(8):
            state = branch >> 1
            nxt = branch & 3
            prediction = np_tap * residual[state]
            e0 = r0 - means[branch][0] - prediction
            e1 = r1 - means[branch][1] - prediction
            value = metric[state] + abs(e0) ** 2 + abs(e1) ** 2
            if value < new_metric[nxt]:
                new_metric[nxt] = value
                choice[nxt] = state
                new_residual[nxt] = ((r0 - means[branch][0]) + (r1 - means[branch][1])) / 2
        metric = new_metric - new_metric.min()
        residual = new_residual
        history.append(choice)
    state = int(np.argmin(metric))
    frame = []
    for choice in reversed(history):
        frame.append(state & 1)
        state = choice[state]
    frame.reverse()
    return soqpsk.from_frame(frame)


def detect_standin(words, pages, packets, ctrl):
    """Bits per packet segment of non-pad FIFO words."""
    bits = []
    segment = None
    segments = []
    tap = 0j
    for word in words:
        if (word >> 22) & 1:
            t_i, t_q = unpack_word(pages_taps(pages, word))
            tap = complex(t_i, t_q) / 16384 if ctrl.np_enable else 0j
        if (word >> 20) & 1:
            segment = {"samples": [], "tap": tap}
            segments.append(segment)
        if segment is not None and not (word >> 21) & 1:
            i10 = to_signed(word >> 10, 10)
            q10 = to_signed(word, 10)
            segment["samples"].append(complex(i10, q10))
    for segment in segments:
        found = viterbi_standin(segment["samples"], segment["tap"])
        for n, b in enumerate(found):
            bits.append((int(b), int(n == 0)))
    return bits


def pages_taps(pages, word):
    return 0


# ---------------------------------------------------------------------------
# FIFO tags and 10-bit conversion
# ---------------------------------------------------------------------------
def fifo_words(y_i, y_q, block, previous_real_count, tap_load, tap_page):
    words = []
    for window in range(STEP):
        pos = window + WINDOW_START
        i10 = int(saturate((int(y_i[pos]) + 1) >> 1, 10))
        q10 = int(saturate((int(y_q[pos]) + 1) >> 1, 10))
        if window < WINDOW_START:
            pad = (STEP - WINDOW_START + window) >= previous_real_count
        else:
            pad = (window - WINDOW_START) >= block.real_count
        tag_sop = int(block.sop_hit and window == block.sop_pos)
        load = int(tap_load and window == 0)
        word = (q10 & 0x3FF) | ((i10 & 0x3FF) << 10) | (tag_sop << 20) \
            | (int(pad) << 21) | (load << 22) | ((tap_page & 1) << 23)
        words.append(word)
    return words


# ---------------------------------------------------------------------------
# Estimator and page timeline
# ---------------------------------------------------------------------------
def estimator_runs(est_samples):
    """Preamble sample lists per SOP, with the cycle of the last sample."""
    runs = []
    current = None
    for t, is_sop, si, sq in est_samples:
        if is_sop:
            current = {"sop_cycle": t, "samples": [], "end_cycle": -1}
            runs.append(current)
        if current is not None and len(current["samples"]) < PREAMBLE:
            current["samples"].append((si, sq))
            if len(current["samples"]) == PREAMBLE:
                current["end_cycle"] = t
    return runs


def page_timeline(blocks, sops, runs, estimate, timing):
    """Replays estimator claims, completions and page switches in cycle order."""
    packets = []
    for (s, t, p), run in zip(sops, runs):
        pk = Packet(pkt=p, sop_sample=s, sop_cycle=t + PIN_TO_EST)
        if run["end_cycle"] >= 0:
            pk.preamble_end_cycle = run["end_cycle"] + PIN_TO_EST
        pk.samples = run["samples"]
        packets.append(pk)

    events = []
    order = 0

    def push(cycle, kind, data):
        nonlocal order
        heapq.heappush(events, (cycle, order, kind, data))
        order += 1

    for n, pk in enumerate(packets):
        push(pk.sop_cycle, "sop", n)
        if pk.preamble_end_cycle >= 0:
            push(pk.preamble_end_cycle + timing["first_write"], "ready", n)
    for m, block in enumerate(blocks):
        if m + 1 < len(blocks):
            cycle = blocks[m + 1].read_cycle + BUFFER_TO_FFT + timing["fft_latency"] \
                - BLOCK + WAPPLY_POP
            push(cycle, "first_out", m)

    pages = [{"valid": 0, "pkt": 0, "weights": None, "taps": (0, 0)} for _ in range(2)]
    in_use = 0
    in_use_valid = 0
    active = None
    waiting = None
    block_page = {}
    margins = {"sop_after_done": None, "switch_after_done": None}

    def free_page():
        for j in range(2):
            if not (in_use_valid and in_use == j) and not pages[j]["valid"]:
                return j
        return None

    def claim(n, cycle):
        nonlocal waiting
        j = free_page()
        if j is None:
            waiting = n
            return
        waiting = None
        pk = packets[n]
        pk.claim_cycle = cycle
        pk.page_wait = cycle - (pk.preamble_end_cycle + timing["first_write"])
        pk.page = j
        pages[j]["valid"] = 0
        push(cycle + timing["write"], "done", n)

    while events:
        cycle, _, kind, data = heapq.heappop(events)
        if kind == "sop":
            if active is not None:
                old = packets[active]
                old.aborted = True
                old.abort_cycle = cycle
                if waiting == active:
                    waiting = None
            elif packets[:data] and packets[data - 1].done_cycle >= 0:
                slack = cycle - packets[data - 1].done_cycle
                best = margins["sop_after_done"]
                margins["sop_after_done"] = slack if best is None else min(best, slack)
            active = data
        elif kind == "ready":
            if active == data:
                claim(data, cycle)
        elif kind == "done":
            if active == data:
                pk = packets[data]
                pk.done_cycle = cycle
                pk.ready_cycles = cycle - pk.preamble_end_cycle
                pk.weights, pk.taps, pk.noise_var = estimate(pk.samples)
                page = pages[pk.page]
                page.update(valid=1, pkt=pk.pkt, weights=pk.weights, taps=pk.taps)
                active = None
        elif kind == "first_out":
            block = blocks[data]
            load = 0
            if block.switch:
                for j in range(2):
                    if pages[j]["valid"] and pages[j]["pkt"] == block.sw_pkt:
                        if in_use_valid and in_use != j:
                            pages[in_use]["valid"] = 0
                        in_use = j
                        in_use_valid = 1
                        load = 1
                        for pk in packets:
                            if pk.pkt == block.sw_pkt and pk.page == j and pk.done_cycle >= 0 \
                                    and not pk.switched:
                                pk.switched = True
                                pk.switch_block = data
                                pk.switch_cycle = cycle
                                slack = cycle - pk.done_cycle
                                best = margins["switch_after_done"]
                                margins["switch_after_done"] = slack if best is None \
                                    else min(best, slack)
                if waiting is not None:
                    claim(waiting, cycle + 1)
            block_page[data] = (in_use if in_use_valid else None, load,
                                pages[in_use]["weights"] if in_use_valid else None,
                                pages[in_use]["taps"] if in_use_valid else (0, 0))
    return packets, block_page, margins


# ---------------------------------------------------------------------------
# Whole chain
# ---------------------------------------------------------------------------
class Units:
    """Unit models used by the chain, with stand-ins where a unit is absent."""

    def __init__(self, np_taps=1):
        self.np_taps = np_taps
        self.fft = fft_standin
        self.ifft = ifft_standin
        self.fft_latency = 275
        self.ifft_latency = 275
        if fft_unit is not None:
            self.fft = fft_unit.fft_arrays
            self.ifft = fft_unit.ifft_arrays
            self.fft_latency = fft_unit.LATENCY
            self.ifft_latency = fft_unit.LATENCY
        self.wapply = wapply_standin
        self.reference = soqpsk.preamble_period()
        self.estimate = lambda samples: estimate_standin(samples, self.reference, np_taps)
        self.detect = detect_standin
        self.timing = {"first_write": 600, "write": 260,
                       "fft_latency": self.fft_latency}


def run(valid, sop, smp_i, smp_q, ctrl=None, units=None):
    ctrl = ctrl or Ctrl()
    units = units or Units()
    blocks, est_samples, sops = form_blocks(valid, sop, smp_i, smp_q, ctrl.enable)
    runs = estimator_runs(est_samples)
    packets, block_page, margins = page_timeline(blocks, sops, runs, units.estimate,
                                                 units.timing)

    result = Result(packets=packets, blocks=blocks, margins=margins)
    words = []
    previous_real = 0
    for m in range(len(blocks) - 1):
        block = blocks[m]
        page, load, weights, taps = block_page[m]
        x_i, x_q = units.fft(block.i16, block.q16)
        if weights is None or not ctrl.eq_enable:
            weights = UNIT_WEIGHTS
        y_i, y_q = units.wapply(x_i, x_q, weights)
        t_i, t_q = units.ifft(y_i, y_q)
        words += fifo_words(t_i, t_q, block, previous_real, load,
                            page if page is not None else 0)
        result.pages.append((m, page, load, taps))
        previous_real = block.real_count
    # Only words already pushed through both transforms leave the FIFO.
    available = BLOCK * len(blocks) - units.fft_latency - units.ifft_latency
    kept = []
    for n, word in enumerate(words):
        m, window = divmod(n, STEP)
        if BLOCK * m + WINDOW_START + window < available:
            kept.append(word)
    words = kept
    result.words = words
    if units.detect is not None:
        result.bits = units.detect(words, result.pages, packets, ctrl)
    return result
