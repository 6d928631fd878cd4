#!/usr/bin/env python3
"""Code bias with the host's code loop closed, after LMS adaptation over a fixed set of reflections: python3 model/lms_nulling.py"""

import argparse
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

BANDS = (lms_slope.L5, lms_slope.L1)
RULES = ("released", "offset")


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

def lane_basis(band):
    """Per sample of one dump, the chip of each tap and the signed segment of the replica."""
    length = lms_slope.dump_length(band)
    code = lms_slope.SLOPE_CODE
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
    length = lms_slope.dump_length(band)
    code = np.array([km.chip(lms_slope.SLOPE_CODE, j) for j in range(lms_slope.CODE_LENGTH)])
    phase = np.arange(length) * band.code_rate / 2 ** 32
    width = band.transition
    values = np.zeros((len(errors), length))
    for gain, delay in case(band, reflection).paths:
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

def update(rule, taps, weights, tap_shift, step_shift, code_rate):
    if rule == "released":
        return km.lms_update(taps, weights, tap_shift, step_shift, code_rate)
    if rule == "offset":
        return km.lms_update_offset(taps, weights, tap_shift, step_shift, code_rate)
    return weights


def band_shifts(rule, band, grids):
    """TAP_SHIFT from every in-phase tap within 4 error rms, STEP_SHIFT from the +-PROBE taps.

    For the released rule STEP_SHIFT is taken as lms_slope takes it. For the offset rule it is the
    smallest for which 2^STEP_SHIFT exceeds twice the largest squared amplitude term, so that every
    case converges and none oscillates.
    """
    near = GRID // 8
    taps = [tap for grid, _ in grids for row in grid[GRID_POINTS - near:GRID_POINTS + near + 1]
            for tap in row]
    tap_shift = lms_slope.tap_shift(taps)
    probe = int(PROBE * GRID)
    rows = [[int(tap) & km.MASK32 for tap in grid[GRID_POINTS + sign * probe]]
            for grid, _ in grids for sign in (-1, 1)]
    if rule == "released":
        norm = max(sum(x * x for x in km.lms_regressors(row, tap_shift)) for row in rows)
        return tap_shift, norm.bit_length()
    largest = max(km.lms_offset_terms(row, tap_shift, band.code_rate)[0] ** 2 for row in rows)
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


def loop_slope(band, grid_taps, grid_segments, tap_shift, point, set_slope):
    """Slope that the loop sees once w[0..3] follow the code error, against the set slope.

    The offset rule settles within a few dumps, far faster than the loop, so the sum of w[0..3]
    is taken at its balance -estimate / amplitude at each code error.
    """
    values = []
    for sign in (-1, 1):
        k = int(round((point + sign * PROBE) * GRID)) + GRID_POINTS
        k = min(max(k, 0), 2 * GRID_POINTS)
        words = [int(tap) & km.MASK32 for tap in grid_taps[k]]
        amplitude, products = km.lms_offset_terms(words, tap_shift, band.code_rate)
        offset = -sum(c * value for c, value in products) / amplitude
        response = grid_segments[k] @ np.array(HOST_WEIGHTS, dtype=float)
        response += offset * grid_segments[k][:km.LMS_OFFSET_SEGMENTS].mean()
        values.append(response)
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
                if rule == "offset":
                    looped = loop_slope(band, grid_taps, grid_segments, tap_shift, bias,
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


# Table fit
#
# The tables are fitted on sidelobe-free correlations of a random code, so that they cannot lean
# on the sidelobes of the test code. In closed loop a linear estimate makes the loop settle at
# the zero of the host's discriminator less the offset that w[0..3] hold, so the fit solves for
# that zero over an ensemble of reflections and minimizes its rms. Penalties hold the loop slope
# and stop any signal from settling further out than with the host's weights.

FIT_SIGNALS = 4000
FIT_GAIN = 0.6
FIT_DELAY = 0.55
FIT_SIDELOBE = 0.02
FIT_STAGES = {
    lms_slope.L5.name: ((0.55, 1.0, 10), (0.55, 0.004, 10), (0.7, 0.004, 10), (0.85, 0.004, 10)),
    lms_slope.L1.name: ((0.55, 1.0, 10), (0.55, 0.004, 10), (0.7, 0.004, 10), (0.65, 0.002, 50)),
}


def ideal_readouts(band, low=-1.5, high=2.0):
    """Taps, host discriminator and mean response of segments 0 to 3 of one path, against its
    delay, for a random code (chips uncorrelated), with the code error jitter averaged in."""
    length = lms_slope.dump_length(band)
    delays = np.arange(low, high + 1e-9, 1 / GRID)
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

    taps = np.stack([pulse(tap_chips[None, :, t]).sum(1) for t in range(6)], 1)
    # A transition has probability 1/2, with +1 after it and -1 before it
    per_sample = 0.5 * (pulse(boundaries[None, :]) - pulse(boundaries[None, :] - 1))
    segments = np.stack([per_sample[:, segment == s].sum(1) for s in range(16)], 1)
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
    def __init__(self, band):
        self.delays, self.taps, self.host_curve, self.offset_curve = ideal_readouts(band)
        generator = np.random.default_rng(11)
        self.gain = generator.uniform(-FIT_GAIN, FIT_GAIN, FIT_SIGNALS)
        self.gain[:FIT_SIGNALS // 10] = 0
        self.delay = generator.uniform(0, FIT_DELAY, FIT_SIGNALS)
        centre = int(np.argmin(np.abs(self.delays)))
        self.slope = (self.host_curve[centre + 1] - self.host_curve[centre - 1]) * GRID / 2
        self.prompt = self.taps[centre, 2:4].mean()
        self.scale = abs(self.offset_curve[centre] / (self.taps[centre, 1] + self.taps[centre, 3]))
        self.host_bias, self.host_slope = self.settle(np.zeros(4), raw=True)

    def at(self, values, delay):
        position = (delay - self.delays[0]) * GRID
        below = np.clip(np.floor(position).astype(int), 0, len(self.delays) - 2)
        fraction = position - below
        if values.ndim == 1:
            return values[below] * (1 - fraction) + values[below + 1] * fraction
        return values[below] * (1 - fraction)[:, None] + values[below + 1] * fraction[:, None]

    def discriminator(self, table, point):
        def signal(values):
            return self.at(values, point) + (self.gain * self.at(values, point + self.delay).T).T
        taps = signal(self.taps)
        estimate = taps[:, 1:5] @ table
        return signal(self.host_curve) - signal(self.offset_curve) * estimate / (taps[:, 1] + taps[:, 3])

    def settle(self, table, raw=False):
        point = np.zeros(FIT_SIGNALS)
        step = 1 / 512
        for _ in range(12):
            here = self.discriminator(table, point)
            slope = (self.discriminator(table, point + step) - here) / step
            slope = np.where(np.abs(slope) < 0.05 * abs(self.slope), 0.05 * self.slope, slope)
            point = np.clip(point + np.clip(-here / slope, -0.1, 0.1), -0.45, 0.45)
        return point, (slope if raw else slope / self.host_slope)


def fit_table(band):
    ensemble = FitEnsemble(band)
    table = np.zeros(4)
    for low, margin, weight in FIT_STAGES[band.name]:
        def residuals(values):
            bias, slope = ensemble.settle(values)
            return np.concatenate([
                bias,
                10 * (np.maximum(0, low - slope) + np.maximum(0, slope - 1.9)),
                weight * np.maximum(0, np.abs(bias) - np.abs(ensemble.host_bias) - margin),
                values * FIT_SIDELOBE * ensemble.prompt / abs(ensemble.slope)
                * np.sqrt(FIT_SIGNALS) * ensemble.scale])

        # Levenberg-Marquardt with a numerical Jacobian
        current = residuals(table)
        damping = 1e-2
        for _ in range(60 if weight == 10 else 40):
            jacobian = np.zeros((len(current), 4))
            for k in range(4):
                step = np.zeros(4)
                step[k] = 1e-3 * max(1e-2, abs(table[k]))
                jacobian[:, k] = (residuals(table + step) - current) / step[k]
            normal = jacobian.T @ jacobian
            change = np.linalg.solve(normal + damping * np.diag(np.diag(normal) + 1e-12),
                                     -jacobian.T @ current)
            trial = residuals(table + change)
            if (trial ** 2).sum() < (current ** 2).sum():
                table, current, damping = table + change, trial, damping / 3
            else:
                damping *= 4
    bias, slope = ensemble.settle(table)
    return table, bias, ensemble.host_bias, slope


def print_fit():
    for band, name in zip(BANDS, ("FAST", "SLOW")):
        table, bias, host, slope = fit_table(band)
        rounded = tuple(int(value) for value in np.rint(table / 2))
        print(f"LMS_OFFSET_{name} = {rounded}")
        print(f"# {band.name}: ensemble rms bias {np.sqrt(np.mean(host ** 2)):.4f} chip with the "
              f"host's weights, {np.sqrt(np.mean(bias ** 2)):.4f} chip fitted, loop slope "
              f"{slope.min():.2f} to {slope.max():.2f}")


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
    args = parser.parse_args()
    if args.fit:
        print_fit()
        return 0
    start = time.time()
    closed = args.loop == "closed"
    results = run(args.rule, args.updates, args.jobs, args.corrupt, closed, args.gain_scale)
    status = report(args.rule, args.updates, closed, args.gain_scale, results)
    print(f"run time {time.time() - start:.0f} s on {args.jobs} processes")
    return status


if __name__ == "__main__":
    sys.exit(main())
