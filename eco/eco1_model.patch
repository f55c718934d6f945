--- a/model/tulip_model.py
+++ b/model/tulip_model.py
@@ -43,6 +43,7 @@
     ratio: int = 0
     nseg: int = 256
     carry_cap: int = MAX_CARRY_CAP
+    eco1: bool = False
 
     def __post_init__(self):
         assert 0 <= self.ratio <= 3, self.ratio
@@ -280,6 +281,7 @@
 
     def start_line(self, previous_spends):
         self.nominals = nominals(self.config, previous_spends)
+        self.previous_spends = previous_spends
         self.budgets = []
         self.lengths = []
         self.spends = []
@@ -290,11 +292,20 @@
         s = len(self.budgets)
         budget = self.nominals[s]
         if s > 0:
-            budget += min(self.carry, self.config.carry_cap)
+            budget += min(self.carry, self.cap(s))
         assert budget <= BUDGET_CEILING, budget
         self.budgets.append(budget)
         return budget
 
+    # The first late change holds the carry to half the nominal and gives none to a segment under a zero
+    # spend. A frame's first line reads no spends, so every spend counts as nonzero there.
+    def cap(self, s):
+        if not self.config.eco1:
+            return self.config.carry_cap
+        if self.previous_spends is not None and self.previous_spends[s] == 0:
+            return 0
+        return min(self.config.carry_cap, self.nominals[s] // 2)
+
     def account(self, length):
         budget = self.budgets[-1]
         over = length > budget
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,4 +1,5 @@
 import argparse
+import dataclasses
 import sys
 from dataclasses import dataclass
 from pathlib import Path
@@ -294,6 +295,22 @@
     return [image]
 
 
+def zero_head(config, rng):
+    # Zero sections at segments 0 to 3 under which the next line codes noise from segment 1, 2 or 3, so
+    # that the segment after the last zero one gets carry under a zero spend. The last frame starts under
+    # a line with zero spends at segments 0 to 2, which its first line must not take into account.
+    width = config.width
+    head = tm.FIXED_NOMINALS * tm.SEGMENT_PIXELS
+    frames = []
+    for zeros in (1, 2, 3, 1):
+        lines = noise(2, width, rng)
+        lines[0, :head] = 512
+        lines[1, :zeros * tm.SEGMENT_PIXELS] = 512
+        frames.append(lines)
+    frames[-1][0, tm.SEGMENT_PIXELS:head] = noise(1, head - tm.SEGMENT_PIXELS, rng)[0]
+    return frames
+
+
 def three_frames(config, rng):
     width = config.width
     return [photo(3, width, rng), text(3, width, rng), mosaic(3, width, rng, ("noise", "gradient"))]
@@ -321,6 +338,7 @@
     Case("nearflat3", tm.Config(1, 17), near_flat),
     Case("nearflat4", tm.Config(2, 32), near_flat),
     Case("blankline2", tm.Config(0, 256), blank_lines),
+    Case("zerohead", tm.Config(0, 16), zero_head),
     Case("oddstall", tm.Config(0, 21, 93), odd_stall),
 ]
 
@@ -347,9 +365,11 @@
     return sof << (width + 1) | eol << width | data
 
 
-def build(case):
+def build(case, eco1=False):
     rng = np.random.default_rng([SEED, CASES.index(case)])
     frames = case.builder(case.config, rng)
+    if eco1:
+        case = dataclasses.replace(case, config=dataclasses.replace(case.config, eco1=True))
     assert len({image.shape for image in frames}) == 1
     lines_per_frame = frames[0].shape[0]
     segments = tm.frames_to_segments(frames)
@@ -364,8 +384,9 @@
             if line.line > 0:
                 assert np.array_equal(line.pixels, frames[line.frame][line.line]), (case.name, line.frame, line.line)
 
+    # the last word is the revision: 1 for the first late change
     config = (case.config.ratio, case.config.nseg, case.config.carry_cap, len(frames), lines_per_frame,
-              len(segments), len(encoded.words), 0)
+              len(segments), len(encoded.words), int(case.config.eco1))
     sections = [index for line in encoded.lines for index in line.section_words()]
     files = {
         "config": hex_lines(config, 8),
@@ -555,11 +576,12 @@
     parser = argparse.ArgumentParser()
     parser.add_argument("--check", action="store_true", help="compare with the files on disk and write nothing")
     parser.add_argument("--dir", type=Path, default=CASES_DIR)
+    parser.add_argument("--eco1", action="store_true", help="cases of the first late change")
     arguments = parser.parse_args()
 
     expected = {}
     for case in CASES:
-        files, encoded = build(case)
+        files, encoded = build(case, arguments.eco1)
         expected.update(files)
         print(summary(case, encoded))
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -207,6 +207,38 @@
         # P = 24, S = 256 x 576 // 24 = 6144, every nominal 32 + 48
         self.assertEqual(budgets, [80] * 16)
 
+    def test_eco1_half_nominal(self):
+        allocator = tm.Allocator(tm.Config(0, 16, 128, True))
+        allocator.start_line(None)
+        budgets = []
+        for length in [2, 150, 32] + [2] * 13:
+            budgets.append(allocator.budget())
+            self.assertTrue(allocator.account(length))
+        # every carry of 118 or more is held to 60
+        self.assertEqual(budgets, [120, 180, 150] + [180] * 13)
+
+    def test_eco1_zero_spend(self):
+        config = tm.Config(0, 16, 40, True)
+        previous = [0, 0, 30, 0] + [30, 0] * 6
+        allocator = tm.Allocator(config)
+        allocator.start_line(previous)
+        budgets = []
+        for _ in range(16):
+            budgets.append(allocator.budget())
+            allocator.account(2)
+        nominals = tm.nominals(config, previous)
+        caps = [0 if spend == 0 else min(40, nominal // 2) for spend, nominal in zip(previous, nominals)]
+        self.assertEqual(budgets, [nominals[0]] + [nominal + cap for nominal, cap in zip(nominals[1:], caps[1:])])
+        self.assertEqual(budgets[1], 120)
+        self.assertEqual(budgets[2], 160)
+
+    def test_eco1_off_by_default(self):
+        base = tm.Allocator(tm.Config(0, 16, 128))
+        base.start_line([0] * 16)
+        base.budget()
+        base.account(2)
+        self.assertEqual(base.budget(), tm.nominals(base.config, [0] * 16)[1] + 118)
+
 
 class Invariants(unittest.TestCase):
     def test_line_over_budget_fails(self):
@@ -547,9 +579,9 @@
 
         config = values["config"]
         self.assertEqual(len(config), 8)
-        ratio, nseg, carry_cap, frames, lines_per_frame, segment_count, word_count, spare = config
+        ratio, nseg, carry_cap, frames, lines_per_frame, segment_count, word_count, revision = config
         self.assertEqual((ratio, nseg, carry_cap), (case.config.ratio, case.config.nseg, case.config.carry_cap))
-        self.assertEqual(spare, 0)
+        self.assertIn(revision, (0, 1))
         self.assertEqual(segment_count, frames * lines_per_frame * nseg)
         self.assertEqual(len(values["pixels"]), segment_count)
         self.assertEqual(len(values["decoded"]), segment_count)
@@ -569,7 +601,7 @@
         self.assertEqual(sum(word[1] for word in words), frames * lines_per_frame)
         self.assertEqual(sum(word[0] for word in words), frames)
 
-        config_model = tm.Config(ratio, nseg, carry_cap)
+        config_model = tm.Config(ratio, nseg, carry_cap, bool(revision))
         encoded = tm.encode_stream(config_model, pixels)
         self.assertEqual(encoded.words, words)
         result = tm.decode_stream(config_model, words)
@@ -592,7 +624,8 @@
 
     def run_check(self, folder):
         saved = sys.argv
-        sys.argv = ["make_cases.py", "--check", "--dir", str(folder)]
+        _, lines = read_hex(folder / "flat3_config.hex")
+        sys.argv = ["make_cases.py", "--check", "--dir", str(folder)] + (["--eco1"] if int(lines[7], 16) else [])
         try:
             with contextlib.redirect_stdout(io.StringIO()):
                 return make_cases.main()
