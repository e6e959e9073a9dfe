--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -25,6 +25,10 @@
 SIGNS_START_FRACTION = 0x4CCC_CCCD
 SIGNS_RECEIVED = 0xA5
 
+STAGE_CLIP_REAL = (3, 3, 1, -3, 3, -3, -3, 1)
+STAGE_CLIP_IMAG = (-3, 3, 1, -3, 1, -3, -3, -3)
+STAGE_CLIP_CHIP = 3700
+
 
 @dataclasses.dataclass
 class Case:
@@ -37,6 +41,8 @@
     detect: tuple = ()
     best_pass: int = None
     accumulator_saturates: bool = False
+    status: int = None
+    inverse_input_fits: bool = False
 
 
 def nominal_config(segments, passes, carrier_start, **changes):
@@ -77,6 +83,7 @@
         delay=137,
         detect=(False, True),
         best_pass=1,
+        status=0,
     )
     yield Case(
         "segments2",
@@ -117,6 +124,22 @@
         delay=259,
         detect=(True,),
         best_pass=0,
+        status=model.INVERSE_CLIPPED,
+    )
+
+    # a repeated 8-sample pattern puts the whole spectrum on the bins 128k. With this replica the
+    # accumulator fits the inverse input at ACC_SHIFT 2, while bins 128 and 640 come out nearly opposite
+    # on a diagonal, so the -45 degree twiddle of inverse stage 0 turns their difference past 12 bits.
+    # One forward output of unit 0 clips too, which must not set the bit
+    yield Case(
+        "stage_clip",
+        "a repeated 8-sample pattern, S = 1, clipped in the forward transform and inverse stage 0, not at the inverse input",
+        nominal_config(1, 1, 0, capture_length=model.HALF * 2, code_start_chip=STAGE_CLIP_CHIP,
+                       code_start_fraction=0),
+        model.pack_beats(np.tile(STAGE_CLIP_REAL, model.POINTS // 8), np.tile(STAGE_CLIP_IMAG, model.POINTS // 8)),
+        codes,
+        status=model.INVERSE_CLIPPED,
+        inverse_input_fits=True,
     )
 
     # a spread code never fills the 24-bit accumulator, so this case uses a mostly constant
@@ -138,6 +161,7 @@
         detect=(True,),
         best_pass=0,
         accumulator_saturates=True,
+        status=model.ACC_SATURATED | model.INVERSE_CLIPPED,
     )
 
     doppler_codes = signals.synthetic_codes(2)
@@ -201,6 +225,12 @@
     problems = []
     if case.accumulator_saturates and trace.accumulator_clipped == 0:
         problems.append("the accumulator does not saturate")
+    if case.status is not None and result.status != case.status:
+        problems.append(f"clipping bits {result.status:#05x}, {case.status:#05x} intended")
+    if case.inverse_input_fits and trace.inverse_input_clipped:
+        problems.append(f"{trace.inverse_input_clipped} inverse inputs clip")
+    if case.inverse_input_fits and not (sum(trace.clipped["inverse"]) and sum(trace.clipped["unit0"])):
+        problems.append("no clip in the inverse stages or no forward clip in unit 0")
     for p, expected in enumerate(case.detect):
         if result.passes[p].detect != expected:
             problems.append(f"pass {p} detection {result.passes[p].detect}, {expected} intended")
@@ -222,7 +252,7 @@
     write_hex(folder / "config.hex", case.config.words(), 8)
     write_hex(folder / "samples.hex", case.beats[:-(-case.config.capture_length // 4)], 4)
     write_hex(folder / "codes.hex", case.codes, 16)
-    write_hex(folder / "expect.hex", result.registers(), 8)
+    write_hex(folder / "expect.hex", result.registers() + [result.status], 8)
     write_hex(folder / "acc.hex", result.accumulator_words(), 16)
     write_hex(folder / "unit0.hex", result.unit0_words(), 6)
     write_hex(folder / "unit1.hex", result.unit1_words(), 6)
@@ -240,8 +270,9 @@
         "CODE_START_CHIP, CODE_START_FRACTION, CODE_SIGNS, ACC_SHIFT and THRESHOLD. samples.hex holds",
         "the beats of the capture and codes.hex the 640 code words. expect.hex holds RESULT_LAG,",
         "RESULT_TOP, RESULT_SECOND and RESULT_TOTAL of passes 0 to 7 (0 for a pass that is not run),",
-        "then SNAPSHOT_LENGTH, INPUT_POWER, PASSES_DONE and BEST_PASS. acc.hex, unit0.hex and",
-        "unit1.hex hold memory window selects 2, 3 and 4 after the run.",
+        "then SNAPSHOT_LENGTH, INPUT_POWER, PASSES_DONE and BEST_PASS, and last the STATUS bits",
+        "ACC_SATURATED and INVERSE_CLIPPED at the end of the run. acc.hex, unit0.hex and unit1.hex",
+        "hold memory window selects 2, 3 and 4 after the run.",
         "",
     ]
     width = max(len(name) for name, _ in written)
@@ -271,7 +302,7 @@
                   f"statistic {outcome.statistic():.1f} detect {int(outcome.detect)}")
         print(f"  clipped: accumulator {trace.accumulator_clipped}, inverse input {trace.inverse_input_clipped}, "
               f"inverse stages {trace.clipped['inverse']}, unit 0 {sum(trace.clipped['unit0'])}, "
-              f"unit 1 {sum(trace.clipped['unit1'])}")
+              f"unit 1 {sum(trace.clipped['unit1'])}, STATUS bits {result.status:#05x}")
 
     write_readme(out, written)
     return 0
--- a/model/tamegan_model.py
+++ b/model/tamegan_model.py
@@ -22,6 +22,8 @@
 FORWARD_HALVING = (2, 5, 8)
 WORD_MASK = (1 << 32) - 1
 TOTAL_LIMIT = WORD_MASK
+ACC_SATURATED = 1 << 8
+INVERSE_CLIPPED = 1 << 9
 
 CARRIER_COS = np.array(tables.CARRIER_COS, dtype=np.int64)
 CARRIER_SIN = np.array(tables.CARRIER_SIN, dtype=np.int64)
@@ -246,6 +248,14 @@
             peaks[stage] = max(peaks[stage], int(np.max(np.abs(v))))
             clipped[stage] += int(np.count_nonzero((v >= limit) | (v < -limit)))
 
+    def status(self):
+        bits = 0
+        if self.accumulator_clipped:
+            bits |= ACC_SATURATED
+        if self.inverse_input_clipped or sum(self.clipped.get("inverse", ())):
+            bits |= INVERSE_CLIPPED
+        return bits
+
 
 def butterfly_stage(real, imag, stage, scale, trace=None, unit=None):
     upper, lower, twiddle = STAGE_PAIRS[stage]
@@ -401,6 +411,7 @@
     accumulator: tuple
     unit0: tuple
     unit1: tuple
+    status: int
 
     def registers(self):
         words = []
@@ -443,6 +454,7 @@
 
 
 def run(config, beats, code_words, trace=None):
+    trace = Trace() if trace is None else trace
     snapshot = capture(beats, config.capture_length)
     check_start(config, snapshot.length, code_words)
     nibbles = code_nibbles(code_words)
@@ -460,7 +472,7 @@
         y = transform(*inverse_input(accumulator, config.acc_shift, trace), inverse=True, trace=trace, unit="inverse")
         passes.append(lag_search(*y, frequency, config.threshold, snapshot.input_power))
 
-    return RunResult(config, snapshot, passes, best_pass(passes), accumulator, y, d)
+    return RunResult(config, snapshot, passes, best_pass(passes), accumulator, y, d, trace.status())
 
 
 # floating-point check path
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,5 @@
 import cmath
+import dataclasses
 import fractions
 import math
 import pathlib
@@ -7,6 +8,7 @@
 import numpy as np
 import pytest
 
+import make_cases
 import signals
 import tables
 import tamegan_model as model
@@ -250,6 +252,58 @@
     assert (out_real[640], out_imag[640]) == (-2048, -2048)
 
 
+# clipping bits of STATUS
+
+def test_status_bits_follow_the_counted_clipping():
+    assert model.Trace().status() == 0
+
+    trace = model.Trace()
+    top = (1 << 23) - 1
+    one = (np.array([1]), np.array([0]))
+    model.product((np.array([2047]), np.array([0])), one, (np.array([top]), np.array([0])), False, trace)
+    assert trace.accumulator_clipped == 1
+    assert trace.status() == model.ACC_SATURATED
+    model.product((np.array([2047]), np.array([0])), one, (np.array([top]), np.array([0])), True, trace)
+    assert trace.accumulator_clipped == 1
+
+    trace = model.Trace()
+    accumulator = (np.zeros(model.POINTS, dtype=np.int64), np.zeros(model.POINTS, dtype=np.int64))
+    # Q is negated on its way in, so -2048 x 4 clips and +2048 x 4 fits
+    accumulator[1][7] = -4 * 2048
+    model.inverse_input(accumulator, 2, trace)
+    assert trace.status() == model.INVERSE_CLIPPED
+    accumulator[1][7] = 4 * 2048
+    trace = model.Trace()
+    model.inverse_input(accumulator, 2, trace)
+    assert trace.inverse_input_clipped == 0 and trace.status() == 0
+
+    # a forward transform may clip without setting a bit
+    real = np.zeros(model.POINTS, dtype=np.int64)
+    imag = np.zeros(model.POINTS, dtype=np.int64)
+    real[128], imag[128] = 2047, 2047
+    real[640], imag[640] = -2048, -2048
+    trace = model.Trace()
+    model.transform(real, imag, inverse=False, trace=trace, unit="unit0")
+    assert sum(trace.clipped["unit0"]) > 0 and trace.status() == 0
+
+
+def test_inverse_stage_clip_with_an_input_that_fits():
+    # the stage 0 pair of point 128 is turned by -45 degrees, and a halving a' never clips
+    real = np.zeros(model.POINTS, dtype=np.int64)
+    imag = np.zeros(model.POINTS, dtype=np.int64)
+    real[128], imag[128] = 2047, 2047
+    real[640], imag[640] = -2048, -2048
+    trace = model.Trace()
+    model.transform(real, imag, inverse=True, trace=trace, unit="inverse")
+    assert trace.clipped["inverse"][0] == 1
+    assert trace.inverse_input_clipped == 0
+    assert trace.status() == model.INVERSE_CLIPPED
+
+    # every sum of two 12-bit values halves into 12 bits
+    halves = model.rne(np.arange(-4096, 4095, dtype=np.int64), 1)
+    assert halves.min() == -2048 and halves.max() == 2047
+
+
 # capture, carrier and code NCO
 
 def test_capture_packing_and_input_power():
@@ -352,6 +406,7 @@
         floating = model.float_correlation(config, beats, codes)[0]
         assert result.passes[0].top_lag == delay == int(np.argmax(floating))
         assert result.passes[0].detect
+        assert result.status == 0
 
 
 def test_strong_signal_saturates_inverse_input_and_keeps_the_lag():
@@ -364,6 +419,16 @@
     assert trace.inverse_input_clipped > 0
     assert sum(trace.clipped["inverse"]) > 0
     assert result.passes[0].top_lag == 259
+    assert result.status == model.INVERSE_CLIPPED
+
+
+def test_stage_clip_case_clips_only_inside_the_inverse():
+    case = next(case for case in make_cases.cases() if case.name == "stage_clip")
+    trace = model.Trace()
+    result = model.run(case.config, case.beats, case.codes, trace)
+    assert trace.accumulator_clipped == 0 and trace.inverse_input_clipped == 0
+    assert sum(trace.clipped["inverse"]) > 0 and sum(trace.clipped["unit0"]) > 0
+    assert result.status == model.INVERSE_CLIPPED
 
 
 def test_saturated_accumulator_keeps_the_lag():
@@ -384,6 +449,22 @@
     assert trace.accumulator_clipped > 0
     assert trace.inverse_input_clipped > 0
     assert result.passes[0].top_lag == 137
+    assert result.status == model.ACC_SATURATED | model.INVERSE_CLIPPED
+
+
+def test_constant_pass_saturates_in_segment_26():
+    # the short saturating pass of the bench: samples 3 + 3j against the replica held at chip 1000 of the
+    # saturate codes (CODE_RATE 0), which adds 327,520 to bin 0 of I in every segment
+    case = next(case for case in make_cases.cases() if case.name == "saturate")
+    for segments, status in ((25, model.INVERSE_CLIPPED), (26, model.ACC_SATURATED | model.INVERSE_CLIPPED)):
+        length = model.HALF * (segments + 1)
+        config = dataclasses.replace(case.config, capture_length=length, segments=segments, code_rate=0)
+        trace = model.Trace()
+        result = model.run(config, [0xFFFF] * (length // 4), case.codes, trace)
+        assert result.status == status
+        assert result.accumulator[0][0] == min(segments * 327_520, (1 << 23) - 1)
+        assert result.accumulator[1][0] == 0
+    assert trace.accumulator_clipped == 1
 
 
 def test_noise_uses_the_forward_range_without_clipping(capsys):
