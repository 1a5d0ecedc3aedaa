# ---------------------------------------------------------------------------
# det_ber.py   Detector error rate with and without noise prediction
# ---------------------------------------------------------------------------
import numpy as np

from model import det, soqpsk

SEED = 11
DATA_BITS = 20000
SKIPPED_BITS = 192
COLOUR = np.ones(6) / np.sqrt(6.0)


def tap_word(value):
    i = int(round(value.real * 16384)) & 0xFFFF
    q = int(round(value.imag * 16384)) & 0xFFFF
    return (i << 16) | q


def predictor(noise, order):
    """Predictor of the pair-averaged noise in the detector's rotated frame."""
    e = soqpsk.derotate(noise).mean(axis=1)
    r = [np.mean(e[m:] * np.conj(e[:len(e) - m])) for m in range(order + 1)]
    matrix = np.array([[r[i - j] if i >= j else np.conj(r[j - i]) for j in range(order)]
                       for i in range(order)])
    return np.linalg.solve(matrix, np.array(r[1:]))


def error_count(ebn0_db, colour, np_taps, enable, rng_seed):
    rng = np.random.default_rng(rng_seed)
    data = list(rng.integers(0, 2, DATA_BITS))
    sent = soqpsk.packet_bits(data)
    clean = soqpsk.packet(data)
    sigma = np.sqrt(2.0 / 10 ** (ebn0_db / 10.0))
    white = rng.standard_normal(len(clean) + 8) + 1j * rng.standard_normal(len(clean) + 8)
    noise = np.convolve(white, colour)[len(colour) - 1:len(colour) - 1 + len(clean)] * sigma / np.sqrt(2.0)
    taps = list(predictor(noise, np_taps)) + [0.0]
    pages = {0: (tap_word(taps[0]), tap_word(taps[1])), 1: (0, 0)}
    words = det.packet_words(clean + noise, pad_after=60)
    words[0] |= 1 << 22
    bits = [b for b, _ in det.run(words, np_taps, enable, pages)]
    errors = sum(a != b for a, b in zip(bits[SKIPPED_BITS:], sent[SKIPPED_BITS:]))
    return errors, len(sent) - SKIPPED_BITS


def main():
    print("%-9s %6s %14s %14s %14s" % ("noise", "Eb/N0", "no prediction", "one tap", "two taps"))
    for name, colour in (("white", np.ones(1)), ("coloured", COLOUR)):
        for ebn0 in (6, 8, 10):
            row = []
            for np_taps, enable in ((1, False), (1, True), (2, True)):
                errors, total = error_count(ebn0, colour, np_taps, enable, SEED + ebn0)
                row.append("%.2e" % (errors / total) if errors else "< %.0e" % (1.0 / total))
            print("%-9s %6d %14s %14s %14s" % (name, ebn0, row[0], row[1], row[2]))


if __name__ == "__main__":
    main()
