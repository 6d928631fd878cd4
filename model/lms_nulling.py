#!/usr/bin/env python3
"""Code bias with the host's code loop closed, after LMS adaptation over a fixed set of reflections: python3 model/lms_nulling.py"""

import argparse
import itertools
import multiprocessing
import sys
import time
from dataclasses import dataclass

import numpy as np

import kariba_model as km
import lms_slope

AMPLITUDE = 12
GAINS = (0.25, -0.25, 0.5, -0.5)
DELAYS = tuple(k / 16 for k in range(1, 9))
HOST_WEIGHTS = lms_slope.HOST_WEIGHTS
ERROR_RMS = 1 / 32
NOISE = 0.05
UPDATES = 200000
SEED = 1

# Host code loop, first order with a 1 Hz noise bandwidth. L1/E1 dumps once a millisecond as
# with a real C/A code epoch, L5/E5a once a block as in this model.
LOOP_BANDWIDTH = 1.0
DUMP_PERIODS = {lms_slope.L5.name: 1024 / lms_slope.SAMPLE_RATE, lms_slope.L1.name: 1e-3}

# Readouts come from a grid 1/256 chip apart, to 1/2 chip either side of the true phase
GRID = 256
GRID_POINTS = 128
PROBE = 1 / 16

# Pass figures
BIAS_FRACTION = 0.5
BIAS_FLOOR = 0.005
SLOPE_LOW = 0.5
SLOPE_HIGH = 2.0
DRIFT_LIMIT = 1.0
SNAPSHOTS = 10

STEP_DIVISOR = 2

BANDS = (lms_slope.L5, lms_slope.L1)
RULES = ("released", "offset", "second-offset", "first-offset", "none")
OFFSET_RULES = ("offset", "second-offset", "first-offset")


@dataclass(frozen=True)
class Reflection:
    gain: float
    delay: float

    @property
    def name(self):
        if self.gain == 0:
            return "direct"
        return f"{self.gain:+.2f} at {self.delay:.4f}"


REFLECTIONS = (Reflection(0.0, 0.0),) + tuple(
    Reflection(gain, delay) for gain in GAINS for delay in DELAYS)


def case(band, reflection):
    paths = ((1.0, 0.0),)
    if reflection.gain:
        paths += ((reflection.gain, reflection.delay),)
    return lms_slope.Case(reflection.name, band, paths, AMPLITUDE)


def loop_gain(band, scale=1.0):
    """Correction per dump of a first-order loop, from B = G / (2 (2 - G) T)."""
    product = LOOP_BANDWIDTH * DUMP_PERIODS[band.name]
    return scale * 4 * product / (1 + 2 * product)


# Lane readouts

def dump_samples(band, code):
    return -(-(band.integration + 1) * len(code) * 2 ** 32 // band.code_rate)


def lane_basis(band, code=lms_slope.SLOPE_CODE):
    """Per sample of one dump, the chip of each tap and the signed segment of the replica."""
    length = dump_samples(band, code)
    chips = np.zeros((length, 6), dtype=np.int64)
    segments = np.zeros((length, 16), dtype=np.int64)
    numbers = list(range(1, 17))
    m, f = 0, 0
    for n in range(length):
        for t, j in enumerate(km.tap_chip_indices(m, f)):
            chips[n, t] = km.chip(code, j)
        value = km.replica(code, m, f, numbers)
        if value:
            segments[n, abs(value) - 1] = 1 if value > 0 else -1
        total = f + band.code_rate
        m = (m + (total >> 32)) % len(code)
        f = total & km.MASK32
    return chips, segments


def wiped_array(band, reflection, errors):
    """Wiped values of one dump for each code error, as lms_slope.wiped_values forms them."""
    return wiped_paths(band, case(band, reflection).paths, errors)


def wiped_paths(band, paths, errors, code=lms_slope.SLOPE_CODE):
    length = dump_samples(band, code)
    code = np.array([km.chip(code, j) for j in range(len(code))])
    phase = np.arange(length) * band.code_rate / 2 ** 32
    width = band.transition
    values = np.zeros((len(errors), length))
    for gain, delay in paths:
        shifted = phase[None, :] - np.asarray(errors)[:, None] - delay
        first = np.floor(shifted) - 1
        for d in range(3):
            j = first + d
            rise = np.clip((shifted - j) / width + 0.5, 0, 1)
            fall = np.clip((shifted - j - 1) / width + 0.5, 0, 1)
            values += gain * code[j.astype(np.int64) % len(code)] * (rise - fall)
    return np.clip(np.rint(AMPLITUDE * values), -24, 21).astype(np.int64)


def grid_errors():
    return np.arange(-GRID_POINTS, GRID_POINTS + 1) / GRID


def readout_grid(job):
    """Taps and unit segment responses of one case at every grid error."""
    band, reflection, chips, segments = job
    values = wiped_array(band, reflection, grid_errors())
    return values @ chips, values @ segments


def sample_words(band, reflection, error):
    values = lms_slope.wiped_values(case(band, reflection), error)
    return [km.pack_sample(*lms_slope.sample_pair(value), 0, 0) for value in values]


def readout(band, words, weights):
    _, dumps = km.correlate_block(lms_slope.channel(band, weights), words, lms_slope.SLOPE_CODE)
    values = dumps[0].words
    return [km.signed(values[3 + 2 * t], 32) for t in range(6)], km.signed(values[15], 32)


def exact_readout(job):
    band, reflection, error, weights = job
    return readout(band, sample_words(band, reflection, error), weights)


def grid_check(pool, band, grids):
    """Grid points against the lane model, taps and discriminator, with host and random weights."""
    generator = np.random.default_rng([SEED, 7])
    jobs = []
    for case_index in (0, 5, 20, 30):
        k = int(generator.integers(0, 2 * GRID_POINTS + 1))
        weights = [int(w) for w in generator.integers(-128, 128, 16)]
        for chosen in (list(HOST_WEIGHTS), weights):
            jobs.append((case_index, k, chosen))
    exact = pool.map(exact_readout, [(band, REFLECTIONS[c], grid_errors()[k], w)
                                     for c, k, w in jobs])
    misses = 0
    for (case_index, k, weights), (taps, disc) in zip(jobs, exact):
        grid_taps, grid_segments = grids[case_index]
        misses += list(grid_taps[k]) != taps or int(grid_segments[k] @ weights) != disc
    return misses


def interpolation_check(pool, band_index, grids):
    """Largest difference between interpolated and exact taps, as a fraction of the prompt tap."""
    band = BANDS[band_index]
    generator = np.random.default_rng([SEED, band_index, 99])
    jobs = []
    for case_index in (0, 12, 20, 28):
        for error in generator.uniform(-3 * ERROR_RMS, 3 * ERROR_RMS, 3):
            jobs.append((case_index, float(error)))
    exact = pool.map(exact_readout, [(band, REFLECTIONS[c], e, HOST_WEIGHTS) for c, e in jobs])
    worst = 0.0
    for (case_index, error), (taps, _) in zip(jobs, exact):
        grid = grids[case_index][0].astype(float)
        position = error * GRID + GRID_POINTS
        below = int(position)
        interpolated = grid[below] + (position - below) * (grid[below + 1] - grid[below])
        worst = max(worst, np.abs(interpolated - np.array(taps)).max())
    return worst


# Rules

# The first offset rule, as release 1.1 was first specified, for comparison
FIRST_OFFSET_FAST = (104, -43, -24, 103)
FIRST_OFFSET_SLOW = (42, 66, -54, -72)
FIRST_OFFSET_LIMITS = (-512, 508)


def first_offset_terms(taps_i, tap_shift, code_rate):
    t = [km.saturate(km.signed(tap, 32) >> tap_shift, 12) for tap in taps_i[1:5]]
    amplitude = km.saturate((t[0] + t[2]) >> 1, 12)
    table = FIRST_OFFSET_FAST if code_rate >= km.LMS_FAST_CODE_RATE else FIRST_OFFSET_SLOW
    return amplitude, [(c, value) for c, value in zip(table, t)]


def first_offset_update(taps_i, weights, tap_shift, step_shift, code_rate):
    amplitude, products = first_offset_terms(taps_i, tap_shift, code_rate)
    terms = [(w, amplitude) for w in weights[:4]] + products
    response = km.saturate(sum(a * b for a, b in terms), 20)
    low, high = FIRST_OFFSET_LIMITS
    offset = sum(weights[:4]) - km.rounded_shift(response * amplitude, step_shift)
    offset = max(low, min(high, offset))
    updated = list(weights)
    for j in range(4):
        updated[j] = (offset + j) >> 2
    return updated


# The second offset rule had the table fitted without C/A sidelobes and left fast channels alone
SECOND_OFFSET_TABLE = (-13, 57, -73, 64)


def update(rule, taps, weights, tap_shift, step_shift, code_rate):
    if rule == "released":
        return km.lms_update(taps, weights, tap_shift, step_shift, code_rate)
    if rule == "offset":
        return km.lms_update_offset(taps, weights, tap_shift, step_shift, code_rate)
    if rule == "second-offset":
        if code_rate >= km.LMS_FAST_CODE_RATE:
            return weights
        return km.lms_update_offset(taps, weights, tap_shift, step_shift, code_rate,
                                    SECOND_OFFSET_TABLE)
    if rule == "first-offset":
        return first_offset_update(taps, weights, tap_shift, step_shift, code_rate)
    return weights


def settled_offset(rule, words, weights, tap_shift, code_rate):
    """Sum of w[0..3] at which the rule stands still on fixed taps, or None where the rule leaves
    the weights as the host set them."""
    if rule == "first-offset":
        amplitude, products = first_offset_terms(words, tap_shift, code_rate)
        low, high = FIRST_OFFSET_LIMITS
        return min(high, max(low, -sum(c * value for c, value in products) / amplitude))
    table = SECOND_OFFSET_TABLE if rule == "second-offset" else km.LMS_OFFSET_TABLE
    amplitude, estimate, clipped = km.lms_offset_terms(words, tap_shift, table)
    shaped = any(weights[j] for j in range(4, 16) if j not in (7, 8))
    if shaped or (rule == "second-offset" and code_rate >= km.LMS_FAST_CODE_RATE):
        return None
    if code_rate >= km.LMS_FAST_CODE_RATE or clipped:
        return 0.0
    if amplitude == 0:
        return None
    limit = km.lms_offset_limit(weights)
    height = (weights[7] + weights[8]) >> 1
    return min(limit, max(-limit, -height * estimate / amplitude))


def band_shifts(rule, band, grids):
    """TAP_SHIFT from every in-phase tap within 4 error rms, STEP_SHIFT from the +-PROBE taps.

    For the released rule STEP_SHIFT is taken as lms_slope takes it. For the first offset rule it is
    the smallest for which 2^STEP_SHIFT exceeds twice the largest squared amplitude term. The offset
    rule keeps the taps below 1,024 so that tap noise seldom saturates them, and takes the smallest
    STEP_SHIFT for which an update moves the offset by at most half its distance from balance.
    """
    points = (len(grids[0][0]) - 1) // 2
    near = GRID // 8
    taps = [tap for grid, _ in grids for row in grid[points - near:points + near + 1]
            for tap in row]
    tap_shift = lms_slope.tap_shift(taps)
    if rule in ("offset", "second-offset"):
        tap_shift += 1
    probe = int(PROBE * GRID)
    rows = [[int(tap) & km.MASK32 for tap in grid[points + sign * probe]]
            for grid, _ in grids for sign in (-1, 1)]
    if rule == "released":
        norm = max(sum(x * x for x in km.lms_regressors(row, tap_shift)) for row in rows)
        return tap_shift, norm.bit_length()
    if rule in ("offset", "second-offset"):
        largest = max(abs(km.lms_offset_terms(row, tap_shift)[0]) for row in rows)
        return tap_shift, (STEP_DIVISOR * largest).bit_length()
    largest = max(first_offset_terms(row, tap_shift, band.code_rate)[0] ** 2 for row in rows)
    return tap_shift, (2 * largest).bit_length()


# Tracking

def track(job):
    """Runs one case with the code loop closed (or held at the true phase) and returns the mean
    tracking point and weights over the last tenth, the weights of its two halves, evenly spaced
    weight snapshots, and whether the tracking point left the grid."""
    (rule, band_index, case_index, grid_taps, grid_segments, tap_shift, step_shift, prompt,
     set_slope, gain, updates, closed) = job
    band = BANDS[band_index]
    generator = np.random.default_rng([SEED, band_index, case_index])
    taps_of = grid_taps.astype(float).tolist()
    segments_of = grid_segments.tolist()
    weights = list(HOST_WEIGHTS)
    point = 0.0
    tail = updates // 10
    points = 0.0
    sums = np.zeros((2, 16))
    snapshots = []
    lost = False
    chunk = 10000
    top = 2 * GRID_POINTS - 1e-9
    for start in range(0, updates, chunk):
        count = min(chunk, updates - start)
        jitter = generator.normal(0, ERROR_RMS, count).tolist()
        noise = generator.normal(0, NOISE * prompt, (count, 6)).tolist()
        for n in range(count):
            position = (point + jitter[n]) * GRID + GRID_POINTS
            if not 0 <= position <= top:
                lost = True
                position = min(max(position, 0), top)
            below = int(position)
            fraction = position - below
            low, high = taps_of[below], taps_of[below + 1]
            words = [int(round(a + fraction * (b - a) + z)) & km.MASK32
                     for a, b, z in zip(low, high, noise[n])]
            low, high = segments_of[below], segments_of[below + 1]
            discriminator = sum(w * (a + fraction * (b - a)) for w, a, b in zip(weights, low, high))
            weights = update(rule, words, weights, tap_shift, step_shift, band.code_rate)
            if closed:
                point -= gain * discriminator / set_slope
            left = updates - (start + n) - 1
            if left < tail:
                points += point
                sums[int(left < tail // 2)] += weights
                if left % (tail // SNAPSHOTS) == 0:
                    snapshots.append(list(weights))
    halves = sums / (tail // 2)
    return points / tail, halves.mean(0), halves, snapshots, lost


# Figures

def discriminator_rows(grid_segments, point):
    """Unit segment responses at point - PROBE and point + PROBE, nearest grid points."""
    centre = int(round(point * GRID)) + GRID_POINTS
    probe = int(PROBE * GRID)
    centre = min(max(centre, probe), 2 * GRID_POINTS - probe)
    return grid_segments[centre - probe].astype(float), grid_segments[centre + probe].astype(float)


def slope_of(rows, weights):
    minus, plus = rows
    return (plus @ weights - minus @ weights) / (2 * PROBE)


def open_bias(rows, weights):
    """Code error at which a loop would settle, from the readouts at -PROBE and +PROBE."""
    minus, plus = rows
    return -((plus @ weights + minus @ weights) / 2) / slope_of(rows, weights)


def loop_slope(rule, band, grid_taps, grid_segments, tap_shift, point, set_slope,
               weights=HOST_WEIGHTS, held=None):
    """Slope that the loop sees once w[0..3] follow the code error, against the set slope.

    The offset rules settle within tens of dumps, far faster than the loop, so the offset is
    taken at its balance at each code error. Where noise or the gate keep the sum of w[0..3]
    (held) short of its noise-free balance, only that share of the offset follows the error.
    """
    points = (len(grid_taps) - 1) // 2
    rows = []
    for sign in (-1, 0, 1):
        k = min(max(int(round((point + sign * PROBE) * GRID)) + points, 0), 2 * points)
        words = [int(tap) & km.MASK32 for tap in grid_taps[k]]
        rows.append((grid_segments[k], settled_offset(rule, words, weights, tap_shift,
                                                      band.code_rate)))
    share = 1.0
    balance = rows[1][1]
    if held is not None and balance is not None and abs(balance) > 1:
        share = min(1.0, max(0.0, held / balance))
    values = []
    for segments, offset in (rows[0], rows[2]):
        adapted = np.array(weights, dtype=float)
        if offset is not None:
            adapted[:km.LMS_OFFSET_SEGMENTS] = share * offset / km.LMS_OFFSET_SEGMENTS
            if held is not None:
                adapted[:km.LMS_OFFSET_SEGMENTS] += (1 - share) * balance / km.LMS_OFFSET_SEGMENTS
        values.append(segments @ adapted)
    return (values[1] - values[0]) / (2 * PROBE) / set_slope


@dataclass
class Result:
    band: object
    reflection: Reflection
    bias_host: float
    bias: float
    ratio_low: float
    ratio_high: float
    loop_ratio: float
    drift: float
    lost: bool
    weights: list

    def misses(self):
        found = []
        limit = BIAS_FRACTION * abs(self.bias_host) + BIAS_FLOOR
        if abs(self.bias) > limit:
            found.append(f"bias {self.bias:+.4f} chip beyond {limit:.4f}")
        if self.ratio_low < SLOPE_LOW or self.ratio_high > SLOPE_HIGH:
            found.append(f"slope {self.ratio_low:.3f} to {self.ratio_high:.3f} of the set slope")
        if not SLOPE_LOW <= self.loop_ratio <= SLOPE_HIGH:
            found.append(f"loop slope {self.loop_ratio:.3f} of the set slope")
        if self.drift > DRIFT_LIMIT:
            found.append(f"weights drift {self.drift:.2f} LSB in the last tenth")
        if self.lost:
            found.append("tracking point left the grid")
        return found


def run(rule, updates, jobs, corrupt, closed, gain_scale):
    results = []
    with multiprocessing.Pool(jobs) as pool:
        for band_index, band in enumerate(BANDS):
            chips, segments = lane_basis(band)
            grids = pool.map(readout_grid, [(band, reflection, chips, segments)
                                            for reflection in REFLECTIONS])
            centre = GRID_POINTS
            prompt = (grids[0][0][centre][2] + grids[0][0][centre][3]) / 2
            tap_shift, step_shift = band_shifts(rule, band, grids)
            gain = loop_gain(band, gain_scale)
            mismatches = grid_check(pool, band, grids)
            error = interpolation_check(pool, band_index, grids)
            print(f"{band.name}: TAP_SHIFT {tap_shift}, STEP_SHIFT {step_shift}, prompt tap "
                  f"{prompt:.0f}, tap noise {NOISE * prompt:.0f} rms, loop gain {gain:.6f} per "
                  f"dump, interpolation error {error:.1f} ({error / prompt:.2%} of the prompt tap)")
            if mismatches:
                print(f"FAIL {band.name}: {mismatches} grid readouts differ from the lane model")
                results.append(None)
            if error > 0.002 * prompt:
                print(f"FAIL {band.name}: tap interpolation error {error:.1f} above 0.2% of the prompt tap")
                results.append(None)

            set_slopes = [slope_of(discriminator_rows(grid[1], 0.0), np.array(HOST_WEIGHTS))
                          for grid in grids]
            track_jobs = [(name, band_index, k, grids[k][0], grids[k][1], tap_shift, step_shift,
                           prompt, set_slopes[k], gain, updates, closed)
                          for name in ("host", rule) for k in range(len(REFLECTIONS))]
            tracked = pool.map(track, track_jobs)
            host, adapted = tracked[:len(REFLECTIONS)], tracked[len(REFLECTIONS):]
            for k, reflection in enumerate(REFLECTIONS):
                point, mean, halves, snapshots, lost = adapted[k]
                grid_taps, grid_segments = grids[k]
                rows = discriminator_rows(grid_segments, 0.0)
                if corrupt and band_index == 0 and k == 0:
                    for values in [mean] + snapshots:
                        values[7] /= 4
                        values[8] /= 4
                ratios = [slope_of(rows, np.array(weights, dtype=float)) / set_slopes[k]
                          for weights in snapshots]
                if closed:
                    bias_host, bias = host[k][0], point
                else:
                    bias_host = open_bias(rows, np.array(HOST_WEIGHTS, dtype=float))
                    bias = open_bias(rows, mean)
                if rule in OFFSET_RULES:
                    looped = loop_slope(rule, band, grid_taps, grid_segments, tap_shift, bias,
                                        set_slopes[k])
                else:
                    looped = slope_of(rows, mean) / set_slopes[k]
                results.append(Result(band, reflection, bias_host, bias, min(ratios), max(ratios),
                                      looped, float(np.abs(halves[1] - halves[0]).max()),
                                      lost or host[k][4],
                                      [round(float(value), 1) for value in mean]))
    return results


def report(rule, updates, closed, gain_scale, results):
    loop = (f"code loop closed, {LOOP_BANDWIDTH * gain_scale:g} Hz noise bandwidth" if closed
            else "code loop open, errors drawn around the true phase")
    print(f"\nrule {rule}, {updates} updates, {loop}, code error jitter {ERROR_RMS:.5f} chip rms, "
          f"tap noise {NOISE:.0%} of the prompt tap, reflections of direct amplitude {AMPLITUDE}")
    print(f"pass: |bias| <= {BIAS_FRACTION} |bias with the host's weights| + {BIAS_FLOOR} chip, "
          f"slope {SLOPE_LOW} to {SLOPE_HIGH} of the set slope at every snapshot and in the loop, "
          f"weight drift <= {DRIFT_LIMIT} LSB")
    misses = 0
    cases = 0
    for band in BANDS:
        band_results = [result for result in results if result and result.band == band]
        print(f"\n{band.name}\n{'case':14s} {'bias host':>10s} {'bias':>8s} {'slope':>13s} "
              f"{'loop':>6s} {'drift':>5s}  w[0..3]")
        for result in band_results:
            print(f"{result.reflection.name:14s} {result.bias_host:+10.4f} {result.bias:+8.4f} "
                  f"{result.ratio_low:6.3f}-{result.ratio_high:.3f} {result.loop_ratio:6.3f} "
                  f"{result.drift:5.2f}  {' '.join(f'{value:g}' for value in result.weights[:4])}")
        host = np.sqrt(np.mean([r.bias_host ** 2 for r in band_results[1:]]))
        adapted = np.sqrt(np.mean([r.bias ** 2 for r in band_results[1:]]))
        worse = max(abs(r.bias) - abs(r.bias_host) for r in band_results)
        print(f"rms over the 32 reflections: {host:.4f} chip with the host's weights, "
              f"{adapted:.4f} chip adapted; largest increase of |bias| {worse:+.4f} chip")
    print()
    for result in results:
        cases += 1
        if result is None:
            misses += 1
            continue
        found = result.misses()
        for text in found:
            print(f"FAIL {result.band.name} {result.reflection.name}: {text}")
        misses += bool(found)
    print("NULLING PASS" if misses == 0 else f"NULLING FAIL {misses} of {cases}")
    return 1 if misses else 0


# Robustness check
#
# Cases outside the figure's grid: late and strong reflections, pairs, pull-in, other host
# weights, heavy and correlated tap noise, TAP_SHIFT away from the band's setting, the 32 GPS C/A
# codes on L1/E1, and channels moved from L1/E1 to L5/E5a while active. Each case
# runs once with the host's weights and once with the rule, on a grid to 1 chip either side. The
# loop settles within 16 time constants on L5/E5a and 80 on L1/E1, so fewer updates serve here
# than in the figure.

ROBUST_UPDATES = {lms_slope.L5.name: 100000, lms_slope.L1.name: 20000}
ROBUST_POINTS = 256
WARMUP = 2000
ROBUST_FLOOR = 0.005
ROBUST_LIMIT = 0.1

LONG_DELAYS = tuple(k / 16 for k in range(1, 25))
STRONG = ((0.75, 0.75), (0.75, 1.0), (-0.75, 0.75), (-0.75, 1.0))
PAIRS = (((0.5, 0.25), (-0.3, 0.75)), ((-0.4, 0.5), (0.3, 1.0)), ((-0.4, 0.125), (-0.3, 0.875)),
         ((0.3, 0.125), (0.3, 0.375)), ((0.5, 0.25), (0.5, 1.25)), ((-0.5, 0.375), (0.5, 1.5)))
# Pairs of a strong short-delay reflection and an opposite-sign one near 5/8 chip (seventh
# review, W1), on L1/E1 where the offset update adapts: the taps of the short one look like a
# code error, and the late one moves the estimate
SHORT_PAIRS = tuple(((late, late_delay), (short, short_delay)) for late, late_delay, short, short_delay
                    in itertools.product((-0.2, -0.3, -0.4), (0.625, 0.6875, 0.75), (0.5, 0.7),
                                         (0.0625, 0.09375)))
SHORT_PAIRS += tuple(((late, late_delay), (short, short_delay)) for late, late_delay, short, short_delay
                     in itertools.product((-0.4, -0.5, -0.6), (0.5625, 0.625), (0.8, 0.9),
                                          (0.0625, 0.125)))
SHORT_PAIRS += tuple(tuple((-gain, delay) for gain, delay in pair) for pair in SHORT_PAIRS[::5])
SHORT_PAIR_CODES = ((7, ((-0.4, 0.625), (0.7, 0.09375))), (7, ((-0.5, 0.625), (0.9, 0.09375))),
                    (15, ((-0.6, 0.5625), (0.8, 0.0625))))
STARTS = (-0.5, -0.375, -0.25, 0.25, 0.375, 0.5)
SLOPE_WEIGHTS = (16, 32, 64, 127)
SHAPED_WEIGHTS = ((-16,) * 4 + (0,) * 3 + (64, 64) + (0,) * 3 + (-16,) * 4,)
NOISE_LEVELS = (0.125, 0.4, 0.7)
TAP_SHIFT_STEPS = (-2, -1, 1, 2, 3)
PROBES = ((), ((0.5, 0.25),), ((-0.5, 0.5),))
NOISE_PROBES = PROBES + (((0.25, 1.0),),)

# The codes group runs each C/A code with its own 1 ms dump of 25,575 samples, so its taps are
# 7.5 times those of the study's code and it takes its own TAP_SHIFT and STEP_SHIFT. Its loop
# stays within a tenth of a chip, and a grid to 1/2 chip either side is enough.
CODE_PROBES = ((), ((0.5, 0.25),))
CODE_POINTS = 128

# The switch group settles a channel on L1/E1 and then moves it to L5/E5a
SWITCH_SETTLE = (((0.5, 0.25),), ((-0.5, 0.25),), ((-0.75, 0.25),))
SWITCH_SETTLE_UPDATES = 4000


@dataclass(frozen=True)
class Trial:
    group: str
    band_index: int
    paths: tuple
    weights: tuple = tuple(HOST_WEIGHTS)
    noise: float = NOISE
    correlated: bool = False
    tap_step: int = 0
    start: float = 0.0
    prn: int = 0
    settle: tuple = None

    @property
    def name(self):
        text = " + ".join(f"{gain:+.2f} at {delay:.4f}" for gain, delay in self.paths) or "direct"
        if self.group == "codes":
            text = f"PRN {self.prn:2d}, {text}"
        if self.group == "switch":
            before = " + ".join(f"{gain:+.2f} at {delay:.4f}" for gain, delay in self.settle)
            text += f", after L1/E1 {before or 'direct'}"
        if self.group == "pull-in":
            text += f", start {self.start:+.3f}"
        if self.group == "slope":
            text += f", w[7] = w[8] = {self.weights[7]}"
        if self.group == "shaped":
            text += ", w[0..3]" + (" = w[12..15]" if self.weights[12] else "") + " = -16"
        if self.group == "noise":
            text += f", correlated noise {self.noise}"
        if self.group == "tap shift":
            text += f", TAP_SHIFT {self.tap_step:+d}"
        return text


def trials(band_index):
    found = [Trial("late", band_index, ((gain, delay),)) for gain in GAINS for delay in LONG_DELAYS]
    found += [Trial("strong", band_index, (path,)) for path in STRONG]
    found += [Trial("pairs", band_index, pair) for pair in PAIRS]
    found += [Trial("pull-in", band_index, (), start=start) for start in STARTS]
    for weight in SLOPE_WEIGHTS:
        found += [Trial("slope", band_index, paths, weights=tuple(HOST_WEIGHTS[:7]) + (weight, weight)
                        + tuple(HOST_WEIGHTS[9:])) for paths in PROBES]
    found += [Trial("shaped", band_index, paths, weights=weights) for weights in SHAPED_WEIGHTS
              for paths in PROBES]
    found += [Trial("noise", band_index, paths, noise=level, correlated=True)
              for level in NOISE_LEVELS for paths in NOISE_PROBES]
    found += [Trial("tap shift", band_index, paths, tap_step=step) for step in TAP_SHIFT_STEPS
              for paths in PROBES]
    if BANDS[band_index].code_rate < km.LMS_FAST_CODE_RATE:
        found += [Trial("short pairs", band_index, pair) for pair in SHORT_PAIRS]
        found += [Trial("codes", band_index, paths, prn=prn) for prn in range(1, 33)
                  for paths in CODE_PROBES]
        found += [Trial("codes", band_index, paths, prn=prn) for prn, paths in SHORT_PAIR_CODES]
    else:
        found += [Trial("switch", band_index, paths, settle=before) for before in SWITCH_SETTLE
                  for paths in PROBES]
    return found


# GPS C/A codes
#
# G2 output taps of PRN 1 to 32 (IS-GPS-200, table 3-Ia). The first ten chips of PRN 1 are
# 1440 in octal, which the generator checks.

G2_TAPS = ((2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9), (3, 10), (2, 3),
           (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10), (1, 4), (2, 5), (3, 6), (4, 7),
           (5, 8), (6, 9), (1, 3), (4, 6), (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7),
           (3, 8), (4, 9))


def ca_code(prn):
    g1 = [1] * 10
    g2 = [1] * 10
    first, second = G2_TAPS[prn - 1]
    chips = []
    for _ in range(1023):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    if prn == 1:
        assert int("".join(map(str, chips[:10])), 2) == 0o1440
    return chips


def trial_grid(job):
    """Taps and unit segment responses of one trial, on its own code for the codes group."""
    band, trial, chips, segments = job
    code = lms_slope.SLOPE_CODE
    points = ROBUST_POINTS
    if trial.prn:
        code = ca_code(trial.prn)
        chips, segments = lane_basis(band, code)
        points = CODE_POINTS
    errors = np.arange(-points, points + 1) / GRID
    values = wiped_paths(band, ((1.0, 0.0),) + tuple(trial.paths), errors, code)
    return values @ chips, values @ segments


def noise_factor(chips, correlated):
    """Turns six unit normals into tap noise of unit rms, correlated as the taps share chips."""
    if not correlated:
        return np.eye(6)
    covariance = (chips.T @ chips).astype(float)
    return np.linalg.cholesky(covariance / covariance[2, 2])


def robust_track(job):
    """Tracking point over the last tenth, mean w[0..3], whether the loop left the grid, and the
    final weights."""
    (rule, band_index, index, grid_taps, grid_segments, weights, tap_shift, step_shift, prompt,
     set_slope, gain, updates, factor, noise, start) = job
    band = BANDS[band_index]
    generator = np.random.default_rng([SEED, band_index, index, 5])
    taps_of = grid_taps.astype(float).tolist()
    segments_of = grid_segments.tolist()
    weights = list(weights)
    point = 0.0
    tail = updates // 10
    points = 0.0
    sums = np.zeros(4)
    lost = False
    centre = (len(grid_taps) - 1) // 2
    top = 2 * centre - 1e-9
    total = updates + (WARMUP if start else 0)
    chunk = 10000
    for first in range(0, total, chunk):
        count = min(chunk, total - first)
        jitter = generator.normal(0, ERROR_RMS, count).tolist()
        noise_values = (generator.normal(0, 1, (count, 6)) @ factor.T * noise * prompt).tolist()
        for n in range(count):
            step = first + n
            if start and step == WARMUP:
                point = start
            position = (point + jitter[n]) * GRID + centre
            if not 0 <= position <= top:
                lost = True
                position = min(max(position, 0), top)
            below = int(position)
            fraction = position - below
            low, high = taps_of[below], taps_of[below + 1]
            words = [int(round(a + fraction * (b - a) + z)) & km.MASK32
                     for a, b, z in zip(low, high, noise_values[n])]
            low, high = segments_of[below], segments_of[below + 1]
            discriminator = sum(w * (a + fraction * (b - a)) for w, a, b in zip(weights, low, high))
            weights = update(rule, words, weights, tap_shift, step_shift, band.code_rate)
            if not start or step >= WARMUP:
                point -= gain * discriminator / set_slope
            if total - step <= tail:
                points += point
                sums += weights[:4]
    return points / tail, sums / tail, lost, weights


@dataclass
class RobustResult:
    trial: Trial
    bias_host: float
    bias: float
    loop_ratio: float
    lost_host: bool
    lost: bool
    offset: list

    def misses(self):
        found = []
        if self.lost and not self.lost_host:
            found.append("loses lock where the host's weights hold it")
        if self.lost_host:
            return found
        if self.trial.group == "switch":
            if abs(self.bias - self.bias_host) > ROBUST_FLOOR:
                found.append(f"bias {self.bias:+.4f} chip, not within {ROBUST_FLOOR} of the host's")
            return found
        limit = abs(self.bias_host) + ROBUST_FLOOR
        if abs(self.bias) > limit:
            found.append(f"bias {self.bias:+.4f} chip beyond {limit:.4f}")
        if abs(self.bias) > ROBUST_LIMIT >= abs(self.bias_host):
            found.append(f"bias {self.bias:+.4f} chip beyond {ROBUST_LIMIT}")
        if not SLOPE_LOW <= self.loop_ratio <= SLOPE_HIGH:
            found.append(f"loop slope {self.loop_ratio:.3f} of the set slope")
        return found


def robust_setup(pool, rule, band):
    """TAP_SHIFT, STEP_SHIFT and prompt tap of the band's study code."""
    chips, segments = lane_basis(band)
    grids = pool.map(readout_grid, [(band, reflection, chips, segments)
                                    for reflection in REFLECTIONS])
    tap_shift, step_shift = band_shifts(rule, band, grids)
    prompt = (grids[0][0][GRID_POINTS][2] + grids[0][0][GRID_POINTS][3]) / 2
    return chips, segments, tap_shift, step_shift, prompt


def robust_job(rule, band_index, index, grid, trial, weights, tap_shift, step_shift, prompt,
               updates, chips):
    grid_taps, grid_segments = grid
    centre = (len(grid_taps) - 1) // 2
    probe = int(PROBE * GRID)
    set_slope = (grid_segments[centre + probe] - grid_segments[centre - probe]) @ np.array(
        trial.weights, dtype=float) / (2 * PROBE)
    return (rule, band_index, index, grid_taps, grid_segments, tuple(weights),
            tap_shift + trial.tap_step, step_shift, prompt, set_slope,
            loop_gain(BANDS[band_index]), updates, noise_factor(chips, trial.correlated),
            trial.noise, trial.start)


def run_robust(rule, jobs, update_limit=None):
    results = []
    with multiprocessing.Pool(jobs) as pool:
        setups = [robust_setup(pool, rule, band) for band in BANDS]
        slow = next(index for index, band in enumerate(BANDS)
                    if band.code_rate < km.LMS_FAST_CODE_RATE)
        for band_index, band in enumerate(BANDS):
            chips, segments, tap_shift, step_shift, prompt = setups[band_index]
            updates = update_limit or ROBUST_UPDATES[band.name]
            cases = trials(band_index)
            case_grids = pool.map(trial_grid, [(band, trial, chips, segments) for trial in cases])

            # Each C/A code gets the shifts and prompt tap of its own direct signal
            shifts = [(tap_shift, step_shift, prompt)] * len(cases)
            for index, trial in enumerate(cases):
                if trial.prn:
                    direct = next(k for k, other in enumerate(cases)
                                  if other.prn == trial.prn and not other.paths)
                    grid = case_grids[direct]
                    centre = CODE_POINTS
                    shifts[index] = band_shifts(rule, band, [grid]) + (
                        (grid[0][centre][2] + grid[0][centre][3]) / 2,)

            # Switched channels start from the weights that the rule left on L1/E1
            starts = [trial.weights for trial in cases]
            switched = [index for index, trial in enumerate(cases) if trial.settle is not None]
            if switched:
                slow_chips, slow_segments, slow_tap, slow_step, slow_prompt = setups[slow]
                settle_jobs = []
                for index in switched:
                    trial = cases[index]
                    before = Trial("switch", slow, trial.settle)
                    grid = trial_grid((BANDS[slow], before, slow_chips, slow_segments))
                    settle_jobs.append(robust_job(rule, slow, index, grid, before, trial.weights,
                                                  slow_tap, slow_step, slow_prompt,
                                                  SWITCH_SETTLE_UPDATES, slow_chips))
                for index, settled in zip(switched, pool.map(robust_track, settle_jobs)):
                    starts[index] = tuple(settled[3])

            track_jobs = []
            for name in ("host", rule):
                for index, (trial, grid) in enumerate(zip(cases, case_grids)):
                    tap, step, level = shifts[index]
                    track_jobs.append(robust_job(name, band_index, index, grid, trial,
                                                 trial.weights if name == "host" else starts[index],
                                                 tap, step, level, updates, chips))
            print(f"{band.name}: TAP_SHIFT {tap_shift}, STEP_SHIFT {step_shift}, {len(cases)} cases, "
                  f"{updates} updates", flush=True)
            tracked = pool.map(robust_track, track_jobs)
            host, adapted = tracked[:len(cases)], tracked[len(cases):]
            for index, trial in enumerate(cases):
                grid_taps, grid_segments = case_grids[index]
                bias, offset, lost, _ = adapted[index]
                set_slope = track_jobs[index][9]
                if rule in OFFSET_RULES:
                    looped = loop_slope(rule, band, grid_taps, grid_segments,
                                        shifts[index][0] + trial.tap_step, bias, set_slope,
                                        list(starts[index]), float(sum(offset)))
                else:
                    looped = 1.0
                results.append(RobustResult(trial, host[index][0], bias, looped, host[index][2],
                                            lost, [round(float(value), 1) for value in offset]))
    return results


def report_robust(rule, results):
    print(f"\nrule {rule}, robustness: pass when |bias| <= |bias with the host's weights| + "
          f"{ROBUST_FLOOR} chip and within {ROBUST_LIMIT} chip where the host's is, loop slope "
          f"{SLOPE_LOW} to {SLOPE_HIGH} of the set slope, and no loss of lock that the host's "
          f"weights avoid")
    misses = 0
    for band_index, band in enumerate(BANDS):
        band_results = [result for result in results if result.trial.band_index == band_index]
        print(f"\n{band.name}\n{'group':11s} {'case':44s} {'bias host':>10s} {'bias':>8s} "
              f"{'loop':>6s}  w[0..3]")
        for result in band_results:
            found = result.misses()
            lost = " lost" if result.lost else ""
            lost += " (host lost)" if result.lost_host else ""
            print(f"{result.trial.group:11s} {result.trial.name:44s} {result.bias_host:+10.4f} "
                  f"{result.bias:+8.4f} {result.loop_ratio:6.3f}  "
                  f"{' '.join(f'{value:g}' for value in result.offset)}{lost}"
                  f"{'  FAIL' if found else ''}")
        long = [result for result in band_results if result.trial.group == "late"]
        host = np.sqrt(np.mean([result.bias_host ** 2 for result in long]))
        adapted = np.sqrt(np.mean([result.bias ** 2 for result in long]))
        print(f"rms over the {len(long)} reflections up to {LONG_DELAYS[-1]} chip: {host:.4f} chip "
              f"with the host's weights, {adapted:.4f} chip adapted")
        for group in dict.fromkeys(result.trial.group for result in band_results):
            members = [result for result in band_results if result.trial.group == group]
            failing = sum(bool(result.misses()) for result in members)
            print(f"{group}: {len(members) - failing} of {len(members)} pass")
    print()
    for result in results:
        for text in result.misses():
            print(f"FAIL {BANDS[result.trial.band_index].name} {result.trial.group} "
                  f"{result.trial.name}: {text}")
        misses += bool(result.misses())
    print("ROBUSTNESS PASS" if misses == 0 else f"ROBUSTNESS FAIL {misses} of {len(results)}")
    return 1 if misses else 0


# Table fit
#
# The tables are fitted on sidelobe-free correlations of a random code, so that they cannot lean
# on the sidelobes of the test code, and a ridge term stands for a sidelobe of FIT_SIDELOBE of the
# prompt tap on any tap. The figure's signals are settled again on codes whose lags 1 and 2 carry
# the C/A codes' sidelobes of -65, -1 and +63 in 1,023, where a direct bias is penalized with
# FIT_CODE_WEIGHT and no reflection may get worse. In closed loop a linear estimate makes the
# loop settle at the zero of the host's discriminator less the offset that w[0..3] hold, so the
# fit solves for that zero and minimizes its rms over the figure's reflections. Penalties stop
# any signal of the robustness check, or of a drawn ensemble of reflections up to FIT_WIDE_DELAY
# late and pairs of them, or of pairs of a strong short reflection and an opposite one near 5/8
# chip, from settling further out than with the host's weights, and hold the loop slope. With
# FIT_ODD the table is held to (p, q, -q, -p). That fit gives (0, 1, -1, 0) on L1/E1, so the
# table is fitted free. The penalty weight rises over the stages, and each stage starts from the last. The
# fit runs from the earlier tables and a few plain tap differences, and keeps the table with the
# least misfit.
#
# FIT_SIGNALS, FIT_GAIN and FIT_DELAY describe the single reflections of lms_bound.py.

FIT_SIGNALS = 4000
FIT_GAIN = 0.6
FIT_DELAY = 0.55
FIT_SIDELOBE = 0.03
FIT_WIDE_SIGNALS = 1500
FIT_WIDE_GAINS = (0.75, 0.5)
FIT_WIDE_DELAY = 1.75
FIT_MARGIN = 0.004
FIT_SHORT_LATE = (-0.2, -0.3, -0.4, -0.5, -0.6)
FIT_SHORT_LATE_DELAYS = (0.5, 0.5625, 0.625, 0.6875, 0.75)
FIT_SHORT_GAINS = (0.4, 0.5, 0.6, 0.7, 0.8, 0.9)
FIT_SHORT_DELAYS = (0.03125, 0.0625, 0.09375, 0.125, 0.15625)
FIT_SHORT_MARGIN = 0.002
FIT_ODD = False
FIT_CAP = 500
FIT_STAGES = (3, 10, 30)
FIT_ITERATIONS = 40
FIT_SLOPES = (0.55, 1.9)
FIT_PULL_IN = np.arange(0.07, 0.62, 0.01)
FIT_GATES = {lms_slope.L5.name: 3, lms_slope.L1.name: km.LMS_OFFSET_GATE}
FIT_STARTS = ((208, -86, -48, 206), (84, 132, -108, -144), (0, 100, -100, 0), (0, 200, -200, 0),
              (0, 200, -300, 300), (-52, 228, -292, 256))
FIT_CODE_LAGS = (-65 / 1023, -1 / 1023, 63 / 1023)
FIT_CODE_WEIGHT = 100


def ideal_readouts(band, low=-1.5, high=2.0, sidelobes=(0.0, 0.0)):
    """Taps, host discriminator and mean response of segments 0 to 3 of one path, against its
    delay, with the code error jitter averaged in. The code's chips are uncorrelated except at
    lags 1 and 2, where their mean product is given by sidelobes."""
    length = lms_slope.dump_length(band)
    reach = 3
    count = int(round((high - low + 2 * reach) * GRID)) + 1
    delays = low - reach + np.arange(count) / GRID
    tap_chips = np.zeros((length, 6))
    boundaries = np.zeros(length)
    segment = np.zeros(length, dtype=int)
    m, f = 0, 0
    for n in range(length):
        tap_chips[n] = km.tap_chip_indices(m, f)
        boundaries[n] = m + 1 if f >= 0x80000000 else m
        segment[n] = (f >> 28) ^ 8
        total = f + band.code_rate
        m += total >> 32
        f = total & km.MASK32
    phase = np.arange(length) * band.code_rate / 2 ** 32
    shifted = phase[None, :] - delays[:, None]
    width = band.transition

    def pulse(j):
        return (np.clip((shifted - j) / width + 0.5, 0, 1)
                - np.clip((shifted - j - 1) / width + 0.5, 0, 1))

    raw_taps = np.stack([pulse(tap_chips[None, :, t]).sum(1) for t in range(6)], 1)
    edge = pulse(boundaries[None, :])
    raw_segments = np.stack([edge[:, segment == s].sum(1) for s in range(16)], 1)

    # Signal chip i meets tap chip j with the code's mean product at lag i - j, and the replica
    # of a transition ahead of chip b is (c[b] - c[b - 1]) / 2. A lag of k chips is a delay of k.
    first, second = sidelobes
    lags = {0: 1.0, 1: first, -1: first, 2: second, -2: second}

    def lag(k):
        return lags.get(k, 0.0)

    def moved(values, k):
        return values[(reach + k) * GRID:count - (reach - k) * GRID]

    taps = sum(lag(k) * moved(raw_taps, k) for k in range(-2, 3))
    segments = sum((lag(k) - lag(k + 1)) / 2 * moved(raw_segments, k) for k in range(-3, 3))
    delays = moved(delays, 0)
    kernel_offsets = np.arange(-8 * 8, 8 * 8 + 1) / GRID
    kernel = np.exp(-0.5 * (kernel_offsets / ERROR_RMS) ** 2)
    kernel /= kernel.sum()

    def smooth(values):
        pad = len(kernel) // 2
        padded = np.concatenate([np.repeat(values[:1], pad, 0), values, np.repeat(values[-1:], pad, 0)])
        return np.stack([np.convolve(column, kernel, "valid") for column in padded.T], 1)

    taps = smooth(taps * AMPLITUDE)
    host = smooth(segments @ np.array(HOST_WEIGHTS, dtype=float)[:, None] * AMPLITUDE)[:, 0]
    offset = smooth(segments[:, :km.LMS_OFFSET_SEGMENTS].mean(1)[:, None] * AMPLITUDE)[:, 0]
    return delays, taps, host, offset


class FitEnsemble:
    """Signals of up to two reflections on the ideal curves, settled with a table in closed loop.

    A table gives the sum of w[0..3] as -(table . t[1..4]) / (t[1] + t[3]), limited and gated
    as the offset rule does it, for w[7] = w[8] = 64.
    """

    def __init__(self, band, curves, paths):
        self.delays, self.taps, self.host_curve, self.offset_curve = curves
        self.gate = FIT_GATES[band.name] / 16
        self.limit = km.lms_offset_limit(HOST_WEIGHTS)
        self.gain = np.zeros((len(paths), 2))
        self.delay = np.zeros((len(paths), 2))
        for index, reflections in enumerate(paths):
            for path, (gain, delay) in enumerate(reflections):
                self.gain[index, path] = gain
                self.delay[index, path] = delay
        centre = int(np.argmin(np.abs(self.delays)))
        self.slope = (self.host_curve[centre + 1] - self.host_curve[centre - 1]) * GRID / 2
        self.host_bias, self.host_slope = self.settle(None, raw=True)

    def at(self, values, delay):
        position = (delay - self.delays[0]) * GRID
        below = np.clip(np.floor(position).astype(int), 0, len(self.delays) - 2)
        fraction = position - below
        if values.ndim == 1:
            return values[below] * (1 - fraction) + values[below + 1] * fraction
        return values[below] * (1 - fraction)[:, None] + values[below + 1] * fraction[:, None]

    def signal(self, values, point):
        total = self.at(values, point)
        for path in range(self.gain.shape[1]):
            total = total + (self.gain[:, path] * self.at(values, point + self.delay[:, path]).T).T
        return total

    def offset(self, table, taps):
        if table is None:
            return np.zeros(len(taps))
        amplitude = taps[:, 1] + taps[:, 3]
        offset = np.clip(-(taps[:, 1:5] @ table) / amplitude, -self.limit, self.limit)
        return np.where(np.abs(taps[:, 0]) > self.gate * amplitude / 2, 0, offset)

    def discriminator(self, table, point):
        taps = self.signal(self.taps, point)
        return (self.signal(self.host_curve, point)
                + self.signal(self.offset_curve, point) * self.offset(table, taps))

    def settle(self, table, raw=False):
        point = np.zeros(len(self.gain))
        step = 1 / 512
        for _ in range(12):
            here = self.discriminator(table, point)
            slope = (self.discriminator(table, point + step) - here) / step
            slope = np.where(np.abs(slope) < 0.05 * abs(self.slope), 0.05 * self.slope, slope)
            point = np.clip(point + np.clip(-here / slope, -0.1, 0.1), -0.45, 0.45)
        return point, (slope if raw else slope / self.host_slope)

    def pull_in(self, table):
        """Direct discriminator with the table against the host's alone, away from the peak."""
        errors = np.concatenate([-FIT_PULL_IN, FIT_PULL_IN])
        host = self.at(self.host_curve, errors)
        taps = self.at(self.taps, errors)
        return (host + self.at(self.offset_curve, errors) * self.offset(table, taps)) / host


def fit_ensembles(band):
    curves = ideal_readouts(band, high=3.0)
    figure = [()] + [((gain, delay),) for gain in GAINS for delay in DELAYS]
    robust = ([((gain, delay),) for gain in GAINS for delay in LONG_DELAYS]
              + [(path,) for path in STRONG] + list(PAIRS))
    generator = np.random.default_rng(11)
    single, pair = FIT_WIDE_GAINS
    wide = []
    for index in range(FIT_WIDE_SIGNALS):
        if index < FIT_WIDE_SIGNALS // 2:
            wide.append(((generator.uniform(-single, single),
                          generator.uniform(0, FIT_WIDE_DELAY)),))
        else:
            wide.append(tuple((generator.uniform(-pair, pair), generator.uniform(0, FIT_WIDE_DELAY))
                              for _ in range(2)))
    short = [((late, late_delay), (gain, delay)) for late, late_delay, gain, delay in itertools.product(
        FIT_SHORT_LATE, FIT_SHORT_LATE_DELAYS, FIT_SHORT_GAINS, FIT_SHORT_DELAYS)]
    short += [tuple((-value, delay) for value, delay in pair) for pair in short]
    ensembles = [FitEnsemble(band, curves, paths) for paths in (figure, robust, wide, short)]

    # Signals that the host's own loop barely holds say nothing about a table
    wide = ensembles[2]
    keep = (np.abs(wide.host_bias) < 0.2) & (np.abs(wide.host_slope) > 0.3 * abs(wide.slope))
    for name in ("gain", "delay", "host_bias", "host_slope"):
        setattr(wide, name, getattr(wide, name)[keep])

    # The figure's signals again on codes with C/A sidelobes at lags 1 and 2
    codes = [FitEnsemble(band, ideal_readouts(band, high=3.0, sidelobes=(first, second)), figure)
             for first in FIT_CODE_LAGS for second in FIT_CODE_LAGS]
    return ensembles + [codes]


def fit_table(band, code_weight=FIT_CODE_WEIGHT, ensembles=None):
    figure, robust, wide, short, codes = ensembles or fit_ensembles(band)
    low, high = FIT_SLOPES
    centre = figure.at(figure.taps, np.zeros(1))[0]
    unit = abs(figure.at(figure.offset_curve, np.zeros(1))[0] / figure.slope)
    sidelobe = FIT_SIDELOBE * centre[2] / (centre[1] + centre[3]) * unit * np.sqrt(len(figure.gain))

    def residuals(values, weight):
        bias, slope = figure.settle(values)
        parts = [bias[1:], 3 * bias[:1], values * sidelobe,
                 0.3 * (np.maximum(0, low - slope) + np.maximum(0, slope - high)),
                 0.1 * np.maximum(0, 0.3 - figure.pull_in(values)),
                 0.01 * np.maximum(0, np.abs(values) - FIT_CAP)]
        for ensemble, share, margin in ((robust, 1.0, FIT_MARGIN), (wide, 0.3, FIT_MARGIN),
                                        (short, 1.0, FIT_SHORT_MARGIN)):
            bias, slope = ensemble.settle(values)
            parts.append(share * weight * np.maximum(
                0, np.abs(bias) - np.abs(ensemble.host_bias) - margin))
            parts.append(0.3 * (np.maximum(0, low - slope) + np.maximum(0, slope - high)))
        for ensemble in codes:
            bias, _ = ensemble.settle(values)
            parts.append(code_weight * bias[:1])
            parts.append(weight * np.maximum(
                0, np.abs(bias[1:]) - np.abs(ensemble.host_bias[1:]) - FIT_MARGIN))
        return np.concatenate(parts)

    # An odd table, (p, q, -q, -p), gives no estimate for taps that are symmetric about the prompt
    basis = np.array([[1, 0], [0, 1], [0, -1], [-1, 0]], dtype=float) if FIT_ODD else np.eye(4)
    best = None
    for start in FIT_STARTS:
        free = np.linalg.lstsq(basis, np.array(start, dtype=float), rcond=None)[0]
        table = basis @ free
        for weight in FIT_STAGES:
            # Levenberg-Marquardt with a numerical Jacobian
            current = residuals(table, weight)
            damping = 1e-2
            for _ in range(FIT_ITERATIONS):
                jacobian = np.zeros((len(current), basis.shape[1]))
                for k in range(basis.shape[1]):
                    step = basis[:, k] * 1e-3 * max(1.0, abs(free[k]))
                    jacobian[:, k] = (residuals(table + step, weight) - current) / (
                        1e-3 * max(1.0, abs(free[k])))
                normal = jacobian.T @ jacobian
                change = np.linalg.solve(normal + damping * np.diag(np.diag(normal) + 1e-12),
                                         -jacobian.T @ current)
                trial = residuals(table + basis @ change, weight)
                if (trial ** 2).sum() < (current ** 2).sum():
                    free, current, damping = free + change, trial, damping / 3
                    table = basis @ free
                else:
                    damping *= 4
        misfit = (current ** 2).sum()
        if best is None or misfit < best[0]:
            best = (misfit, table)
    table = best[1]
    return table, figure, robust, wide, short, codes


def print_fit():
    def rms(values):
        return np.sqrt(np.mean(values ** 2))

    for band in BANDS:
        table, figure, robust, wide, short, codes = fit_table(band)
        rounded = tuple(int(value) for value in np.rint(table * 2 ** km.LMS_OFFSET_ESTIMATE_SHIFT
                                                         / (2 * HOST_WEIGHTS[7])))
        if band.code_rate >= km.LMS_FAST_CODE_RATE:
            print(f"# {band.name}: {rounded}, not used")
        else:
            print(f"LMS_OFFSET_TABLE = {rounded}")
        bias, slope = figure.settle(table)
        print(f"# {band.name}: figure's reflections {rms(figure.host_bias[1:]):.4f} chip rms with "
              f"the host's weights, {rms(bias[1:]):.4f} fitted, direct {bias[0]:+.4f}, loop slope "
              f"{slope.min():.2f} to {slope.max():.2f}")
        for label, ensemble in (("robustness cases", robust), ("drawn ensemble", wide),
                                ("short pairs", short)):
            bias, slope = ensemble.settle(table)
            worse = np.abs(bias) - np.abs(ensemble.host_bias)
            print(f"# {label}: {rms(ensemble.host_bias):.4f} chip rms with the host's weights, "
                  f"{rms(bias):.4f} fitted, {int((worse > ROBUST_FLOOR).sum())} of {len(bias)} worse "
                  f"by more than {ROBUST_FLOOR} chip (largest {worse.max():+.4f})")
        settled = [ensemble.settle(table)[0] for ensemble in codes]
        direct = [bias[0] for bias in settled]
        worse = max((np.abs(bias) - np.abs(ensemble.host_bias)).max()
                    for bias, ensemble in zip(settled, codes))
        print(f"# C/A sidelobes: direct bias {min(direct):+.4f} to {max(direct):+.4f} chip, "
              f"figure's reflections {min(rms(bias[1:]) for bias in settled):.4f} to "
              f"{max(rms(bias[1:]) for bias in settled):.4f} chip rms, largest increase of "
              f"|bias| {worse:+.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rule", choices=RULES, default="offset")
    parser.add_argument("--loop", choices=("closed", "open"), default="closed")
    parser.add_argument("--gain-scale", type=float, default=1.0,
                        help="multiplies the loop gain of both bands")
    parser.add_argument("--updates", type=int, default=UPDATES)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--corrupt", action="store_true",
                        help="cut w[7] and w[8] of the first case to a quarter after adaptation")
    parser.add_argument("--fit", action="store_true", help="print the tables fitted for the offset rule")
    parser.add_argument("--robustness", action="store_true",
                        help="run the robustness cases instead of the figure")
    args = parser.parse_args()
    if args.fit:
        print_fit()
        return 0
    start = time.time()
    if args.robustness:
        limit = args.updates if args.updates != UPDATES else None
        status = report_robust(args.rule, run_robust(args.rule, args.jobs, limit))
        print(f"run time {time.time() - start:.0f} s on {args.jobs} processes")
        return status
    closed = args.loop == "closed"
    results = run(args.rule, args.updates, args.jobs, args.corrupt, closed, args.gain_scale)
    status = report(args.rule, args.updates, closed, args.gain_scale, results)
    print(f"run time {time.time() - start:.0f} s on {args.jobs} processes")
    return status


if __name__ == "__main__":
    sys.exit(main())
