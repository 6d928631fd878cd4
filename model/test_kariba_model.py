"""Self-checks of the reference model: python3 model/test_kariba_model.py"""

import random
import unittest

import kariba_model as km
import lms_slope


def response_without_guard_bits(weights, x):
    total = 0
    for w, value in zip(weights, x):
        total = km.saturate(total + w * value, 20)
    return total


class LmsTest(unittest.TestCase):

    def test_cancelling_weights(self):
        # Taps on a straight line give d1 = d2 = d3 = -1000, so every regressor is 1000
        taps = [0, 1500, 500, -500 & km.MASK32, -1500 & km.MASK32, 0]
        x = km.lms_regressors(taps, 0)
        self.assertEqual(x, [1000] * 16)
        weights = [100] * 8 + [-100] * 8
        self.assertEqual(km.lms_response(weights, x), 0)
        self.assertEqual(km.lms_update(taps, weights, 0, 12), weights)

        # A 20-bit sum that saturates on every step stops at 524,287 and ends far from 0
        self.assertEqual(response_without_guard_bits(weights, x), 524287 - 800000)

    def test_saturated_weights(self):
        taps = [0, 0x80000000, 0x7FFFFFFF, 0x7FFFFFFF, 0x80000000, 0]
        x = km.lms_regressors(taps, 0)
        self.assertEqual((min(x), max(x)), (-2048, 2047))
        weights = [-128] * 8 + [127] * 8
        y = km.lms_response(weights, x)
        self.assertIn(y, (-524288, 524287))
        updated = km.lms_update(taps, weights, 0, 0)
        self.assertEqual(updated[7], weights[7])
        self.assertEqual(updated[8], weights[8])
        self.assertTrue(all(value in (-128, 127) for value in updated))

    def test_rounding(self):
        self.assertEqual(km.rounded_shift(5, 1), 3)
        self.assertEqual(km.rounded_shift(-5, 1), -2)
        self.assertEqual(km.rounded_shift(-6, 2), -1)
        self.assertEqual(km.rounded_shift(-7, 0), -7)

    def test_held_weights(self):
        generator = random.Random(7)
        weights = [generator.randint(-128, 127) for _ in range(16)]
        for _ in range(200):
            taps = [generator.getrandbits(32) for _ in range(6)]
            weights_new = km.lms_update(taps, weights, generator.randint(0, 20),
                                        generator.randint(0, 24), generator.getrandbits(32))
            self.assertEqual(weights_new[7:9], weights[7:9])
            self.assertTrue(all(-128 <= w <= 127 for w in weights_new))
            weights = weights_new


    def test_projection_example(self):
        # The L5/E5a direct case at +e, as the specification works it through
        x = [-840, -698, -556, -414, -272, -130, 12, 154, 270, 358, 446, 534, 623, 711, 799, 887]
        projected = km.lms_projected(x, 411 << 22)
        self.assertEqual(projected[4:12], [-363, -312, -170, 154, 270, 176, 264, 443])
        self.assertEqual(projected[:4] + projected[12:], x[:4] + x[12:])
        self.assertEqual(sum(u * value for u, value in zip(km.LMS_DIRECTION, projected)), -4)

    def test_projection_by_code_rate(self):
        generator = random.Random(11)
        for _ in range(500):
            x = [generator.randint(-1000, 1000) for _ in range(16)]
            slow = generator.randrange(km.LMS_FAST_CODE_RATE)
            self.assertEqual(km.lms_projected(x, slow), x)
            fast = generator.randrange(km.LMS_FAST_CODE_RATE, 1 << 32)
            projected = km.lms_projected(x, fast)
            # 57/1024 is 1/18 less 0.2%, so the part left along the direction is the rounding
            # of p plus 0.2% of the sum
            total = sum(u * value for u, value in zip(km.LMS_DIRECTION, x))
            left = sum(u * value for u, value in zip(km.LMS_DIRECTION, projected))
            self.assertLessEqual(abs(left), 9 + abs(total) // 500 + 1)

    def test_slow_code_update_unchanged(self):
        # Below 1/8 chip a sample the update is the one without projection
        generator = random.Random(12)
        for _ in range(100):
            taps = [generator.getrandbits(32) for _ in range(6)]
            weights = [generator.randint(-128, 127) for _ in range(16)]
            x = km.lms_regressors(taps, 3)
            y = km.lms_response(weights, x)
            expected = [w if j in (7, 8) else km.saturate(w - km.rounded_shift(y * x[j], 16), 8)
                        for j, w in enumerate(weights)]
            self.assertEqual(km.lms_update(taps, weights, 3, 16, km.LMS_FAST_CODE_RATE - 1),
                             expected)


class OffsetTest(unittest.TestCase):

    SLOW = km.LMS_FAST_CODE_RATE - 1

    def test_offset_only(self):
        generator = random.Random(21)
        for _ in range(300):
            height = generator.randint(1, 127)
            weights = [generator.randint(-128, 127) for _ in range(4)] + [0] * 3
            weights += [height, height] + [0] * 7
            taps = [generator.getrandbits(32) for _ in range(6)]
            updated = km.lms_update_offset(taps, weights, generator.randint(0, 20),
                                           generator.randint(0, 24), self.SLOW)
            self.assertEqual(updated[4:], weights[4:])
            limit = height + (height >> 1)
            self.assertLessEqual(abs(sum(updated[:4])), max(limit, abs(sum(weights[:4]))))
            if updated != weights:
                self.assertLessEqual(max(updated[:4]) - min(updated[:4]), 1)

    def test_worked_update(self):
        # t = (400, 1200, 1170, 400), amplitude 785, estimate -13 x 400 + 24 x 1200 - 25 x 1170
        # + 16 x 400 = 750 and 23 after the shift, so the balance is -64 x 23 / 785 = -1.9. From
        # a sum of 5 the response is 5 x 785 + 64 x 23 = 5,397 and the step rnd(5,397, 10) = 5
        # takes the sum to 0. It then steps to -1 and -2, where the response of -98 rounds to no
        # step.
        taps = [0, 400, 1200, 1170, 400, 0]
        weights = [1, 1, 1, 2] + [0] * 3 + [64, 64] + [0] * 7
        amplitude, estimate, clipped = km.lms_offset_terms(taps, 0)
        self.assertEqual((amplitude, estimate, clipped), (785, 23, False))
        updated = km.lms_update_offset(taps, weights, 0, 10, self.SLOW)
        self.assertEqual(updated[:4], [0, 0, 0, 0])
        for _ in range(20):
            updated = km.lms_update_offset(taps, updated, 0, 10, self.SLOW)
        self.assertEqual(updated[:4], [-1, -1, 0, 0])

    def test_direct_peak(self):
        # The table is not odd, but a direct peak of the L1/E1 shape (outer taps 0.351 of the
        # inner ones) puts the balance -h e / a within half a unit of 0 at any level
        for inner in range(64, 1024, 5):
            outer = round(inner * 0.3513)
            amplitude, estimate, _ = km.lms_offset_terms([0, outer, inner, inner, outer, 0], 0)
            self.assertLess(abs(64 * estimate / amplitude), 0.5)

    def test_gate(self):
        # 16 x 197 exceeds 4 x 785, so the estimate of 23 is forced to 0 and the offset decays
        taps = [196, 400, 1200, 1170, 400, 0]
        self.assertEqual(km.lms_offset_terms(taps, 0)[1], 23)
        taps[0] = 197
        self.assertEqual(km.lms_offset_terms(taps, 0)[1], 0)
        weights = [2, 2, 2, 2] + [0] * 3 + [64, 64] + [0] * 7
        for _ in range(10):
            weights = km.lms_update_offset(taps, weights, 0, 10, self.SLOW)
        self.assertEqual(weights[:4], [0, 0, 0, 0])

    def test_limits_and_holds(self):
        taps = [0, 100, 0, 100, 2047, 0]
        narrow = [0] * 7 + [64, 64] + [0] * 7
        self.assertEqual(km.lms_update_offset(taps, narrow, 0, 0, self.SLOW)[:4], [-24] * 4)
        half = [0] * 7 + [32, 32] + [0] * 7
        self.assertEqual(km.lms_update_offset(taps, half, 0, 0, self.SLOW)[:4], [-12] * 4)

        # A saturated tap term or a fast code clears the offset. A shaped replica or no amplitude
        # leaves the weights as they are.
        saturated = [0, 400, 1200, 2048, 400, 0]
        self.assertEqual(km.lms_update_offset(saturated, [5] * 4 + narrow[4:], 0, 10,
                                              self.SLOW)[:4], [0] * 4)
        shaped = [5] * 4 + narrow[4:12] + [-16] * 4
        self.assertEqual(km.lms_update_offset(taps, shaped, 0, 0, self.SLOW), shaped)
        silent = [0, 100, 0, -100 & km.MASK32, 2047, 0]
        self.assertEqual(km.lms_update_offset(silent, [5] * 4 + narrow[4:], 0, 0, self.SLOW)[:4],
                         [5] * 4)

    def test_band_switch(self):
        # An offset settled on L1/E1 is cleared at the first dump after CODE_RATE moves to
        # L5/E5a, whatever the taps hold, and stays 0 there
        taps = [0, 400, 1200, 1200, 400, 0]
        narrow = [0] * 7 + [64, 64] + [0] * 7
        weights = [9, 9, 10, 10] + narrow[4:]
        for tap_values in (taps, [0] * 6, [0, 400, 1200, 2048, 400, 0]):
            updated = km.lms_update_offset(tap_values, weights, 0, 10, km.LMS_FAST_CODE_RATE)
            self.assertEqual(updated, narrow)
        self.assertEqual(km.lms_update_offset(taps, narrow, 0, 10, km.LMS_FAST_CODE_RATE), narrow)

        # A fast channel with a shaped replica or no slope weights keeps every weight
        shaped = [5] * 4 + narrow[4:12] + [-16] * 4
        self.assertEqual(km.lms_update_offset(taps, shaped, 0, 10, km.LMS_FAST_CODE_RATE), shaped)
        flat = [5] * 4 + [0] * 12
        self.assertEqual(km.lms_update_offset(taps, flat, 0, 10, km.LMS_FAST_CODE_RATE), flat)


class SlopeTest(unittest.TestCase):

    def test_segment_model(self):
        # With sharp transitions only segments 7 and 8 lie within +-e of the boundary, so the
        # other 14 weights leave the slope exactly as the host set it.
        band = lms_slope.Band("sharp", 0.0, lms_slope.L5.code_rate, lms_slope.L5.integration)
        case = lms_slope.Case("sharp", band, lms_slope.DIRECT, 14)
        signal = [lms_slope.samples(case, sign * lms_slope.CODE_ERROR) for sign in (1, -1)]
        generator = random.Random(9)
        weights = [generator.randint(-128, 127) for _ in range(16)]
        weights[7:9] = case.weights[7:9]
        held = lms_slope.slope(case, signal, case.weights, case.weights)
        self.assertLess(held, 0)
        self.assertEqual(lms_slope.slope(case, signal, weights, weights), held)

    def test_slope_held_on_l5(self):
        # 400 updates take the L5/E5a weights close to where they settle
        for result in lms_slope.run_band(lms_slope.L5, lms_slope.BENCH_CASES, 400):
            self.assertGreaterEqual(result.ratio, lms_slope.SLOPE_BOUND, result.case.name)

    def test_regressors_follow_the_code_error(self):
        # The +e and -e taps differ only through the slope term, which is largest beside the
        # transition, so the update sees the direct path's slope in every segment.
        case = lms_slope.BENCH_CASES[0]
        _, taps, tap_shift, _ = lms_slope.band_setup(case.band, [case])
        plus, minus = (km.lms_regressors(pair, tap_shift) for pair in taps[case])
        change = [a - b for a, b in zip(plus, minus)]
        self.assertTrue(all(value > 0 for value in change))
        self.assertEqual(max(change), max(change[7], change[8]))


class SignalTest(unittest.TestCase):

    def test_sample_and_wipe_off(self):
        word = km.pack_sample(7, -8, -1, 3)
        self.assertEqual(km.unpack_sample(word, 0), (7, -8))
        self.assertEqual(km.unpack_sample(word, 1), (-1, 3))
        self.assertEqual(km.wipe_off(7, -8, 0), (14 - 8, -16 - 7))
        self.assertEqual(km.wipe_off(-8, -8, 0x80000000), (24, 8))

    def test_tap_indices(self):
        self.assertEqual(km.tap_chip_indices(10, 0), (8, 9, 9, 10, 10, 11))
        self.assertEqual(km.tap_chip_indices(10, 0x40000000), (9, 9, 10, 10, 11, 11))
        self.assertEqual(km.tap_chip_indices(10, 0xC0000000), (9, 10, 10, 11, 11, 12))

    def test_replica_segments(self):
        code = [0, 1] * 64
        weights = list(range(16))
        # just before the boundary at m + 1 the segment is 7, just after it is 8
        self.assertEqual(km.replica(code, 4, 0xFFFFFFFF, weights), -7)
        self.assertEqual(km.replica(code, 5, 0x00000000, weights), -8)
        self.assertEqual(km.replica([0] * 128, 5, 0, weights), 0)

    def test_epoch_and_dump(self):
        code = [random.Random(3).getrandbits(1) for _ in range(128)]
        channel = km.make_channel(0, 0x80000000, 128, 0, 0, 0, 0, 0x80000000, 127, 0,
                                  [0] * 16)
        samples = [km.pack_sample(1, 0, 0, 0)] * 8
        state, dumps = km.correlate_block(channel, samples, code, first_sample=2048)
        self.assertEqual(len(dumps), 1)
        self.assertEqual(dumps[0].sample, 0)
        self.assertEqual(dumps[0].words[0], 2049)
        self.assertEqual(state.words[km.CODE_STATE], 3 | 0 << 16)
        self.assertEqual(state.words[km.CODE_FRAC], 0x80000000)

    def test_count_above_integration(self):
        code = [random.Random(3).getrandbits(1) for _ in range(128)]
        channel = km.make_channel(0, 0x80000000, 128, 0, 0, 7, 0, 0x80000000, 125, 0, [0] * 16)
        channel.words[km.CODE_STATE] = 125 | 18 << 16
        samples = [km.pack_sample(1, 0, 0, 0)] * 8
        state, dumps = km.correlate_block(channel, samples, code)
        self.assertEqual([dump.sample for dump in dumps], [4])
        self.assertEqual(state.words[km.CODE_STATE], 1 | 0 << 16)

    def test_index_at_or_above_length(self):
        code = [random.Random(3).getrandbits(1) for _ in range(128)]
        channel = km.make_channel(0, 0x10000000, 128, 0, 0, 0, 0, 0, 0, 0, [0] * 16)
        channel.words[km.CODE_STATE] = 130
        samples = [km.pack_sample(1, 0, 0, 0)] * 20
        state, dumps = km.correlate_block(channel, samples, code)
        self.assertEqual([dump.sample for dump in dumps], [0])
        self.assertEqual(state.words[km.CODE_STATE], 3)

    def test_code_memory_image(self):
        code = [random.Random(5).getrandbits(1) for _ in range(1023)]
        words = km.code_memory_words(code)
        self.assertEqual(len(words), 17)
        self.assertEqual(km.code_from_memory(words, 0, 1023), code)
        for j in range(5):
            self.assertEqual((words[(1023 + j) // 64] >> ((1023 + j) % 64)) & 1, code[j])


class ChipTest(unittest.TestCase):

    def test_host_write_to_active_channel(self):
        chip = km.ChipModel(lambda k: 0, 3)
        channel = km.make_channel(1, 0x10000000, 128, 0, 0, 0, 0, 0, 0, 0, [0] * 16)
        chip.load_code(0, 0, [0] * 128)
        chip.load_channel(0, channel)
        chip.start(1, 0)
        chip.run_block(0)
        self.assertEqual(chip.registers[km.ACTIVE], 1)
        before = chip.host_read(km.store_address(0, km.CARR_PHASE))
        chip.host_write(km.store_address(0, km.CARR_PHASE), before ^ 1)
        chip.host_write(km.store_address(0, km.CARR_RATE), 5)
        self.assertEqual(chip.host_read(km.store_address(0, km.CARR_PHASE)), before)
        self.assertEqual(chip.host_read(km.store_address(0, km.CARR_RATE)), 5)

    def test_lane_count(self):
        chip = km.ChipModel(lambda k: 0, 3)
        self.assertEqual(chip.host_read(km.ID), 0x4B430103)
        chip.host_write(km.ENABLE_NEXT, km.MASK32)
        chip.host_write(km.DUMP_MASK, km.MASK32)
        self.assertEqual(chip.host_read(km.ENABLE_NEXT), 0x3FFFF)
        self.assertEqual(chip.host_read(km.DUMP_MASK), 0x3FFFF)
        chip.host_write(km.lane_base(3) + 252, 5)
        self.assertEqual(chip.host_read(km.lane_base(3) + 252), 0)
        chip.host_write(km.lane_base(2) + 252, 5)
        self.assertEqual(chip.host_read(km.lane_base(2) + 252), 5)

    def test_sample_clock(self):
        clock = km.SampleClock()
        clock.period_register = 3
        clock.epoch_period = 3
        rises = []
        for edge in range(200):
            pps = 1 if 101 <= edge < 120 else 0
            clock.step(pps)
            if clock.phase == 0 and clock.epoch:
                rises.append(edge)
            if edge == 102:
                expected = (clock.sample_count, clock.phase)
        self.assertEqual([b - a for a, b in zip(rises, rises[1:])], [12] * (len(rises) - 1))
        self.assertEqual((clock.pps_count, clock.pps_phase), expected)
        self.assertEqual(clock.pps_event, 1)

    def test_pps_high_at_reset(self):
        clock = km.SampleClock()
        for edge in range(300):
            clock.step(1 if edge < 100 or edge >= 200 else 0)
            if edge < 200:
                self.assertEqual(clock.pps_event, 0)
        self.assertEqual(clock.pps_event, 1)

    def test_first_epoch(self):
        clock = km.SampleClock()
        while not (clock.phase == 0 and clock.epoch):
            clock.step()
        self.assertEqual(clock.sample_count, km.EPOCH_PERIOD_RESET)


if __name__ == "__main__":
    unittest.main()
