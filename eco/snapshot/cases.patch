--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -18,6 +18,7 @@
 from model.encoder import Encoder  # noqa: E402
 
 CASES_PATH = ROOT / "tests" / "cases"
+cases_path = CASES_PATH
 RESET_SHIFT = 3
 RESET_OFFSET = 1
 SPECIAL_METRICS = (-128, 127, -1, -2, 1, 0)
@@ -48,6 +49,13 @@
 ERASED_PER_CHECK = 2
 ZERO_TO_ONE_REACH = 1 << 14
 
+# Read copy cases: one interval number for every counted position, or one for every two. Position 2
+# is cut and sent again, so its framing error lands in interval 1, which ends at step 6 or 7, far
+# from the error's step.
+HOLD_COUNT = 60
+HOLD_ERROR_RATE = 0.0115
+HOLD_PARTIAL = (2, 20)
+
 
 def control(shift, offset):
     return (shift << 4) | offset
@@ -129,7 +137,7 @@
 
 
 def save_case(name, beats, result, config, extra_files=()):
-    folder = CASES_PATH / name
+    folder = cases_path / name
     if folder.exists():
         shutil.rmtree(folder)
     folder.mkdir(parents=True)
@@ -526,6 +534,36 @@
               config_lines(RESET_SHIFT, offset, interval, count, result, beats, {}, (zero_to_one,)))
 
 
+def case_hold(code, encoder, name, interval, seed):
+    rng = np.random.default_rng(seed)
+    partial_position, partial_beats = HOLD_PARTIAL
+    _, codewords = encoder.encode_stream(rng, HOLD_COUNT)
+    positions = noisy_positions(codewords, HOLD_ERROR_RATE, rng)
+
+    # Cut one early position and send it again whole
+    beats = []
+    for number, values in enumerate(positions):
+        if number == partial_position:
+            beats.extend(position_beats(values, count=partial_beats))
+            framing_beat = len(beats)
+        beats.extend(position_beats(values))
+    result = decode(code, beats, RESET_SHIFT, RESET_OFFSET, interval)
+    summary(name, result, codewords)
+    if result.snapshots[0][6] != 1 or any(snapshot[6] for snapshot in result.snapshots[1:]):
+        raise ValueError("the framing error of the cut position is not counted in interval 1 alone")
+    extra = HOLD_PARTIAL + (framing_beat,)
+    save_case(name, beats, result,
+              config_lines(RESET_SHIFT, RESET_OFFSET, interval, HOLD_COUNT, result, beats, {}, extra))
+
+
+def case_hold_interval_1(code, encoder):
+    case_hold(code, encoder, "hold_interval_1", 1, 114)
+
+
+def case_hold_interval_2(code, encoder):
+    case_hold(code, encoder, "hold_interval_2", 2, 115)
+
+
 CASES = {
     "workload": case_workload,
     "clean": case_clean,
@@ -539,13 +577,18 @@
     "zero_posterior": case_zero_posterior,
     "retired_least": case_retired_least,
     "erased_ones": case_erased_ones,
+    "hold_interval_1": case_hold_interval_1,
+    "hold_interval_2": case_hold_interval_2,
 }
 
 
 def main():
     parser = argparse.ArgumentParser(description="Write the test cases that the testbench reads.")
     parser.add_argument("names", nargs="*", help="cases to write (default all)")
+    parser.add_argument("--cases", type=pathlib.Path, default=CASES_PATH, help="folder of the case folders")
     arguments = parser.parse_args()
+    global cases_path
+    cases_path = arguments.cases
     code = Code()
     encoder = Encoder(code)
     for name in arguments.names or CASES:
