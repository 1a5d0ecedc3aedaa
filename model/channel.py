# ---------------------------------------------------------------------------
# channel.py   Multipath channel, noise and front-end quantization
# ---------------------------------------------------------------------------
import numpy as np

SAMPLES_PER_BIT = 2
ENVELOPE = 1024
FULL_SCALE = 2047
SINC_HALF_LENGTH = 24


# ---------------------------------------------------------------------------
# Channel cases
# ---------------------------------------------------------------------------
# Each path is (delay in samples, complex gain). The timing offset shifts every
# path together, so a case with an offset of 0.5 puts no path on the sampling
# grid of the transmitter.
CASES = {
    "ideal": {
        "paths": [(0.0, 1.0)],
        "timing": 0.0,
        "phase": 0.0,
    },
    "tworay": {
        "paths": [(0.0, 1.0), (3.0, 0.5 * np.exp(1j * 1.1))],
        "timing": 0.5,
        "phase": 0.6,
    },
    "early": {
        "paths": [(-1.5, 0.3 * np.exp(1j * 0.7)),
                  (0.0, 1.0),
                  (2.5, 0.45 * np.exp(-1j * 2.0))],
        "timing": 0.5,
        "phase": -1.3,
    },
}


def fractional_delay(x, delay, half_length=SINC_HALF_LENGTH):
    """Delay x by a real number of samples with a Kaiser-windowed sinc."""
    whole = int(np.floor(delay))
    frac = delay - whole
    if frac == 0.0:
        taps = np.zeros(2 * half_length + 1)
        taps[half_length] = 1.0
    else:
        n = np.arange(-half_length, half_length + 1)
        taps = np.sinc(n - frac) * np.kaiser(2 * half_length + 1, 8.0)
        taps /= taps.sum()
    y = np.convolve(x, taps)[half_length:half_length + len(x)]

    # whole-sample shift, zero filled
    out = np.zeros(len(x), dtype=complex)
    if whole >= 0:
        out[whole:] = y[:len(x) - whole]
    else:
        out[:whole] = y[-whole:]
    return out


def multipath(x, paths, timing=0.0, phase=0.0):
    """Sum of delayed, scaled copies of x, rotated by the carrier phase."""
    x = np.asarray(x, dtype=complex)
    y = np.zeros(len(x), dtype=complex)
    for delay, gain in paths:
        y += gain * fractional_delay(x, delay + timing)
    return y * np.exp(1j * phase)


def noise_sigma(signal_power, ebn0_db):
    """Per-component noise deviation for Eb/N0 at two samples per bit."""
    ebn0 = 10.0 ** (ebn0_db / 10.0)
    n0 = signal_power * SAMPLES_PER_BIT / ebn0
    return np.sqrt(n0 / 2.0)


def quantize(y):
    """Round to 12-bit two's complement with saturation."""
    i = np.clip(np.round(y.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    q = np.clip(np.round(y.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return i, q


class Channel:
    """Multipath channel with AWGN, scaled to the nominal envelope."""

    def __init__(self, case="ideal", ebn0_db=None, seed=1, amplitude=ENVELOPE,
                 paths=None, timing=None, phase=None):
        spec = CASES[case]
        self.case = case
        self.paths = spec["paths"] if paths is None else paths
        self.timing = spec["timing"] if timing is None else timing
        self.phase = spec["phase"] if phase is None else phase
        self.ebn0_db = ebn0_db
        self.amplitude = amplitude
        self.rng = np.random.default_rng(seed)

        # The front end AGC holds the mean power of signal and noise together
        # at the nominal envelope, so the signal shrinks at low Eb/N0.
        power = sum(abs(g) ** 2 for _, g in self.paths)
        noise = 0.0
        if ebn0_db is not None:
            noise = 2.0 * noise_sigma(1.0, ebn0_db) ** 2
        self.gain = amplitude / np.sqrt(power * (1.0 + noise))
        self.sigma = noise_sigma(1.0, ebn0_db) * amplitude / np.sqrt(1.0 + noise) \
            if ebn0_db is not None else 0.0

    def response(self, n=256):
        """Channel frequency response over n bins, in input LSB per unit."""
        k = np.arange(n)
        h = np.zeros(n, dtype=complex)
        for delay, gain in self.paths:
            h += gain * np.exp(-2j * np.pi * k * (delay + self.timing) / n)
        return h * self.gain * np.exp(1j * self.phase)

    def float_output(self, x):
        """Received samples before quantization, unit envelope in."""
        y = self.gain * multipath(x, self.paths, self.timing, self.phase)
        if self.ebn0_db is not None:
            y = y + self.sigma * (self.rng.standard_normal(len(y))
                                  + 1j * self.rng.standard_normal(len(y)))
        return y

    def __call__(self, x):
        """Received 12-bit I and Q for the unit-envelope samples x."""
        return quantize(self.float_output(x))
