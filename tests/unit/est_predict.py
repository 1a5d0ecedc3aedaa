# ---------------------------------------------------------------------------
# est_predict.py   Predictor taps against the detector's error count
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import channel, det, est, soqpsk  # noqa: E402

# The weights are applied by a floating-point overlap-save transform with the
# block former's geometry, so only the estimator and detector are bit exact.
CASES = [("early", 10.0), ("tworay", 10.0)]
SEEDS = range(20, 24)
DATA_BITS = 1200


def equalize(x, weights):
    w = np.array([complex(*est.unpack(word)) for word in weights]) / 4096.0
    padded = np.concatenate([np.zeros(64, complex), x, np.zeros(256, complex)])
    out = []
    for start in range(0, len(x) + 64, 192):
        block = padded[start:start + 256]
        block = np.concatenate([block, np.zeros(256 - len(block), complex)])
        out.append(np.fft.ifft(np.fft.fft(block) * w)[32:224])
    return np.concatenate(out)[32:32 + len(x)]


def negated(word):
    return est.pack(tuple(min(32767, -value) for value in est.unpack(word)))


def errors(case, ebn0, seed, np_taps, negate):
    rng = np.random.default_rng(seed)
    lead = list(rng.integers(0, 2, 100))
    data = list(rng.integers(0, 2, DATA_BITS))
    received_i, received_q = channel.Channel(case, ebn0, seed=seed)(
        soqpsk.modulate(lead + soqpsk.packet_bits(data)))
    start = 2 * len(lead)
    preamble = list(zip(received_i[start:start + 256].tolist(),
                        received_q[start:start + 256].tolist()))
    weights, taps, _ = est.estimate(preamble, np_taps)
    if negate:
        taps = tuple(negated(word) for word in taps)
    y = equalize((received_i + 1j * received_q) / 1024.0, weights)[start:]
    words = det.packet_words(y, pad_after=200)
    words[0] |= 1 << 22
    expected = soqpsk.packet_bits(data)
    counts = []
    for enable in (False, True):
        found = [b for b, _ in det.run(words, np_taps=np_taps, np_enable=enable,
                                       pages={0: taps, 1: (0, 0)})]
        count = min(len(found), len(expected))
        counts.append(sum(int(a != b) for a, b in zip(found[:count], expected[:count])))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--negated-taps", action="store_true",
                        help="give the detector the taps with their sign inverted, which must fail")
    args = parser.parse_args()

    failed = False
    for np_taps in (1, 2):
        for case, ebn0 in CASES:
            without = 0
            with_taps = 0
            for seed in SEEDS:
                a, b = errors(case, ebn0, seed, np_taps, args.negated_taps)
                without += a
                with_taps += b
            bits = len(SEEDS) * (DATA_BITS + 192)
            print("NP_TAPS=%d %-7s %4.1f dB  bit errors without prediction %4d, with %4d of %d"
                  % (np_taps, case, ebn0, without, with_taps, bits))
            failed |= with_taps >= without
    print("FAIL est_predict" if failed else "PASS est_predict")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
