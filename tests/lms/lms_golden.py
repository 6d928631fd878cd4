#!/usr/bin/env python3
"""Golden model of the LMS offset update and the case file for the lms_engine testbench.

The expected weights come from lms_update_offset in the project's reference model, and so do the
table, the gate and the estimate shift. The rule is written out here once more from the interface
specification, which tells whether the engine writes WEIGHT word 21 at all, and --model compares
the two on every case.
"""

import argparse
import importlib.util
import os
import random
import sys

LANES = 3
SLOTS = 6
CHANNELS = LANES * SLOTS
REGION_WORDS = 42
STORE_WORDS = 256
CODE_RATE = 1
RO_TAP = 28
WEIGHT = 21

MODEL_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model",
                          "kariba_model.py")

# Arbiter behaviour in the testbench
ARBITER_RANDOM = 0
ARBITER_NOMINAL = 1
ARBITER_SLOW = 2

DEACTIVATE_AT_WRITE = 1 << 31

# Order entries carry the channel and, in bit 8, whether its weight word is written
WRITTEN = 1 << 8

model = None


def load_model(path):
    global model
    spec = importlib.util.spec_from_file_location("project_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)


def set_lanes(lanes):
    global LANES, CHANNELS
    LANES = lanes
    CHANNELS = LANES * SLOTS


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def limit(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def fast_rate():
    return model.LMS_FAST_CODE_RATE


def terms(tap_words, tap_shift):
    """t[0..4], whether any tap term saturated, the amplitude term and the gated estimate."""
    shifted = [to_signed(word, 32) >> tap_shift for word in tap_words[:5]]
    t = [limit(value, 12) for value in shifted]
    clipped = any(value != term for value, term in zip(shifted, t))
    a = (t[1] + t[3]) >> 1
    total = sum(c * term for c, term in zip(model.LMS_OFFSET_TABLE, t[1:5]))
    e = limit(round_shift(total, model.LMS_OFFSET_ESTIMATE_SHIFT), 12)
    gated = 16 * abs(t[0]) > model.LMS_OFFSET_GATE * abs(a)
    return t, clipped, a, total, (0 if gated else e), gated


def outcome(tap_words, weights, tap_shift, step_shift, code_rate):
    """Steps 2 to 6 of the offset update: (new weights or None for no write, the branch taken)."""
    h = (weights[7] + weights[8]) >> 1
    if h <= 0:
        return None, "height"
    if any(weights[j] for j in (4, 5, 6, 9, 10, 11, 12, 13, 14, 15)):
        return None, "shaped"
    if code_rate >= fast_rate():
        return [0] * 4 + list(weights[4:]), "fast"
    t, clipped, a, total, e, gated = terms(tap_words, tap_shift)
    if a == 0:
        return None, "amplitude"
    if clipped:
        return [0] * 4 + list(weights[4:]), "clipped"
    y = sum(w * a for w in weights[:4]) + h * e
    assert -(1 << 23) <= y < (1 << 23)
    y = limit(y, 20)
    s = round_shift(y, step_shift)
    balance = sum(weights[:4]) + (s if a < 0 else -s)
    bound = h + (h >> 1)
    total_new = max(-bound, min(bound, balance))
    new = [(total_new + j) >> 2 for j in range(4)] + list(weights[4:])
    branch = "limited" if total_new != balance else "update"
    return new, branch


def golden_update(tap_words, weights, tap_shift, step_shift, code_rate):
    """Expected weights from the reference model, and whether the engine writes them."""
    new = model.lms_update_offset(tap_words, weights, tap_shift, step_shift, code_rate)
    own, _ = outcome(tap_words, weights, tap_shift, step_shift, code_rate)
    return list(new), own is not None


def unpack_weights(words):
    return [to_signed(words[k] >> (8 * b), 8) for k in range(4) for b in range(4)]


def pack_weights(weights):
    words = []
    for k in range(4):
        word = 0
        for b in range(4):
            word |= (weights[4 * k + b] & 0xFF) << (8 * b)
        words.append(word)
    return words


class Scenario:
    def __init__(self, name, rng):
        self.name = name
        self.lms_enable = 1
        self.tap_shift = 0
        self.step_shift = 8
        self.arbiter = ARBITER_RANDOM
        self.check_budget = False
        self.active = (1 << CHANNELS) - 1
        self.deactivate = 0
        self.deactivate_when = 0
        self.reset_at = 0
        self.dumps = []
        self.store = [[rng.getrandbits(32) for _ in range(STORE_WORDS)] for _ in range(LANES)]
        # Slow codes unless a case sets CODE_RATE, because most cases are about the update itself
        for channel in range(CHANNELS):
            self.set_code_rate(channel, rng.randrange(fast_rate()))

    def region(self, channel):
        lane, slot = divmod(channel, SLOTS)
        return self.store[lane], REGION_WORDS * slot

    def set_taps(self, channel, taps):
        words, base = self.region(channel)
        for k, tap in enumerate(taps):
            words[base + RO_TAP + 2 * k] = tap & 0xFFFFFFFF

    def set_weights(self, channel, weights):
        words, base = self.region(channel)
        words[base + WEIGHT:base + WEIGHT + 4] = pack_weights(weights)

    def set_code_rate(self, channel, code_rate):
        words, base = self.region(channel)
        words[base + CODE_RATE] = code_rate

    def code_rate_of(self, channel):
        words, base = self.region(channel)
        return words[base + CODE_RATE]

    def taps_of(self, channel):
        words, base = self.region(channel)
        return [words[base + RO_TAP + 2 * k] for k in range(6)]

    def weights_of(self, channel):
        words, base = self.region(channel)
        return unpack_weights(words[base + WEIGHT:base + WEIGHT + 4])

    def dump(self, cycle, channel):
        # A lane reports one dump a cycle
        assert all((other, c // SLOTS) != (cycle, channel // SLOTS) for other, c in self.dumps), self.name
        self.dumps.append((cycle, channel))

    def active_at(self, channel, cycle):
        if not (self.active >> channel) & 1:
            return False
        timed = not self.deactivate_when & DEACTIVATE_AT_WRITE
        if timed and (self.deactivate >> channel) & 1 and cycle >= self.deactivate_when:
            return False
        return True

    def served(self):
        """Channels in service order, each with whether it stays active until its write."""
        taken = [channel for cycle, channel in sorted(self.dumps)
                 if self.lms_enable and self.active_at(channel, cycle)
                 and not (self.reset_at and cycle < self.reset_at)]
        if not taken:
            return []
        assert len(set(taken)) == len(taken), self.name
        dumps = [d for d in sorted(self.dumps) if d[1] in taken]
        first_cycle = dumps[0][0]
        assert all(cycle - first_cycle <= 20 for cycle, _ in dumps), self.name
        first = min(channel for cycle, channel in dumps if cycle == first_cycle)
        order = [first] + sorted(set(taken) - {first})
        result = []
        for channel in order:
            dropped = (self.deactivate >> channel) & 1 and not self.deactivate_when & DEACTIVATE_AT_WRITE
            result.append((channel, not dropped))
        return result

    def update_of(self, channel, golden=golden_update):
        return golden(self.taps_of(channel), self.weights_of(channel), self.tap_shift,
                      self.step_shift, self.code_rate_of(channel))

    def expected(self, golden):
        store = [list(words) for words in self.store]
        order = []
        for channel, active in self.served():
            new, written = self.update_of(channel, golden)
            written = written and active
            order.append(channel | (WRITTEN if written else 0))
            if written:
                lane, slot = divmod(channel, SLOTS)
                base = REGION_WORDS * slot + WEIGHT
                store[lane][base] = pack_weights(new)[0]
        return store, order

    def words(self, golden):
        control = self.lms_enable | self.tap_shift << 8 | self.step_shift << 16
        control |= self.arbiter << 24 | int(self.check_budget) << 28
        out = [control, self.active, self.deactivate, self.deactivate_when, self.reset_at, len(self.dumps)]
        for cycle, channel in self.dumps:
            lane, slot = divmod(channel, SLOTS)
            out.append(cycle | lane << 16 | slot << 20)
        store, order = self.expected(golden)
        out.append(len(order))
        out += order
        for words in self.store:
            out += words
        for words in store:
            out += words
        return out


def tap_word(level, tap_shift, rng):
    """A readout tap whose term is level at the shift, with random bits below it."""
    value = level << tap_shift
    value += rng.getrandbits(tap_shift) if tap_shift else 0
    return limit(value, 32)


def random_taps(rng, tap_shift, scale=2047):
    """Taps whose scaled values land near the 12-bit range, now and then beyond it."""
    taps = []
    for _ in range(6):
        level = rng.randint(-scale, scale)
        if rng.random() < 0.05:
            level = rng.choice([-1, 1]) * rng.randint(2048, 8191)
        taps.append(tap_word(level, tap_shift, rng))
    return taps


def peak_taps(rng, tap_shift, prompt=None):
    """Taps shaped like a correlation peak with a reflection: t[2] and t[3] high, a small t[0]."""
    prompt = prompt or rng.randint(300, 1900)
    levels = [rng.randint(-prompt // 8, prompt // 8),
              rng.randint(prompt // 4, prompt * 3 // 4),
              prompt + rng.randint(-prompt // 10, prompt // 10),
              prompt + rng.randint(-prompt // 10, prompt // 10),
              rng.randint(prompt // 4, prompt * 3 // 4),
              rng.randint(-prompt // 4, prompt // 4)]
    if rng.random() < 0.5:
        levels = [-level for level in levels]
    return [tap_word(level, tap_shift, rng) for level in levels]


def owned_weights(rng, height=None, offset=True):
    """A replica of w[7] and w[8] alone, with w[0..3] as a past update or the host left them."""
    weights = [0] * 16
    weights[7] = height if height is not None else rng.randint(1, 127)
    weights[8] = weights[7] + rng.choice([0, 0, 1, -1])
    weights[8] = limit(weights[8], 8)
    if offset:
        bound = max(1, (weights[7] + weights[8]) >> 1)
        for j in range(4):
            weights[j] = rng.randint(-bound // 2, bound // 2)
    return weights


def random_weights(rng):
    """Mostly owned replicas, some shaped, some with h <= 0."""
    choice = rng.random()
    if choice < 0.7:
        return owned_weights(rng, offset=rng.random() < 0.7)
    weights = [rng.randint(-128, 127) for _ in range(16)]
    if choice < 0.85:
        for j in (4, 5, 6, 9, 10, 11, 12, 13, 14, 15):
            weights[j] = 0
        weights[8] = rng.randint(-128, -weights[7] if weights[7] > -128 else 127)
    return weights


def fitted_step(scenario, rng):
    """A step shift that brings the step of the first channel to a few units of the sum."""
    channel = scenario.dumps[0][1]
    taps = scenario.taps_of(channel)
    weights = scenario.weights_of(channel)
    _, _, a, _, e, _ = terms(taps, scenario.tap_shift)
    h = (weights[7] + weights[8]) >> 1
    y = abs(limit(sum(w * a for w in weights[:4]) + h * e, 20))
    return min(31, max(0, y.bit_length() - rng.randint(1, 5)))


def build_scenarios(seed):
    rng = random.Random(seed)
    scenarios = []

    def new(name):
        scenario = Scenario(name, rng)
        scenarios.append(scenario)
        return scenario

    # Single channels on each lane, nominal and random arbiter
    for lane in range(LANES):
        s = new(f"single lane {lane} nominal")
        s.arbiter = ARBITER_NOMINAL
        s.check_budget = True
        channel = 6 * lane + rng.randrange(SLOTS)
        s.tap_shift = 4
        s.set_taps(channel, peak_taps(rng, 4))
        s.set_weights(channel, owned_weights(rng))
        s.dump(3, channel)
        s.step_shift = fitted_step(s, rng)
    for n in range(6):
        s = new(f"single random arbiter {n}")
        s.check_budget = True
        channel = rng.randrange(CHANNELS)
        s.tap_shift = rng.randrange(0, 12)
        s.step_shift = rng.randrange(4, 20)
        s.set_taps(channel, peak_taps(rng, s.tap_shift))
        s.set_weights(channel, owned_weights(rng))
        s.dump(2, channel)
        if n % 2:
            s.step_shift = fitted_step(s, rng)

    s = new("single slow arbiter")
    s.arbiter = ARBITER_SLOW
    last = CHANNELS - 1
    s.set_taps(last, peak_taps(rng, 0))
    s.set_weights(last, owned_weights(rng))
    s.dump(1, last)
    s.step_shift = fitted_step(s, rng)

    # Worked example of the reference model: sum 5 goes to -2 at STEP_SHIFT 10
    s = new("worked example")
    s.check_budget = True
    s.arbiter = ARBITER_NOMINAL
    s.step_shift = 10
    s.set_taps(5, [0, 400, 1200, 1170, 400, 0])
    s.set_weights(5, [1, 1, 1, 2] + [0] * 3 + [64, 64] + [0] * 7)
    s.dump(0, 5)

    # Full-scale terms: a saturated response, a saturated estimate, and the limit on either side
    for sign in (1, -1):
        for step in (0, 10, 19, 20):
            s = new(f"full scale, sign {sign}, step {step}")
            s.check_budget = True
            s.step_shift = step
            levels = [0, -2048, 2047, -2048, 2047, 0]
            words = [sign * level for level in levels]
            s.set_taps(7, [limit(word, 12) for word in words])
            s.set_weights(7, [127, 127, 127, 127] + [0] * 3 + [127, 127] + [0] * 7)
            s.dump(0, 7)
            s.set_taps(13, [limit(sign * level, 12) for level in (0, 2047, 2047, -2048, -2048, 0)])
            s.set_weights(13, [-128] * 4 + [0] * 3 + [127, 127] + [0] * 7)
            s.dump(0, 13)

    # Step and tap shift limits
    for tap_shift, step_shift in ((0, 0), (31, 0), (0, 31), (31, 31), (5, 0), (0, 1)):
        s = new(f"tap shift {tap_shift} step shift {step_shift}")
        s.check_budget = True
        s.tap_shift = tap_shift
        s.step_shift = step_shift
        for channel in (1, 16):
            if tap_shift == 31:
                s.set_taps(channel, [rng.choice([-(1 << 31), -1, -1, 0, 0, (1 << 31) - 1]) for _ in range(6)])
            else:
                s.set_taps(channel, peak_taps(rng, 0, prompt=rng.choice([8, 60, 2000])))
            s.set_weights(channel, owned_weights(rng, height=rng.choice([1, 2, 64, 127])))
        s.dump(0, 1)
        s.dump(0, 16)

    # Replicas that the update leaves alone: each shaped weight on its own, and h of 0 or less
    s = new("shaped replicas")
    s.tap_shift = 2
    s.step_shift = 6
    shaped_positions = (4, 5, 6, 9, 10, 11, 12, 13, 14, 15)
    channels = rng.sample(range(CHANNELS), min(CHANNELS, len(shaped_positions)))
    for channel, position in zip(channels, shaped_positions):
        weights = owned_weights(rng, height=64)
        weights[:4] = [5, -3, 0, 7]
        weights[position] = rng.choice([1, -1, 127, -128])
        s.set_taps(channel, peak_taps(rng, 2))
        s.set_weights(channel, weights)
        s.dump(len(s.dumps), channel)
    for fast in (False, True):
        s = new(f"slope heights, {'fast' if fast else 'slow'} code")
        s.tap_shift = 1
        s.step_shift = 4
        pairs = ((0, 0), (1, 0), (0, 1), (-1, 0), (1, -2), (-128, 127), (127, -128), (1, 1),
                 (-128, -128), (2, -1), (127, 127), (3, -2))
        channels = rng.sample(range(CHANNELS), min(CHANNELS, len(pairs)))
        for channel, (w7, w8) in zip(channels, pairs):
            weights = [9, -4, 2, 6] + [0] * 12
            weights[7], weights[8] = w7, w8
            s.set_taps(channel, peak_taps(rng, 1))
            s.set_weights(channel, weights)
            if fast:
                s.set_code_rate(channel, fast_rate() + rng.getrandbits(29))
            s.dump(len(s.dumps), channel)

    # Amplitude terms of 0 from t[1] + t[3] of 0 and 1, and of -1, on slow and fast codes and with
    # a clipped tap, which a zero amplitude term overrules: (t[1], t[3], clipped tap)
    s = new("zero amplitude")
    s.tap_shift = 3
    s.step_shift = 5
    entries = ((5, -5, None), (1, 0, None), (0, 1, None), (-1, 0, None), (0, 0, None),
               (2047, -2048, None), (700, -699, None), (-700, 700, None), (5, -5, 4), (0, 1, 0),
               (3000, -2047, None))
    channels = rng.sample(range(CHANNELS), min(CHANNELS, len(entries) + 2))
    for channel, (t1, t3, clipped) in zip(channels, entries):
        taps = peak_taps(rng, 3)
        taps[1] = tap_word(t1, 3, rng)
        taps[3] = tap_word(t3, 3, rng)
        if clipped is not None:
            taps[clipped] = tap_word(rng.choice([2500, -2500]), 3, rng)
        s.set_taps(channel, taps)
        weights = owned_weights(rng, height=50)
        weights[:4] = [3, -7, 11, 1]
        s.set_weights(channel, weights)
        s.dump(len(s.dumps), channel)
    for channel in channels[len(entries):]:
        taps = peak_taps(rng, 3)
        taps[1] = tap_word(4, 3, rng)
        taps[3] = tap_word(-4, 3, rng)
        s.set_taps(channel, taps)
        weights = owned_weights(rng, height=50)
        weights[:4] = [3, -7, 11, 1]
        s.set_weights(channel, weights)
        s.set_code_rate(channel, fast_rate())
        s.dump(len(s.dumps), channel)

    # A clipped tap term, each tap on its own, on either side and at the edge of the range
    for tap_shift in (0, 6):
        s = new(f"clipped taps, tap shift {tap_shift}")
        s.tap_shift = tap_shift
        s.step_shift = 8
        cases = [(k, level) for k in range(5) for level in (2048, -2049)]
        cases += [(k, level) for k in (0, 2, 4) for level in (2047, -2048)]
        channels = rng.sample(range(CHANNELS), min(CHANNELS, len(cases)))
        for channel, (k, level) in zip(channels, cases):
            taps = peak_taps(rng, tap_shift, prompt=1000)
            taps[k] = tap_word(level, tap_shift, rng)
            s.set_taps(channel, taps)
            s.set_weights(channel, owned_weights(rng))
            s.dump(len(s.dumps), channel)

    # The gate at 16 |t[0]| = 4 |a| and one step past it, for either sign of t[0] and a
    s = new("gate edge")
    s.tap_shift = 0
    s.step_shift = 3
    channels = rng.sample(range(CHANNELS), min(CHANNELS, 16))
    index = 0
    for a_sign in (1, -1):
        for t0_sign in (1, -1):
            for past in (0, 1):
                for a in (100, 1500):
                    if index >= len(channels):
                        break
                    channel = channels[index]
                    index += 1
                    t0 = (model.LMS_OFFSET_GATE * a) // 16 + past
                    taps = [t0_sign * t0, a_sign * (a - 40), a_sign * (a + 300), a_sign * (a + 40),
                            a_sign * (a // 3), 0]
                    assert (taps[1] + taps[3]) >> 1 == a_sign * a
                    s.set_taps(channel, taps)
                    s.set_weights(channel, owned_weights(rng, height=96))
                    s.dump(len(s.dumps), channel)

    # Estimates at a half, which rounds up for either sign
    s = new("estimate at a half")
    s.tap_shift = 0
    s.step_shift = 2
    half = 1 << (model.LMS_OFFSET_ESTIMATE_SHIFT - 1)
    found = 0
    channels = rng.sample(range(CHANNELS), min(CHANNELS, 6))
    while found < len(channels):
        taps = [0] + [rng.randint(-600, 600) for _ in range(4)] + [0]
        _, _, a, total, _, gated = terms(taps, 0)
        if a != 0 and not gated and total % (2 * half) == half and (found % 2 == 0) == (total > 0):
            s.set_taps(channels[found], taps)
            s.set_weights(channels[found], owned_weights(rng, height=80))
            s.dump(found, channels[found])
            found += 1

    # Several channels at once, lowest first
    s = new("every lane in one cycle")
    s.tap_shift = 2
    for channel in reversed([6 * lane + (3, 3, 2, 2, 1)[lane] for lane in range(LANES)]):
        s.set_taps(channel, peak_taps(rng, 2))
        s.set_weights(channel, random_weights(rng))
        s.dump(0, channel)
    s = new("late dumps below the channel in service")
    s.tap_shift = 1
    for cycle, channel in ((0, CHANNELS - 2), (0, CHANNELS - 7), (5, 2), (5, 8), (9, 0), (12, CHANNELS - 1)):
        s.set_taps(channel, peak_taps(rng, 1))
        s.set_weights(channel, owned_weights(rng))
        s.dump(cycle, channel)
    s = new(f"all {CHANNELS} channels")
    s.tap_shift = 6
    s.step_shift = 14
    for channel in range(CHANNELS):
        lane, slot = divmod(channel, SLOTS)
        s.set_taps(channel, random_taps(rng, 6) if channel % 3 else peak_taps(rng, 6))
        s.set_weights(channel, random_weights(rng))
        if channel % 4 == 0:
            s.set_code_rate(channel, fast_rate() + rng.getrandbits(29))
        s.dump(slot * 3 + lane % 2, channel)

    # Channels that stop
    s = new("inactive while pending")
    for channel in (4, 11, 17):
        s.set_taps(channel, peak_taps(rng, 0))
        s.set_weights(channel, owned_weights(rng))
        s.dump(0, channel)
    s.deactivate = 1 << 11
    s.deactivate_when = 6
    s = new("inactive while in service")
    channel = CHANNELS - 6
    s.set_taps(channel, peak_taps(rng, 0))
    s.set_weights(channel, owned_weights(rng))
    s.dump(0, channel)
    s.deactivate = 1 << channel
    s.deactivate_when = 12
    s = new("inactive after the write is taken")
    s.set_taps(12, peak_taps(rng, 0))
    s.set_weights(12, owned_weights(rng))
    s.dump(0, 12)
    s.deactivate = 1 << 12
    s.deactivate_when = DEACTIVATE_AT_WRITE

    # Dumps that set no pending bit
    s = new("lms disabled")
    s.lms_enable = 0
    s.set_taps(6, peak_taps(rng, 0))
    s.set_weights(6, owned_weights(rng))
    s.dump(0, 6)
    s = new("dump of an inactive channel")
    s.active &= ~(1 << (CHANNELS - 9))
    for channel in (CHANNELS - 9, CHANNELS - 3):
        s.set_taps(channel, peak_taps(rng, 0))
        s.set_weights(channel, owned_weights(rng))
        s.dump(0, channel)

    # Reset in mid-service, then a dump in the first cycle after it
    s = new("reset in service")
    for channel in (CHANNELS - 5, 2):
        s.set_taps(channel, peak_taps(rng, 0))
        s.set_weights(channel, owned_weights(rng))
    s.dump(0, CHANNELS - 5)
    s.reset_at = 30
    s.dump(32, 2)

    # Code rates on either side of 2^29, with the same taps and weights
    taps = peak_taps(rng, 0)
    weights = owned_weights(rng)
    results = []
    for code_rate in (fast_rate() - 1, fast_rate()):
        s = new(f"code rate {code_rate:#010x}")
        s.arbiter = ARBITER_NOMINAL
        s.check_budget = True
        channel = CHANNELS - 4 if code_rate < fast_rate() else 3
        s.set_taps(channel, taps)
        s.set_weights(channel, weights)
        s.set_code_rate(channel, code_rate)
        s.dump(2, channel)
        if not results:
            step_shift = fitted_step(s, rng)
        s.step_shift = step_shift
        results.append(golden_update(taps, weights, 0, step_shift, code_rate)[0])
    assert results[0] != results[1], "the code rates around 2^29 give the same weights"

    # Code rates of neighbouring channels, two a lane
    s = new("code rates of neighbouring channels")
    s.tap_shift = 2
    s.step_shift = 12
    rates = (0, fast_rate() - 1, fast_rate(), 1 << 31, 0xFFFFFFFF, 0xE0000000)
    for index, code_rate in enumerate(rates):
        channel = 3 * index
        if channel >= CHANNELS:
            break
        s.set_taps(channel, peak_taps(rng, 2))
        s.set_weights(channel, owned_weights(rng))
        s.set_code_rate(channel, code_rate)
        s.dump(index, channel)

    # Random mixes, half of them with a step shift that moves the sum by a few units
    for n in range(40):
        s = new(f"random {n}")
        s.tap_shift = rng.choice([0, 1, 4, 8, 16, 24, 31, rng.randrange(32)])
        s.step_shift = rng.choice([0, 1, 6, 10, 14, 20, 31, rng.randrange(32)])
        fitted = n % 2 == 0
        s.arbiter = rng.choice([ARBITER_RANDOM, ARBITER_RANDOM, ARBITER_NOMINAL, ARBITER_SLOW])
        lanes = rng.sample(range(LANES), rng.randint(1, LANES))
        for lane in lanes:
            channel = 6 * lane + rng.randrange(SLOTS)
            shift = min(s.tap_shift, 20)
            taps = peak_taps(rng, shift) if rng.random() < 0.6 else random_taps(rng, shift)
            s.set_taps(channel, taps)
            s.set_weights(channel, random_weights(rng))
            if rng.random() < 0.15:
                s.set_code_rate(channel, fast_rate() + rng.getrandbits(29))
            s.dump(rng.choice([0, 0, 1, 7]), channel)
        if fitted:
            s.step_shift = fitted_step(s, rng)
        if len(s.dumps) == 1:
            s.check_budget = s.arbiter != ARBITER_SLOW
    return scenarios


def coverage(scenarios):
    """Counts of services by outcome, to show the cases reach every branch."""
    counts = {"services": 0, "height": 0, "shaped": 0, "fast": 0, "amplitude": 0, "clipped": 0,
              "update": 0, "limited": 0, "moved": 0, "negative amplitude": 0, "gated": 0,
              "response saturated": 0, "estimate saturated": 0, "dropped": 0}
    for scenario in scenarios:
        for channel, active in scenario.served():
            taps = scenario.taps_of(channel)
            weights = scenario.weights_of(channel)
            code_rate = scenario.code_rate_of(channel)
            new, branch = outcome(taps, weights, scenario.tap_shift, scenario.step_shift, code_rate)
            counts["services"] += 1
            counts[branch] += 1
            counts["dropped"] += not active
            if branch in ("update", "limited"):
                counts["moved"] += new != weights
                t, _, a, total, e, gated = terms(taps, scenario.tap_shift)
                h = (weights[7] + weights[8]) >> 1
                y = sum(w * a for w in weights[:4]) + h * e
                counts["negative amplitude"] += a < 0
                counts["gated"] += gated and round_shift(total, model.LMS_OFFSET_ESTIMATE_SHIFT) != 0
                counts["response saturated"] += limit(y, 20) != y
                counts["estimate saturated"] += abs(e) == 2047 or e == -2048
    return counts


def compare_with_model(scenarios):
    cases = 0
    mismatches = 0
    for scenario in scenarios:
        for channel, _ in scenario.served():
            taps = scenario.taps_of(channel)
            weights = scenario.weights_of(channel)
            code_rate = scenario.code_rate_of(channel)
            ours, _ = outcome(taps, weights, scenario.tap_shift, scenario.step_shift, code_rate)
            ours = ours or weights
            theirs = model.lms_update_offset(taps, weights, scenario.tap_shift, scenario.step_shift,
                                             code_rate)
            cases += 1
            if list(theirs) != ours:
                mismatches += 1
                print(f"MISMATCH {scenario.name} channel {channel}: golden {ours} model {list(theirs)}")
    print(f"model comparison: {cases} updates, {mismatches} mismatches")
    return mismatches == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="case file, one hex word a line")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=LANES, choices=(3, 4, 5))
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected weight bit, for a run that must fail")
    parser.add_argument("--model", default=MODEL_PATH, help="the project's reference model")
    parser.add_argument("--compare", action="store_true",
                        help="compare this golden with the reference model on every case")
    args = parser.parse_args()
    set_lanes(args.lanes)
    load_model(args.model)

    # Worked example of the reference model's tests: amplitude 785, estimate 23, sum 5 to 0
    taps = [0, 400, 1200, 1170, 400, 0]
    weights = [1, 1, 1, 2] + [0] * 3 + [64, 64] + [0] * 7
    _, _, a, _, e, _ = terms(taps, 0)
    assert (a, e) == (785, 23)
    assert outcome(taps, weights, 0, 10, fast_rate() - 1)[0][:4] == [0, 0, 0, 0]

    scenarios = build_scenarios(args.seed)
    golden = golden_update
    if args.corrupt:
        def golden(taps, weights, tap_shift, step_shift, code_rate):
            new, written = golden_update(taps, weights, tap_shift, step_shift, code_rate)
            new[0] = to_signed(new[0] ^ 1, 8)
            return new, written

    words = [0, len(scenarios)]
    for scenario in scenarios:
        words += scenario.words(golden)
    words[0] = len(words)
    with open(args.output, "w") as handle:
        handle.write(f"// generated by tests/lms/lms_golden.py --seed {args.seed} --lanes {LANES}\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")
    with open(args.output + ".names", "w") as handle:
        for index, scenario in enumerate(scenarios):
            handle.write(f"{index} {scenario.name}\n")
    counts = coverage(scenarios)
    print(f"{len(scenarios)} scenarios, {len(words)} words written to {args.output}")
    print("services: " + ", ".join(f"{key} {value}" for key, value in counts.items()))
    missing = [key for key, value in counts.items() if value == 0]
    if missing:
        print(f"no case reaches: {', '.join(missing)}")
        sys.exit(1)

    if args.compare and not compare_with_model(scenarios):
        sys.exit(1)


if __name__ == "__main__":
    main()
