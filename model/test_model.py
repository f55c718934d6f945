import contextlib
import io
import shutil
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
import tulip_model as tm  # noqa: E402


def one_segment(pixels):
    return np.array(pixels, dtype=np.int64).reshape(8, 3)


def read_hex(path):
    lines = path.read_text().splitlines()
    return lines[0], lines[1:]


class Prediction(unittest.TestCase):
    def test_edge_select(self):
        above = np.zeros((4, 3), dtype=np.int64)
        above[:, 0] = (100, 110, 200, 205)
        prediction, k = tm.predict(above)

        # x0: g1 0, g2 10, (100 + 200 + 110 + 2) >> 2
        # x1: g1 10, g2 90, (100 + 110 + 1) >> 1
        # x2: g1 90, g2 5, (200 + 205 + 1) >> 1
        # x3: g1 5, g2 0 at the last column, (200 + 410 + 205 + 2) >> 2
        self.assertEqual(prediction[:, 0].tolist(), [103, 105, 203, 204])
        self.assertEqual(k[:, 0].tolist(), [3, 6, 6, 2])
        self.assertEqual(prediction[:, 1].tolist(), [0, 0, 0, 0])
        self.assertEqual(k[:, 1].tolist(), [0, 0, 0, 0])

    def test_both_edges_and_k_limit(self):
        above = np.zeros((3, 3), dtype=np.int64)
        above[:, 0] = (0, 100, 0)
        above[:, 1] = (0, 1023, 0)
        prediction, k = tm.predict(above)
        # x0: g1 0, g2 100, (0 + 0 + 1) >> 1; x2: g1 100, g2 0, (0 + 0 + 1) >> 1
        self.assertEqual(prediction[:, 0].tolist(), [0, 100, 0])
        self.assertEqual(k[:, 0].tolist(), [6, 7, 6])
        self.assertEqual(prediction[1, 1], 1023)
        self.assertEqual(k[1, 1], 9)

    def test_first_line(self):
        prediction, k = tm.first_line_prediction(16)
        self.assertTrue((prediction == 512).all() and (k == 7).all())


class SampleCodes(unittest.TestCase):
    def codes(self, x, p, k):
        pixels = np.zeros((8, 3), dtype=np.int64)
        pixels[0, 0] = x
        prediction = np.zeros((8, 3), dtype=np.int64)
        prediction[0, 0] = p
        depth = np.zeros((8, 3), dtype=np.int64)
        depth[0, 0] = k
        analysis = tm.LineAnalysis(pixels, prediction, depth)
        return analysis.codes[0][0], analysis.lengths[0][0]

    def test_rice(self):
        # e = ((1000 + 512) mod 1024) - 512 = -24, v = 47, q = 5, low bits 0b111
        self.assertEqual(self.codes(1000, 0, 3), (0b111_0_11111, 9))
        self.assertEqual(self.codes(513, 512, 0), (0b011, 3))
        self.assertEqual(self.codes(511, 512, 0), (0b01, 2))

    def test_escaped_sample(self):
        # e = -512, v = 1023, q = 1023: QMAX = 8 ones, then x = 0
        self.assertEqual(tm.QMAX, 8)
        self.assertEqual(self.codes(0, 512, 0), (255, 18))
        self.assertEqual(self.codes(700, 0, 2), (255 | 700 << 8, 18))

    def test_quotient_just_below_escape(self):
        # e = 7, v = 14, k = 1: q = 7 < QMAX, seven ones, a zero, remainder 0
        self.assertEqual(self.codes(519, 512, 1), (0b0_0_1111111, 9))

    def test_unmap(self):
        for e in range(-512, 512):
            v = 2 * e if e >= 0 else -2 * e - 1
            self.assertEqual(tm.unmap_residual(v, 300), (300 + e) % 1024)


class Sections(unittest.TestCase):
    def test_zero(self):
        prediction, k = tm.first_line_prediction(8)
        self.assertEqual(tm.encode_section(np.full((8, 3), 512), prediction, k, 60)[:3], (tm.ZERO, 0, 2))

        # a later line equal to a ramp above it predicts every sample exactly
        above = np.zeros((8, 3), dtype=np.int64)
        above[:, 0] = np.arange(100, 108)
        prediction, k = tm.predict(above)
        self.assertEqual(prediction[:, 0].tolist(), list(range(100, 108)))
        self.assertEqual(tm.encode_section(above, prediction, k, 32)[:3], (tm.ZERO, 0, 2))

    def test_flat(self):
        prediction, k = tm.first_line_prediction(8)
        pixels = one_segment([100, 200, 300] * 8)

        # pixel 100 << 20 | 200 << 10 | 300 = 105062700, then mode 1 below it
        mode, value, length, _ = tm.encode_section(pixels, prediction, k, 32)
        self.assertEqual((mode, value, length), (tm.FLAT, 420250801, 32))

    def test_coded(self):
        pixels = np.full((8, 3), 512, dtype=np.int64)
        pixels[0] = (513, 511, 512)
        pixels[7] = (512, 512, 514)
        prediction = np.full((8, 3), 512, dtype=np.int64)
        k = np.zeros((8, 3), dtype=np.int64)

        # lane 0: 110 + 10 + 0 = 6 bits, value 11; lane 7: 0 + 0 + 11110 = 7 bits, value 60
        # lanes 1 to 6: three single zeros; m = 7, s = 0, length 10 + 56 = 66
        # mode 2 + m << 2 + 11 << 10 + 60 << 59
        mode, value, length, _ = tm.encode_section(pixels, prediction, k, 120)
        self.assertEqual((mode, length), (tm.CODED, 66))
        self.assertEqual(value, 34587645138205420574)

        # one bit short of the section, and the segment escapes
        self.assertEqual(tm.encode_section(pixels, prediction, k, 65)[0], tm.ESCAPE)

    def test_escape(self):
        pixels = one_segment([1023, 0, 512, 768, 256, 100] + [0, 0, 1023] * 6)
        prediction, k = tm.first_line_prediction(8)

        # B = 32: t = 1, r = 6; plane 0 is bit 9 of all 24 samples, plane 1 bit 8 of samples 0 to 5
        # plane 0 = samples 0, 2, 3, 8, 11, 14, 17, 20, 23 = 9586957; plane 1 = samples 0, 3, 4 = 25
        # section = 3 + (9586957 + 25 << 24) << 2
        mode, value, length, recon = tm.encode_section(pixels, prediction, k, 32)
        self.assertEqual((mode, length), (tm.ESCAPE, 32))
        self.assertEqual(value, 1716069431)
        expected = [896, 128, 640, 896, 384, 128] + [256, 256, 768] * 6
        self.assertEqual(recon.reshape(-1).tolist(), expected)
        self.assertEqual(tm.escape_samples(value >> 2, 32).tolist(), expected)

    def test_escape_full_planes(self):
        # B = 250: t = 10, r = 0, so the samples are exact and 8 bits of padding follow
        pixels = np.full((8, 3), 1023, dtype=np.int64)
        pixels[3, 1] = 0
        prediction, k = tm.first_line_prediction(8)
        mode, value, length, recon = tm.encode_section(pixels, prediction, k, 250)
        self.assertEqual((mode, length), (tm.ESCAPE, 250))
        planes = ((1 << 24) - 1) & ~(1 << 10)
        self.assertEqual(value, 3 | sum(planes << (24 * p) for p in range(10)) << 2)
        self.assertTrue(np.array_equal(recon, pixels))

    def test_escape_layout(self):
        kept, planes = tm.escape_layout(120)
        self.assertEqual(kept.tolist(), [5] * 22 + [4] * 2)
        self.assertEqual(planes, 5)
        kept, planes = tm.escape_layout(98)
        self.assertEqual((kept.tolist(), planes), ([4] * 24, 4))
        self.assertEqual(tm.truncate(np.array([1000]), np.array([5])).tolist(), [1008])
        self.assertEqual(tm.truncate(np.array([1000]), np.array([4])).tolist(), [992])


class Allocation(unittest.TestCase):
    def test_nominals(self):
        config = tm.Config(2, 16)

        # weights are the sections' lengths, spend + 2
        # R = 960 - 240 - 12 x 32 = 336, P = 6 x 2 + 6 x 60 = 372, S = 86016 // 372 = 231
        # 32 + 2 x 231 // 256 = 32 + 1 and 32 + 60 x 231 // 256 = 32 + 54
        spends = [58] * 4 + [0] * 6 + [58] * 6
        self.assertEqual(tm.nominals(config, spends), [60] * 4 + [33] * 6 + [86] * 6)
        self.assertEqual(tm.nominals(config, None), [60] * 16)

        # under a zero-coded line the budget is spread evenly: P = 24, S = 3584, 32 + 2 x 3584 // 256 = 60
        self.assertEqual(tm.nominals(config, [200] * 4 + [0] * 12), [60] * 16)

    def test_scale_limit(self):
        config = tm.Config(0, 256)
        spends = [0] * 255 + [1]
        self.assertEqual(tm.nominals(config, spends)[-1], 128)

    def test_zero_spend_lines(self):
        # 126 zero spends and 126 full ones at 4:1
        config = tm.Config(2, 256)
        spends = [58] * 4 + [0, 58] * 126
        self.assertLessEqual(sum(tm.nominals(config, spends)), config.line_budget)
        config = tm.Config(0, 256)
        spends = [118] * 4 + [0] * 15 + [254] * 237
        self.assertLessEqual(sum(tm.nominals(config, spends)), config.line_budget)

    def test_budget_loop(self):
        allocator = tm.Allocator(tm.Config(0, 16, 64))
        allocator.start_line(None)
        budgets = []
        for length in [2, 184, 32, 2, 2, 2] + [120] * 10:
            budgets.append(allocator.budget())
            allocator.account(length)
        self.assertEqual(budgets, [120, 184, 120] + [184] * 13)
        self.assertEqual(allocator.finish_line()[:4], [0, 182, 30, 0])

    def test_carry_cap_zero(self):
        allocator = tm.Allocator(tm.Config(1, 16, 0))
        allocator.start_line([0] * 16)
        budgets = []
        for _ in range(16):
            budgets.append(allocator.budget())
            allocator.account(2)
        # P = 24, S = 256 x 576 // 24 = 6144, every nominal 32 + 48
        self.assertEqual(budgets, [80] * 16)


class Invariants(unittest.TestCase):
    def test_line_over_budget_fails(self):
        allocator = tm.Allocator(tm.Config(0, 16))
        allocator.start_line(None)
        for _ in range(16):
            allocator.account(allocator.budget() + 100)
        with self.assertRaises(AssertionError):
            allocator.finish_line()

    def test_budget_ceiling_fails(self):
        config = tm.Config(0, 16)
        object.__setattr__(config, "carry_cap", 200)
        allocator = tm.Allocator(config)
        allocator.start_line(None)
        with self.assertRaises(AssertionError):
            for _ in range(16):
                allocator.budget()
                allocator.account(2)

    def test_previous_line_rules(self):
        memory = tm.PreviousLine()
        with self.assertRaises(AssertionError):
            memory.read(0, 1)
        memory.write(0, 0, None, [])
        memory.read(0, 1)
        with self.assertRaises(AssertionError):
            memory.read(0, 0)
        with self.assertRaises(AssertionError):
            memory.read(1, 1)

    def test_invariants_on_workload(self):
        rng = np.random.default_rng(7)
        config = tm.Config(0, 256)
        frames = make_cases.workload(config, rng)
        encoded, _ = tm.round_trip(config, frames)
        for line in encoded.lines:
            self.assertLessEqual(sum(line.nominals), config.line_budget)
            self.assertLessEqual(max(line.nominals), 128)
            self.assertLessEqual(max(line.budgets), 256)
            self.assertLessEqual(len(line.words), config.slot_words)
            if line.line == 0:
                self.assertEqual(line.nominals, [120] * 256)


class Streams(unittest.TestCase):
    def test_zero_lines(self):
        # 16 zero sections are 32 bits, one word a line
        config = tm.Config(0, 16)
        encoded, decoded = tm.round_trip(config, [np.full((2, 128, 3), 512)])
        self.assertEqual(encoded.words, [(1, 1, 0), (0, 1, 0)])

    def test_flat_line_packing(self):
        config = tm.Config(0, 16)
        encoded, _ = tm.round_trip(config, [np.broadcast_to((100, 200, 300), (1, 128, 3))])
        section = 420250801
        word = section | section << 32 | section << 64 | section << 96
        self.assertEqual(encoded.words, [(1, 0, word)] * 1 + [(0, 0, word)] * 2 + [(0, 1, word)])

    def test_round_trips(self):
        rng = np.random.default_rng(11)
        for ratio in (0, 1, 2):
            for nseg in (16, 17, 40):
                config = tm.Config(ratio, nseg, int(rng.integers(0, 129)))
                frames = []
                for _ in range(2):
                    name = rng.choice(sorted(make_cases.IMAGES))
                    frames.append(make_cases.IMAGES[name](4, config.width, rng))
                encoded, decoded = tm.round_trip(config, frames)
                self.assertEqual(len(decoded.segments), 2 * 4 * nseg)

    def test_segment_packing(self):
        rng = np.random.default_rng(3)
        pixels = rng.integers(0, 1024, size=(16, 3))
        datas = tm.pixels_to_segments(pixels)
        first = datas[0]
        self.assertEqual(first & 0x3FF, pixels[0, 2])
        self.assertEqual((first >> 20) & 0x3FF, pixels[0, 0])
        self.assertEqual((first >> 220) & 0x3FF, pixels[7, 1])
        self.assertTrue(np.array_equal(tm.segments_to_pixels(datas), pixels))

    def test_encoder_markers(self):
        config = tm.Config(0, 16)
        segments = tm.frames_to_segments([np.full((2, 128, 3), 512)])
        late = [(0, 0, 0)] * 3 + segments
        late[5] = (1, 0, late[5][2])
        late[8] = (0, 1, late[8][2])
        encoded = tm.encode_stream(config, late)
        self.assertEqual(encoded.status, {"enc_no_sof", "enc_sof_error", "enc_eol_error"})
        self.assertEqual(len(encoded.lines), 2)

    def test_decoder_markers(self):
        config = tm.Config(0, 16)
        encoded, _ = tm.round_trip(config, [np.full((3, 128, 3), 512)])
        words = [(0, 1, 0)] + encoded.words
        words[2] = (1, 0, 0)
        decoded = tm.decode_stream(config, words)
        self.assertEqual(decoded.status, {"dec_no_sof", "dec_eol_error"})
        self.assertEqual(len(decoded.lines), 3)
        self.assertEqual(decoded.lines[1].line, 0)

    def test_section_error(self):
        # a coded section of 202 bits in a 120-bit budget
        config = tm.Config(0, 16)
        section = tm.CODED | 24 << 2
        decoded = tm.decode_stream(config, [(1, 1, section)] + [(0, 0, 0)] * 2)
        self.assertIn("dec_section_error", decoded.status)


class Shift(unittest.TestCase):
    def code(self, x, p, k, shift):
        pixels = np.full((8, 3), 512, dtype=np.int64)
        pixels[0, 0] = x
        prediction = np.full((8, 3), 512, dtype=np.int64)
        prediction[0, 0] = p
        depth = np.zeros((8, 3), dtype=np.int64)
        depth[0, 0] = k
        analysis = tm.LineAnalysis(pixels, prediction, depth, [shift])
        return analysis.codes[0][0], analysis.lengths[0][0], analysis.coded_recon[0, 0]

    def test_masked_residual(self):
        # s = 3: 696 - 648 = 48, e = 6, v = 12, k = 5 - 3, q = 3, low bits 00
        self.assertEqual(self.code(700, 650, 5, 3), (0b00_0_111, 6, 700))
        # 648 - 696 = -48, e = -6, v = 11, q = 2, low bits 11, x' = 648 + 4
        self.assertEqual(self.code(650, 700, 5, 3), (0b11_0_11, 5, 652))
        self.assertEqual(tm.unmap_residual(11, 700, 3), 652)

        # the prediction's low bits never reach the residual: 688 and 703 both mask to 688 at s = 4
        self.assertEqual(self.code(700, 703, 0, 4), (0b0, 1, 696))
        self.assertEqual(self.code(700, 688, 0, 4), (0b0, 1, 696))

    def test_shift_range(self):
        # at s = 7 the residual lies in -4 to 3, and wraps modulo 1024 as at s = 0
        self.assertEqual(tm.map_residual(np.array([1023]), np.array([0]), 7)[0].tolist(), [-1])
        self.assertEqual(tm.map_residual(np.array([0]), np.array([1023]), 7)[0].tolist(), [1])
        self.assertEqual(tm.unmap_residual(1, 0, 7), 960)
        self.assertEqual(tm.unmap_residual(2, 1023, 7), 64)
        for shift in range(8):
            e, _ = tm.map_residual(np.arange(1024)[:, None], np.arange(0, 1024, 31)[None, :], shift)
            self.assertEqual((e.min(), e.max()), (-(512 >> shift), (512 >> shift) - 1))

    def test_every_sample(self):
        # every x against three predictions, at every shift and k, sample by sample from the formulas
        x = np.arange(1024)[:, None] * np.ones(3, dtype=np.int64)
        prediction = np.broadcast_to(np.array([0, 513, 1023]), x.shape)
        for shift in range(8):
            mask = (1 << shift) - 1
            middle = 1 << shift >> 1
            for k in range(10):
                analysis = tm.LineAnalysis(x, prediction, np.full(x.shape, k), [shift] * 128)
                depth = max(0, k - shift)
                for sample in range(1024):
                    for c, p in enumerate((0, 513, 1023)):
                        d = ((sample & ~mask) - (p & ~mask)) % 1024
                        e = (d - 1024 if d >= 512 else d) >> shift
                        v = 2 * e if e >= 0 else -2 * e - 1
                        q = v >> depth
                        if q < tm.QMAX:
                            code = (1 << q) - 1 | (v & ((1 << depth) - 1)) << (q + 1)
                            expected = (code, q + 1 + depth, (sample & ~mask) + middle)
                            self.assertEqual(tm.unmap_residual(v, p, shift), expected[2])
                        else:
                            expected = (255 | sample << 8, 18, sample)
                        found = (analysis.codes[sample][c], analysis.lengths[sample][c],
                                 analysis.coded_recon[sample, c])
                        self.assertEqual(found, expected, (sample, p, shift, k))

    def test_escaped_sample_is_exact(self):
        # e = -64 at s = 1, v = 127, q = 127 at k = 0: QMAX ones and the whole sample
        self.assertEqual(self.code(0, 128, 0, 1), (255, 18, 0))
        self.assertEqual(self.code(1, 129, 0, 1), (255 | 1 << 8, 18, 1))

    def test_coded_header_and_round_trip(self):
        rng = np.random.default_rng(5)
        prediction = rng.integers(0, 1024, size=(8, 3))
        k = rng.integers(5, 8, size=(8, 3))
        for shift in range(8):
            pixels = (prediction + rng.integers(-40, 41, size=(8, 3))) % 1024
            mode, value, length, recon = tm.encode_section(pixels, prediction, k, 256, shift)
            self.assertEqual(mode, tm.CODED)
            stride = (value >> 2) & 31
            self.assertEqual(length, 10 + 8 * stride)
            self.assertEqual((value >> 7) & 7, shift)
            self.assertLessEqual(np.abs(recon - pixels).max(), (1 << shift) >> 1)
            for lane in range(8):
                field = (value >> (10 + lane * stride)) & ((1 << stride) - 1)
                samples, _ = tm.decode_lane(field, prediction[lane].tolist(), k[lane].tolist(), shift)
                self.assertEqual(samples, recon[lane].tolist())

    def test_zero_needs_exact_prediction(self):
        # every masked residual is zero at s = 2, but x differs from p, so the segment is coded
        prediction = np.full((8, 3), 512, dtype=np.int64)
        k = np.zeros((8, 3), dtype=np.int64)
        pixels = prediction.copy()
        pixels[4, 1] = 513
        mode, value, length, recon = tm.encode_section(pixels, prediction, k, 120, 2)
        self.assertEqual((mode, length), (tm.CODED, 34))
        self.assertEqual(recon[4, 1], 514)
        self.assertEqual(tm.encode_section(prediction, prediction, k, 120, 2)[:3], (tm.ZERO, 0, 2))

    def test_next_shift(self):
        self.assertEqual(tm.next_shift(tm.ZERO, 0, 120), 0)
        self.assertEqual(tm.next_shift(tm.FLAT, 0, 120), 0)
        self.assertEqual([tm.next_shift(tm.CODED, s, 120) for s in range(8)], [0, 0, 1, 2, 3, 4, 5, 6])

        # t = min(10, (B - 2) // 24), s = min(7, max(0, 9 - t))
        budgets = [32, 49, 50, 60, 74, 80, 97, 98, 120, 121, 194, 218, 241, 242, 256]
        shifts = [7, 7, 7, 7, 6, 6, 6, 5, 5, 5, 1, 0, 0, 0, 0]
        self.assertEqual([tm.next_shift(tm.ESCAPE, 3, budget) for budget in budgets], shifts)

    def test_first_line_of_frame(self):
        # noise escapes at B = 119 or 120 on the last line of the first frame, which would give s = 5 below it, and
        # the next frame's first line codes segments 5 and 10 at s = 0 (202 bits in 248) and stays exact
        config = tm.Config(0, 16)
        rng = np.random.default_rng(9)
        quiet = np.full((2, config.width, 3), 512, dtype=np.int64)
        quiet[:, 40, 0] = 513
        quiet[:, 80, 0] = 513
        encoded, decoded = tm.round_trip(config, [make_cases.noise(2, config.width, rng), quiet])
        self.assertEqual(encoded.lines[1].modes, [tm.ESCAPE] * 16)
        self.assertEqual({tm.next_shift(tm.ESCAPE, 0, budget) for budget in encoded.lines[1].budgets}, {5})
        self.assertEqual(encoded.lines[2].line, 0)
        self.assertEqual([s for s, mode in enumerate(encoded.lines[2].modes) if mode == tm.CODED], [5, 10])
        self.assertEqual(encoded.lines[2].lengths[5], 202)
        self.assertEqual(encoded.lines[2].shifts, [0] * 16)
        self.assertTrue(np.array_equal(decoded.lines[2].pixels, quiet[0]))


class NearFlat(unittest.TestCase):
    # every component alternates 700 and 701 along a 2,048-pixel line
    def run_ratio(self, ratio, lines=12):
        config = tm.Config(ratio, 256)
        row = np.where(np.arange(config.width) % 2 == 0, 700, 701)
        image = np.broadcast_to(row[None, :, None], (lines, config.width, 3)).copy()
        encoded, _ = tm.round_trip(config, [image])
        converged = []
        for line in encoded.lines:
            exact = (line.pixels == image[line.line]).reshape(256, 24).all(axis=1)
            lossless = [mode != tm.ESCAPE and shift == 0 for mode, shift in zip(line.modes, line.shifts)]
            converged.append(bool(exact.all()) and all(lossless))
        return encoded, converged

    def first_converged(self, converged):
        self.assertTrue(converged[-1], "never converges")
        first = len(converged) - converged[::-1].index(False)
        self.assertTrue(all(converged[first:]))
        return first

    def test_worked_case(self):
        # line 0: t = 4 at B = 120, 688 for the 22 samples that keep 5 bits, 672 for the last two
        encoded, converged = self.run_ratio(0)
        line = encoded.lines[0]
        self.assertEqual(line.modes, [tm.ESCAPE] * 256)
        self.assertEqual(line.budgets, [120] * 256)
        samples = line.pixels.reshape(256, 24)
        self.assertTrue((samples[:, :22] == 688).all() and (samples[:, 22:] == 672).all())

        # line 1 at s = 9 - 4 = 5, then one shift less a line
        self.assertEqual([sorted(set(line.shifts)) for line in encoded.lines[:7]],
                         [[0], [5], [4], [3], [2], [1], [0]])
        self.assertTrue(all(mode == tm.CODED for line in encoded.lines[1:] for mode in line.modes))
        self.assertEqual(self.first_converged(converged), 6)

    def test_three_to_one(self):
        encoded, converged = self.run_ratio(1)
        self.assertEqual(encoded.lines[0].budgets, [80] * 256)
        self.assertEqual(sorted(set(encoded.lines[1].shifts)), [6])
        self.assertEqual(self.first_converged(converged), 7)

    def test_four_to_one(self):
        encoded, converged = self.run_ratio(2)
        self.assertEqual(encoded.lines[0].budgets, [60] * 256)
        self.assertEqual(sorted(set(encoded.lines[1].shifts)), [7])
        self.assertEqual(self.first_converged(converged), 8)

    def test_case_files(self):
        # the short cases converge on the same line as the full-width picture
        for name, converged in (("nearflat2", 6), ("nearflat3", 7), ("nearflat4", 8)):
            _, pixels = read_hex(make_cases.CASES_DIR / f"{name}_pixels.hex")
            _, decoded = read_hex(make_cases.CASES_DIR / f"{name}_decoded.hex")
            _, config = read_hex(make_cases.CASES_DIR / f"{name}_config.hex")
            nseg = int(config[1], 16)
            self.assertEqual(int(config[4], 16), 12)
            self.assertNotEqual(decoded[(converged - 1) * nseg:converged * nseg],
                                pixels[(converged - 1) * nseg:converged * nseg])
            self.assertEqual(decoded[converged * nseg:], pixels[converged * nseg:])


class BlankLine(unittest.TestCase):
    def lines(self, busy_segment=None):
        config = tm.Config(0, 256)
        rng = np.random.default_rng(13)
        background = make_cases.flat(1, config.width)[0]
        middle = background.copy()
        if busy_segment is not None:
            columns = slice(8 * busy_segment, 8 * busy_segment + 8)
            middle[columns] = make_cases.noise(1, 8, rng)[0]
        image = np.stack((background, middle, make_cases.noise(1, config.width, rng)[0]))
        encoded, _ = tm.round_trip(config, [image])
        return encoded.lines

    def test_busy_line_under_blank_line(self):
        # P = 252 x 2, S = 256 x 22176 // 504 = 11264, 32 + 2 x 11264 // 256 = 120
        lines = self.lines()
        self.assertEqual(lines[1].modes, [tm.ZERO] * 256)
        self.assertEqual(lines[2].nominals, [120] * 256)
        self.assertEqual(lines[2].budgets, [120] * 256)
        self.assertEqual(len(lines[2].words), 240)

    def test_one_busy_segment(self):
        # zero sections carry 118 and then 128, so segment 100 escapes at 120 + 128 = 248 bits and
        # leaves no carry
        # P = 251 x 2 + 248 = 750, S = 5677056 // 750 = 7569
        # under a zero section 32 + 2 x 7569 // 256 = 91, under segment 100 min(128, 32 + 7333)
        lines = self.lines(100)
        self.assertEqual(lines[1].modes, [tm.ZERO] * 100 + [tm.ESCAPE] + [tm.ZERO] * 155)
        self.assertEqual(lines[1].budgets[:3] + lines[1].budgets[99:102], [120, 238, 248, 248, 248, 120])
        self.assertEqual(lines[2].nominals, [120] * 4 + [91] * 96 + [128] + [91] * 155)
        self.assertEqual(sum(lines[2].nominals), 23449)


class CaseFiles(unittest.TestCase):
    digits = {"config": 8, "pixels": 61, "words": 33, "decoded": 61, "sections": 8}

    def test_files(self):
        for case in make_cases.CASES:
            with self.subTest(case=case.name):
                self.check_case(case)

    def check_case(self, case):
        values = {}
        for kind, digits in self.digits.items():
            header, lines = read_hex(make_cases.CASES_DIR / f"{case.name}_{kind}.hex")
            self.assertEqual(header, make_cases.HEADER)
            for line in lines:
                self.assertEqual(len(line), digits)
            values[kind] = [int(line, 16) for line in lines]

        config = values["config"]
        self.assertEqual(len(config), 8)
        ratio, nseg, carry_cap, frames, lines_per_frame, segment_count, word_count, spare = config
        self.assertEqual((ratio, nseg, carry_cap), (case.config.ratio, case.config.nseg, case.config.carry_cap))
        self.assertEqual(spare, 0)
        self.assertEqual(segment_count, frames * lines_per_frame * nseg)
        self.assertEqual(len(values["pixels"]), segment_count)
        self.assertEqual(len(values["decoded"]), segment_count)
        self.assertEqual(len(values["sections"]), segment_count)
        self.assertEqual(len(values["words"]), word_count)

        def split(items, width):
            return [(item >> (width + 1), (item >> width) & 1, item & ((1 << width) - 1)) for item in items]

        pixels = split(values["pixels"], 240)
        words = split(values["words"], 128)
        decoded = split(values["decoded"], 240)
        for index, (sof, eol, _) in enumerate(pixels):
            self.assertEqual(sof, int(index % (nseg * lines_per_frame) == 0))
            self.assertEqual(eol, int(index % nseg == nseg - 1))
        self.assertEqual([item[:2] for item in decoded], [item[:2] for item in pixels])
        self.assertEqual(sum(word[1] for word in words), frames * lines_per_frame)
        self.assertEqual(sum(word[0] for word in words), frames)

        config_model = tm.Config(ratio, nseg, carry_cap)
        encoded = tm.encode_stream(config_model, pixels)
        self.assertEqual(encoded.words, words)
        result = tm.decode_stream(config_model, words)
        self.assertEqual(result.segments, decoded)
        sections = values["sections"]
        self.assertEqual(sections, [index for line in encoded.lines for index in line.section_words()])
        self.assertEqual(sections, sorted(sections))
        self.assertEqual(sections[-1], word_count - 1)

    def test_check_fails_on_edited_file(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / "cases"
            shutil.copytree(make_cases.CASES_DIR, copy)
            self.assertEqual(self.run_check(copy), 0)
            path = copy / "flat3_words.hex"
            lines = path.read_text().splitlines(keepends=True)
            lines[5] = lines[5][:-2] + ("0" if lines[5][-2] != "0" else "1") + "\n"
            path.write_text("".join(lines))
            self.assertEqual(self.run_check(copy), 1)

    def run_check(self, folder):
        saved = sys.argv
        sys.argv = ["make_cases.py", "--check", "--dir", str(folder)]
        try:
            with contextlib.redirect_stdout(io.StringIO()):
                return make_cases.main()
        finally:
            sys.argv = saved


if __name__ == "__main__":
    unittest.main()
