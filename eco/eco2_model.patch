--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -149,6 +149,7 @@
     builder: object
     exact_from_second_line: bool = False
     three_word_ends: bool = False
+    repeat_lines: int = 0
 
 
 def workload(config, rng):
@@ -343,6 +344,24 @@
 ]
 
 
+def noise_lines(config, rng):
+    return [noise(2, config.width, rng)]
+
+
+# The testbench repeats the lines of this case for one frame of more than 65,535 escaped segments. Noise
+# escapes at 4:1 on every line, so 258 lines of 256 segments leave 256 escapes beyond the count's end.
+ECO2_CASES = [
+    Case("overflow", tm.Config(2, 256), noise_lines, repeat_lines=258),
+]
+
+
+def seed_index(case):
+    # a case draws from the seed of its place in the lists, oddstall, which draws from a seed of its own,
+    # left out; a case in neither list draws from the seed after them
+    seeded = [other for other in CASES + ECO2_CASES if other.name != "oddstall"]
+    return seeded.index(case) if case in seeded else len(seeded)
+
+
 # files
 
 def three_word_places(encoded):
@@ -365,10 +377,19 @@
     return sof << (width + 1) | eol << width | data
 
 
-def build(case, eco1=False):
-    rng = np.random.default_rng([SEED, CASES.index(case)])
+def repeated_frame_read(case, image):
+    copies = -(-case.repeat_lines // len(image))
+    frame = np.concatenate([image] * copies)[:case.repeat_lines]
+    encoded = tm.encode_stream(case.config, tm.frames_to_segments([frame]))
+    (read,) = tm.frame_escapes(encoded.lines)
+    assert read >> 16, (case.name, read)
+    return read
+
+
+def build(case, eco1=False, eco2=False):
+    rng = np.random.default_rng([SEED, seed_index(case)])
     frames = case.builder(case.config, rng)
-    if eco1:
+    if eco1 or eco2:
         case = dataclasses.replace(case, config=dataclasses.replace(case.config, eco1=True))
     assert len({image.shape for image in frames}) == 1
     lines_per_frame = frames[0].shape[0]
@@ -384,9 +405,10 @@
             if line.line > 0:
                 assert np.array_equal(line.pixels, frames[line.frame][line.line]), (case.name, line.frame, line.line)
 
-    # the last word is the revision: 1 for the first late change
+    # the last word is the revision: 1 for the first late change, 2 for both
+    revision = 2 if eco2 else int(case.config.eco1)
     config = (case.config.ratio, case.config.nseg, case.config.carry_cap, len(frames), lines_per_frame,
-              len(segments), len(encoded.words), int(case.config.eco1))
+              len(segments), len(encoded.words), revision)
     sections = [index for line in encoded.lines for index in line.section_words()]
     files = {
         "config": hex_lines(config, 8),
@@ -395,6 +417,13 @@
         "decoded": hex_lines((marked(*segment, 240) for segment in decoded.segments), 61),
         "sections": hex_lines(sections, 8),
     }
+
+    # ESCAPES as read after each line, with the overflow flag as bit 16, and the line count and read of the
+    # repeated frame
+    if eco2:
+        files["escapes"] = hex_lines(tm.escape_reads(encoded.lines), 8)
+    if eco2 and case.repeat_lines:
+        files["repeat"] = hex_lines((case.repeat_lines, repeated_frame_read(case, frames[0])), 8)
     return {f"{case.name}_{kind}.hex": HEADER + "\n" + text for kind, text in files.items()}, encoded
 
 
@@ -577,11 +606,12 @@
     parser.add_argument("--check", action="store_true", help="compare with the files on disk and write nothing")
     parser.add_argument("--dir", type=Path, default=CASES_DIR)
     parser.add_argument("--eco1", action="store_true", help="cases of the first late change")
+    parser.add_argument("--eco2", action="store_true", help="cases of both late changes, with the escape counts")
     arguments = parser.parse_args()
 
     expected = {}
-    for case in CASES:
-        files, encoded = build(case, arguments.eco1)
+    for case in CASES + (ECO2_CASES if arguments.eco2 else []):
+        files, encoded = build(case, arguments.eco1, arguments.eco2)
         expected.update(files)
         print(summary(case, encoded))
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -560,17 +560,53 @@
         self.assertEqual(sum(lines[2].nominals), 23449)
 
 
+class EscapeCount(unittest.TestCase):
+    def fake_lines(self, frames):
+        return [tm.Line(frame, line, None, modes, [], [], []) for frame, lines in enumerate(frames)
+                for line, modes in enumerate(lines)]
+
+    def test_count_restarts_with_each_frame(self):
+        lines = self.fake_lines([[[tm.ESCAPE, tm.ZERO, tm.ESCAPE], [tm.CODED] * 3], [[tm.ESCAPE] * 3]])
+        self.assertEqual(tm.escape_reads(lines), [2, 2, 3])
+        self.assertEqual(tm.frame_escapes(lines), [2, 3])
+
+    def test_count_saturates_and_sets_the_flag(self):
+        full = [tm.ESCAPE] * 256
+        lines = self.fake_lines([[full] * 255 + [full[:255], [tm.ESCAPE], [tm.ESCAPE, tm.FLAT]], [[tm.ESCAPE]]])
+        reads = tm.escape_reads(lines)
+        self.assertEqual(reads[254:258], [65280, 65535, 0x1FFFF, 0x1FFFF])
+        self.assertEqual(tm.frame_escapes(lines), [0x1FFFF, 1])
+
+    def test_frame_cut_short_by_sof(self):
+        # the second frame's sof on the first segment of line 2 ends the first frame after two lines
+        config = tm.Config(2, 16, 128, True)
+        rng = np.random.default_rng(5)
+        noise = rng.integers(0, 1024, size=(3, config.width, 3))
+        segments = tm.frames_to_segments([noise[:2], noise])
+        encoded = tm.encode_stream(config, segments)
+        self.assertFalse(encoded.status)
+        counts = [line.modes.count(tm.ESCAPE) for line in encoded.lines]
+        self.assertEqual(tm.frame_escapes(encoded.lines), [sum(counts[:2]), sum(counts[2:])])
+        self.assertGreater(sum(counts[:2]), 0)
+
+
 class CaseFiles(unittest.TestCase):
     digits = {"config": 8, "pixels": 61, "words": 33, "decoded": 61, "sections": 8}
 
+    def revision(self, folder=make_cases.CASES_DIR):
+        _, lines = read_hex(folder / "flat3_config.hex")
+        return int(lines[7], 16)
+
     def test_files(self):
-        for case in make_cases.CASES:
+        eco2 = self.revision() == 2
+        for case in make_cases.CASES + (make_cases.ECO2_CASES if eco2 else []):
             with self.subTest(case=case.name):
-                self.check_case(case)
+                self.check_case(case, eco2)
 
-    def check_case(self, case):
+    def check_case(self, case, eco2):
         values = {}
-        for kind, digits in self.digits.items():
+        digits_by_kind = dict(self.digits, escapes=8) if eco2 else self.digits
+        for kind, digits in digits_by_kind.items():
             header, lines = read_hex(make_cases.CASES_DIR / f"{case.name}_{kind}.hex")
             self.assertEqual(header, make_cases.HEADER)
             for line in lines:
@@ -581,7 +617,8 @@
         self.assertEqual(len(config), 8)
         ratio, nseg, carry_cap, frames, lines_per_frame, segment_count, word_count, revision = config
         self.assertEqual((ratio, nseg, carry_cap), (case.config.ratio, case.config.nseg, case.config.carry_cap))
-        self.assertIn(revision, (0, 1))
+        self.assertIn(revision, (0, 1, 2))
+        self.assertEqual(revision == 2, eco2)
         self.assertEqual(segment_count, frames * lines_per_frame * nseg)
         self.assertEqual(len(values["pixels"]), segment_count)
         self.assertEqual(len(values["decoded"]), segment_count)
@@ -610,6 +647,8 @@
         self.assertEqual(sections, [index for line in encoded.lines for index in line.section_words()])
         self.assertEqual(sections, sorted(sections))
         self.assertEqual(sections[-1], word_count - 1)
+        if eco2:
+            self.assertEqual(values["escapes"], tm.escape_reads(encoded.lines))
 
     def test_check_fails_on_edited_file(self):
         with tempfile.TemporaryDirectory() as folder:
@@ -624,8 +663,8 @@
 
     def run_check(self, folder):
         saved = sys.argv
-        _, lines = read_hex(folder / "flat3_config.hex")
-        sys.argv = ["make_cases.py", "--check", "--dir", str(folder)] + (["--eco1"] if int(lines[7], 16) else [])
+        revision = self.revision(folder)
+        sys.argv = ["make_cases.py", "--check", "--dir", str(folder)] + {0: [], 1: ["--eco1"], 2: ["--eco2"]}[revision]
         try:
             with contextlib.redirect_stdout(io.StringIO()):
                 return make_cases.main()
--- a/model/tulip_model.py
+++ b/model/tulip_model.py
@@ -22,6 +22,7 @@
 PIXEL_MASK = (1 << 30) - 1
 
 NOMINAL_BUDGET = (120, 80, 60, 60)
+ESCAPE_COUNT_MAX = 0xFFFF
 RATIO_NAMES = ("2:1", "3:1", "4:1", "4:1")
 
 ZERO, FLAT, CODED, ESCAPE = range(4)
@@ -465,6 +466,30 @@
     return EncoderOutput(words, lines, status)
 
 
+# The second late change counts the escaped segments of each frame at the encoder. The count holds at
+# 65,535, and a further escape sets the overflow flag, which ESCAPES reads as bit 16 here.
+
+def escape_reads(lines):
+    # for each line, the read of a frame that ends after it
+    reads = []
+    frame = None
+    count = 0
+    for line in lines:
+        if line.frame != frame:
+            frame = line.frame
+            count = 0
+        count += line.modes.count(ESCAPE)
+        reads.append(min(count, ESCAPE_COUNT_MAX) | int(count > ESCAPE_COUNT_MAX) << 16)
+    return reads
+
+
+def frame_escapes(lines):
+    reads = {}
+    for line, read in zip(lines, escape_reads(lines)):
+        reads[line.frame] = read
+    return [reads[frame] for frame in sorted(reads)]
+
+
 # decoder
 
 class WordReader:
