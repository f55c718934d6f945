--- a/model/tulip_model.py
+++ b/model/tulip_model.py
@@ -68,6 +68,18 @@
         return -(-self.line_budget // WORD_BITS)
 
 
+# The configuration that the ring node's registers take at reset, and that the core codes with after
+# power-on until ARM is written. The carry cap resets to 128 in the base revision and to 32 in the metal
+# revision.
+RATIO_RESET = 0
+SEGMENTS_RESET = 256
+METAL_CARRY_CAP_RESET = 32
+
+
+def reset_config(carry_cap_reset=MAX_CARRY_CAP):
+    return Config(RATIO_RESET, SEGMENTS_RESET, carry_cap_reset)
+
+
 # pixel and word packing
 
 def segments_to_pixels(datas):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -362,6 +362,23 @@
     return seeded.index(case) if case in seeded else len(seeded)
 
 
+def power_on(config, rng):
+    # Flat and noise segments take turns on the first line, so that every noise segment follows a flat one
+    # and could take more carry than a cap of 32 allows. The photo below it escapes once and is then coded.
+    width = config.width
+    image = photo(4, width, rng)
+    image[0] = segment_pattern(np.arange(0, config.nseg, 2), noise(1, width, rng)[0], flat(1, width)[0])
+    return [image]
+
+
+# The metal revision's frame after power-on, coded at the reset configuration with no ring write, and the
+# same frame at the base's reset value of the carry cap. Both draw from one seed, so their pixels agree.
+METAL_CASES = [
+    Case("poweron32", tm.reset_config(tm.METAL_CARRY_CAP_RESET), power_on),
+    Case("poweron128", tm.reset_config(), power_on),
+]
+
+
 # files
 
 def three_word_places(encoded):
@@ -393,9 +410,13 @@
     return read
 
 
-def build(case, eco1=False, eco2=False):
-    rng = np.random.default_rng([SEED, seed_index(case)])
-    frames = case.builder(case.config, rng)
+def case_random(case):
+    # the metal cases share the seed after the others, so that they code one frame
+    return np.random.default_rng([SEED, seed_index(case)])
+
+
+def build(case, eco1=False, eco2=False, metal=False):
+    frames = case.builder(case.config, case_random(case))
     if eco1 or eco2:
         case = dataclasses.replace(case, config=dataclasses.replace(case.config, eco1=True))
     assert len({image.shape for image in frames}) == 1
@@ -412,8 +433,8 @@
             if line.line > 0:
                 assert np.array_equal(line.pixels, frames[line.frame][line.line]), (case.name, line.frame, line.line)
 
-    # the last word is the revision: 1 for the first late change, 2 for both
-    revision = 2 if eco2 else int(case.config.eco1)
+    # the last word is the revision: 1 for the first late change, 2 for both, 3 for the metal revision
+    revision = 3 if metal else 2 if eco2 else int(case.config.eco1)
     config = (case.config.ratio, case.config.nseg, case.config.carry_cap, len(frames), lines_per_frame,
               len(segments), len(encoded.words), revision)
     sections = [index for line in encoded.lines for index in line.section_words()]
@@ -614,11 +635,13 @@
     parser.add_argument("--dir", type=Path, default=CASES_DIR)
     parser.add_argument("--eco1", action="store_true", help="cases of the first late change")
     parser.add_argument("--eco2", action="store_true", help="cases of both late changes, with the escape counts")
+    parser.add_argument("--metal", action="store_true", help="cases of both late changes and the metal revision")
     arguments = parser.parse_args()
 
+    eco2 = arguments.eco2 or arguments.metal
     expected = {}
-    for case in CASES + (ECO2_CASES if arguments.eco2 else []):
-        files, encoded = build(case, arguments.eco1, arguments.eco2)
+    for case in CASES + (ECO2_CASES if eco2 else []) + (METAL_CASES if arguments.metal else []):
+        files, encoded = build(case, arguments.eco1, eco2, arguments.metal)
         expected.update(files)
         print(summary(case, encoded))
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -590,6 +590,44 @@
         self.assertGreater(sum(counts[:2]), 0)
 
 
+class ResetCarryCap(unittest.TestCase):
+    def encode(self, carry_cap):
+        case = make_cases.METAL_CASES[0]
+        config = tm.Config(tm.RATIO_RESET, tm.SEGMENTS_RESET, carry_cap, True)
+        frames = case.builder(case.config, make_cases.case_random(case))
+        return tm.encode_stream(config, tm.frames_to_segments(frames))
+
+    def test_reset_config(self):
+        self.assertEqual(tm.reset_config(), tm.Config(0, 256, 128))
+        self.assertEqual(tm.reset_config(tm.METAL_CARRY_CAP_RESET), tm.Config(0, 256, 32))
+        self.assertEqual([case.config for case in make_cases.METAL_CASES], [tm.reset_config(32), tm.reset_config(128)])
+
+    def test_cap_on_first_line(self):
+        # every nominal of a first line at 2:1 is 120, so the first late change holds the carry to 60 at a
+        # carry cap of 128 or 64, and to 32 at 32
+        for carry_cap, held in ((128, 60), (64, 60), (32, 32)):
+            allocator = tm.Allocator(tm.Config(0, 256, carry_cap, True))
+            allocator.start_line(None)
+            self.assertEqual({allocator.cap(s) for s in range(1, 256)}, {held})
+
+    def test_power_on_frame(self):
+        metal = self.encode(tm.METAL_CARRY_CAP_RESET)
+        base = self.encode(tm.MAX_CARRY_CAP)
+
+        # each noise segment of the first line takes 32 or 60 bits of a flat segment's carry of 86
+        self.assertEqual(metal.lines[0].budgets, [120, 152] * 128)
+        self.assertEqual(base.lines[0].budgets, [120, 180] * 128)
+        self.assertEqual(metal.lines[0].modes, [tm.FLAT, tm.ESCAPE] * 128)
+        self.assertEqual([line.modes.count(tm.CODED) for line in metal.lines], [0, 0, 256, 256])
+        for metal_line, base_line in zip(metal.lines, base.lines):
+            self.assertGreater(sum(a != b for a, b in zip(metal_line.budgets, base_line.budgets)), 100)
+        self.assertNotEqual(metal.words[1], base.words[1])
+        self.assertEqual((len(metal.words), len(base.words)), (632, 656))
+
+        # a reset value of 64 would change no word
+        self.assertEqual(self.encode(64).words, base.words)
+
+
 class CaseFiles(unittest.TestCase):
     digits = {"config": 8, "pixels": 61, "words": 33, "decoded": 61, "sections": 8}
 
@@ -598,14 +636,25 @@
         return int(lines[7], 16)
 
     def test_files(self):
-        eco2 = self.revision() == 2
-        for case in make_cases.CASES + (make_cases.ECO2_CASES if eco2 else []):
+        revision = self.revision()
+        cases = make_cases.CASES + (make_cases.ECO2_CASES if revision >= 2 else [])
+        for case in cases + (make_cases.METAL_CASES if revision == 3 else []):
             with self.subTest(case=case.name):
-                self.check_case(case, eco2)
+                self.check_case(case, revision)
+
+    def test_power_on_words(self):
+        files = {}
+        for name in ("poweron32", "poweron128"):
+            kinds = ("config", "pixels", "words")
+            files[name] = {kind: read_hex(make_cases.CASES_DIR / f"{name}_{kind}.hex")[1] for kind in kinds}
+        self.assertEqual(files["poweron32"]["pixels"], files["poweron128"]["pixels"])
+        self.assertEqual([int(value, 16) for value in files["poweron32"]["config"][:3]], [0, 256, 32])
+        self.assertEqual([int(value, 16) for value in files["poweron128"]["config"][:3]], [0, 256, 128])
+        self.assertNotEqual(files["poweron32"]["words"][:2], files["poweron128"]["words"][:2])
 
-    def check_case(self, case, eco2):
+    def check_case(self, case, expected_revision):
         values = {}
-        digits_by_kind = dict(self.digits, escapes=8) if eco2 else self.digits
+        digits_by_kind = dict(self.digits, escapes=8) if expected_revision >= 2 else self.digits
         for kind, digits in digits_by_kind.items():
             header, lines = read_hex(make_cases.CASES_DIR / f"{case.name}_{kind}.hex")
             self.assertEqual(header, make_cases.HEADER)
@@ -617,8 +666,7 @@
         self.assertEqual(len(config), 8)
         ratio, nseg, carry_cap, frames, lines_per_frame, segment_count, word_count, revision = config
         self.assertEqual((ratio, nseg, carry_cap), (case.config.ratio, case.config.nseg, case.config.carry_cap))
-        self.assertIn(revision, (0, 1, 2))
-        self.assertEqual(revision == 2, eco2)
+        self.assertEqual(revision, expected_revision)
         self.assertEqual(segment_count, frames * lines_per_frame * nseg)
         self.assertEqual(len(values["pixels"]), segment_count)
         self.assertEqual(len(values["decoded"]), segment_count)
@@ -647,7 +695,7 @@
         self.assertEqual(sections, [index for line in encoded.lines for index in line.section_words()])
         self.assertEqual(sections, sorted(sections))
         self.assertEqual(sections[-1], word_count - 1)
-        if eco2:
+        if revision >= 2:
             self.assertEqual(values["escapes"], tm.escape_reads(encoded.lines))
 
     def test_check_fails_on_edited_file(self):
@@ -664,7 +712,7 @@
     def run_check(self, folder):
         saved = sys.argv
         revision = self.revision(folder)
-        sys.argv = ["make_cases.py", "--check", "--dir", str(folder)] + {0: [], 1: ["--eco1"], 2: ["--eco2"]}[revision]
+        sys.argv = ["make_cases.py", "--check", "--dir", str(folder)] + {0: [], 1: ["--eco1"], 2: ["--eco2"], 3: ["--metal"]}[revision]
         try:
             with contextlib.redirect_stdout(io.StringIO()):
                 return make_cases.main()
