#!/usr/bin/env python3
"""Vectors and expected results for the lane testbench, from the project's reference model.

    lane_check.py generate DIR      writes DIR/lane_vectors.txt and DIR/lane_expected.txt
    lane_check.py check DIR [--wrong]
                                    compares DIR/lane_results.txt with the expected results;
                                    --wrong alters one expected word to show that a miss fails
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import kariba_model as km  # noqa: E402

MASK32 = 0xFFFFFFFF
CHIP = 1 << 32
BLOCKS = 4
SEED = 7


def placed_start(length, rate, integration, sample):
    """Phase and epoch count that put a dump on the given sample, counted from the run's start."""
    period = length * CHIP
    start = (-(sample + 1) * rate + rate // 2) % period
    epochs = (start + (sample + 1) * rate) // period
    count = (-epochs) % (integration + 1)
    return start >> 32, start & MASK32, count


def make_channels(generator):
    def weights():
        values = [generator.randint(-128, 127) for _ in range(16)]
        values[3] = -128
        return values

    channels = {}

    # Slot 0: random phases, weights rewritten by a locked burst after block 1. A length of 129
    # makes the window wrap one or two cycles after it enters the code's last word.
    channels[0] = dict(length=129, code_slot=0, band=0, integration=2,
                       carr_rate=0x0A3D70A3, code_rate=int(0.37 * CHIP),
                       carr_phase=generator.getrandbits(32), chip=17,
                       frac=generator.getrandbits(32), count=1, weights=weights())

    # Slot 1: dump on the last sample of block 1, so it is written in the next context window
    rate = int(0.3 * CHIP)
    chip, frac, count = placed_start(128, rate, 2, 2047)
    channels[1] = dict(length=128, code_slot=3, band=1, integration=2,
                       carr_rate=0xF3000000, code_rate=rate, carr_phase=0x12345678,
                       chip=chip, frac=frac, count=count, weights=weights())

    # Slot 2: dump on the first sample of block 1, while slot 1's dump may still be pending
    rate = int(0.55 * CHIP)
    chip, frac, count = placed_start(200, rate, 2, 1024)
    channels[2] = dict(length=200, code_slot=5, band=0, integration=2,
                       carr_rate=0x01000000, code_rate=rate, carr_phase=0x9ABCDEF0,
                       chip=chip, frac=frac, count=count, weights=weights())

    # Slot 4: long code, one epoch per integration
    channels[4] = dict(length=1023, code_slot=1, band=1, integration=0,
                       carr_rate=0x2468ACE0, code_rate=int(0.9 * CHIP),
                       carr_phase=generator.getrandbits(32), chip=1000,
                       frac=generator.getrandbits(32), count=0, weights=weights())
    return channels


def region(channel):
    return km.make_channel(channel["carr_rate"], channel["code_rate"], channel["length"],
                           channel["code_slot"], channel["band"], channel["integration"],
                           channel["carr_phase"], channel["frac"], channel["chip"],
                           channel["count"], channel["weights"])


def scenario():
    generator = random.Random(SEED)
    channels = make_channels(generator)
    codes = {}
    for channel in channels.values():
        codes[channel["code_slot"]] = [generator.getrandbits(1) for _ in range(channel["length"])]
    blocks = []
    for block in range(BLOCKS):
        samples = [generator.getrandbits(16) for _ in range(km.BLOCK_SAMPLES)]
        first = (CHIP - 2048 + 1024 * block) & MASK32
        blocks.append((first, samples))
    new_weights = [generator.randint(-128, 127) for _ in range(16)]
    return channels, codes, blocks, new_weights


def generate(directory):
    channels, codes, blocks, new_weights = scenario()
    active = sum(1 << slot for slot in channels)
    lines = []
    known = []

    for code_slot, code in codes.items():
        for h, word in enumerate(km.code_host_words(code)):
            address = 0x800 + 2 * km.CODE_SLOT_WORDS * code_slot + h
            lines.append(f"C {address:03x} {word:08x}")
            known.append((address, word))
    for slot, channel in channels.items():
        words = region(channel).words
        for word in range(25):
            lines.append(f"C {42 * slot + word:03x} {words[word]:08x}")
        for word in range(4):
            known.append((42 * slot + word, words[word]))

    # Weights of slot 0 change after block 1, and slot 4 gets its own weights again mid-window
    new_words = km.pack_weights(new_weights)
    lines.append("L 1 5 {:03x} {}".format(21, " ".join(f"{w:08x}" for w in new_words)))
    slot4_words = km.pack_weights(channels[4]["weights"])
    lines.append("L 1 2 {:03x} {}".format(4 * 42 + 21, " ".join(f"{w:08x}" for w in slot4_words)))
    for k, word in enumerate(slot4_words):
        known.append((4 * 42 + 21 + k, word))

    for address, value in known:
        lines.append(f"R {address:03x} {value:08x}")

    for first, samples in blocks:
        lines.append(f"B {first:08x} {active:02x}")
        for w in range(256):
            value = 0
            for i in range(4):
                value |= samples[4 * w + i] << (16 * i)
            lines.append(f"{value:016x}")

    with open(os.path.join(directory, "lane_vectors.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Expected results
    expected = []
    for slot, channel in channels.items():
        state = region(channel)
        code = codes[channel["code_slot"]]
        for block, (first, samples) in enumerate(blocks):
            if slot == 0 and block == 2:
                state.set_weights(new_weights)
            state, dumps = km.correlate_block(state, samples, code, first_sample=first)
            for dump in dumps:
                expected.append(("DUMP", slot, list(dump.words)))
        expected.append(("STATE", slot, state.words[4:21]))
    with open(os.path.join(directory, "lane_expected.txt"), "w") as handle:
        for kind, slot, words in expected:
            handle.write(f"{kind} {slot} " + " ".join(f"{w:08x}" for w in words) + "\n")
    print(f"generated {len(lines)} vector lines, {sum(1 for e in expected if e[0] == 'DUMP')} expected dumps")


def read_records(path):
    records = {}
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "FIGURE":
                figures[fields[1]] = int(fields[2])
                continue
            key = (fields[0], int(fields[1]))
            records.setdefault(key, []).append([int(x, 16) for x in fields[2:]])
    return records, figures


def check(directory, wrong):
    results_path = os.path.join(directory, "lane_results.txt")
    if not os.path.exists(results_path):
        print("FAIL no results from the testbench")
        return 1
    expected, _ = read_records(os.path.join(directory, "lane_expected.txt"))
    actual, figures = read_records(results_path)
    if wrong:
        first = sorted(k for k in expected if k[0] == "DUMP")[0]
        expected[first][0][3] ^= 1
    failures = 0
    for key in sorted(set(expected) | set(actual)):
        want = expected.get(key, [])
        got = actual.get(key, [])
        if len(want) != len(got):
            print(f"FAIL {key[0]} slot {key[1]}: {len(got)} records, expected {len(want)}")
            failures += 1
        for index, (w, g) in enumerate(zip(want, got)):
            for word, (a, b) in enumerate(zip(w, g)):
                if a != b:
                    print(f"FAIL {key[0]} slot {key[1]} record {index} word {word}: {b:08x}, expected {a:08x}")
                    failures += 1
    limits = [("bus_errors", 0, 0), ("max_outstanding", 1, 4), ("max_lane_store_run", 1, 3),
              ("min_context_margin", 1, 1000), ("checked_reads", 1, 10 ** 9)]
    for name, low, high in limits:
        value = figures.get(name)
        if value is None or not low <= value <= high:
            print(f"FAIL figure {name} = {value}, expected {low} to {high}")
            failures += 1
    dumps = sum(len(v) for k, v in expected.items() if k[0] == "DUMP")
    for name in sorted(figures):
        print(f"FIGURE {name} {figures[name]}")
    if failures:
        print(f"FAIL {failures} mismatches")
        return 1
    print(f"PASS {dumps} dumps and {sum(1 for k in expected if k[0] == 'STATE')} channel states match the model")
    return 0


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("generate", "check"):
        print(__doc__)
        return 2
    if sys.argv[1] == "generate":
        generate(sys.argv[2])
        return 0
    return check(sys.argv[2], "--wrong" in sys.argv[3:])


if __name__ == "__main__":
    sys.exit(main())
