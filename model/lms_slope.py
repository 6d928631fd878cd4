#!/usr/bin/env python3
"""Discriminator slope at the tracking point after long LMS adaptation: python3 model/lms_slope.py"""

import argparse
import math
import random
import sys
from dataclasses import dataclass, replace

import kariba_model as km

SAMPLE_RATE = 25.575e6
CODE_LENGTH = 137
CODE_ERROR = 1 / 16
SLOPE_BOUND = 0.5
UPDATES = 20000
HOST_WEIGHTS = [0] * 7 + [64, 64] + [0] * 7
DIRECT = ((1.0, 0.0),)
MULTIPATH = ((1.0, 0.0), (0.5, 0.25))


def slope_code():
    generator = random.Random(137)
    return [generator.getrandbits(1) for _ in range(CODE_LENGTH)]


SLOPE_CODE = slope_code()


@dataclass(frozen=True)
class Band:
    name: str
    chip_rate: float
    code_rate: int
    integration: int

    @property
    def transition(self):
        """Width of a chip transition in chips, one sample period."""
        return self.chip_rate / SAMPLE_RATE


# L5/E5a at 411/1024 chips a sample, so that three epochs of the 137-chip code take exactly one
# block and the code phase repeats every 1,024 samples. L1/E1 runs at its own 0.04 chips a sample
# and dumps once an epoch, about every 3,425 samples. The testbench's lms_slope run takes the L1/E1
# cases at 137/2048 chip a sample instead (model/gen_vectors.py).
L5 = Band("L5/E5a", 10.23e6, 411 << 22, 2)
L1 = Band("L1/E1", 1.023e6, round(2 ** 32 * 1.023e6 / SAMPLE_RATE), 0)


@dataclass(frozen=True)
class Case:
    name: str
    band: Band
    paths: tuple
    amplitude: int
    weights: tuple = tuple(HOST_WEIGHTS)


# The multipath cases have a weaker direct path so that both cases of a band need the same
# STEP_SHIFT, as one CONTROL setting serves every channel.
CASES = (
    Case("L5 direct", L5, DIRECT, 14),
    Case("L5 multipath", L5, MULTIPATH, 10),
    Case("L1 direct", L1, DIRECT, 14),
    Case("L1 multipath", L1, MULTIPATH, 10),
)

# The L5 cases, which the lms_slope run of release 1.0.1 put through the RTL
BENCH_CASES = CASES[:2]


# Signal

def ramp(offset, width):
    if width == 0:
        return 1.0 if offset >= 0 else 0.0
    return min(1.0, max(0.0, offset / width + 0.5))


def waveform(phase, width):
    """The code at a phase in chips, with every transition a straight ramp of the given width."""
    first = math.floor(phase) - 1
    value = 0.0
    for j in range(first, first + 3):
        value += km.chip(SLOPE_CODE, j) * (ramp(phase - j, width) - ramp(phase - j - 1, width))
    return value


def wiped_value(phase, error, case):
    value = sum(gain * waveform(phase - error - delay, case.band.transition)
                for gain, delay in case.paths)
    return max(-24, min(21, round(case.amplitude * value)))


def sample_pair(wiped):
    """I and Q whose wipe-off at carrier phase 0 (2 I + Q) gives the wiped value."""
    i = max(-8, min(7, wiped // 2))
    return i, wiped - 2 * i


def dump_length(band):
    return math.ceil((band.integration + 1) * CODE_LENGTH * 2 ** 32 / band.code_rate)


def wiped_values(case, error, count=None):
    """Wiped values of the samples of one integration that starts at code phase 0."""
    band = case.band
    count = count or dump_length(band)
    return [wiped_value(n * band.code_rate / 2 ** 32, error, case) for n in range(count)]


def samples(case, error):
    return [km.pack_sample(*sample_pair(value), 0, 0) for value in wiped_values(case, error)]


# Correlation and adaptation

def channel(band, weights, lane_band=0):
    return km.make_channel(0, band.code_rate, CODE_LENGTH, 0, lane_band, band.integration, 0, 0,
                           0, 0, list(weights))


def readout(band, sample_words, weights):
    """Readout taps and discriminator of the first dump, exactly as the lane forms them."""
    _, dumps = km.correlate_block(channel(band, weights), sample_words, SLOPE_CODE)
    words = dumps[0].words
    taps = [words[3 + 2 * t] for t in range(6)]
    return taps, km.signed(words[15], 32)


def tap_shift(taps):
    """Smallest TAP_SHIFT that keeps every in-phase tap within 12 bits."""
    largest = max(abs(km.signed(tap, 32)) for tap in taps)
    shift = 0
    while largest >> shift > 2047:
        shift += 1
    return shift


def step_shift(taps, tap_shift):
    """Smallest STEP_SHIFT for which 2^s exceeds every squared regressor norm.

    That is half of the step at which the update starts to diverge, and the fastest step a host
    would choose for these signals.
    """
    norm = max(sum(x * x for x in km.lms_regressors(t, tap_shift)) for t in taps)
    return norm.bit_length()


def adapt(taps, weights, tap_shift, shift, updates, code_rate):
    """Updates with taps[0] and taps[1] in turn.

    Returns the final weights and the last update whose weights differ from those two updates
    earlier. From there on the weights repeat with the code error, every other update.
    """
    previous = list(weights)
    weights = list(weights)
    last_change = 0
    for n in range(updates):
        updated = km.lms_update(taps[n % 2], weights, tap_shift, shift, code_rate)
        if updated != previous:
            last_change = n + 1
        previous, weights = weights, updated
    return weights, last_change


@dataclass
class Result:
    case: Case
    tap_shift: int
    step_shift: int
    last_change: int
    weights: list
    set_slope: float
    slope: float
    set_offset: float
    offset: float

    @property
    def ratio(self):
        return self.slope / self.set_slope

    @property
    def set_bias(self):
        return self.set_offset / self.set_slope

    @property
    def bias(self):
        return self.offset / self.slope


def slope(case, signal, plus_weights, minus_weights):
    """Central difference of the discriminator over the code errors +e and -e, per chip."""
    plus = readout(case.band, signal[0], plus_weights)[1]
    minus = readout(case.band, signal[1], minus_weights)[1]
    return (plus - minus) / (2 * CODE_ERROR)


def offset(case, signal, plus_weights, minus_weights):
    """Mean of the discriminator over +e and -e, its response at the tracking point.

    Without multipath it is close to 0. The multipath response divided by the slope is the code
    error at which the host's loop would settle, in chips.
    """
    plus = readout(case.band, signal[0], plus_weights)[1]
    minus = readout(case.band, signal[1], minus_weights)[1]
    return (plus + minus) / 2


def band_setup(band, cases):
    """The +e and -e sample words of every case, their readout taps, and the band's shifts."""
    signals = {case: [samples(case, sign * CODE_ERROR) for sign in (1, -1)] for case in cases}
    taps = {case: [readout(band, signal, case.weights)[0] for signal in signals[case]]
            for case in cases}
    taps_shift = tap_shift([tap for case in cases for pair in taps[case] for tap in pair])
    shift = max(step_shift(taps[case], taps_shift) for case in cases)
    return signals, taps, taps_shift, shift


def run_band(band, cases, updates, corrupt=False, slower=0):
    """Adapts every case of one band with the STEP_SHIFT that the band's signals allow.

    The slope is taken as the testbench takes it from the readouts: the +e dump with the weights
    after an even number of updates, the -e dump with the weights after one more.
    """
    updates += updates % 2
    signals, taps, taps_shift, shift = band_setup(band, cases)
    shift += slower
    results = []
    for case in cases:
        weights, last_change = adapt(taps[case], case.weights, taps_shift, shift, updates,
                                     band.code_rate)
        after = km.lms_update(taps[case][0], weights, taps_shift, shift, band.code_rate)
        # A corrupted weight set keeps a quarter of the held gain, so the check must fail.
        if corrupt:
            for values in (weights, after):
                values[7] //= 4
                values[8] //= 4
        signal = signals[case]
        results.append(Result(case, taps_shift, shift, last_change, weights,
                              slope(case, signal, case.weights, case.weights),
                              slope(case, signal, weights, after),
                              offset(case, signal, case.weights, case.weights),
                              offset(case, signal, weights, after)))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--updates", type=int, default=UPDATES)
    parser.add_argument("--bound", type=float, default=SLOPE_BOUND,
                        help="lowest slope allowed, as a fraction of the slope that the host set")
    parser.add_argument("--corrupt", action="store_true",
                        help="cut w[7] and w[8] to a quarter after adaptation")
    parser.add_argument("--slower", type=int, default=0,
                        help="added to the STEP_SHIFT of every band")
    parser.add_argument("--delay", type=float, default=MULTIPATH[1][1],
                        help="delay of the reflection in chips")
    args = parser.parse_args()

    paths = (DIRECT[0], (MULTIPATH[1][0], args.delay))
    cases = [replace(case, paths=paths) if case.paths == MULTIPATH else case for case in CASES]
    results = []
    for band in (L5, L1):
        band_cases = [case for case in cases if case.band == band]
        results += run_band(band, band_cases, args.updates, args.corrupt, args.slower)

    misses = 0
    print(f"{args.updates} updates, code error +-{CODE_ERROR} chip, bound {args.bound} of the set slope")
    for result in results:
        verdict = "ok" if result.ratio >= args.bound else "BELOW BOUND"
        misses += verdict != "ok"
        print(f"{result.case.name:13s} TAP_SHIFT {result.tap_shift} "
              f"STEP_SHIFT {result.step_shift}  last change at update {result.last_change}  "
              f"set slope {result.set_slope:.0f}  slope {result.slope:.0f}  "
              f"ratio {result.ratio:.3f}  {verdict}")
        print(f"{'':13s} offset {result.set_offset:.0f} set, {result.offset:.0f} adapted, "
              f"code bias {result.set_bias:+.4f} chip set, {result.bias:+.4f} chip adapted")
        print(f"{'':13s} weights {result.weights}")
        if result.last_change > args.updates - 1000:
            print(f"{'':13s} weights still moving in the last 1,000 updates")
            misses += 1
    print("SLOPE PASS" if misses == 0 else f"SLOPE FAIL {misses} of {len(results)} cases")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
