#!/usr/bin/env python3
# Reference model self-test

import os
import random
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction

import gen_cases
import tmu_model as model

ONE16 = 0x3C00
ONE_GRID = 1 << 48
CASES_DIR = os.path.normpath(gen_cases.CASES_DIR)


def pair(real, imag):
    return (imag << 16) | real


def value32(word):
    kind, _, value = model.decode_fp32(word)
    assert kind in ("normal", "subnormal", "zero")
    return Fraction(value, 1 << 149)


def read_case(name):
    with open(os.path.join(CASES_DIR, name + ".hex")) as handle:
        lines = handle.read().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def element(words, section, i, j):
    base = {"a": 0, "b": 256, "c": 512, "expected": 769}[section]
    return words[base + i * 16 + j]


class Decode(unittest.TestCase):
    def test_fp16_classes(self):
        self.assertEqual(model.decode_fp16(0x3C00), ("normal", 0, 1024, 15))
        self.assertEqual(model.decode_fp16(0xBBFF), ("normal", 1, 2047, 14))
        self.assertEqual(model.decode_fp16(0x0001).kind, "zero")
        self.assertEqual(model.decode_fp16(0x83FF).kind, "zero")
        self.assertEqual(model.decode_fp16(0xFC00), ("inf", 1, 0, 0))
        self.assertEqual(model.decode_fp16(0x7E00).kind, "qnan")
        self.assertEqual(model.decode_fp16(0x7D00).kind, "snan")
        self.assertEqual(model.decode_fp16(0xFC01).kind, "snan")

    def test_fp32_classes(self):
        self.assertEqual(model.decode_fp32(0x3F800000), ("normal", 0, 1 << 149))
        self.assertEqual(model.decode_fp32(0x80000000), ("zero", 1, 0))
        self.assertEqual(model.decode_fp32(0x00000001), ("subnormal", 0, 1))
        self.assertEqual(model.decode_fp32(0x807FFFFF), ("subnormal", 1, -0x7FFFFF))
        self.assertEqual(model.decode_fp32(0x00800000), ("normal", 0, 1 << 23))
        self.assertEqual(model.decode_fp32(0x7FC00000)[0], "qnan")
        self.assertEqual(model.decode_fp32(0xFFA00000)[0], "snan")
        self.assertEqual(model.decode_fp32(0x7F800001)[0], "snan")


class Products(unittest.TestCase):
    def test_grid_placement(self):
        self.assertEqual(model.place_product(ONE16, ONE16, 0)[0], ONE_GRID)
        self.assertEqual(model.place_product(ONE16, ONE16, 1)[0], -ONE_GRID)

        # Smallest normals with their last mantissa bit reach the grid LSB
        self.assertEqual(model.place_product(0x0401, 0x0401, 0)[0], 1025 * 1025)
        self.assertEqual(model.place_product(0x7BFF, 0xFBFF, 0)[0], -(65504**2 << 48))

    def test_special_products(self):
        self.assertEqual(model.place_product(0x7C00, 0x0000, 0), (0, True, False, False, True))
        self.assertEqual(model.place_product(0x7C00, 0x0001, 0), (0, True, False, False, True))
        self.assertEqual(model.place_product(0x7E00, 0x0000, 0), (0, True, False, False, False))
        self.assertEqual(model.place_product(0x7E00, 0x7C00, 0), (0, True, False, False, False))
        self.assertEqual(model.place_product(0x7D00, ONE16, 0), (0, True, False, False, True))
        self.assertEqual(model.place_product(0x7C00, 0x7C00, 0), (0, False, True, False, False))
        self.assertEqual(model.place_product(0x7C00, ONE16, 1), (0, False, False, True, False))
        self.assertEqual(model.place_product(0x0000, 0x8000, 1), (0, False, False, False, False))

    def test_cross_product_negation(self):
        a_pairs = [pair(0, 0x7C00)] + [0] * 15
        b_pairs = [pair(ONE16, ONE16)] * 16
        self.assertTrue(model.lane_sum(model.OP_REAL, a_pairs, b_pairs).ninf)
        self.assertTrue(model.lane_sum(model.OP_IMAG, a_pairs, b_pairs).pinf)

    def test_largest_sum(self):
        lane = model.lane_sum(model.OP_REAL, [pair(0x7BFF, 0xFBFF)] * 16, [pair(0x7BFF, 0x7BFF)] * 16)
        self.assertEqual(lane.sum, 137304768512 << 48)
        self.assertLess(lane.sum, 1 << 85)
        lane = model.lane_sum(model.OP_IMAG, [pair(0xFBFF, 0xFBFF)] * 16, [pair(0x7BFF, 0x7BFF)] * 16)
        self.assertEqual(lane.sum, -(137304768512 << 48))


class Completion(unittest.TestCase):
    def finish(self, sum_int, c_word, zero_start=0):
        return model.complete(sum_int, False, False, False, False, c_word, zero_start)

    def test_sixteen_ones(self):
        a_tile = [[pair(ONE16, 0)] * 16 for _ in range(16)]
        b_real = [[pair(ONE16, 0)] * 16 for _ in range(16)]
        b_imag = [[pair(0, ONE16)] * 16 for _ in range(16)]
        c_tile = [[0x3F000000] * 16 for _ in range(16)]
        c_new, invalid, overflow = model.tile_op(0, a_tile, b_real, c_tile)
        self.assertEqual(c_new[5][9], 0x41840000)
        self.assertFalse(invalid or overflow)
        c_new, _, _ = model.tile_op(1 | 1 << 6, a_tile, b_imag, c_tile)
        self.assertEqual(c_new[15][0], 0x41800000)

    def test_complex_square(self):
        a_tile = [[pair(ONE16, ONE16)] * 16 for _ in range(16)]
        c_tile = [[0x0D800000, 0x1F800001] * 8 for _ in range(16)]
        c_new, _, _ = model.tile_op(0, a_tile, a_tile, c_tile)
        self.assertEqual(c_new[0][:2], [0x0D800000, 0x1F800001])
        c_new, _, _ = model.tile_op(1, a_tile, a_tile, c_tile)
        self.assertEqual(c_new[0][:2], [0x42000000, 0x42000000])

    def test_ties(self):
        tiny = 1 << 34
        self.assertEqual(self.finish(tiny, 0x44800000)[0], 0x44800000)
        self.assertEqual(self.finish(tiny, 0x44800001)[0], 0x44800002)
        self.assertEqual(self.finish(3 * tiny, 0x44800000)[0], 0x44800002)
        self.assertEqual(self.finish(-tiny, 0x44800001)[0], 0x44800000)
        self.assertEqual(self.finish(tiny, 0x44FFFFFF)[0], 0x45000000)

    def test_sticky(self):
        tie = ONE_GRID + (1 << 24)
        self.assertEqual(self.finish(tie, 0)[0], 0x3F800000)
        self.assertEqual(self.finish(tie + 1, 0)[0], 0x3F800001)
        self.assertEqual(self.finish(tie - 1, 0)[0], 0x3F800000)
        self.assertEqual(self.finish(-(tie + 1), 0x80000000)[0], 0xBF800001)

    def test_zero_results(self):
        self.assertEqual(self.finish(0, 0x80000000)[0], 0x80000000)
        self.assertEqual(self.finish(0, 0x807FFFFF)[0], 0x80000000)
        self.assertEqual(self.finish(0, 0x0D800000)[0], 0x0D800000)
        self.assertEqual(self.finish(0, 0x00800000)[0], 0x00800000)
        self.assertEqual(self.finish(0, 0x80000001, zero_start=1)[0], 0x00000000)
        self.assertEqual(self.finish(-ONE_GRID, 0x3F800000)[0], 0x00000000)
        self.assertEqual(self.finish(ONE_GRID, 0xBF800000)[0], 0x00000000)
        self.assertEqual(self.finish(ONE_GRID, 0x807FFFFF)[0], 0x3F800000)

    def test_subnormal_c(self):
        tie = ONE_GRID + (1 << 24)
        tie_odd = ONE_GRID + (3 << 24)

        # Let a subnormal C break the tie of 1 + 2^-24 either way
        self.assertEqual(self.finish(tie, 0x00000000)[0], 0x3F800000)
        self.assertEqual(self.finish(tie, 0x00000001)[0], 0x3F800001)
        self.assertEqual(self.finish(tie, 0x80000001)[0], 0x3F800000)
        self.assertEqual(self.finish(tie, 0x007FFFFF)[0], 0x3F800001)
        self.assertEqual(self.finish(tie, 0x807FFFFF)[0], 0x3F800000)
        self.assertEqual(self.finish(-tie, 0x80000001)[0], 0xBF800001)
        self.assertEqual(self.finish(-tie, 0x00000001)[0], 0xBF800000)

        # Round the tie of 1 + 2^-23 + 2^-24 up to even, and down just below it
        self.assertEqual(self.finish(tie_odd, 0x00000000)[0], 0x3F800002)
        self.assertEqual(self.finish(tie_odd, 0x00000001)[0], 0x3F800002)
        self.assertEqual(self.finish(tie_odd, 0x80000001)[0], 0x3F800001)

        # Flush a subnormal C that stands alone on a zero sum
        self.assertEqual(self.finish(0, 0x00000001)[0], 0x00000000)
        self.assertEqual(self.finish(0, 0x80000001)[0], 0x80000000)

    def test_subnormal_c_tiles(self):
        # Reach 1 + 2^-24 from 1 x 1 and 2^-12 x 2^-12 through each opcode
        small = 0x0C00
        b_tile = [[pair(ONE16, ONE16)] * 16, [pair(small, small)] * 16] + [[0] * 16] * 14
        c_row = [0x00000001, 0x80000001, 0x00000000, 0x007FFFFF, 0x807FFFFF] + [0] * 11
        c_tile = [list(c_row) for _ in range(16)]
        expected = [0x3F800001, 0x3F800000, 0x3F800000, 0x3F800001, 0x3F800000]
        a_real = [[pair(ONE16, 0), pair(small, 0)] + [0] * 14 for _ in range(16)]
        a_imag = [[pair(0, ONE16), pair(0, small)] + [0] * 14 for _ in range(16)]
        for opcode, a_tile in ((model.OP_REAL, a_real), (model.OP_IMAG, a_imag)):
            c_new, invalid, overflow = model.tile_op(opcode, a_tile, b_tile, c_tile)
            self.assertEqual(c_new[7][:5], expected, opcode)
            self.assertFalse(invalid or overflow)

    def test_special_results(self):
        qnan = model.QNAN32
        self.assertEqual(model.complete(5, True, True, False, False, 0, 0), (qnan, False, False))
        self.assertEqual(model.complete(5, False, True, True, False, 0, 0), (qnan, True, False))
        ninf = 0xFF800000
        self.assertEqual(model.complete(5, False, True, False, False, ninf, 0), (qnan, True, False))
        self.assertEqual(model.complete(5, False, False, True, False, ninf, 0), (ninf, False, False))
        self.assertEqual(self.finish(5, 0x7F800000), (0x7F800000, False, False))
        self.assertEqual(self.finish(5, 0x7FC00000), (qnan, False, False))
        self.assertEqual(self.finish(5, 0xFFA00000), (qnan, True, False))
        self.assertEqual(self.finish(ONE_GRID, 0xFFA00000, zero_start=1), (0x3F800000, False, False))
        self.assertEqual(model.complete(0, True, False, False, True, 0, 1), (qnan, True, False))

    def test_range_limits(self):
        max32 = 0x7F7FFFFF
        self.assertEqual(model.round_fp32((1 << 24) - 1, 104), (max32, False))
        self.assertEqual(model.round_fp32((1 << 25) - 1, 103), (0x7F800000, True))
        self.assertEqual(model.round_fp32(-((1 << 25) - 1), 103), (0xFF800000, True))
        self.assertEqual(model.round_fp32((1 << 26) - 3, 102), (max32, False))
        self.assertEqual(model.round_fp32(1, -126), (0x00800000, False))
        self.assertEqual(model.round_fp32((1 << 25) - 1, -151), (0x00800000, False))
        self.assertEqual(model.round_fp32((1 << 24) - 1, -150), (0x00000000, False))
        self.assertEqual(model.round_fp32(-((1 << 24) - 1), -150), (0x80000000, False))

        # The largest sum cannot round C past FP32 max
        self.assertEqual(self.finish(137304768512 << 48, max32), (max32, False, False))

    def test_reserved_opcodes(self):
        a_tile = [[pair(0x7D00, 0x7C00)] * 16 for _ in range(16)]
        b_tile = [[0] * 16 for _ in range(16)]
        c_tile = [[0x7F800001 + i * 16 + j for j in range(16)] for i in range(16)]
        for op_word in (2, 3, 0x42, 0xFFFFFFFF):
            self.assertEqual(model.tile_op(op_word, a_tile, b_tile, c_tile), (c_tile, False, False))

    def test_nearest_even(self):
        rng = random.Random(11)
        checked = 0
        for _ in range(3000):
            sum_int = rng.getrandbits(rng.randrange(1, 86)) * rng.choice((1, -1))
            c_word = (rng.getrandbits(1) << 31) | (rng.randrange(60, 200) << 23) | rng.getrandbits(23)
            word, invalid, overflow = self.finish(sum_int, c_word)
            self.assertFalse(invalid or overflow)
            exact = Fraction(sum_int, ONE_GRID) + value32(c_word)
            if exact == 0:
                continue

            # Compare with both neighbours of the same sign
            result = value32(word)
            self.assertEqual(word >> 31, int(exact < 0))
            error = abs(exact - result)
            for neighbour in (word - 1, word + 1):
                if model.decode_fp32(neighbour)[0] != "normal" or (neighbour ^ word) >> 31:
                    continue
                other = abs(exact - value32(neighbour))
                self.assertLessEqual(error, other)
                if error == other:
                    self.assertEqual(word & 1, 0)
            checked += 1
        self.assertGreater(checked, 2900)


class Status(unittest.TestCase):
    def test_op_status(self):
        self.assertEqual(model.op_status(0x00, True, False), model.STATUS_INVALID)
        self.assertEqual(model.op_status(0x41, False, True), model.STATUS_OVERFLOW)
        self.assertEqual(model.op_status(0x7C, False, False), 0)
        for op_word in (2, 3, 0x6B, 0xFFFFFFFE, 0xFFFFFFFF):
            self.assertEqual(model.op_status(op_word, True, True), model.STATUS_DROPPED, op_word)

    def test_set_and_clear(self):
        dropped = model.STATUS_DROPPED
        self.assertEqual(model.status_cycle(0, dropped), (0, dropped))
        self.assertEqual(model.status_cycle(dropped), (dropped, dropped))
        self.assertEqual(model.status_cycle(dropped, clear=0), (dropped, dropped))
        self.assertEqual(model.status_cycle(dropped, clear=dropped), (dropped, 0))
        self.assertEqual(model.status_cycle(dropped, clear=0xFFFFFFFB), (dropped, dropped))
        self.assertEqual(model.status_cycle(dropped | 1, clear=1), (dropped | 1, dropped))
        self.assertEqual(model.status_cycle(1, clear=0xFFFFFFFF), (1, 0))

    def test_events_in_the_cycle(self):
        dropped = model.STATUS_DROPPED

        # Let a read see the value from before the drop of its own cycle
        self.assertEqual(model.status_cycle(0, dropped)[0], 0)
        self.assertEqual(model.status_cycle(1, dropped)[0], 1)

        # Keep a flag that is set in the cycle of a write that clears it
        self.assertEqual(model.status_cycle(dropped, dropped, dropped)[1], dropped)
        self.assertEqual(model.status_cycle(0, dropped, dropped)[1], dropped)
        self.assertEqual(model.status_cycle(dropped | 1, 1, 0xFFFFFFFF)[1], 1)

    def test_drop_against_clearing_write(self):
        # Sweep a drop across a clearing write, from a set flag
        dropped = model.STATUS_DROPPED
        outcomes = []
        for drop_cycle in range(3):
            status = dropped
            for cycle in range(3):
                event = dropped if cycle == drop_cycle else 0
                clear = dropped if cycle == 1 else 0
                _, status = model.status_cycle(status, event, clear)
            outcomes.append(status)
        self.assertEqual(outcomes, [0, dropped, dropped])


class Vectors(unittest.TestCase):
    def case_names(self):
        names = sorted(name[:-4] for name in os.listdir(CASES_DIR) if name.endswith(".hex"))
        self.assertGreater(len(names), 0)
        return names

    def test_format_and_results(self):
        for name in self.case_names():
            header, words = read_case(name)
            self.assertEqual(header, gen_cases.HEADER, name)
            self.assertEqual(len(words), 1026, name)
            a_tile = [words[i * 16:(i + 1) * 16] for i in range(16)]
            b_tile = [words[256 + k * 16:256 + (k + 1) * 16] for k in range(16)]
            c_tile = [words[512 + i * 16:512 + (i + 1) * 16] for i in range(16)]
            c_new, invalid, overflow = model.tile_op(words[768], a_tile, b_tile, c_tile)
            self.assertEqual([w for row in c_new for w in row], words[769:1025], name)
            flags = int(invalid) | int(overflow) << 1
            if words[768] & 2:
                flags = model.STATUS_DROPPED
            self.assertEqual(words[1025], flags, name)

    def test_known_elements(self):
        _, words = read_case("rounding_real")
        expected = {(0, 4): 0x44800000, (0, 5): 0x44800002, (0, 6): 0x45000000,
                    (3, 0): 0x4B800000, (4, 0): 0x4B800002, (5, 0): 0x4C000000,
                    (6, 0): 0x3F800000, (7, 0): 0x3F800001, (8, 0): 0x3F800000,
                    (9, 0): 0x38C00201, (11, 9): 0x00000000, (11, 10): 0x80000000,
                    (14, 2): 0xB4000000, (15, 12): 0xC4800002}
        for (i, j), word in expected.items():
            self.assertEqual(element(words, "expected", i, j), word, (i, j))

        _, words = read_case("exact_zero_real")
        row = [element(words, "expected", 0, j) for j in range(4)]
        self.assertEqual(row, [0x0D800000, 0x1F800001, 0x80000000, 0x00000000])
        self.assertEqual(element(words, "expected", 4, 1), 0x1F800001)

        expected = {(0, 0): 0x3F800000, (0, 1): 0x3F800000, (0, 2): 0x3F800001,
                    (0, 3): 0x3F800000, (0, 4): 0x3F800001, (0, 5): 0x3F800000,
                    (0, 14): 0x40000000, (0, 15): 0x3F800000, (1, 0): 0x3F800002,
                    (1, 2): 0x3F800002, (1, 3): 0x3F800001, (2, 1): 0x80000000,
                    (2, 2): 0x00000000, (2, 3): 0x80000000, (2, 10): 0x00800000,
                    (3, 0): 0xBF800000, (3, 2): 0xBF800000, (3, 3): 0xBF800001,
                    (6, 2): 0x33800000, (10, 0): 0x3F800000, (10, 2): 0x3F800000,
                    (10, 3): 0x3F7FFFFF, (11, 2): 0xBF7FFFFF, (11, 3): 0xBF800000,
                    (12, 13): 0x80000000}
        for name in ("c_subnormal_real", "c_subnormal_imag"):
            _, words = read_case(name)
            for (i, j), word in expected.items():
                self.assertEqual(element(words, "expected", i, j), word, (name, i, j))

        _, words = read_case("special_real")
        self.assertEqual(element(words, "expected", 0, 0), 0x41000000)
        self.assertEqual(element(words, "expected", 1, 4), model.QNAN32)
        self.assertEqual(element(words, "expected", 8, 0), 0x7F800000)
        self.assertEqual(element(words, "expected", 14, 1), 0x80000000)

        _, words = read_case("range_real")
        self.assertEqual(element(words, "expected", 0, 0), 0x7F7FFFFF)
        self.assertEqual(words[1025], 0)

    def test_flags(self):
        expected = {"invalid_inf_zero": 1, "invalid_inf_inf": 1, "invalid_c_inf": 1,
                    "invalid_c_snan": 1, "invalid_snan_b": 1, "quiet_nan_real": 0,
                    "zero_start_real": 0, "zero_start_imag": 0, "reserved_op2": 4,
                    "reserved_op3": 4, "special_real": 1}
        for name, flags in expected.items():
            self.assertEqual(read_case(name)[1][1025], flags, name)

    def test_reproducible(self):
        with tempfile.TemporaryDirectory() as folder:
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
            command = [sys.executable, script, "--out", folder]
            subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
            fresh = sorted(os.listdir(folder))
            self.assertEqual(fresh, [name + ".hex" for name in self.case_names()])
            for name in fresh:
                with open(os.path.join(folder, name), "rb") as handle:
                    new = handle.read()
                with open(os.path.join(CASES_DIR, name), "rb") as handle:
                    old = handle.read()
                self.assertEqual(new, old, name)

    def test_readme_lists_cases(self):
        with open(os.path.join(CASES_DIR, "README.rst")) as handle:
            text = handle.read()
        for name in self.case_names():
            self.assertIn(name + ".hex", text)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    passed = result.testsRun - failed - len(result.skipped)
    print(f"model: {passed} passed, {failed} failed")
    return 0 if failed == 0 and result.testsRun > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
