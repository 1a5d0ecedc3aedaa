# ---------------------------------------------------------------------------
# fft.py   Bit-exact forward and inverse 256-point FFT
# ---------------------------------------------------------------------------
import numpy as np

BLOCK = 256
STAGES = 8
WIDTH = 16
COEFF_ONE = 32767
COEFF_SHIFT = 15
LATENCY = 272

# butterfly stages that halve, counted from 0 in pipeline order
FORWARD_HALVING = (0, 1, 2, 3, 4, 5, 6, 7)
INVERSE_HALVING = (4, 5, 6, 7)


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


REVERSE = np.array([bit_reverse(k) for k in range(BLOCK)])


def saturate(value, bits=WIDTH):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def halve_even(value):
    """value / 2 rounded to nearest, ties to even."""
    half = value >> 1
    return half + (value & half & 1)


def round_nearest(x):
    return int(np.floor(x + 0.5))


# ---------------------------------------------------------------------------
# Twiddle table
# ---------------------------------------------------------------------------
def octant_table():
    """Quarter-wave values for r = 0..32: (round(32767 cos), round(32767 sin))."""
    table = []
    for r in range(33):
        angle = 2.0 * np.pi * r / BLOCK
        cos_value = COEFF_ONE * np.cos(angle)
        sin_value = COEFF_ONE * np.sin(angle)
        for v in (cos_value, sin_value):
            assert abs(v - np.floor(v) - 0.5) > 1e-6
        table.append((round_nearest(cos_value), round_nearest(sin_value)))
    return table


def twiddle(exponent, inverse=False):
    """W = c + jd for exp(-+j 2 pi e / 256), built from the octant table."""
    table = octant_table()
    quadrant = (exponent >> 6) & 3
    r = exponent & 63
    if r <= 32:
        cos_r, sin_r = table[r]
    else:
        sin_r, cos_r = table[64 - r]
    cos_e, sin_e = [(cos_r, sin_r), (-sin_r, cos_r),
                    (-cos_r, -sin_r), (sin_r, -cos_r)][quadrant]
    return (cos_e, sin_e) if inverse else (cos_e, -sin_e)


def _twiddle_arrays(inverse):
    pairs = [twiddle(e, inverse) for e in range(BLOCK)]
    return (np.array([p[0] for p in pairs], dtype=np.int64),
            np.array([p[1] for p in pairs], dtype=np.int64))


TWIDDLE_FORWARD = _twiddle_arrays(False)
TWIDDLE_INVERSE = _twiddle_arrays(True)


def twiddle_exponent(position, pair):
    """Exponent of W_256 after butterfly pair 0..2, by natural index."""
    low_bits = 6 - 2 * pair
    n = position & ((1 << low_bits) - 1)
    k1 = (position >> (7 - 2 * pair)) & 1
    k2 = (position >> (6 - 2 * pair)) & 1
    return (n * (k1 + 2 * k2)) << (2 * pair)


# ---------------------------------------------------------------------------
# Arithmetic of one stage
# ---------------------------------------------------------------------------
def butterfly(a_re, a_im, b_re, b_im, rotate, inverse, halve):
    """a +- r*b with r = -j (forward) or +j (inverse) where rotate is set."""
    if inverse:
        r_re = np.where(rotate, -b_im, b_re)
        r_im = np.where(rotate, b_re, b_im)
    else:
        r_re = np.where(rotate, b_im, b_re)
        r_im = np.where(rotate, -b_re, b_im)
    sums = [a_re + r_re, a_im + r_im, a_re - r_re, a_im - r_im]
    if halve:
        sums = [halve_even(s) for s in sums]
    return [saturate(s) for s in sums]


def complex_multiply(a_re, a_im, c, d):
    rounding = 1 << (COEFF_SHIFT - 1)
    re = (a_re * c - a_im * d + rounding) >> COEFF_SHIFT
    im = (a_re * d + a_im * c + rounding) >> COEFF_SHIFT
    return saturate(re), saturate(im)


def _core(re, im, inverse):
    """Radix-2^2 decimation in frequency over the natural index."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    index = np.arange(BLOCK)
    halving = INVERSE_HALVING if inverse else FORWARD_HALVING
    coeff_c, coeff_d = TWIDDLE_INVERSE if inverse else TWIDDLE_FORWARD
    for stage in range(STAGES):
        span = BLOCK >> (stage + 1)
        low = index[(index & span) == 0]
        high = low + span
        if stage % 2:
            rotate = (low & (2 * span)) != 0
        else:
            rotate = np.zeros(len(low), dtype=bool)
        s_re, s_im, d_re, d_im = butterfly(re[low], im[low], re[high], im[high],
                                           rotate, inverse, stage in halving)
        re[low], im[low], re[high], im[high] = s_re, s_im, d_re, d_im
        if stage % 2 and stage < STAGES - 1:
            exponent = twiddle_exponent(index, stage // 2)
            re, im = complex_multiply(re, im, coeff_c[exponent], coeff_d[exponent])
    return re, im


# ---------------------------------------------------------------------------
# Block functions
# ---------------------------------------------------------------------------
def fft_arrays(i16, q16):
    """Natural-order samples in, bins in bit-reversed order out."""
    return _core(i16, q16, inverse=False)


def ifft_arrays(i16, q16):
    """Bins in bit-reversed order in, natural-order samples out."""
    re = np.asarray(i16, dtype=np.int64)[REVERSE]
    im = np.asarray(q16, dtype=np.int64)[REVERSE]
    out_re, out_im = _core(re, im, inverse=True)
    return out_re[REVERSE], out_im[REVERSE]


def fft_block(samples):
    re, im = fft_arrays([s[0] for s in samples], [s[1] for s in samples])
    return [(int(a), int(b)) for a, b in zip(re, im)]


def ifft_block(bins):
    re, im = ifft_arrays([s[0] for s in bins], [s[1] for s in bins])
    return [(int(a), int(b)) for a, b in zip(re, im)]


# ---------------------------------------------------------------------------
# Stream behaviour
# ---------------------------------------------------------------------------
def stream(samples, inverse=False):
    """Output words, in order, for a run of valid samples from reset.

    The first sample is position 0 of block 0 and blocks follow back to back.
    Output k is presented after the valid cycle of sample k + LATENCY, so only
    len(samples) - LATENCY words leave. Each word is (i, q, first)."""
    transform = ifft_block if inverse else fft_block
    words = []
    count = max(0, len(samples) - LATENCY)
    for m in range((count + BLOCK - 1) // BLOCK):
        block = samples[m * BLOCK:(m + 1) * BLOCK]
        out = transform(block)
        words += [(i, q, int(k == 0)) for k, (i, q) in enumerate(out)]
    return words[:count]


# ---------------------------------------------------------------------------
# Accuracy against a floating-point transform
# ---------------------------------------------------------------------------
def accuracy(blocks=50, seed=1):
    """Largest and rms error in LSB, forward on random 12-bit input scaled by
    8, inverse on the forward model's output."""
    rng = np.random.default_rng(seed)
    errors = {"forward": [], "inverse": []}
    for _ in range(blocks):
        x = rng.integers(-2048, 2048, (2, BLOCK)) * 8
        re, im = fft_arrays(x[0], x[1])
        natural = np.zeros(BLOCK, dtype=complex)
        natural[REVERSE] = re + 1j * im
        exact = np.fft.fft(x[0] + 1j * x[1]) / BLOCK
        errors["forward"].append(np.abs(natural - exact))
        y_re, y_im = ifft_arrays(re, im)
        exact = np.fft.ifft(natural) * BLOCK / 16
        errors["inverse"].append(np.abs(y_re + 1j * y_im - exact))
    return {name: (float(np.max(e)), float(np.sqrt(np.mean(np.square(e)))))
            for name, e in errors.items()}


if __name__ == "__main__":
    for name, (largest, rms) in accuracy().items():
        print("%-8s largest error %.2f LSB, rms %.2f LSB" % (name, largest, rms))
