#!/usr/bin/env python3
# Reference model tests

import math
import os
import random
import subprocess
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import hdm_model as model
import make_vectors
import prove_neglog

# Set HDM_INJECT_FRACTION to a wrong F (24, say) to see the proof test fail.
PROOF_FRACTION = int(os.environ.get("HDM_INJECT_FRACTION", model.NEGLOG_FRACTION))
TOO_SMALL_FRACTION = 24

_reachable = None


def reachable_set():
    global _reachable
    if _reachable is None:
        _reachable = (prove_neglog.Reachable(), prove_neglog.exact_brackets())
    return _reachable


def random_counts(rng, density=0.3, limit=255):
    return [[rng.randrange(limit + 1) if rng.random() < density else 0 for _ in range(model.POINTS)]
            for _ in range(model.BINS)]


class QuantizerTest(unittest.TestCase):
    def test_bins(self):
        cases = [
            ((0, 0x20), 8), ((-1, 0x20), 7), ((-1, 1), 7), ((1, 255), 8),
            ((-128, 16), 0), ((127, 16), 15), ((-128, 255), 0), ((127, 255), 15),
            ((-9, 32), 6), ((-8, 32), 7), ((63, 32), 15), ((64, 32), 15), ((-72, 32), 0),
            ((55, 37), 15), ((-55, 37), 0), ((100, 0), 8), ((-100, 0), 8),
        ]
        for (sample, gain), expected in cases:
            self.assertEqual(model.quantize(sample, gain), expected, (sample, gain))

    def test_against_division(self):
        for sample in range(-128, 128):
            for gain in (0, 1, 16, 32, 100, 255):
                expected = min(max(math.floor(sample * gain / 256) + 8, 0), 15)
                self.assertEqual(model.quantize(sample, gain), expected)

    def test_address_and_fields(self):
        self.assertEqual(model.table_address(-128, 127, 16), 0 * 16 + 15)
        self.assertEqual(model.table_address(127, -128, 16), 15 * 16 + 0)
        smp_data, smp_dec = model.pack_sample([(1, -2, 3), (-128, 127, 15), (0, 0, 0), (5, 6, 7)])
        self.assertEqual(smp_data & 0xFFFF, 0xFE01)
        self.assertEqual((smp_data >> 16) & 0xFFFF, 0x7F80)
        self.assertEqual(smp_dec, 0x70F3)
        self.assertEqual(model.unpack_sample(smp_data, smp_dec, 1), (-128, 127, 15))
        self.assertEqual([model.polarization(lane) for lane in range(4)], [0, 0, 1, 1])


class LabelTest(unittest.TestCase):
    def test_labels(self):
        expected = {0: 0b0000, 1: 0b0001, 2: 0b0011, 3: 0b0010, 4: 0b0100, 5: 0b0101,
                    10: 0b1111, 12: 0b1000, 15: 0b1010}
        for point, label in expected.items():
            self.assertEqual(model.point_label(point), label, point)
        self.assertEqual(sorted(model.point_label(point) for point in range(16)), list(range(16)))


class MinstarTest(unittest.TestCase):
    def test_correction_steps(self):
        expected = {0: 3, 1: 2, 2: 2, 3: 2, 4: 1, 5: 1, 8: 1, 9: 0, 10: 0, 264: 0}
        for distance, value in expected.items():
            self.assertEqual(model.correction(distance), value, distance)

    def test_correction_formula(self):
        for distance in range(300):
            value = 4 * math.log(1 + math.exp(-distance / 4))
            self.assertGreater(abs(value - math.floor(value) - 0.5), 1e-3)
            self.assertEqual(model.correction(distance), round(value), distance)

    def test_operator(self):
        self.assertEqual(model.minstar(10, 10), 7)
        self.assertEqual(model.minstar(10, 13), 8)
        self.assertEqual(model.minstar(14, 10), 9)
        self.assertEqual(model.minstar(0, 9), 0)
        self.assertEqual(model.minstar(-6, -6), -9)
        self.assertEqual(model.minstar(255, 255), 252)


class NetworkTest(unittest.TestCase):
    def test_sharing(self):
        sizes = [len(level) for level in model.NETWORK_LEVELS]
        print("\n  distinct operators per level: %s" % sizes)
        self.assertEqual(sizes, [16, 12, 8])
        self.assertEqual(sum(sizes), 36)

        # Count the operator uses of the 8 trees before merging.
        uses = [0, 0, 0]
        for bit in range(4):
            for value in range(2):
                points = [point for point in range(16) if model.label_bit(point, bit) == value]
                self.assertEqual(len(points), 8)
                for level in range(3):
                    uses[level] += len(points) >> (level + 1)
        self.assertEqual(uses, [32, 16, 8])

    def test_tree_leaves(self):
        def leaves(level, index):
            if level < 0:
                return [index]
            left, right = model.network_operands(level)[index]
            return leaves(level - 1, left) + leaves(level - 1, right)

        for bit in range(4):
            for value in range(2):
                expected = [point for point in range(16) if model.label_bit(point, bit) == value]
                self.assertEqual(leaves(2, model.NETWORK_ROOTS[bit][value]), expected)

    def test_value_range(self):
        _, metrics = model.evaluate_network([0] * 16)
        self.assertEqual(metrics, [[-9, -9]] * 4)
        _, metrics = model.evaluate_network([255] * 16)
        self.assertEqual(metrics, [[246, 246]] * 4)

    def test_one_point(self):
        # Point 0 at 0, the rest at 255: every bit favours 0.
        entries = [0] + [255] * 15
        self.assertEqual(model.raw_llrs(model.make_word(entries)), [246] * 4)
        # Point 10 (label 1111) alone: every bit favours 1.
        entries = [255] * 16
        entries[10] = 0
        self.assertEqual(model.raw_llrs(model.make_word(entries)), [-246] * 4)

    def test_extreme_llr(self):
        entries = [0 if model.label_bit(point, 2) == 0 else 255 for point in range(16)]
        self.assertEqual(model.raw_llrs(model.make_word(entries))[2], 255)


class ScaleTest(unittest.TestCase):
    def test_ties(self):
        cases = {
            0: [(0, 0), (1, 1), (-1, -1), (31, 31), (-31, -31)],
            1: [(1, 1), (-1, -1), (3, 2), (-3, -2), (2, 1), (61, 31), (-61, -31)],
            2: [(1, 0), (2, 1), (-2, -1), (6, 2), (-6, -2), (5, 1), (-5, -1), (122, 31), (-122, -31)],
            3: [(3, 0), (4, 1), (-4, -1), (12, 2), (-12, -2), (11, 1), (-3, 0), (244, 31), (-244, -31)],
        }
        for shift, pairs in cases.items():
            for value, expected in pairs:
                self.assertEqual(model.scale_llr(value, shift), expected, (value, shift))

    def test_saturation(self):
        cases = [(32, 0, 31), (-32, 0, -31), (264, 0, 31), (-264, 0, -31), (63, 1, 31), (-63, 1, -31),
                 (126, 2, 31), (-126, 2, -31), (252, 3, 31), (-252, 3, -31), (255, 3, 31), (-255, 3, -31)]
        for value, shift, expected in cases:
            self.assertEqual(model.scale_llr(value, shift), expected, (value, shift))

    def test_symmetry(self):
        for shift in range(4):
            for value in range(265):
                self.assertEqual(model.scale_llr(-value, shift), -model.scale_llr(value, shift))


class LaneTest(unittest.TestCase):
    def test_invalid_table(self):
        word = model.make_word([0] + [255] * 15)
        self.assertEqual(model.lane_llrs(word, 0, 0), [0, 0, 0, 0])
        self.assertEqual(model.lane_llrs(word, 1, 0), [31] * 4)
        self.assertEqual(model.lane_llrs(word, 1, 3), [31] * 4)

    def test_packing(self):
        data = model.pack_llr_data([[1, -1, 31, -31], [0, 0, 0, 0], [2, 0, 0, 0], [0, 0, 0, -2]])
        self.assertEqual(data & 0xFFFFFF, 1 | (0x3F << 6) | (31 << 12) | (0x21 << 18))
        self.assertEqual((data >> 48) & 0x3F, 2)
        self.assertEqual(data >> 90, 0x3E)
        self.assertEqual(model.unpack_llr_data(data)[0], [1, -1, 31, -31])


class HistogramTest(unittest.TestCase):
    def test_increment(self):
        word = model.make_word([0] * 15 + [254])
        word = model.increment_histogram(word, 15)
        self.assertEqual(model.word_entries(word)[15], 255)
        word = model.increment_histogram(word, 15)
        self.assertEqual(model.word_entries(word)[15], 255)
        self.assertEqual(model.word_entries(model.increment_histogram(word, 3))[3], 1)

    def test_phase_and_round_robin(self):
        histogram = model.Histogram()
        taken = [histogram.offer(edge, 1, [edge % 256, (edge + 1) % 256], [1, 2]) for edge in range(8)]
        self.assertEqual(taken, [0, None, 1, None, 0, None, 1, None])
        counts = histogram.counts()
        self.assertEqual(counts[0][1], 1)
        self.assertEqual(counts[3][2], 1)
        self.assertEqual(counts[1], [0] * 16)

    def test_enables(self):
        histogram = model.Histogram()
        self.assertIsNone(histogram.offer(0, 0, [5, 6], [1, 1]))
        self.assertIsNone(histogram.offer(2, 1, [5, 6], [1, 1], count_enable=False))
        self.assertIsNone(histogram.offer(4, 1, [5, 6], [1, 1], reading=True))
        self.assertEqual(histogram.offer(6, 1, [5, 6], [1, 1]), 0)
        self.assertEqual(histogram.takes, [(6, 0, 5, 1)])

    def test_bitmap(self):
        histogram = model.Histogram()
        histogram.write(7, model.make_word([9] * 16))
        self.assertEqual(histogram.read(7), model.make_word([9] * 16))
        histogram.clear()
        self.assertEqual(histogram.read(7), 0)
        histogram.offer(0, 1, [7, 7], [4, 4])
        self.assertEqual(model.word_entries(histogram.read(7)), [0, 0, 0, 0, 1] + [0] * 11)


class BuilderTest(unittest.TestCase):
    def test_multipliers(self):
        multipliers = [model.bin_multiplier(address) for address in range(256)]
        self.assertEqual(multipliers.count(9), 4)
        self.assertEqual(multipliers.count(12), 56)
        self.assertEqual(multipliers.count(16), 196)
        full = [[255] * 16 for _ in range(256)]
        self.assertEqual(model.point_totals(full), [model.MAX_TOTAL] * 16)
        self.assertEqual(max(max(row) for row in model.smoothed_counts(full)), model.MAX_SMOOTHED)

    def test_smoothing(self):
        counts = [[0] * 16 for _ in range(256)]
        counts[0][2] = 10
        counts[5 * 16 + 5][3] = 1
        smoothed = model.smoothed_counts(counts)
        self.assertEqual([smoothed[address][2] for address in (0, 1, 16, 17, 2)], [40, 20, 20, 10, 0])
        self.assertEqual(smoothed[5 * 16 + 5][3], 4)
        self.assertEqual(smoothed[4 * 16 + 6][3], 1)
        self.assertEqual(smoothed[5 * 16 + 6][3], 2)
        self.assertEqual(model.point_totals(counts)[2:4], [90, 16])

    def test_totals_match_smoothed_sum(self):
        rng = random.Random(1)
        counts = random_counts(rng)
        smoothed = model.smoothed_counts(counts)
        totals = model.point_totals(counts)
        for point in range(16):
            self.assertEqual(sum(row[point] for row in smoothed), totals[point])

    def test_entries(self):
        cases = [((0, 0), 255), ((0, 100), 255), ((1, 2), 3), ((9, 36), 6), ((1, model.MAX_TOTAL), 55),
                 ((40, 90), 3), ((4080, 980220), 22), ((3151, 26383), 9)]
        for (smoothed, total), expected in cases:
            self.assertEqual(model.entry_exact(smoothed, total), expected, (smoothed, total))
            self.assertEqual(model.entry_hardware(smoothed, total), expected, (smoothed, total))

    def test_constants(self):
        constants = model.neglog_constants(32)
        self.assertEqual(len(constants), 63)
        self.assertEqual(constants[0], round(math.exp(0.125) * 2 ** 32))
        self.assertEqual(constants[0], 0x12216045B)
        self.assertTrue(all(later > earlier for earlier, later in zip(constants, constants[1:])))
        self.assertLess(constants[-1].bit_length(), 64)

    def test_random_pairs(self):
        rng = random.Random(2)
        for _ in range(3000):
            smoothed = rng.randrange(1, model.MAX_SMOOTHED + 1)
            total = rng.randrange(smoothed, model.MAX_TOTAL + 1)
            self.assertEqual(model.entry_hardware(smoothed, total), model.entry_exact(smoothed, total),
                             (smoothed, total))

    def test_build_matches_exact(self):
        rng = random.Random(3)
        for density, limit in ((0.05, 3), (0.6, 255)):
            counts = random_counts(rng, density, limit)
            self.assertEqual(model.build_table(counts), model.build_table(counts, method=model.entry_exact))

    def test_empty_histogram(self):
        table = model.build_table([[0] * 16 for _ in range(256)])
        self.assertEqual(set(table), {model.make_word([255] * 16)})


class BuildControlTest(unittest.TestCase):
    def offer_all(self, pol, edges, rng, start=0):
        for edge in range(start, start + edges):
            pol.offer(edge, 1, [rng.randrange(256), rng.randrange(256)], [rng.randrange(16), rng.randrange(16)])

    def test_fresh_counts_new_samples(self):
        rng = random.Random(4)
        pol = model.Polarization()
        pol.count_enable = True
        self.offer_all(pol, 100, rng)
        self.assertEqual(pol.take_count, 50)

        self.assertTrue(pol.fresh())
        self.assertEqual(pol.histogram.counts(), [[0] * 16 for _ in range(256)])
        before = len(pol.histogram.takes)
        self.offer_all(pol, 510, rng, start=100)
        self.assertFalse(pol.busy)
        self.assertEqual(pol.take_count, 255)
        self.offer_all(pol, 1, rng, start=610)
        self.assertTrue(pol.busy and pol.reading and not pol.armed)

        # The build must see exactly the 256 takes after the request.
        counts = [[0] * 16 for _ in range(256)]
        for _, _, address, decision in pol.histogram.takes[before:]:
            counts[address][decision] += 1
        self.assertEqual(sum(map(sum, counts)), 256)
        self.assertEqual(pol.pending, model.build_table(counts))

        self.offer_all(pol, 10, rng, start=611)
        self.assertEqual(len(pol.histogram.takes), before + 256)
        self.assertFalse(pol.fresh())
        self.assertFalse(pol.now())
        self.assertEqual(pol.ignored, 2)
        pol.end_reading()
        self.assertEqual(pol.histogram.counts(), [[0] * 16 for _ in range(256)])
        table = pol.finish()
        self.assertTrue(pol.table_valid and not pol.busy)
        self.assertEqual(table, model.build_table(counts))
        self.assertEqual(pol.builds, 1)

    def test_now_builds_at_once(self):
        rng = random.Random(5)
        pol = model.Polarization()
        pol.count_enable = True
        self.offer_all(pol, 40, rng)
        counts = pol.histogram.counts()
        self.assertTrue(pol.now())
        self.assertTrue(pol.busy)
        self.assertEqual(pol.pending, model.build_table(counts))

    def test_fresh_while_armed_restarts(self):
        rng = random.Random(6)
        pol = model.Polarization()
        pol.count_enable = True
        pol.fresh()
        self.offer_all(pol, 300, rng)
        self.assertEqual(pol.take_count, 150)
        pol.fresh()
        self.assertEqual(pol.take_count, 0)
        self.offer_all(pol, 509, rng, start=300)
        self.assertEqual(pol.take_count, 255)
        self.offer_all(pol, 1, rng, start=809)
        self.assertFalse(pol.busy)
        self.offer_all(pol, 1, rng, start=810)
        self.assertTrue(pol.busy)

    def test_auto_repeats(self):
        rng = random.Random(7)
        pol = model.Polarization()
        pol.count_enable = True
        pol.auto_enable = True
        self.offer_all(pol, 512, rng)
        self.assertTrue(pol.busy)
        pol.finish()
        self.offer_all(pol, 510, rng, start=512)
        self.assertFalse(pol.busy)
        self.offer_all(pol, 2, rng, start=1022)
        self.assertTrue(pol.busy)


class DataPathTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(8)
        self.tables = [[rng.getrandbits(128) for _ in range(256)] for _ in range(4)]
        self.rng = rng

    def random_cycle(self, valid):
        lanes = [(self.rng.randrange(-128, 128), self.rng.randrange(-128, 128), self.rng.randrange(16))
                 for _ in range(4)]
        return (valid,) + model.pack_sample(lanes)

    def test_latency(self):
        cycles = [self.random_cycle(self.rng.random() < 0.7) for _ in range(200)]
        seen = model.run_data_path(cycles, self.tables, (1, 1), (0x20, 0x30), (1, 2))
        for edge, (valid, smp_data, smp_dec) in enumerate(cycles):
            out_valid, out_data = seen[edge + model.LATENCY]
            self.assertEqual(out_valid, valid, edge)
            if valid:
                expected = model.sample_llr_data(smp_data, smp_dec, self.tables, (1, 1), (0x20, 0x30), (1, 2))
                self.assertEqual(out_data, expected, edge)
        self.assertEqual([valid for valid, _ in seen[:model.LATENCY]], [0] * model.LATENCY)

    def test_output_held_when_idle(self):
        cycles = [self.random_cycle(1), self.random_cycle(0), self.random_cycle(0)]
        seen = model.run_data_path(cycles, self.tables)
        self.assertEqual(seen[9], (0, seen[8][1]))
        self.assertEqual(seen[10], (0, seen[8][1]))

    def test_table_valid_sampled_at_read(self):
        path = model.DataPath(self.tables, (1, 1))
        cycles = [self.random_cycle(1) for _ in range(4)]
        seen = []
        for edge, cycle in enumerate(cycles + [(0, 0, 0)] * 9):
            # Clear X before edge 3, the read edge of the sample at edge 1.
            if edge == 3:
                path.table_valid[0] = 0
            if edge == 4:
                path.table_valid[0] = 1
            seen.append(path.step(*cycle))
        lanes = [model.unpack_llr_data(seen[edge + 8][1]) for edge in range(4)]
        reference = [model.unpack_llr_data(model.sample_llr_data(cycle[1], cycle[2], self.tables, (1, 1),
                                                                 (0x20, 0x20), (0, 0))) for cycle in cycles]
        self.assertEqual(lanes[0], reference[0])
        self.assertEqual(lanes[1][:2], [[0] * 4, [0] * 4])
        self.assertEqual(lanes[1][2:], reference[1][2:])
        self.assertEqual(lanes[2], reference[2])

    def test_table_write_on_idle(self):
        path = model.DataPath(self.tables)
        path.step(1, *self.random_cycle(1)[1:])
        self.assertTrue(path.idle())
        path.write_table(0, 0, 0)
        path.step(1, 0, 0)
        self.assertFalse(path.idle())
        with self.assertRaises(AssertionError):
            path.write_table(0, 0, 0)


class RevisionTest(unittest.TestCase):
    OLD = (0x30, 1)
    NEW = (0x8C, 2)

    def setUp(self):
        rng = random.Random(10)
        self.tables = [[rng.getrandbits(128) for _ in range(256)] for _ in range(4)]
        self.rng = rng

    def random_cycle(self, valid):
        lanes = [(self.rng.randrange(-128, 128), self.rng.randrange(-128, 128), self.rng.randrange(16))
                 for _ in range(4)]
        return (valid,) + model.pack_sample(lanes)

    def x_llrs(self, smp_data, smp_dec, gain, shift):
        data = model.sample_llr_data(smp_data, smp_dec, self.tables, (1, 1), (gain, 0x20), (shift, 0))
        return data & ((1 << 48) - 1)

    def pairs(self, smp_data, smp_dec):
        # Old, new, old gain with new shift, new gain with old shift
        (old_gain, old_shift), (new_gain, new_shift) = self.OLD, self.NEW
        settings = ((old_gain, old_shift), (new_gain, new_shift), (old_gain, new_shift), (new_gain, old_shift))
        return [self.x_llrs(smp_data, smp_dec, gain, shift) for gain, shift in settings]

    def telling_cycle(self):
        # Draw a sample of X whose LLRs differ under all four pairs
        while True:
            cycle = self.random_cycle(1)
            if len(set(self.pairs(*cycle[1:]))) == 4:
                return cycle

    def test_id(self):
        self.assertEqual(model.id_value(0), 0x48440104)
        self.assertEqual(model.id_value(1), 0x48441104)
        self.assertEqual(model.id_value(), model.id_value(model.REVISION))

    def test_settings(self):
        writes = {50: (0, 0x8C, 2)}
        self.assertEqual(model.sample_settings(49, writes, (0x30, 0x20), (1, 0), 1), ([0x30, 0x20], [1, 0]))
        self.assertEqual(model.sample_settings(50, writes, (0x30, 0x20), (1, 0), 1), ([0x8C, 0x20], [2, 0]))
        self.assertEqual(model.sample_settings(43, writes, (0x30, 0x20), (1, 0), 0), ([0x30, 0x20], [1, 0]))
        self.assertEqual(model.sample_settings(44, writes, (0x30, 0x20), (1, 0), 0), ([0x30, 0x20], [2, 0]))
        self.assertEqual(model.sample_settings(50, writes, (0x30, 0x20), (1, 0), 0), ([0x8C, 0x20], [2, 0]))

    def test_stream_with_writes(self):
        writes = {40: (0, 0x50, 2), 41: (1, 0x11, 3), 120: (0, 0x90, 1), 125: (0, 0x20, 3), 200: (1, 0xF0, 0)}
        for revision in (0, 1):
            cycles = [self.random_cycle(self.rng.random() < 0.8) for _ in range(300)]
            seen = model.run_config_stream(cycles, self.tables, writes, gains=(0x30, 0x30), shifts=(1, 0),
                                           revision=revision)
            for edge, (valid, smp_data, smp_dec) in enumerate(cycles):
                out_valid, out_data = seen[edge + model.LATENCY]
                self.assertEqual(out_valid, valid, edge)
                if valid:
                    gains, shifts = model.sample_settings(edge, writes, (0x30, 0x30), (1, 0), revision)
                    expected = model.sample_llr_data(smp_data, smp_dec, self.tables, (1, 1), gains, shifts)
                    self.assertEqual(out_data, expected, (revision, edge))

    def test_release_1_0_mixes(self):
        # One CFG_X write at edge 50 in a stream without idle cycles
        cycles = [self.telling_cycle() for _ in range(100)]
        writes = {50: (0,) + self.NEW}
        names = ("old", "new", "mixed", "mixed")
        outcomes = {}
        for revision in (0, 1):
            seen = model.run_config_stream(cycles, self.tables, writes, gains=(self.OLD[0], 0x20),
                                           shifts=(self.OLD[1], 0), revision=revision)
            labels = []
            for edge, (_, smp_data, smp_dec) in enumerate(cycles):
                observed = seen[edge + model.LATENCY][1] & ((1 << 48) - 1)
                labels.append(names[self.pairs(smp_data, smp_dec).index(observed)])
            outcomes[revision] = labels
        print("\n  release 1.0: %d old, %d mixed, %d new; release 1.1: %d old, %d new" %
              (outcomes[0].count("old"), outcomes[0].count("mixed"), outcomes[0].count("new"),
               outcomes[1].count("old"), outcomes[1].count("new")))
        self.assertEqual(outcomes[1], ["old"] * 50 + ["new"] * 50)
        self.assertEqual(outcomes[0], ["old"] * 44 + ["mixed"] * 6 + ["new"] * 50)
        self.assertEqual(outcomes[0][44:50], ["mixed"] * (model.LLR_EDGE - 1))


class SixLaneTest(unittest.TestCase):
    LANES = model.L6_LANES

    def setUp(self):
        rng = random.Random(11)
        self.tables = [[rng.getrandbits(128) for _ in range(256)] for _ in range(self.LANES)]
        self.rng = rng

    def random_cycle(self, valid):
        fields = [(self.rng.randrange(-128, 128), self.rng.randrange(-128, 128), self.rng.randrange(16))
                  for _ in range(self.LANES)]
        return (valid,) + model.pack_sample(fields)

    def test_polarization(self):
        self.assertEqual([model.polarization(lane, self.LANES) for lane in range(6)], [0, 0, 0, 1, 1, 1])
        self.assertEqual(model.polarization_lanes(0, self.LANES), [0, 1, 2])
        self.assertEqual(model.polarization_lanes(1, self.LANES), [3, 4, 5])
        self.assertEqual(model.polarization_lanes(1), [2, 3])

    def test_sample_fields(self):
        fields = [(lane + 1, -lane - 1, lane + 10) for lane in range(6)]
        smp_data, smp_dec = model.pack_sample(fields)
        self.assertLess(smp_data, 1 << 96)
        self.assertEqual(smp_dec, 0xFEDCBA)
        self.assertEqual(smp_data >> 80, 0xFA06)
        for lane in range(6):
            self.assertEqual(model.unpack_sample(smp_data, smp_dec, lane), fields[lane])

    def test_packing(self):
        llrs = [[lane, -lane, 31 - lane, lane - 31] for lane in range(6)]
        data = model.pack_llr_data(llrs)
        self.assertLessEqual(data.bit_length(), 144)
        self.assertEqual((data >> 120) & 0x3F, 5)
        self.assertEqual((data >> 126) & 0x3F, 0x3B)
        self.assertEqual((data >> 132) & 0x3F, 26)
        self.assertEqual(data >> 138, 0x26)
        self.assertEqual(model.unpack_llr_data(data, self.LANES), llrs)
        self.assertEqual(model.unpack_llr_data(data)[:4], llrs[:4])

    def test_turn_order(self):
        # Takes fall on even edges, so every lane of a polarization is taken once in six cycles
        histogram = model.Histogram(self.LANES // 2)
        taken = [histogram.offer(edge, 1, [10, 20, 30], [1, 2, 3]) for edge in range(12)]
        self.assertEqual(taken, [0, None, 1, None, 2, None] * 2)
        counts = histogram.counts()
        self.assertEqual([counts[address][point] for address, point in ((10, 1), (20, 2), (30, 3))], [2, 2, 2])

    def test_turn_skips_nothing(self):
        # A refused offer leaves the turn where it was
        histogram = model.Histogram(self.LANES // 2)
        self.assertEqual(histogram.offer(0, 1, [1, 2, 3], [0, 0, 0]), 0)
        self.assertIsNone(histogram.offer(2, 0, [1, 2, 3], [0, 0, 0]))
        self.assertIsNone(histogram.offer(4, 1, [1, 2, 3], [0, 0, 0], count_enable=False))
        self.assertEqual(histogram.offer(6, 1, [1, 2, 3], [0, 0, 0]), 1)
        self.assertEqual(histogram.offer(8, 1, [1, 2, 3], [0, 0, 0]), 2)
        self.assertEqual(histogram.offer(10, 1, [1, 2, 3], [0, 0, 0]), 0)

    def test_polarizations_take_their_lanes(self):
        pols = [model.Polarization(self.LANES // 2) for _ in range(2)]
        for pol in pols:
            pol.count_enable = True
        seen = [[], []]
        for edge in range(60):
            addresses = [self.rng.randrange(256) for _ in range(6)]
            decisions = [self.rng.randrange(16) for _ in range(6)]
            for index, pol in enumerate(pols):
                lanes = model.polarization_lanes(index, self.LANES)
                lane = pol.offer(edge, 1, [addresses[k] for k in lanes], [decisions[k] for k in lanes])
                if lane is not None:
                    seen[index].append((lanes[lane], addresses[lanes[lane]], decisions[lanes[lane]]))
        self.assertEqual([lane for lane, _, _ in seen[0]], [0, 1, 2] * 10)
        self.assertEqual([lane for lane, _, _ in seen[1]], [3, 4, 5] * 10)
        for index, pol in enumerate(pols):
            self.assertEqual(pol.take_count, 30)
            self.assertEqual([take[2:] for take in pol.histogram.takes], [entry[1:] for entry in seen[index]])

    def test_id(self):
        self.assertEqual(model.id_value(model.L6_REVISION, model.L6_LANES), 0x48442106)
        self.assertEqual(model.id_value(2), 0x48442104)
        self.assertEqual(model.id_value(), 0x48441104)

    def test_targets(self):
        six = [model.memory_target(target, self.LANES) for target in range(16)]
        self.assertEqual(six[:6], [("lane", lane) for lane in range(6)])
        self.assertEqual(six[6:8], [None, None])
        self.assertEqual(six[8:10], [("histogram", 0), ("histogram", 1)])
        self.assertEqual(six[10:], [None] * 6)
        four = [model.memory_target(target) for target in range(16)]
        self.assertEqual(four[:4], [("lane", lane) for lane in range(4)])
        self.assertEqual(four[4:8], [None] * 4)
        self.assertEqual(four[8:10], six[8:10])
        for target in range(6):
            self.assertEqual(model.polarization(six[target][1], self.LANES), target // 3)

    def test_builder_writes_three_tables(self):
        path = model.DataPath(self.tables, lanes=self.LANES, revision=model.L6_REVISION)
        word = model.make_word([0] + [255] * 15)
        before = [table[17] for table in path.tables]
        path.write_built_word(1, 17, word)
        self.assertEqual([table[17] for table in path.tables], before[:3] + [word] * 3)
        path.write_built_word(0, 17, word)
        self.assertEqual([table[17] for table in path.tables], [word] * 6)
        path.step(1, 0, 0)
        path.step(0)
        self.assertFalse(path.idle())
        with self.assertRaises(AssertionError):
            path.write_built_word(0, 18, word)

    def test_stream(self):
        writes = {30: (0, 0x50, 2), 31: (1, 0x11, 3), 150: (1, 0x90, 1)}
        cycles = [self.random_cycle(self.rng.random() < 0.8) for _ in range(250)]
        seen = model.run_config_stream(cycles, self.tables, writes, gains=(0x30, 0x28), shifts=(1, 0),
                                       revision=model.L6_REVISION, lanes=self.LANES)
        self.assertEqual([valid for valid, _ in seen[:model.LATENCY]], [0] * model.LATENCY)
        for edge, (valid, smp_data, smp_dec) in enumerate(cycles):
            out_valid, out_data = seen[edge + model.LATENCY]
            self.assertEqual(out_valid, valid, edge)
            if valid:
                gains, shifts = model.sample_settings(edge, writes, (0x30, 0x28), (1, 0), model.L6_REVISION)
                expected = model.sample_llr_data(smp_data, smp_dec, self.tables, (1, 1), gains, shifts,
                                                 self.LANES)
                self.assertEqual(out_data, expected, edge)

    def test_table_valid_by_polarization(self):
        cycle = self.random_cycle(1)
        seen = model.run_data_path([cycle], self.tables, (1, 0), lanes=self.LANES)
        llrs = model.unpack_llr_data(seen[model.LATENCY][1], self.LANES)
        reference = model.unpack_llr_data(model.sample_llr_data(cycle[1], cycle[2], self.tables, (1, 1),
                                                                (0x20, 0x20), (0, 0), self.LANES), self.LANES)
        self.assertEqual(llrs[:3], reference[:3])
        self.assertEqual(llrs[3:], [[0] * 4] * 3)

    def test_vectors(self):
        text, tables, blocks, coverage = make_vectors.generate(self.LANES)
        self.assertTrue(all(coverage.get(name) for name in make_vectors.required_coverage()))
        self.assertIn("--lanes 6", text.splitlines()[0])
        lines = [line.split() for line in text.splitlines() if not line.startswith("//")]
        self.assertEqual(int(lines[1536][0]), len(blocks))
        self.assertEqual([len(field) for field in lines[1538]], [24, 6, 36])
        self.assertEqual([int(lines[lane * 256 + 5][0], 16) for lane in range(6)],
                         [tables[lane][5] for lane in range(6)])
        gain_x, shift_x, gain_y, shift_y = (int(field, 16) for field in lines[1537][:4])
        samples = lines[1538:1538 + 40]
        cycles = [(1, int(smp_data, 16), int(smp_dec, 16)) for smp_data, smp_dec, _ in samples]
        seen = model.run_data_path(cycles, tables, (1, 1), (gain_x, gain_y), (shift_x, shift_y), self.LANES)
        self.assertEqual([data for valid, data in seen if valid], [int(llr, 16) for _, _, llr in samples])


class ProofTest(unittest.TestCase):
    def test_rtl_fraction_exact(self):
        reachable, brackets = reachable_set()
        _, failures = prove_neglog.check_fraction(PROOF_FRACTION, reachable, brackets)
        pairs = [(smoothed, total) for smoothed, total, _, _ in failures]
        self.assertEqual(pairs, [], "F=%d is not exact" % PROOF_FRACTION)

    def test_smallest_fraction_exact(self):
        reachable, brackets = reachable_set()
        _, failures = prove_neglog.check_fraction(25, reachable, brackets)
        self.assertEqual([(smoothed, total) for smoothed, total, _, _ in failures], [])

    def test_wrong_fraction_reported(self):
        reachable, brackets = reachable_set()
        candidates, failures = prove_neglog.check_fraction(TOO_SMALL_FRACTION, reachable, brackets)
        print("\n  F=%d: %d candidates, reachable failures at %s" %
              (TOO_SMALL_FRACTION, candidates, [(s, total) for s, total, _, _ in failures]))
        self.assertTrue(failures)
        for smoothed, total, step, entry in failures:
            _, _, exact, hardware, built = prove_neglog.verify_witness(smoothed, total, entry, TOO_SMALL_FRACTION)
            self.assertNotEqual(exact, hardware)
            self.assertEqual(built, hardware)
            self.assertEqual(model.entry_exact(smoothed, total), exact)
            self.assertEqual(model.entry_hardware(smoothed, total), exact)

    def test_unreachable_pair_skipped(self):
        # The superset pair (2738, 10829) fails at F=24 but no histogram gives it.
        reachable, _ = reachable_set()
        self.assertNotEqual(model.entry_hardware(2738, 10829, 24), model.entry_exact(2738, 10829))
        self.assertIsNone(reachable.find(2738, 10829, 10829))

    def test_threshold_indices_tested(self):
        # Indices 1 and 2 lie on the path of entry 3, which one count in a
        # corner bin gives; 0, 56, 57, 58, 60 and the default never do
        reachable, _ = reachable_set()
        tested, lowest, highest, _ = prove_neglog.tested_indices(reachable)
        self.assertEqual((lowest, highest), (3, 55))
        self.assertEqual([index for index in range(64) if index not in tested], [0, 56, 57, 58, 60, 63])
        self.assertEqual(prove_neglog.search_indices(3), [31, 15, 7, 3, 1, 2])
        self.assertEqual(prove_neglog.search_indices(63), [31, 47, 55, 59, 61, 62])
        corner = [[0] * model.POINTS for _ in range(model.BINS)]
        corner[0][5] = 1
        smoothed = model.smoothed_counts(corner)[0][5]
        total = model.point_totals(corner)[5]
        self.assertEqual((smoothed, total, model.entry_hardware(smoothed, total)), (4, 9, 3))

    def test_fail_demo_exit(self):
        result = subprocess.run([sys.executable, os.path.join(HERE, "prove_neglog.py"), "--fail-demo"],
                                capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL: F=24 is not exact", result.stdout)


class VectorTest(unittest.TestCase):
    def test_file_current(self):
        text, _, _, coverage = make_vectors.generate()
        with open(make_vectors.OUTPUT) as handle:
            self.assertEqual(handle.read(), text, "regenerate with python3 model/make_vectors.py")
        self.assertTrue(all(coverage.get(name) for name in make_vectors.required_coverage()))

    def test_replay(self):
        # Parse the file as a testbench would and run a slice through the cycle model.
        with open(make_vectors.OUTPUT) as handle:
            lines = [line.split() for line in handle if not line.startswith("//")]
        tables = [[int(lines[lane * 256 + address][0], 16) for address in range(256)] for lane in range(4)]
        position = 1025
        rng = random.Random(9)
        for _ in range(int(lines[1024][0])):
            gain_x, shift_x, gain_y, shift_y = (int(field, 16) for field in lines[position][:4])
            count = int(lines[position][4])
            samples = lines[position + 1:position + 1 + count][:40]
            position += 1 + count
            cycles = []
            expected = []
            for smp_data, smp_dec, llr_data in samples:
                cycles.append((1, int(smp_data, 16), int(smp_dec, 16)))
                expected.append(int(llr_data, 16))
                if rng.random() < 0.3:
                    cycles.append((0, 0, 0))
            seen = model.run_data_path(cycles, tables, (1, 1), (gain_x, gain_y), (shift_x, shift_y))
            got = [data for valid, data in seen if valid]
            self.assertEqual(got, expected)
        self.assertEqual(position, len(lines))


if __name__ == "__main__":
    unittest.main(verbosity=2)
