#!/usr/bin/env python3
"""How far an estimate from the readout taps can take the closed-loop bias: python3 model/lms_bound.py"""

import argparse
import itertools
import sys
import time

import numpy as np

import kariba_model as km
import lms_nulling
import lms_slope

BANDS = lms_nulling.BANDS
GRID = lms_nulling.GRID
READOUT_TAPS = [1, 2, 3, 4]
RATIO_TAPS = [1, 2, 4]
RESIDUAL_DELAYS = tuple(k / 16 for k in range(1, 9))
SEPARABLE_DELAY = 0.25

# Estimates are fitted on the signals of the table fit and judged on another draw
FIT_SEED = 11
CHECK_SEED = 99
DEGREE = 3
ROUNDS = 10
ROUND_ITERATIONS = 20
TOLERANCE = 1e-4

# The loop slope is held under 1.9 as in the table fit, short of the pass limit of 2
SLOPE_LIMITS = (lms_nulling.SLOPE_LOW, 1.9)


# Single dump

def dump_taps(band, delays):
    """Taps of one noise-free dump against the delay of a single path of unit amplitude, for a
    code without sidelobes."""
    length = lms_slope.dump_length(band)
    tap_chips = np.zeros((length, 6))
    m, f = 0, 0
    for n in range(length):
        tap_chips[n] = km.tap_chip_indices(m, f)
        total = f + band.code_rate
        m += total >> 32
        f = total & km.MASK32
    phase = np.arange(length) * band.code_rate / 2 ** 32
    shifted = phase[None, :] - np.asarray(delays, dtype=float)[:, None]
    width = band.transition
    taps = []
    for t in range(6):
        chip = tap_chips[None, :, t]
        pulse = (np.clip((shifted - chip) / width + 0.5, 0, 1)
                 - np.clip((shifted - chip - 1) / width + 0.5, 0, 1))
        taps.append(pulse.sum(1))
    return np.stack(taps, 1)


def residuals(band, delays):
    """Part of tap_i[1..4] of a unit reflection at each delay that no code error or change of
    amplitude of the direct path explains, as a fraction of the prompt tap."""
    step = 1 / GRID
    taps = dump_taps(band, (0.0, -step, step) + tuple(delays))
    prompt = taps[0, 2:4].mean()
    readout = taps[:, READOUT_TAPS]
    direct = np.stack([readout[0], (readout[2] - readout[1]) / (2 * step)], 1)
    basis, _ = np.linalg.qr(direct)
    reflections = readout[3:]
    left = reflections - (reflections @ basis) @ basis.T
    return np.linalg.norm(left, axis=1) / prompt


# Closed loop over an ensemble

class Ensemble(lms_nulling.FitEnsemble):
    """Signals of the table fit, settled with a polynomial estimate in place of the table.

    The estimate is a polynomial in the ratios of tap_i[1], tap_i[2] and tap_i[4] to the
    amplitude tap_i[1] + tap_i[3]. At degree 1 it spans exactly the tables of the offset update.
    """

    def __init__(self, curves, seed, degree):
        self.delays, self.taps, self.host_curve, self.offset_curve = curves
        signals = lms_nulling.FIT_SIGNALS
        generator = np.random.default_rng(seed)
        self.gain = generator.uniform(-lms_nulling.FIT_GAIN, lms_nulling.FIT_GAIN, signals)
        self.gain[:signals // 10] = 0
        self.delay = generator.uniform(0, lms_nulling.FIT_DELAY, signals)
        centre = int(np.argmin(np.abs(self.delays)))
        self.slope = (self.host_curve[centre + 1] - self.host_curve[centre - 1]) * GRID / 2
        self.centre_ratios = self.ratios(self.taps[centre:centre + 1])[0]
        self.products = [combination for order in range(1, degree + 1)
                         for combination in itertools.combinations_with_replacement(
                             range(len(RATIO_TAPS)), order)]
        self.terms = 1 + len(self.products)
        self.host_bias, self.host_slope = self.settle(np.zeros(self.terms), raw=True)

    @staticmethod
    def ratios(taps):
        return taps[:, RATIO_TAPS] / (taps[:, 1] + taps[:, 3])[:, None]

    def features(self, taps):
        centred = self.ratios(taps) - self.centre_ratios
        columns = [np.ones(len(taps))]
        columns += [np.prod(centred[:, list(product)], 1) for product in self.products]
        return np.stack(columns, 1)

    def discriminator(self, coefficients, point):
        def signal(values):
            return self.at(values, point) + (self.gain * self.at(values, point + self.delay).T).T

        estimate = self.features(signal(self.taps)) @ coefficients
        return signal(self.host_curve) - signal(self.offset_curve) * estimate


def fit(ensemble, start):
    """Coefficients that minimize the rms bias of the ensemble with the loop slope held, and
    whether the fit converged."""
    low, high = SLOPE_LIMITS

    def misfit(values):
        bias, slope = ensemble.settle(values)
        outside = np.maximum(0, low - slope) + np.maximum(0, slope - high)
        return np.concatenate([bias, 10 * outside])

    # Levenberg-Marquardt with a numerical Jacobian. The damping climbs on failed steps and then
    # stalls the fit well short of its minimum, so it is reset at the start of every round.
    coefficients = np.array(start, dtype=float)
    current = misfit(coefficients)
    for _ in range(ROUNDS):
        before = (current ** 2).sum()
        damping = 1e-2
        for _ in range(ROUND_ITERATIONS):
            jacobian = np.zeros((len(current), len(coefficients)))
            for k in range(len(coefficients)):
                step = np.zeros(len(coefficients))
                step[k] = 1e-4
                jacobian[:, k] = (misfit(coefficients + step) - current) / step[k]
            normal = jacobian.T @ jacobian
            change = np.linalg.solve(normal + damping * np.diag(np.diag(normal) + 1e-12),
                                     -jacobian.T @ current)
            trial = misfit(coefficients + change)
            if (trial ** 2).sum() < (current ** 2).sum():
                coefficients, current, damping = coefficients + change, trial, damping / 3
            else:
                damping *= 4
        if (current ** 2).sum() > (1 - TOLERANCE) * before:
            return coefficients, True
    return coefficients, False


def rms(values):
    return float(np.sqrt(np.mean(values ** 2)))


# Figures

def print_residuals():
    print("Reflection of unit gain, part of tap_i[1..4] that is not a code error or a change of "
          "amplitude, % of the prompt tap (code without sidelobes, one noise-free dump)")
    print(f"{'delay, chip':12s}" + "".join(f"{delay:8.4f}" for delay in RESIDUAL_DELAYS))
    for band in BANDS:
        left = residuals(band, RESIDUAL_DELAYS)
        print(f"{band.name:12s}" + "".join(f"{100 * value:8.2f}" for value in left))
    for band in BANDS:
        delays = np.arange(1, int(SEPARABLE_DELAY * GRID) + 1) / GRID
        left = residuals(band, delays)
        print(f"{band.name}: largest part left by a reflection within {SEPARABLE_DELAY} chip, "
              f"every 1/{GRID} chip: {left.max():.1e} of the prompt tap "
              f"at {delays[left.argmax()]:.4f} chip")


def print_ensemble(band, degree, seed):
    curves = lms_nulling.ideal_readouts(band)
    coefficients = np.zeros(1)
    for order in range(1, degree + 1):
        fitted = Ensemble(curves, FIT_SEED, order)
        checked = Ensemble(curves, seed, order)
        if order == 1:
            print(f"{band.name}: {len(checked.gain)} signals with one reflection (gain within "
                  f"+-{lms_nulling.FIT_GAIN}, delay up to {lms_nulling.FIT_DELAY} chip), "
                  f"host's weights {rms(checked.host_bias):.4f} chip rms")
        start = np.zeros(fitted.terms)
        start[:len(coefficients)] = coefficients
        coefficients, converged = fit(fitted, start)
        bias, slope = checked.settle(coefficients)
        fit_bias, _ = fitted.settle(coefficients)
        print(f"  degree {order}, {fitted.terms:2d} terms: {rms(bias):.4f} chip rms "
              f"({rms(fit_bias):.4f} on the fitted signals), loop slope {slope.min():.2f} to "
              f"{slope.max():.2f} of the host's" + ("" if converged else ", fit not converged"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--degree", type=int, default=DEGREE,
                        help="highest degree of the polynomial estimates")
    parser.add_argument("--seed", type=int, default=CHECK_SEED,
                        help="seed of the signals on which the estimates are judged")
    args = parser.parse_args()
    start = time.time()
    print_residuals()
    print()
    print("Closed-loop bias with polynomial estimates from tap_i[1..4] fitted on seed "
          f"{FIT_SEED}, rms over the signals of seed {args.seed} (noise-free, jitter averaged)")
    for band in BANDS:
        print_ensemble(band, args.degree, args.seed)
    print(f"run time {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
