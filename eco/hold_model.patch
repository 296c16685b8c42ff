--- a/model/cpr_model.py
+++ b/model/cpr_model.py
@@ -66,9 +66,12 @@
 LOOP_CTRL_RESET = 0x03
 COUNTER_MAX = 0xFFFF
 
+BASE_REVISION = 0x01
+HOLD_REVISION = 0x03
 
-def node_id(kind):
-    return 0x43500001 | (kind << 8)
+
+def node_id(kind, revision=BASE_REVISION):
+    return 0x43500000 | (kind << 8) | revision
 
 
 def hop_kind(hop):
@@ -175,6 +178,7 @@
     mu_decision: int
     modulation: int
     error_mode: int
+    frequency_hold: int = 0
 
     def word(self):
         return ((self.seed & 0xFFF)
@@ -183,7 +187,8 @@
                 | (self.mu_pilot & 15) << 20
                 | (self.mu_decision & 15) << 24
                 | (self.modulation & 1) << 28
-                | (self.error_mode & 1) << 29)
+                | (self.error_mode & 1) << 29
+                | (self.frequency_hold & 1) << 30)
 
     @classmethod
     def decode(cls, word):
@@ -193,7 +198,8 @@
                    (word >> 20) & 15,
                    (word >> 24) & 15,
                    (word >> 28) & 1,
-                   (word >> 29) & 1)
+                   (word >> 29) & 1,
+                   (word >> 30) & 1)
 
 
 def rounding_pair(shift, toward_zero):
@@ -419,6 +425,8 @@
     error = gradient.phase_error
     p_term = rounded_term(error, descriptor.kp_shift, config.kp_pair)
     i_term = rounded_term(error, descriptor.ki_shift, config.ki_pair)
+    if descriptor.frequency_hold:
+        i_term = 0
 
     correction = 0
     discarded = False
@@ -601,18 +609,25 @@
 
 
 class PortModel:
-    def __init__(self, toward_zero_enable=True):
+    def __init__(self, toward_zero_enable=True, hold_enable=False):
         # With toward_zero_enable, LOOP_CTRL bit 2 selects rounding toward zero. Without it
         # the bit is reserved, as in the base revision.
         self.toward_zero_enable = toward_zero_enable
 
+        # With hold_enable, DESC bit 30 is stored and holds F for its ONU's bursts, and the
+        # loop node's ID carries the hold revision. Without it bits 31:30 are reserved.
+        self.hold_enable = hold_enable
+        self.descriptor_mask = 0x7FFFFFFF if hold_enable else 0x3FFFFFFF
+        self.loop_revision = HOLD_REVISION if hold_enable else BASE_REVISION
+
     # register ring ----------------------------------------------------------
 
     def ring_access(self, op, registers, reset):
         if op.hop > HOP_LOOP:
             return STATUS_REQUEST, op.data
         if op.address == ID:
-            return STATUS_DONE, op.data if op.write else node_id(hop_kind(op.hop))
+            revision = self.loop_revision if op.hop == HOP_LOOP else BASE_REVISION
+            return STATUS_DONE, op.data if op.write else node_id(hop_kind(op.hop), revision)
         if reset:
             return STATUS_NOT_READY, op.data if op.write else 0
         if op.hop == HOP_TOP:
@@ -654,7 +669,7 @@
             return STATUS_DONE, op.data if op.write else registers.onu_select
         if address == DESC:
             if op.write:
-                registers.descriptors[onu] = op.data & 0x3FFFFFFF
+                registers.descriptors[onu] = op.data & self.descriptor_mask
                 return STATUS_DONE, op.data
             word = registers.descriptors[onu]
             assert word is not None, "read of a descriptor never written"
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -31,6 +31,9 @@
 # Rounding mode of LOOP_CTRL bit 2 in the model, off with --base-rounding
 TOWARD_ZERO = True
 
+# Frequency hold of DESC bit 30 and the hold revision's ID, off with --rounding-revision
+FREQUENCY_HOLD = True
+
 
 # ------------------------------------------------------------------------------
 # Case builder
@@ -185,7 +188,7 @@
 
     def simulate(self, check_landing=True):
         stream = self.build()
-        model = cpr.PortModel(TOWARD_ZERO)
+        model = cpr.PortModel(TOWARD_ZERO, FREQUENCY_HOLD)
         expect, results, trace = model.run(stream, self.ops)
         timed = [index for index, op in enumerate(self.ops) if op.start not in (SETUP, AFTER)]
         if check_landing and any(self.ops[index].write for index in timed):
@@ -196,8 +199,8 @@
                 landing = [0] * len(self.ops)
                 for index, offset in zip(timed, pattern):
                     landing[index] = offset
-                other, other_results, _ = cpr.PortModel(TOWARD_ZERO).run(stream, self.ops, landing,
-                                                                         False)
+                other, other_results, _ = cpr.PortModel(TOWARD_ZERO, FREQUENCY_HOLD).run(
+                    stream, self.ops, landing, False)
                 assert other == expect, f"{self.name}: outputs depend on when a ring write lands"
                 assert [r[:2] for r in other_results] == [r[:2] for r in results], \
                     f"{self.name}: ring results depend on when a ring write lands"
@@ -205,7 +208,8 @@
         assert [burst.accept for burst in trace.bursts] == [cycle for cycle, _ in planned]
         for burst, (_, plan) in zip(trace.bursts, planned):
             if burst.descriptor is not None:
-                assert burst.descriptor == plan.descriptor, f"{self.name}: transmitter used another descriptor"
+                stored = Descriptor.decode(plan.descriptor.word() & model.descriptor_mask)
+                assert burst.descriptor == stored, f"{self.name}: transmitter used another descriptor"
         self.bursts = [(burst, plan, sent) for burst, (_, plan), (_, _, sent)
                        in zip(trace.bursts, planned, self.transmissions)]
         last = max((burst.last_beat for burst in trace.bursts if burst.killed is None), default=0)
@@ -1145,6 +1149,165 @@
         "eco_deadband: rounding toward zero left its band"
 
 
+# Frequency hold. Two ONUs share one carrier and start from the same calibrated state, and only
+# the first has DESC bit 30 set, written together with bit 31. Its F is read after each of its
+# held bursts. A DESC write during its second burst clears the hold (with bit 31 set again), which
+# must not reach the burst in flight, and its third burst runs free. A third ONU holds from no
+# valid state, and a DESC read during its burst moves the SRAM's read data to a word without the
+# hold.
+HOLD_ONU = 0xF1
+FREE_ONU = 0xF2
+COLD_ONU = 0xF3
+HOLD_DESCRIPTOR = DEFAULT_16QAM._replace(seed=0xF1F, error_mode=1, frequency_hold=1)
+FREE_DESCRIPTOR = DEFAULT_16QAM._replace(seed=0xF2F, error_mode=1)
+COLD_DESCRIPTOR = DEFAULT_16QAM._replace(seed=0xF3F, frequency_hold=1)
+RELEASED_DESCRIPTOR = HOLD_DESCRIPTOR._replace(frequency_hold=0)
+HOLD_CHANNEL = Channel(gain=BACKOFF, pol_angle=0.4, pol_phase=-0.3, frequency=200e6, snr_db=24)
+COLD_CHANNEL = Channel(gain=BACKOFF, pol_angle=-0.2, pol_phase=0.5, snr_db=24)
+HOLD_FREQUENCY = frequency_word(200e6)
+HOLD_LENGTH = 2000
+DESC_BITS_31_30 = 0xC0000000
+DESC_BIT_31 = 0x80000000
+
+
+def case_hold_frequency():
+    case = Case("hold_frequency", 115, 1900)
+    taps = inverse_taps(HOLD_CHANNEL)
+    case.describe(FREE_ONU, FREE_DESCRIPTOR)
+    case.describe(COLD_ONU, COLD_DESCRIPTOR)
+    case.preload(FREE_ONU, taps, 0, HOLD_FREQUENCY)
+    case.preload(HOLD_ONU, taps, 0, HOLD_FREQUENCY)
+    case.op(SETUP, True, cpr.HOP_LOOP, cpr.DESC, HOLD_DESCRIPTOR.word() | DESC_BITS_31_30)
+    case.descriptors[HOLD_ONU] = HOLD_DESCRIPTOR
+    case.op(SETUP, False, cpr.HOP_LOOP, cpr.DESC)
+
+    def burst(beat, onu, channel, length=HOLD_LENGTH):
+        channel = channel._replace(phase=float(case.rng.uniform(-0.3, 0.3)))
+        return burst_train(case, beat, [(onu, length, int(case.rng.integers(0, 16)), channel)])
+
+    # first held burst, then F read back
+    beat = burst(20, HOLD_ONU, HOLD_CHANNEL)
+    first_read = beat - cpr.MIN_GAP + cpr.WRITE_BACK + 8
+    beat = burst(beat, FREE_ONU, HOLD_CHANNEL)
+    case.op(first_read, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
+
+    # hold cleared during the second held burst
+    release = first_read + OP_SPACING
+    beat = burst(release + 2, HOLD_ONU, HOLD_CHANNEL)
+    case.op(release, True, cpr.HOP_LOOP, cpr.DESC, RELEASED_DESCRIPTOR.word() | DESC_BIT_31)
+    case.descriptors[HOLD_ONU] = RELEASED_DESCRIPTOR
+    beat = burst(beat, FREE_ONU, HOLD_CHANNEL)
+
+    # read of the released word during the burst of the ONU without state
+    descriptor_read = release + OP_SPACING
+    beat = burst(max(beat, descriptor_read - 40), COLD_ONU, COLD_CHANNEL, 4095)
+    case.op(descriptor_read, False, cpr.HOP_LOOP, cpr.DESC)
+
+    # F after the second held burst, then a free burst of the same ONU
+    second_read = descriptor_read + OP_SPACING
+    end = second_read + cpr.RING_WINDOW + 1
+    burst(end - ((HOLD_LENGTH + 15) >> 4) + 1, HOLD_ONU, HOLD_CHANNEL)
+    case.op(second_read, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
+    case.resize(max(end + cpr.WRITE_BACK + TAIL, second_read + cpr.RING_WINDOW + RESET_MARGIN))
+
+    for onu in (HOLD_ONU, FREE_ONU, COLD_ONU):
+        case.select(AFTER, onu)
+        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_LO)
+        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
+    for hop in (cpr.HOP_TOP, 1, cpr.HOP_LOOP):
+        case.op(AFTER, False, hop, cpr.ID)
+    case.checks.append(check_hold_frequency)
+    return case
+
+
+def burst_frequencies(case, burst):
+    cycles = range(burst.first_beat + cpr.LOAD_STATE, burst.last_beat + cpr.LAST_UPDATE + 1)
+    return [case.trace.updates[cycle][0].frequency for cycle in cycles]
+
+
+def integral_steps(case, burst):
+    """Updates of the burst whose integral term would be nonzero without the hold."""
+    config = burst.loaded.config
+    shift = config.descriptor.ki_shift
+    cycles = range(burst.first_beat + cpr.LOAD_STATE, burst.last_beat + cpr.LAST_UPDATE + 1)
+    return sum(cpr.rounded_term(case.trace.phase_errors[cycle], shift, config.ki_pair) != 0
+               for cycle in cycles)
+
+
+def read_result(case, start, address):
+    found = [result.data for op, result in zip(case.ops, case.results)
+             if op.start == start and op.address == address and not op.write]
+    assert len(found) == 1
+    return found[0]
+
+
+def after_reads(case, address):
+    """Loop reads after the stream, by the ONU selected."""
+    reads = {}
+    onu = None
+    for op, result in zip(case.ops, case.results):
+        if op.start != AFTER or op.hop != cpr.HOP_LOOP:
+            continue
+        if op.write and op.address == cpr.ONU_SEL:
+            onu = op.data
+        elif not op.write and op.address == address:
+            reads[onu] = result.data
+    return reads
+
+
+def check_hold_frequency(case):
+    held = [burst_of(case, HOLD_ONU, occurrence) for occurrence in range(3)]
+    free = [burst_of(case, FREE_ONU, occurrence) for occurrence in range(2)]
+    cold = burst_of(case, COLD_ONU)
+    timed = sorted(op.start for op in case.ops if op.start not in (SETUP, AFTER))
+    first_read, release, descriptor_read, second_read = timed
+
+    # held bursts keep the loaded F in every update and in the row read back
+    for index, burst in enumerate(held[:2]):
+        frequency = burst_frequencies(case, burst)
+        assert set(frequency) == {HOLD_FREQUENCY}, \
+            f"hold_frequency: F of the held ONU moved in its burst {index + 1}"
+        assert integral_steps(case, burst) > 0, f"hold_frequency: held burst {index + 1} had no error"
+    assert read_result(case, first_read, cpr.STATE_C_HI) == HOLD_FREQUENCY, \
+        "hold_frequency: F read after the first held burst"
+    assert read_result(case, second_read, cpr.STATE_C_HI) == HOLD_FREQUENCY, \
+        "hold_frequency: F read after the second held burst"
+
+    # the same carrier moves F without the hold, and after the release
+    for index, burst in enumerate(free + held[2:]):
+        frequency = burst_frequencies(case, burst)
+        assert len(set(frequency)) > 1, f"hold_frequency: F stayed in free burst {index + 1}"
+    high = after_reads(case, cpr.STATE_C_HI)
+    assert high[FREE_ONU] != HOLD_FREQUENCY and high[HOLD_ONU] != HOLD_FREQUENCY, \
+        "hold_frequency: F read back after the free bursts"
+
+    # no valid state: F starts at 0 and stays
+    assert set(burst_frequencies(case, cold)) == {0} and high[COLD_ONU] == 0, \
+        "hold_frequency: F of the ONU without state moved"
+    assert integral_steps(case, cold) > 0, "hold_frequency: burst without state had no error"
+
+    # timed operations against the bursts
+    assert held[0].last_beat + cpr.WRITE_BACK < first_read
+    assert first_read + cpr.RING_WINDOW < held[1].last_beat + cpr.WRITE_BACK
+    assert held[1].first_beat + cpr.LOAD_READ < release < held[1].last_beat
+    assert release + cpr.RING_WINDOW < held[2].first_beat + cpr.LOAD_READ
+    assert cold.first_beat < descriptor_read < cold.last_beat
+    assert held[1].last_beat + cpr.WRITE_BACK < second_read
+    assert second_read + cpr.RING_WINDOW < held[2].last_beat + cpr.WRITE_BACK
+
+    # bit 30 is stored and bit 31 reads 0
+    setup_read = read_result(case, SETUP, cpr.DESC)
+    assert setup_read == HOLD_DESCRIPTOR.word(), f"hold_frequency: DESC read back {setup_read:#010x}"
+    assert read_result(case, descriptor_read, cpr.DESC) == RELEASED_DESCRIPTOR.word(), \
+        "hold_frequency: DESC read back after the release"
+
+    # only the loop node carries the hold revision
+    ids = {op.hop: result.data for op, result in zip(case.ops, case.results)
+           if op.start == AFTER and op.address == cpr.ID and not op.write}
+    assert ids == {cpr.HOP_TOP: cpr.node_id(0), 1: cpr.node_id(1),
+                   cpr.HOP_LOOP: cpr.node_id(2, cpr.HOLD_REVISION)}, "hold_frequency: node IDs"
+
+
 CASES = {
     "workload": case_workload,
     "dr2_seeds": case_dr2_seeds,
@@ -1159,6 +1322,7 @@
     "ring_traffic": case_ring_traffic,
     "review2": case_review2,
     "eco_deadband": case_eco_deadband,
+    "hold_frequency": case_hold_frequency,
 }
 
 
@@ -1168,9 +1332,13 @@
     parser.add_argument("--root", type=Path, default=CASE_ROOT)
     parser.add_argument("--base-rounding", action="store_true",
                         help="model LOOP_CTRL bit 2 as reserved, as in the base revision")
+    parser.add_argument("--rounding-revision", action="store_true",
+                        help="model DESC bits 31:30 as reserved and the loop node's ID as in the "
+                             "rounding revision")
     arguments = parser.parse_args()
-    global TOWARD_ZERO
+    global TOWARD_ZERO, FREQUENCY_HOLD
     TOWARD_ZERO = not arguments.base_rounding
+    FREQUENCY_HOLD = not arguments.rounding_revision
     unknown = [name for name in arguments.names if name not in CASES]
     if unknown:
         parser.error(f"unknown case {' '.join(unknown)}; cases are {' '.join(CASES)}")
