# ---------------------------------------------------------------------------
# det.py   Bit-exact model of the trellis detector
# ---------------------------------------------------------------------------
from model import soqpsk

DEPTH = 24
TAP_SHIFT = 6
RESIDUAL_SHIFT = 3
RESIDUAL_LIMIT = 127
PREDICT_SHIFT = 6
METRIC_SHIFT = 4
METRIC_LIMIT = 31
PATH_METRIC_BITS = 14

REFERENCES = soqpsk.branch_references()


# ---------------------------------------------------------------------------
# Word fields and fixed-point helpers
# ---------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, limit):
    return max(-limit - 1, min(limit, value))


def unpack_word(word):
    return {
        "i": signed(word >> 10, 10),
        "q": signed(word, 10),
        "sop": (word >> 20) & 1,
        "pad": (word >> 21) & 1,
        "tap_load": (word >> 22) & 1,
        "tap_page": (word >> 23) & 1,
    }


def pack_word(i, q, sop=0, pad=0, tap_load=0, tap_page=0):
    return ((tap_page << 23) | (tap_load << 22) | (pad << 21) | (sop << 20)
            | ((i & 0x3FF) << 10) | (q & 0x3FF))


def tap_fields(word):
    """Detector copy of a Q2.14 tap word: the ten upper bits of each part."""
    return (signed(word >> 16, 16) >> TAP_SHIFT, signed(word, 16) >> TAP_SHIFT)


def rotate(i, q, k):
    """Multiply by j^-k."""
    turn = k & 3
    if turn == 0:
        return i, q
    if turn == 1:
        return q, -i
    if turn == 2:
        return -i, -q
    return -q, i


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# ---------------------------------------------------------------------------
# Pairing of FIFO words into steps
# ---------------------------------------------------------------------------
def steps_from_words(words):
    """Group words into sample pairs; tap loads ride on the next pair."""
    first = None
    load = None
    for word in words:
        fields = unpack_word(word)
        if fields["tap_load"]:
            load = fields["tap_page"]
        if fields["sop"] or first is None:
            first = fields
            continue
        yield first, fields, load
        first = None
        load = None


# ---------------------------------------------------------------------------
# Detector
# ---------------------------------------------------------------------------
class Detector:
    def __init__(self, np_taps=1, np_enable=True, pages=None):
        self.np_taps = np_taps
        self.np_enable = np_enable
        self.pages = pages if pages is not None else {0: (0, 0), 1: (0, 0)}
        self.tap0 = (0, 0)
        self.tap1 = (0, 0)
        self.path_metric = [0] * 4
        self.residual = [(0, 0)] * 4
        self.second_term = [(0, 0)] * 4
        self.survivor = [[0] * DEPTH for _ in range(4)]
        self.flags = [(0, 0)] * DEPTH
        self.index = 0
        self.outputs = []

    def load_taps(self, page):
        tap0_word, tap1_word = self.pages[page]
        self.tap0 = tap_fields(tap0_word)
        self.tap1 = tap_fields(tap1_word) if self.np_taps == 2 else (0, 0)

    def best_state(self):
        best = 0
        for s in range(1, 4):
            if self.path_metric[s] < self.path_metric[best]:
                best = s
        return best

    def step(self, first, second, load):
        if load is not None:
            self.load_taps(load)
        sop = first["sop"]
        pad = first["pad"] | second["pad"]
        if sop:
            self.index = 0
        k = self.index
        tap0 = self.tap0 if self.np_enable else (0, 0)
        tap1 = self.tap1 if self.np_enable else (0, 0)
        r0 = rotate(first["i"], first["q"], k)
        r1 = rotate(second["i"], second["q"], k)

        # Output and normalization
        best = self.best_state()
        bit, (valid, bit_sop) = self.survivor[best][DEPTH - 1], self.flags[DEPTH - 1]
        if valid:
            self.outputs.append((bit, bit_sop))
        low = self.path_metric[best]
        normalized = [0] * 4 if sop else [m - low for m in self.path_metric]

        # Per-survivor prediction
        history = [(0, 0)] * 4 if sop else self.residual
        second_term = [(0, 0)] * 4 if sop else self.second_term
        prediction = []
        candidate_term = []
        for s in range(4):
            first_term = complex_product(tap0, history[s])
            total = (first_term[0] + second_term[s][0], first_term[1] + second_term[s][1])
            prediction.append(((total[0] + (1 << (PREDICT_SHIFT - 1))) >> PREDICT_SHIFT,
                               (total[1] + (1 << (PREDICT_SHIFT - 1))) >> PREDICT_SHIFT))
            candidate_term.append(complex_product(tap1, history[s]))

        # Branch metrics and residuals
        metric = [0] * 8
        branch_residual = [None] * 8
        for b in range(8):
            c0i, c0q, c1i, c1q = REFERENCES[b]
            p = prediction[b >> 1]
            parts = (r0[0] - c0i - p[0], r0[1] - c0q - p[1],
                     r1[0] - c1i - p[0], r1[1] - c1q - p[1])
            for x in parts:
                v = saturate(x >> METRIC_SHIFT, METRIC_LIMIT)
                metric[b] += v * v
            half = 1 << (RESIDUAL_SHIFT - 1)
            branch_residual[b] = (
                saturate((r0[0] + r1[0] - c0i - c1i + half) >> RESIDUAL_SHIFT, RESIDUAL_LIMIT),
                saturate((r0[1] + r1[1] - c0q - c1q + half) >> RESIDUAL_SHIFT, RESIDUAL_LIMIT))

        # Add, compare, select
        flip = 1 - ((k >> 1) & 1)
        if pad:
            new_metric = normalized
            new_residual = [(0, 0)] * 4 if sop else list(self.residual)
            new_term = [(0, 0)] * 4 if sop else list(self.second_term)
            sources = [best if sop else s for s in range(4)]
            new_bits = [0] * 4
        else:
            new_metric = [0] * 4
            new_residual = [None] * 4
            new_term = [None] * 4
            sources = [0] * 4
            new_bits = [0] * 4
            for s in range(4):
                upper = 2 + (s >> 1)
                lower = s >> 1
                total_lower = normalized[lower] + metric[2 * lower + (s & 1)]
                total_upper = normalized[upper] + metric[2 * upper + (s & 1)]
                choice = upper if total_upper < total_lower else lower
                new_metric[s] = min(total_lower, total_upper)
                new_residual[s] = branch_residual[2 * choice + (s & 1)]
                new_term[s] = candidate_term[choice]
                sources[s] = best if sop else choice
                new_bits[s] = (s & 1) ^ flip
        assert max(new_metric) < (1 << PATH_METRIC_BITS)
        self.survivor = [[new_bits[s]] + self.survivor[sources[s]][:DEPTH - 1] for s in range(4)]
        self.flags = [(1 - pad, sop)] + self.flags[:DEPTH - 1]
        self.path_metric = new_metric
        self.residual = new_residual
        self.second_term = new_term
        self.index = (k + 1) & 3


def run(words, np_taps=1, np_enable=True, pages=None):
    """FIFO words in, detected (bit, sop) pairs out in order."""
    detector = Detector(np_taps, np_enable, pages)
    for first, second, load in steps_from_words(words):
        detector.step(first, second, load)
    return detector.outputs


def packet_words(samples, amplitude=256, pad_after=0, first_sop=True):
    """FIFO words for a sample stream at the detector scale."""
    words = []
    for n, x in enumerate(samples):
        i = int(round(x.real * amplitude))
        q = int(round(x.imag * amplitude))
        words.append(pack_word(max(-512, min(511, i)), max(-512, min(511, q)),
                               sop=int(first_sop and n == 0)))
    words += [pack_word(0, 0, pad=1)] * pad_after
    return words
