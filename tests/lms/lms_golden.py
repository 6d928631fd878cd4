#!/usr/bin/env python3
"""Golden model of the LMS weight update and the case file for the lms_engine testbench."""

import argparse
import importlib.util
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

# Slope direction of the projection on fast codes, and 57/1024 standing in for 1/18
DIRECTION = (0, 0, 0, 0, 1, 2, 2, 0, 0, 2, 2, 1, 0, 0, 0, 0)
FAST_CODE_RATE = 1 << 29

# Arbiter behaviour in the testbench
ARBITER_RANDOM = 0
ARBITER_NOMINAL = 1
ARBITER_SLOW = 2

DEACTIVATE_AT_WRITE = 1 << 31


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


def regressors(tap_words, tap_shift):
    """The 16 regressors from the readout words tap_i[0..5]."""
    t = [limit(to_signed(word, 32) >> tap_shift, 12) for word in tap_words]
    d1 = t[2] - t[1]
    d2 = t[3] - t[2]
    d3 = t[4] - t[3]
    x = []
    for j in range(16):
        if j < 8:
            numerator = (15 - 2 * j) * d1 + (1 + 2 * j) * d2
        else:
            numerator = (2 * j - 15) * d3 + (31 - 2 * j) * d2
        x.append(limit(-(numerator >> 4), 12))
    return x


def slope_sum(x):
    return sum(u * value for u, value in zip(DIRECTION, x))


def projected(x, code_rate, projection=None):
    """Update regressors v[j] and the projection p, which is None on a slow code."""
    if code_rate < FAST_CODE_RATE:
        return list(x), None
    if projection is None:
        projection = round_shift(57 * slope_sum(x), 10)
    return [limit(value - u * projection, 12) for u, value in zip(DIRECTION, x)], projection


def update(tap_words, weights, tap_shift, step_shift, code_rate, projection=None):
    """New weights and the predicted response. projection overrides p, for the rounding cases."""
    x = regressors(tap_words, tap_shift)
    total = sum(w * value for w, value in zip(weights, x))
    assert -(1 << 23) <= total < (1 << 23)
    y = limit(total, 20)
    v, _ = projected(x, code_rate, projection)
    new = list(weights)
    for j in range(16):
        if j not in (7, 8):
            new[j] = limit(weights[j] - round_shift(y * v[j], step_shift), 8)
    return new, y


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
        self.dumps.append((cycle, channel))

    def active_at(self, channel, cycle):
        if not (self.active >> channel) & 1:
            return False
        timed = not self.deactivate_when & DEACTIVATE_AT_WRITE
        if timed and (self.deactivate >> channel) & 1 and cycle >= self.deactivate_when:
            return False
        return True

    def served(self):
        """Channels in service order, each with whether its weights are written back."""
        taken = [channel for cycle, channel in sorted(self.dumps)
                 if self.lms_enable and self.active_at(channel, cycle)
                 and not (self.reset_at and cycle < self.reset_at)]
        if not taken:
            return []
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

    def expected_store(self, golden):
        store = [list(words) for words in self.store]
        for channel, written in self.served():
            if not written:
                continue
            new, _ = golden(self.taps_of(channel), self.weights_of(channel), self.tap_shift, self.step_shift,
                            self.code_rate_of(channel))
            lane, slot = divmod(channel, SLOTS)
            base = REGION_WORDS * slot + WEIGHT
            store[lane][base:base + 4] = pack_weights(new)
        return store

    def words(self, golden):
        control = self.lms_enable | self.tap_shift << 8 | self.step_shift << 16
        control |= self.arbiter << 24 | int(self.check_budget) << 28
        out = [control, self.active, self.deactivate, self.deactivate_when, self.reset_at, len(self.dumps)]
        for cycle, channel in self.dumps:
            lane, slot = divmod(channel, SLOTS)
            out.append(cycle | lane << 16 | slot << 20)
        order = self.served()
        out.append(len(order))
        out += [channel for channel, _ in order]
        for words in self.store:
            out += words
        for words in self.expected_store(golden):
            out += words
        return out


def random_taps(rng, tap_shift, scale=2047):
    """Taps whose scaled values land near the 12-bit range, now and then beyond it."""
    taps = []
    for _ in range(6):
        level = rng.randint(-scale, scale)
        if rng.random() < 0.1:
            level = rng.choice([-1, 1]) * rng.randint(2048, 8191)
        value = level << tap_shift
        value += rng.getrandbits(tap_shift) if tap_shift else 0
        taps.append(limit(value, 32))
    return taps


def random_weights(rng):
    return [rng.randint(-128, 127) for _ in range(16)]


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
        s.set_taps(channel, random_taps(rng, 4))
        s.set_weights(channel, random_weights(rng))
        s.tap_shift = 4
        s.dump(3, channel)
        s.step_shift = fitted_step(s, rng)
    for n in range(6):
        s = new(f"single random arbiter {n}")
        s.check_budget = True
        channel = rng.randrange(CHANNELS)
        s.tap_shift = rng.randrange(0, 12)
        s.step_shift = rng.randrange(4, 20)
        s.set_taps(channel, random_taps(rng, s.tap_shift))
        s.set_weights(channel, random_weights(rng))
        s.dump(2, channel)
        if n % 2:
            s.step_shift = fitted_step(s, rng)

    s = new("single slow arbiter")
    s.arbiter = ARBITER_SLOW
    last = CHANNELS - 1
    s.set_taps(last, random_taps(rng, 0))
    s.set_weights(last, random_weights(rng))
    s.dump(1, last)

    # Saturated weights with full-scale taps
    for weight, step in ((127, 0), (127, 10), (-128, 0), (-128, 16)):
        s = new(f"saturated weights {weight} step {step}")
        s.check_budget = True
        s.step_shift = step
        s.tap_shift = 0
        s.set_taps(7, [0, -(1 << 31), (1 << 31) - 1, -(1 << 31), (1 << 31) - 1, 0])
        s.set_weights(7, [weight] * 16)
        s.dump(0, 7)
        s.set_taps(13, [0, (1 << 31) - 1, -(1 << 31), (1 << 31) - 1, -(1 << 31), 0])
        s.set_weights(13, [weight if j % 2 else -weight - 1 for j in range(16)])
        s.dump(0, 13)

    # Cancelling response: partial sums pass 2^19 but the total is small
    for d2, d3 in ((-1000, -1000), (-1003, -998), (-997, -1004)):
        s = new(f"cancelling d2 {d2} d3 {d3}")
        s.check_budget = True
        s.tap_shift = 3
        s.step_shift = 9
        t2 = 500
        t1 = t2 + 1000
        t3 = t2 + d2
        t4 = t3 + d3
        s.set_taps(10, [0, t1 << 3, t2 << 3, t3 << 3, t4 << 3, 0])
        s.set_weights(10, [100] * 8 + [-100] * 8)
        s.dump(4, 10)

    # Step and tap shift limits
    for tap_shift, step_shift in ((0, 0), (31, 0), (0, 31), (31, 31), (5, 0), (0, 1)):
        s = new(f"tap shift {tap_shift} step shift {step_shift}")
        s.check_budget = True
        s.tap_shift = tap_shift
        s.step_shift = step_shift
        for channel in (1, 16):
            if tap_shift == 31:
                s.set_taps(channel, [rng.choice([-(1 << 31), -1, 0, (1 << 31) - 1]) for _ in range(6)])
            else:
                s.set_taps(channel, random_taps(rng, 0, scale=rng.choice([3, 60, 2047])))
            s.set_weights(channel, [rng.randint(-4, 4) for _ in range(16)])
        s.dump(0, 1)
        s.dump(0, 16)

    # Several channels at once, lowest first
    s = new("every lane in one cycle")
    for channel in reversed([6 * lane + (3, 3, 2, 2, 1)[lane] for lane in range(LANES)]):
        s.set_taps(channel, random_taps(rng, 2))
        s.set_weights(channel, random_weights(rng))
        s.dump(0, channel)
    s.tap_shift = 2
    s = new("late dumps below the channel in service")
    for cycle, channel in ((0, CHANNELS - 2), (0, CHANNELS - 7), (5, 2), (5, 8), (9, 0), (12, CHANNELS - 1)):
        s.set_taps(channel, random_taps(rng, 1))
        s.set_weights(channel, random_weights(rng))
        s.dump(cycle, channel)
    s.tap_shift = 1
    s = new(f"all {CHANNELS} channels")
    for channel in range(CHANNELS):
        lane, slot = divmod(channel, SLOTS)
        s.set_taps(channel, random_taps(rng, 6))
        s.set_weights(channel, random_weights(rng))
        s.dump(slot * 3 + lane % 2, channel)
    s.tap_shift = 6
    s.step_shift = 14

    # Channels that stop
    s = new("inactive while pending")
    for channel in (4, 11, 17):
        s.set_taps(channel, random_taps(rng, 0))
        s.set_weights(channel, random_weights(rng))
        s.dump(0, channel)
    s.deactivate = 1 << 11
    s.deactivate_when = 6
    s = new("inactive while in service")
    channel = CHANNELS - 6
    s.set_taps(channel, random_taps(rng, 0))
    s.set_weights(channel, random_weights(rng))
    s.dump(0, channel)
    s.deactivate = 1 << channel
    s.deactivate_when = 12
    s = new("inactive after the burst starts")
    s.set_taps(12, random_taps(rng, 0))
    s.set_weights(12, random_weights(rng))
    s.dump(0, 12)
    s.deactivate = 1 << 12
    s.deactivate_when = DEACTIVATE_AT_WRITE

    # Dumps that set no pending bit
    s = new("lms disabled")
    s.lms_enable = 0
    s.set_taps(6, random_taps(rng, 0))
    s.dump(0, 6)
    s = new("dump of an inactive channel")
    s.active &= ~(1 << (CHANNELS - 9))
    s.set_taps(CHANNELS - 9, random_taps(rng, 0))
    s.set_taps(CHANNELS - 3, random_taps(rng, 0))
    s.dump(0, CHANNELS - 9)
    s.dump(0, CHANNELS - 3)

    # Reset in mid-service, then a dump in the first cycle after it
    s = new("reset in service")
    s.set_taps(CHANNELS - 5, random_taps(rng, 0))
    s.set_taps(2, random_taps(rng, 0))
    s.dump(0, CHANNELS - 5)
    s.reset_at = 30
    s.dump(32, 2)

    # Random mixes, half of them with a step shift that keeps most corrections in range
    for n in range(40):
        s = new(f"random {n}")
        s.tap_shift = rng.choice([0, 1, 4, 8, 16, 24, 31, rng.randrange(32)])
        s.step_shift = rng.choice([0, 1, 6, 10, 14, 20, 31, rng.randrange(32)])
        fitted = n % 2 == 0
        s.arbiter = rng.choice([ARBITER_RANDOM, ARBITER_RANDOM, ARBITER_NOMINAL, ARBITER_SLOW])
        lanes = rng.sample(range(LANES), rng.randint(1, LANES))
        for lane in lanes:
            channel = 6 * lane + rng.randrange(SLOTS)
            s.set_taps(channel, random_taps(rng, min(s.tap_shift, 20)))
            s.set_weights(channel, random_weights(rng))
            s.dump(rng.choice([0, 0, 1, 7]), channel)
        if fitted:
            s.step_shift = fitted_step(s, rng)
        if len(s.dumps) == 1:
            s.check_budget = s.arbiter != ARBITER_SLOW

    # Code rates on either side of 2^29, with the same taps and weights
    taps = find_taps(rng, lambda x: abs(slope_sum(x)) > 4000)
    weights = random_weights(rng)
    results = []
    for code_rate in (FAST_CODE_RATE - 1, FAST_CODE_RATE):
        s = new(f"code rate {code_rate:#010x}")
        s.arbiter = ARBITER_NOMINAL
        s.check_budget = True
        channel = CHANNELS - 4 if code_rate < FAST_CODE_RATE else 3
        s.set_taps(channel, taps)
        s.set_weights(channel, weights)
        s.set_code_rate(channel, code_rate)
        s.dump(2, channel)
        if not results:
            step_shift = fitted_step(s, rng)
        s.step_shift = step_shift
        results.append(update(taps, weights, 0, step_shift, code_rate)[0])
    assert results[0] != results[1], "the code rates around 2^29 give the same weights"

    # Two channels a lane, each with its own code rate
    s = new("code rates of neighbouring channels")
    s.tap_shift = 2
    s.step_shift = 12
    rates = (0, FAST_CODE_RATE - 1, FAST_CODE_RATE, 1 << 31, 0xFFFFFFFF, 0xE0000000)
    for index, code_rate in enumerate(rates):
        channel = 3 * index
        s.set_taps(channel, random_taps(rng, 2))
        s.set_weights(channel, random_weights(rng))
        s.set_code_rate(channel, code_rate)
        s.dump(index, channel)

    # Largest slope sums, with every regressor along the direction at a limit, and the largest
    # projected regressor, whose slope sum is near zero. Note that no tap values take a projected
    # regressor beyond 1,791, so the sat12 after the projection cannot be reached from the taps.
    for tap_shift in (0, 8):
        s = new(f"largest projected regressors, tap shift {tap_shift}")
        s.tap_shift = tap_shift
        s.step_shift = 16
        for channel, levels in ((1, (-2048, -1857, 2047, 2047)), (8, (2047, 1856, -2048, -2048)),
                                (CHANNELS - 1, (2047, -2048, -2047, 2042))):
            full_scale = {2047: (1 << 31) - 1, -2048: -(1 << 31)} if tap_shift else {}
            words = [full_scale.get(level, level << tap_shift) for level in (0,) + levels + (0,)]
            s.set_taps(channel, words)
            s.set_weights(channel, random_weights(rng))
            s.set_code_rate(channel, FAST_CODE_RATE + rng.getrandbits(29))
            s.dump(0, channel)
            x = regressors(words, tap_shift)
            assert abs(slope_sum(x)) >= 20470 or channel == CHANNELS - 1, s.name

    # Slope sums whose 57 P lands on a half, which rounds up for either sign (28.5 to 29, -28.5 to -28)
    for target in (512, -512):
        s = new(f"projection at a half, P {target}")
        s.check_budget = True
        channel = rng.randrange(CHANNELS)
        taps = find_taps(rng, lambda x: slope_sum(x) == target)
        weights = random_weights(rng)
        s.set_taps(channel, taps)
        s.set_weights(channel, weights)
        s.set_code_rate(channel, FAST_CODE_RATE + rng.getrandbits(29))
        s.dump(1, channel)
        s.step_shift = half_step(taps, weights, s.code_rate_of(channel), target)
    return scenarios


def find_taps(rng, wanted):
    """Readout taps at TAP_SHIFT 0 whose regressors satisfy wanted."""
    for _ in range(1000000):
        taps = [0] + [rng.randint(-700, 700) for _ in range(4)] + [0]
        if wanted(regressors(taps, 0)):
            return taps
    raise RuntimeError("no taps found")


def half_step(taps, weights, code_rate, slope):
    """The largest STEP_SHIFT at which rounding p down at the half changes an unsaturated weight."""
    down = (57 * slope) >> 10
    assert round_shift(57 * slope, 10) == down + 1
    for step_shift in range(31, -1, -1):
        new, _ = update(taps, weights, 0, step_shift, code_rate)
        wrong, _ = update(taps, weights, 0, step_shift, code_rate, down)
        if any(a != b and -128 < a < 127 and -128 < b < 127 for a, b in zip(new, wrong)):
            return step_shift
    raise RuntimeError("no step shift tells the two roundings apart")


def fitted_step(scenario, rng):
    """A step shift that brings the largest correction of the first channel to a few units."""
    channel = scenario.dumps[0][1]
    x = regressors(scenario.taps_of(channel), scenario.tap_shift)
    v, _ = projected(x, scenario.code_rate_of(channel))
    _, y = update(scenario.taps_of(channel), scenario.weights_of(channel), scenario.tap_shift, 0,
                  scenario.code_rate_of(channel))
    largest = max(abs(y * value) for value in v)
    return min(31, max(0, largest.bit_length() - rng.randint(2, 7)))


def coverage(scenarios):
    """Counts of updated weights by outcome, to show the cases reach every branch."""
    counts = {"moved": 0, "saturated": 0, "unchanged": 0, "response saturated": 0, "updates": 0,
              "projected": 0, "projection at a half": 0, "largest projected regressor": 0}
    for scenario in scenarios:
        for channel, written in scenario.served():
            old = scenario.weights_of(channel)
            code_rate = scenario.code_rate_of(channel)
            new, y = update(scenario.taps_of(channel), old, scenario.tap_shift, scenario.step_shift, code_rate)
            counts["updates"] += 1
            counts["response saturated"] += abs(y) in (524287, 524288)
            x = regressors(scenario.taps_of(channel), scenario.tap_shift)
            v, projection = projected(x, code_rate)
            if projection is not None:
                counts["projected"] += 1
                counts["projection at a half"] += (57 * slope_sum(x)) % 1024 == 512
                largest = max(abs(value) for value, u in zip(v, DIRECTION) if u)
                counts["largest projected regressor"] = max(counts["largest projected regressor"], largest)
            for j in range(16):
                if j in (7, 8):
                    continue
                if new[j] in (-128, 127) and new[j] != old[j]:
                    counts["saturated"] += 1
                elif new[j] != old[j]:
                    counts["moved"] += 1
                else:
                    counts["unchanged"] += 1
    return counts


def load_project_model(path):
    spec = importlib.util.spec_from_file_location("project_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def compare_with_model(scenarios, path):
    model = load_project_model(path)
    cases = 0
    mismatches = 0
    for scenario in scenarios:
        for channel, _ in scenario.served():
            taps = scenario.taps_of(channel)
            weights = scenario.weights_of(channel)
            code_rate = scenario.code_rate_of(channel)
            ours, _ = update(taps, weights, scenario.tap_shift, scenario.step_shift, code_rate)
            theirs = model.lms_update(taps, weights, scenario.tap_shift, scenario.step_shift, code_rate)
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
    parser.add_argument("--model", help="project reference model to compare the golden against")
    args = parser.parse_args()
    set_lanes(args.lanes)

    # Worked example of the specification, section Projection on fast codes
    example = [-840, -698, -556, -414, -272, -130, 12, 154, 270, 358, 446, 534, 623, 711, 799, 887]
    v, projection = projected(example, FAST_CODE_RATE)
    assert (slope_sum(example), projection) == (1634, 91)
    assert [v[j] for j in (4, 5, 6, 9, 10, 11)] == [-363, -312, -170, 176, 264, 443]
    assert slope_sum(v) == -4

    scenarios = build_scenarios(args.seed)
    golden = update
    if args.corrupt:
        def golden(taps, weights, tap_shift, step_shift, code_rate):
            new, y = update(taps, weights, tap_shift, step_shift, code_rate)
            new[0] = to_signed(new[0] ^ 1, 8)
            return new, y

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
    print(f"{len(scenarios)} scenarios, {len(words)} words written to {args.output}")
    print("weights: " + ", ".join(f"{key} {value}" for key, value in coverage(scenarios).items()))

    if args.model and not compare_with_model(scenarios, args.model):
        sys.exit(1)


if __name__ == "__main__":
    main()
