# ---------------------------------------------------------------------------
# soqpsk.py   SOQPSK-TG modulator and detector branch references
# ---------------------------------------------------------------------------
import numpy as np

SAMPLES_PER_BIT = 2
RHO = 0.7
BANDWIDTH = 1.25
WINDOW_FLAT = 1.5
WINDOW_TAPER = 0.5
PULSE_BITS = 8

PREAMBLE_PATTERN = 0xCD98
PREAMBLE_PATTERN_BITS = 16
PREAMBLE_REPEATS = 8
SYNC_WORD = 0x034776C7272895B0
SYNC_BITS = 64

REFERENCE_AMPLITUDE = 256

# Samples of bit k are taken at (k - 1/4)T and (k + 1/4)T, straddling the
# centre of the pulse of the ternary symbol alpha_k. This offset gives the
# smallest spread of the de-rotated samples around the branch references.
SAMPLE_OFFSET = -0.25

PHASE_TABLE_STEPS = 4096


# ---------------------------------------------------------------------------
# Frequency and phase pulses
# ---------------------------------------------------------------------------
def frequency_pulse(t):
    """Unnormalized TG frequency pulse, t in bit periods."""
    t = np.asarray(t, dtype=float)
    x = t / 2.0
    y = 2.0 * RHO * BANDWIDTH * x
    with np.errstate(divide="ignore", invalid="ignore"):
        raised = np.where(np.abs(1.0 - y * y) < 1e-12, np.pi / 4.0,
                          np.cos(np.pi * y / 2.0) / (1.0 - y * y))
        sinc = np.where(np.abs(x) < 1e-12, 1.0,
                        np.sin(np.pi * BANDWIDTH * x) / (np.pi * BANDWIDTH * x))
    ax = np.abs(x)
    window = np.where(ax < WINDOW_FLAT, 1.0,
                      np.where(ax <= WINDOW_FLAT + WINDOW_TAPER,
                               0.5 + 0.5 * np.cos(np.pi / WINDOW_TAPER * (ax - WINDOW_FLAT)),
                               0.0))
    return raised * sinc * window


def _phase_table():
    half = PULSE_BITS // 2
    t = np.arange(-half * PHASE_TABLE_STEPS, half * PHASE_TABLE_STEPS + 1) / PHASE_TABLE_STEPS
    g = frequency_pulse(t)
    q = np.concatenate([[0.0], np.cumsum(0.5 * (g[1:] + g[:-1]))])
    return t, 0.5 * q / q[-1]


_PHASE_T, _PHASE_Q = _phase_table()


def phase_pulse(t):
    """Phase pulse q(t), rising from 0 to 1/2 over -4T..4T."""
    return np.interp(t, _PHASE_T, _PHASE_Q, left=0.0, right=0.5)


# ---------------------------------------------------------------------------
# Precoder and modulator
# ---------------------------------------------------------------------------
def precode(bits, previous=(0, 0)):
    """Ternary symbols alpha_k from bits (bit 1 is a_k = +1)."""
    a = 2 * np.asarray(bits, dtype=int) - 1
    before = 2 * np.asarray(previous, dtype=int) - 1
    history = np.concatenate([before, a])
    k = np.arange(len(a))
    sign = np.where(k % 2 == 0, -1, 1)
    return sign * history[1:-1] * (a - history[:-2]) // 2


def modulate(bits, start_state=(0, 0, 0)):
    """Unit-amplitude complex baseband, two samples per bit.

    start_state is (bit k-2, bit k-1, phase in quarter turns) before bit 0.
    Symbols before bit 0 and after the last bit carry no pulse.
    """
    bits = np.asarray(bits, dtype=int)
    alpha = precode(bits, start_state[:2])
    count = len(bits)
    t = np.arange(SAMPLES_PER_BIT * count) / SAMPLES_PER_BIT + SAMPLE_OFFSET
    quarters = np.full(len(t), float(start_state[2]))
    half = PULSE_BITS // 2
    for i in np.nonzero(alpha)[0]:
        lo = max(0, SAMPLES_PER_BIT * (i - half))
        quarters[lo:] += alpha[i] * 2.0 * phase_pulse(t[lo:] - i)
    return np.exp(0.5j * np.pi * quarters)


# ---------------------------------------------------------------------------
# Packet framing
# ---------------------------------------------------------------------------
def word_bits(value, width):
    return [(value >> (width - 1 - n)) & 1 for n in range(width)]


def preamble_bits(pattern=PREAMBLE_PATTERN, repeats=PREAMBLE_REPEATS):
    return word_bits(pattern, PREAMBLE_PATTERN_BITS) * repeats


def sync_bits():
    return word_bits(SYNC_WORD, SYNC_BITS)


def packet_bits(data_bits, pattern=PREAMBLE_PATTERN):
    return preamble_bits(pattern) + sync_bits() + [int(b) for b in data_bits]


def packet(data_bits, pattern=PREAMBLE_PATTERN):
    """Samples of preamble, sync word and data from the default start state."""
    return modulate(packet_bits(data_bits, pattern))


def preamble_period(pattern=PREAMBLE_PATTERN):
    """Noiseless steady-state preamble period (32 samples).

    It equals samples 32..63 of packet() and every later preamble period but
    the last, whose end already carries the sync word.
    """
    bits = preamble_bits(pattern, 4)
    period = SAMPLES_PER_BIT * PREAMBLE_PATTERN_BITS
    return modulate(bits)[2 * period:3 * period]


# ---------------------------------------------------------------------------
# Rotated frame and branch references
# ---------------------------------------------------------------------------
# The detector turns the sample pair of bit k by j^-k. In that frame the
# phase before alpha_k depends only on the two previous frame bits
# d = b XOR (1 - k[1]), with the quarter-turn table below.
FRAME_PHASE = {(0, 0): 0, (0, 1): 3, (1, 0): 1, (1, 1): 2}


def frame_flip(k):
    return 1 - ((int(k) >> 1) & 1)


def to_frame(bits, first_index=0):
    return [int(b) ^ frame_flip(first_index + n) for n, b in enumerate(bits)]


def from_frame(frame_bits, first_index=0):
    return to_frame(frame_bits, first_index)


def derotate(samples):
    """Turn the pair of bit k by j^-k, for k counted from sample 0."""
    pairs = np.asarray(samples).reshape(-1, SAMPLES_PER_BIT)
    k = np.arange(len(pairs))
    return pairs * ((-1j) ** (k % 4))[:, None]


def _frame_alpha(d_before, d_last, d_new):
    step = (FRAME_PHASE[(d_last, d_new)] - FRAME_PHASE[(d_before, d_last)] + 1) % 4
    return {0: 0, 1: 1, 3: -1}[step]


def branch_means():
    """Conditional mean of the de-rotated pair of bit k per branch.

    Branch index is 4 d(k-2) + 2 d(k-1) + d(k). The pair depends on the frame
    bits d(k-5)..d(k+4), which are enumerated with equal weight.
    """
    half = PULSE_BITS // 2
    span = range(-5, half + 1)
    offsets = np.arange(SAMPLES_PER_BIT) / SAMPLES_PER_BIT + SAMPLE_OFFSET
    sums = np.zeros((8, SAMPLES_PER_BIT), dtype=complex)
    counts = np.zeros(8)
    for pattern in range(1 << len(span)):
        d = {j: (pattern >> (j + 5)) & 1 for j in span}
        quarters = FRAME_PHASE[(d[-5], d[-4])] - 3 + np.zeros(SAMPLES_PER_BIT)
        for i in range(-3, half + 1):
            quarters += _frame_alpha(d[i - 2], d[i - 1], d[i]) * 2.0 * phase_pulse(offsets - i)
        branch = 4 * d[-2] + 2 * d[-1] + d[0]
        sums[branch] += np.exp(0.5j * np.pi * quarters)
        counts[branch] += 1
    return sums / counts[:, None]


def branch_references(amplitude=REFERENCE_AMPLITUDE):
    """Branch references as integer (c0_i, c0_q, c1_i, c1_q) per branch."""
    means = branch_means() * amplitude
    table = []
    for pair in means:
        row = []
        for c in pair:
            row.append(int(np.round(c.real)))
            row.append(int(np.round(c.imag)))
        table.append(tuple(row))
    return table
