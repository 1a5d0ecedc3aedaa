# ---------------------------------------------------------------------------
# noise_variance.py   Estimator noise variance against the added noise
# ---------------------------------------------------------------------------
import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import blockf, chain, channel, est, gen_vectors  # noqa: E402

SEED       = 1
CASE       = "tworay"
EBN0       = (9.0, 14.0, 18.0, 22.0)
PACKETS    = 100
DATA_BITS  = (600, 500, 700, 400)
DEVIATIONS = 4

# sigma2 is kept in units of |H|^2, where the nominal envelope reads 4096
UNIT    = (4096.0 / channel.ENVELOPE) ** 2
DEGREES = 2 * est.PERIOD * (est.PERIODS - 1)

# The sync word's start reaches the last period through the modulator and the
# interpolator, so the estimator model gives sigma2 = 544 on noiseless two-ray
# packets. The bound allows that residue on top of the noise.
RESIDUE = 544 / UNIT


# ---------------------------------------------------------------------------
# Back-to-back packets
# ---------------------------------------------------------------------------
def preambles(ebn0, index, packets):
    """Estimator input of every packet, and the added noise per complex sample."""
    rng = np.random.default_rng([SEED, index])
    stream = gen_vectors.Stream()
    for n in range(packets):
        stream.packet(gen_vectors.random_bits(rng, DATA_BITS[n % len(DATA_BITS)]))
    link = channel.Channel(CASE, ebn0_db=ebn0, seed=int(rng.integers(1 << 30)))
    valid, sop, smp_i, smp_q = stream.render(link)

    # pins to the estimator's collection
    pins = [(0, 0, 0, 0)] * chain.PIN_TO_BLOCKF
    pins += list(zip(valid.tolist(), sop.tolist(), smp_i.tolist(), smp_q.tolist()))
    former = blockf.run(pins, 1)
    runs = chain.estimator_runs([(0, 0, 0, 0)] * chain.BLOCKF_TO_EST + former.est)
    samples = [run["samples"] for run in runs if run["end_cycle"] >= 0]

    # rounding to 12 bits adds 1/12 LSB^2 per component
    added = 2.0 * link.sigma ** 2 + 2.0 / 12.0
    return samples, added


# ---------------------------------------------------------------------------
# Noise sums from a chosen first period
# ---------------------------------------------------------------------------
def period_noise(samples, first):
    """sigma2 with the sums starting at period first (0 takes in the guard)."""
    periods = est.PREAMBLE // est.PERIOD - first
    sums = [[0, 0] for _ in range(est.PERIOD)]
    energy = 0
    for n in range(first * est.PERIOD, est.PREAMBLE):
        xi, xq = samples[n]
        sums[n % est.PERIOD][0] += xi
        sums[n % est.PERIOD][1] += xq
        energy += xi * xi + xq * xq
    spread = periods * energy - sum(a * a + b * b for a, b in sums)

    # Keep 16 v for any period count: 780 * 42 / 56 is exactly 585 for eight.
    scale = est.SIGMA_MUL * est.PERIODS * (est.PERIODS - 1) // (periods * (periods - 1))
    return (spread * scale) >> 16


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Estimated against added noise variance.")
    parser.add_argument("--no-guard", action="store_true",
                        help="sum all eight periods, the previous packet's tail included")
    parser.add_argument("--ebn0", type=float, nargs="+", default=list(EBN0))
    parser.add_argument("--packets", type=int, default=PACKETS)
    args = parser.parse_args(argv)
    if args.packets < 2:
        print("error: at least two packets per point are needed")
        return 1
    first = 0 if args.no_guard else est.GUARD
    start = time.time()

    # Bound: 4 sd of the mean of chi-square(384) estimates (7.2% each), plus the residue
    deviation = math.sqrt(2.0 / DEGREES) / math.sqrt(args.packets)
    sampling_db = 10.0 * math.log10(1.0 + DEVIATIONS * deviation)

    print("%s channel, %d back-to-back packets per point, sums over periods %d to %d"
          % (CASE, args.packets, first, est.PREAMBLE // est.PERIOD - 1))
    print("%6s %8s %12s %12s %10s %10s %10s" % ("Eb/N0", "packets", "true", "estimated",
                                                "error", "spread", "bound"))
    print("%6s %8s %12s %12s %10s %10s %10s" % ("(dB)", "", "(LSB^2)", "mean", "(dB)",
                                                "(dB, sd)", "(dB)"))
    failed = False
    for index, ebn0 in enumerate(args.ebn0):
        samples, added = preambles(ebn0, index, args.packets)
        if len(samples) != args.packets:
            print("error: %.1f dB: %d of %d preambles reached the estimator"
                  % (ebn0, len(samples), args.packets))
            failed = True
            continue

        # The copy must match the model bit for bit before it stands in for it.
        estimates = []
        for x in samples:
            sigma2 = est.estimate_detail(x)["sigma2"]
            if period_noise(x, est.GUARD) != sigma2:
                print("error: %.1f dB: noise sums differ from the estimator model" % ebn0)
                return 1
            estimates.append(period_noise(x, first) if args.no_guard else sigma2)

        # table row
        values = np.array(estimates, dtype=float) / UNIT
        mean = values.mean()
        error = 10.0 * math.log10(mean / added) if mean > 0 else -math.inf
        spread = 10.0 * math.log10(1.0 + values.std() / mean) if mean > 0 else math.inf
        bound = sampling_db + 10.0 * math.log10(1.0 + RESIDUE / added)
        inside = abs(error) <= bound
        failed |= not inside
        print("%6.1f %8d %12.1f %12.1f %+10.3f %10.3f %10.3f  %s"
              % (ebn0, len(values), added, mean, error, spread, bound,
                 "" if inside else "outside"))

    print("run time %.1f s" % (time.time() - start))
    print("FAIL noise_variance" if failed else "PASS noise_variance")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
