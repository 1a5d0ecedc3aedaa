# ---------------------------------------------------------------------------
# est.py   Channel and noise estimator, bit exact
# ---------------------------------------------------------------------------
import numpy as np

from model import est_tables as tables
from model.est_tables import cos14, sin14

PERIOD = 32
PREAMBLE = 256
GUARD = 1
PERIODS = 7
BINS = 256
TAP_DELAYS = [i if i < 24 else i - PERIOD for i in range(PERIOD)]
TAP_FIRST = -4
TAP_LAST = 11
SIGMA_MUL = 780

# Cycle table, t = 0 in the cycle after the preamble's last sample
PASS_A = 0
PASS_B = 96
PASS_C = 192
READ_TO_SDF = 4
SDF_LATENCY = 42
WEIGHT_LATENCY = 17
CLAIM = 254
FIRST_WRITE = PASS_C + READ_TO_SDF + SDF_LATENCY + WEIGHT_LATENCY + 1
DONE = {1: 540, 2: 563}


def ready_cycles(np_taps=1):
    """Cycles from the preamble's last sample to est_done, with a free page."""
    return DONE[np_taps] + 2


def timing(np_taps=1):
    """Claim and completion offsets for the chain's page timeline."""
    claim = CLAIM + 2
    return {"first_write": claim, "write": ready_cycles(np_taps) - claim}


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------
def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, int(value)))


def shift_round(value, amount):
    """Round half up and shift right; a negative amount shifts left."""
    value = int(value)
    if amount > 0:
        return (value + (1 << (amount - 1))) >> amount
    return value << (-amount)


def cmul(a, c, shift):
    ar, ai = a
    cr, ci = c
    half = 1 << (shift - 1)
    return (sat((ar * cr - ai * ci + half) >> shift, 16),
            sat((ar * ci + ai * cr + half) >> shift, 16))


def twiddle(angle):
    return (cos14(angle), -sin14(angle))


def bitrev5(n):
    return int("{:05b}".format(n)[::-1], 2)


def normalize(value):
    """Leading one and 16-bit mantissa in [2^15, 2^16), truncated."""
    p = int(value).bit_length() - 1
    if p >= 15:
        return p, int(value) >> (p - 15)
    return p, int(value) << (15 - p)


def reciprocal(value):
    """Exponent p and y ~ 2^31 / mantissa, so that 1/value ~ y * 2^(-16-p)."""
    if value <= 0:
        return 0, 0
    p, m = normalize(value)
    y0 = tables.seed_table()[(m >> 8) & 127]
    y1 = (y0 * ((1 << 26) - m * y0)) >> 19
    return p, y1


# ---------------------------------------------------------------------------
# 32-point radix-2^2 single-path delay feedback transform
# ---------------------------------------------------------------------------
def butterfly(total, scale):
    return sat((total + 1) >> 1 if scale else total, 16)


def sdf(data, scale):
    """Transform of 32 complex pairs, natural in, bit-reversed out."""
    x = [tuple(v) for v in data]

    def stage(x, span, rotate_block):
        y = list(x)
        for base in range(0, 32, 2 * span):
            rotate = rotate_block(base)
            for n in range(span):
                a = x[base + n]
                b = x[base + n + span]
                if rotate:
                    b = (b[1], -b[0])
                y[base + n] = (butterfly(a[0] + b[0], scale), butterfly(a[1] + b[1], scale))
                y[base + n + span] = (butterfly(a[0] - b[0], scale),
                                      butterfly(a[1] - b[1], scale))
        return y

    x = stage(x, 16, lambda base: False)
    x = stage(x, 8, lambda base: base >= 16)
    for pos in range(32):
        exponent = (pos & 7) * (((pos >> 4) & 1) + 2 * ((pos >> 3) & 1))
        x[pos] = cmul(x[pos], twiddle(8 * exponent), 14)
    x = stage(x, 4, lambda base: False)
    x = stage(x, 2, lambda base: base & 4)
    for pos in range(32):
        c = pos & 1
        e = c * (((pos >> 2) & 1) + 2 * ((pos >> 1) & 1))
        x[pos] = w8(x[pos], e)
    x = stage(x, 1, lambda base: False)
    return x


def w8(z, e):
    """Multiply by W8^e, e in 0..3."""
    zr, zi = z
    if e == 0:
        return z
    if e == 2:
        return (zi, sat(-zr, 16))
    c = tables.C8_Q14
    if e == 1:
        return (sat(((zr + zi) * c + 8192) >> 14, 16), sat(((zi - zr) * c + 8192) >> 14, 16))
    return (sat(((zi - zr) * c + 8192) >> 14, 16), sat(((-zr - zi) * c + 8192) >> 14, 16))


# ---------------------------------------------------------------------------
# Estimate
# ---------------------------------------------------------------------------
def accumulate(samples):
    """Period sums S[j] and sample energy over periods 1..7."""
    s = [[0, 0] for _ in range(PERIOD)]
    energy = 0
    for n in range(GUARD * PERIOD, PREAMBLE):
        xi, xq = samples[n]
        s[n % PERIOD][0] += xi
        s[n % PERIOD][1] += xq
        energy += xi * xi + xq * xq
    return [tuple(v) for v in s], energy


def noise(s, energy):
    square_sum = sum(a * a + b * b for a, b in s)
    n7 = PERIODS * energy - square_sum
    return (n7 * SIGMA_MUL) >> 16


def estimate_detail(samples, np_taps=1):
    """Every intermediate result of one estimate, as integers."""
    s, energy = accumulate(samples)
    sigma2 = noise(s, energy)
    noise_reg = min(sigma2 >> 8, 65535)

    # pass A: transform of the period sums
    out = sdf(s, 1)
    spectrum = [None] * PERIOD
    for pos in range(PERIOD):
        spectrum[bitrev5(pos)] = out[pos]

    # pass B: regularized inverse, then inverse transform through swapped parts
    rtab = tables.r_table()
    swapped = []
    for m in range(PERIOD):
        t = cmul(spectrum[m], rtab[m], tables.R_SHIFT)
        swapped.append((t[1], t[0]))
    out = sdf(swapped, 1)
    taps = [None] * PERIOD
    for pos in range(PERIOD):
        taps[bitrev5(pos)] = (out[pos][1], out[pos][0])

    # noise normalization for the error spectrum
    if sigma2 > 0:
        sigma_exp, sigma_man = normalize(sigma2)
    else:
        sigma_exp, sigma_man = 0, 0

    # passes C: eight twiddled transforms, weights and error correlation
    writes = []
    response = [None] * BINS
    r0 = 0
    r1 = [0, 0]
    r2 = [0, 0]
    for r in range(8):
        x = [cmul(taps[i], twiddle(r * d), 14) if TAP_FIRST <= d <= TAP_LAST else (0, 0)
             for i, d in enumerate(TAP_DELAYS)]
        out = sdf(x, 0)
        for pos in range(PERIOD):
            k = 8 * bitrev5(pos) + r
            hr, hi = out[pos]
            response[k] = (hr, hi)
            d = hr * hr + hi * hi + sigma2
            p, y = reciprocal(d)
            wr = sat(shift_round(hr * y, p - 8), 16)
            wi = sat(shift_round(-hi * y, p - 8), 16)
            writes.append((k, ((wr & 0xFFFF) << 16) | (wi & 0xFFFF)))

            if sigma_man:
                amount = min(p - sigma_exp + 15, 40)
                qn = min(shift_round(sigma_man * y, amount), 65535)
            else:
                qn = 0
            c = (1024 + (cos14(k) >> 4)) >> 1
            a = (qn * c + 512) >> 10
            r0 += a
            e1 = (2 * (k - 32)) & 255
            r1[0] += (a * (cos14(e1) >> 4) + 512) >> 10
            r1[1] += (a * (sin14(e1) >> 4) + 512) >> 10
            e2 = (4 * (k - 32)) & 255
            r2[0] += (a * (cos14(e2) >> 4) + 512) >> 10
            r2[1] += (a * (sin14(e2) >> 4) + 512) >> 10

    tap0, tap1 = solve(r0, r1, r2, np_taps)
    words = [0] * BINS
    for k, word in writes:
        words[k] = word
    return {
        "sums": s, "energy": energy, "sigma2": sigma2, "noise_var": noise_reg,
        "spectrum": spectrum, "taps": taps, "response": response,
        "writes": writes, "weights": words, "r0": r0, "r1": tuple(r1), "r2": tuple(r2),
        "tap_words": (pack(tap0), pack(tap1)), "tap_values": (tap0, tap1),
    }


def pack(c):
    return ((c[0] & 0xFFFF) << 16) | (c[1] & 0xFFFF)


def divide(num, den):
    """num / den in Q2.14 through the reciprocal, den > 0."""
    p, y = reciprocal(den)
    return (sat(shift_round(num[0] * y, p + 2), 16), sat(shift_round(num[1] * y, p + 2), 16))


def solve(r0, r1, r2, np_taps):
    """Yule-Walker predictor for one or two taps (Levinson recursion)."""
    if r0 <= 0:
        return (0, 0), (0, 0)
    shift = max(0, r0.bit_length() - 15)
    n0 = r0 >> shift
    n1 = (sat(r1[0] >> shift, 16), sat(r1[1] >> shift, 16))
    n2 = (sat(r2[0] >> shift, 16), sat(r2[1] >> shift, 16))
    first = divide(n1, n0)
    if np_taps == 1:
        return first, (0, 0)

    conj_first = (first[0], sat(-first[1], 16))
    power = cmul(n1, conj_first, 14)
    product = cmul(n1, first, 14)
    error = n0 - power[0]
    if error <= 0:
        return first, (0, 0)
    num = (sat(n2[0] - product[0], 16), sat(n2[1] - product[1], 16))
    k2 = divide(num, error)
    back = cmul(k2, conj_first, 14)
    a1 = (sat(first[0] - back[0], 16), sat(first[1] - back[1], 16))
    return a1, k2


def estimate(samples, np_taps=1):
    """Weight words by bin, tap words and the NOISE_VAR register value."""
    d = estimate_detail(samples, np_taps)
    return d["weights"], d["tap_words"], d["noise_var"]


# ---------------------------------------------------------------------------
# Floating-point reference
# ---------------------------------------------------------------------------
def reference(samples, np_taps=1, pattern=tables.PATTERN, eps=tables.EPS):
    from model import soqpsk
    x = np.array([complex(i, q) for i, q in samples], dtype=complex)
    periods = x.reshape(PREAMBLE // PERIOD, PERIOD)[GUARD:]
    s = periods.sum(axis=0)
    energy = np.sum(np.abs(periods) ** 2)
    v = (energy - np.sum(np.abs(s) ** 2) / PERIODS) / 192.0
    sigma2 = v / (1024.0 ** 2)

    p = np.fft.fft(soqpsk.preamble_period(pattern))
    h = np.fft.ifft(np.fft.fft(s / PERIODS / 1024.0) * np.conj(p) / (np.abs(p) ** 2 + eps))
    delays = np.array(TAP_DELAYS)
    h = np.where((delays >= TAP_FIRST) & (delays <= TAP_LAST), h, 0)
    k = np.arange(BINS)
    response = np.exp(-2j * np.pi * np.outer(k, TAP_DELAYS) / BINS) @ h
    weights = np.conj(response) / (np.abs(response) ** 2 + sigma2)

    error = sigma2 / (np.abs(response) ** 2 + sigma2)
    pair = np.cos(np.pi * k / BINS) ** 2
    r = [np.sum(error * pair * np.exp(1j * np.pi * lag * (k - 32) / 64.0)) for lag in range(3)]
    if np_taps == 1:
        taps = [r[1] / r[0], 0j]
    else:
        matrix = np.array([[r[0], np.conj(r[1])], [r[1], r[0]]])
        taps = list(np.linalg.solve(matrix, [r[1], r[2]]))
    return {"taps_time": h, "response": response, "weights": weights, "sigma2": sigma2,
            "noise_var": v, "predictor": taps, "r": r}


def unpack(word):
    def signed(v):
        return v - 65536 if v & 0x8000 else v
    return signed((word >> 16) & 0xFFFF), signed(word & 0xFFFF)
