--- a/model/cpr_model.py
+++ b/model/cpr_model.py
@@ -596,12 +596,14 @@
     def __init__(self):
         self.bursts = []
         self.updates = {}
+        self.phase_errors = {}
         self.outputs = {}
 
 
 class PortModel:
-    def __init__(self, toward_zero_enable=False):
-        # the base revision ignores LOOP_CTRL bit 2; the rounding change sets this
+    def __init__(self, toward_zero_enable=True):
+        # With toward_zero_enable, LOOP_CTRL bit 2 selects rounding toward zero. Without it
+        # the bit is reserved, as in the base revision.
         self.toward_zero_enable = toward_zero_enable
 
     # register ring ----------------------------------------------------------
@@ -781,6 +783,7 @@
                 if event.correction:
                     registers.corrections = bump(registers.corrections)
                 trace.updates[cycle] = (state.copy(), event)
+                trace.phase_errors[cycle] = gradient.phase_error
                 if cycle == window_burst.last_beat + LAST_UPDATE:
                     window_burst.final = state.copy()
                     window_burst = None
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -28,6 +28,9 @@
                            modulation=0, error_mode=0)
 BACKOFF = 0.62
 
+# Rounding mode of LOOP_CTRL bit 2 in the model, off with --base-rounding
+TOWARD_ZERO = True
+
 
 # ------------------------------------------------------------------------------
 # Case builder
@@ -182,7 +185,7 @@
 
     def simulate(self, check_landing=True):
         stream = self.build()
-        model = cpr.PortModel()
+        model = cpr.PortModel(TOWARD_ZERO)
         expect, results, trace = model.run(stream, self.ops)
         timed = [index for index, op in enumerate(self.ops) if op.start not in (SETUP, AFTER)]
         if check_landing and any(self.ops[index].write for index in timed):
@@ -193,7 +196,8 @@
                 landing = [0] * len(self.ops)
                 for index, offset in zip(timed, pattern):
                     landing[index] = offset
-                other, other_results, _ = cpr.PortModel().run(stream, self.ops, landing, False)
+                other, other_results, _ = cpr.PortModel(TOWARD_ZERO).run(stream, self.ops, landing,
+                                                                         False)
                 assert other == expect, f"{self.name}: outputs depend on when a ring write lands"
                 assert [r[:2] for r in other_results] == [r[:2] for r in results], \
                     f"{self.name}: ring results depend on when a ring write lands"
@@ -1063,6 +1067,84 @@
     return case
 
 
+# Dead band of the integrator. Two ONUs start from the same state, one table step behind the
+# carrier phase and 5 units off in frequency, and take the same noise-free bursts with no
+# carrier offset. The first runs with round to nearest, and a LOOP_CTRL write during its second
+# burst sets rounding toward zero for the second ONU only. Band edges for si = 12 are the
+# specification's (section 6.4).
+DEADBAND_BASE_ONU = 0xE1
+DEADBAND_ZERO_ONU = 0xE2
+DEADBAND_DESCRIPTOR = Descriptor(seed=0x3D1, kp_shift=4, ki_shift=12, mu_pilot=15, mu_decision=15,
+                                 modulation=1, error_mode=0)
+DEADBAND_CHANNEL = Channel(gain=1.0, phase=-0.7, snr_db=math.inf)
+DEADBAND_BURSTS = 2
+DEADBAND_NEAREST = 2047
+DEADBAND_TOWARD_ZERO = 4095
+DEADBAND_STEPS = 4
+
+
+def case_eco_deadband():
+    case = Case("eco_deadband", 114, 2000)
+    start_acc = acc_word(DEADBAND_CHANNEL.phase) - (1 << 22)
+    for onu in (DEADBAND_BASE_ONU, DEADBAND_ZERO_ONU):
+        case.describe(onu, DEADBAND_DESCRIPTOR)
+        case.preload(onu, cpr.identity_taps(), start_acc, 5)
+    sent = [transmit(case.rng, 4095, 1, DEADBAND_DESCRIPTOR.seed) for _ in range(DEADBAND_BURSTS)]
+    samples = [DEADBAND_CHANNEL.apply(case.rng, burst) for burst in sent]
+
+    beat = 20
+    for index in range(DEADBAND_BURSTS):
+        last_start = beat
+        beat = directed_burst(case, beat, DEADBAND_BASE_ONU, samples[index])
+    write = last_start + 16
+    case.op(write, True, cpr.HOP_LOOP, cpr.LOOP_CTRL, 0x07)
+    beat = max(beat, write + cpr.RING_WINDOW + 16)
+    for index in range(DEADBAND_BURSTS):
+        beat = directed_burst(case, beat, DEADBAND_ZERO_ONU, samples[index])
+    case.resize(beat - cpr.MIN_GAP + cpr.WRITE_BACK + TAIL)
+
+    case.op(AFTER, False, cpr.HOP_LOOP, cpr.LOOP_CTRL)
+    for onu in (DEADBAND_BASE_ONU, DEADBAND_ZERO_ONU):
+        case.select(AFTER, onu)
+        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_LO)
+        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
+    case.checks.append(check_deadband)
+    return case
+
+
+def deadband_burst(case, onu, occurrence):
+    """Frequency words and phase errors of the updates of one burst."""
+    burst = burst_of(case, onu, occurrence)
+    cycles = range(burst.first_beat + cpr.LOAD_STATE, burst.last_beat + cpr.LAST_UPDATE + 1)
+    frequency = [cpr.wrap(case.trace.updates[cycle][0].frequency, 32) for cycle in cycles]
+    errors = [case.trace.phase_errors[cycle] for cycle in cycles]
+    steps = np.diff(frequency)
+    return frequency, errors, int(np.sum(steps > 0)), int(np.sum(steps < 0))
+
+
+def check_deadband(case):
+    last = DEADBAND_BURSTS - 1
+
+    # round to nearest: the frequency word keeps moving both ways with every error inside the
+    # band of rounding toward zero
+    frequency, errors, up, down = deadband_burst(case, DEADBAND_BASE_ONU, last)
+    assert up >= DEADBAND_STEPS and down >= DEADBAND_STEPS, \
+        f"eco_deadband: round to nearest moved F {up} times up and {down} down"
+    assert max(abs(error) for error in errors) <= DEADBAND_TOWARD_ZERO, \
+        "eco_deadband: round to nearest left the band of rounding toward zero"
+    assert sum(abs(error) > DEADBAND_NEAREST for error in errors) >= 2 * DEADBAND_STEPS, \
+        "eco_deadband: round to nearest stayed inside its own band"
+
+    # toward zero: the first burst settles, the last one leaves F where it was loaded
+    first, _, up, down = deadband_burst(case, DEADBAND_ZERO_ONU, 0)
+    assert up + down > 0, "eco_deadband: rounding toward zero started at rest"
+    frequency, errors, up, down = deadband_burst(case, DEADBAND_ZERO_ONU, last)
+    assert up + down == 0 and frequency[0] == first[-1], \
+        f"eco_deadband: rounding toward zero moved F {up} times up and {down} down in its last burst"
+    assert max(abs(error) for error in errors) <= DEADBAND_TOWARD_ZERO, \
+        "eco_deadband: rounding toward zero left its band"
+
+
 CASES = {
     "workload": case_workload,
     "dr2_seeds": case_dr2_seeds,
@@ -1076,6 +1158,7 @@
     "resets": case_resets,
     "ring_traffic": case_ring_traffic,
     "review2": case_review2,
+    "eco_deadband": case_eco_deadband,
 }
 
 
@@ -1083,7 +1166,11 @@
     parser = argparse.ArgumentParser(description="Write the testbench cases.")
     parser.add_argument("names", nargs="*", help="cases (default: all)")
     parser.add_argument("--root", type=Path, default=CASE_ROOT)
+    parser.add_argument("--base-rounding", action="store_true",
+                        help="model LOOP_CTRL bit 2 as reserved, as in the base revision")
     arguments = parser.parse_args()
+    global TOWARD_ZERO
+    TOWARD_ZERO = not arguments.base_rounding
     unknown = [name for name in arguments.names if name not in CASES]
     if unknown:
         parser.error(f"unknown case {' '.join(unknown)}; cases are {' '.join(CASES)}")
