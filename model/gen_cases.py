#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py
# Writes the testbench cases from the model
# ------------------------------------------------------------------------------

import argparse
import math
import sys
from pathlib import Path
from typing import NamedTuple

import numpy as np

import cpr_model as cpr
from channel import Channel, Transmission, idle_samples, transmit
from cpr_model import AFTER, SETUP, Descriptor, RingOp

CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Timed ring operations stand further apart than the 400-cycle completion window, so none
# waits for the one before it.
OP_SPACING = 420
RESET_MARGIN = 64
TAIL = 40

DEFAULT_16QAM = Descriptor(seed=0x3A5, kp_shift=2, ki_shift=5, mu_pilot=2, mu_decision=8,
                           modulation=0, error_mode=0)
BACKOFF = 0.62


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

class GrantPlan(NamedTuple):
    present: int
    onu: int
    delay: int
    length: int
    channel: Channel
    descriptor: Descriptor
    accept_at: int
    samples: object
    sent: object


class Case:
    def __init__(self, name, seed, cycles):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.cycles = cycles
        self.valid = np.ones(cycles, dtype=bool)
        self.rst_n = np.ones(cycles, dtype=bool)
        self.grants = []
        self.ops = []
        self.descriptors = {}
        self.onu_select = 0

    # register ring ----------------------------------------------------------

    def op(self, start, write, hop, address, data=0):
        self.ops.append(RingOp(start, write, hop, address, data))

    def select(self, start, onu):
        if start != SETUP or self.onu_select != onu:
            self.op(start, True, cpr.HOP_LOOP, cpr.ONU_SEL, onu)
        self.onu_select = onu

    def describe(self, onu, descriptor):
        self.select(SETUP, onu)
        self.op(SETUP, True, cpr.HOP_LOOP, cpr.DESC, descriptor.word())
        self.descriptors[onu] = descriptor

    def write_descriptor(self, start, onu, descriptor):
        assert self.onu_select == onu
        self.op(start, True, cpr.HOP_LOOP, cpr.DESC, descriptor.word())
        self.descriptors[onu] = descriptor

    def preload(self, onu, taps, acc, frequency):
        self.select(SETUP, onu)
        state = cpr.LoopState(taps, acc & 0xFFFFFFFF, frequency & 0xFFFFFFFF, None)
        for memory, row in enumerate(cpr.state_rows(state)):
            self.op(SETUP, True, cpr.HOP_LOOP, cpr.STATE_A_LO + 2 * memory, row & 0xFFFFFFFF)
            self.op(SETUP, True, cpr.HOP_LOOP, cpr.STATE_A_HI + 2 * memory, row >> 32)
        self.op(SETUP, True, cpr.HOP_LOOP, cpr.STATE_VALID, 1)

    def read_rows(self, start):
        for address in range(cpr.STATE_A_LO, cpr.STATE_VALID + 1):
            self.op(start, False, cpr.HOP_LOOP, address)

    def read_counters(self, start):
        self.op(start, False, cpr.HOP_TOP, cpr.GRANT_DROPS)
        self.op(start, False, cpr.HOP_TOP, cpr.BURSTS)
        self.op(start, False, cpr.HOP_LOOP, cpr.CORRECTIONS)

    # stream ------------------------------------------------------------------

    def grant(self, present, onu, length, delay=None, start=None, channel=None, descriptor=None,
              accept_at=None, samples=None, sent=None):
        """Hold a grant from cycle present until accepted; start places the burst's first symbol
        on the assumption that the grant is accepted at accept_at (default present)."""
        accept_at = present if accept_at is None else accept_at
        if delay is None:
            delay = start - 16 * accept_at
        self.grants.append(GrantPlan(present, onu, delay, length, channel or Channel(),
                                     descriptor or self.descriptors.get(onu), accept_at,
                                     samples, sent))

    def reset_pulse(self, start, length=32):
        self.rst_n[start:start + length] = False

    def build(self):
        stream = cpr.Stream(self.cycles)
        stream.valid[:] = self.valid
        stream.rst_n[:] = self.rst_n
        stream.samples[:] = idle_samples(self.rng, stream.samples.shape)
        reset_active = cpr.reset_activity(self.rst_n)

        # grant handshakes, one grant held at a time
        scheduler = cpr.Scheduler()
        pending = list(self.grants)
        accepted = []
        for cycle in range(self.cycles):
            if reset_active[cycle]:
                scheduler.clear()
                ready = False
            else:
                ready = scheduler.ready(cycle)
            if pending and cycle >= pending[0].present:
                plan = pending[0]
                stream.grant_valid[cycle] = True
                stream.grant_data[cycle] = cpr.grant_word(plan.onu, plan.delay, plan.length)
                if ready:
                    burst = scheduler.accept(cycle, int(stream.grant_data[cycle]))
                    accepted.append((plan, cycle, burst))
                    pending.pop(0)
        assert not pending, f"{self.name}: grant never accepted"

        # burst symbols
        self.transmissions = []
        for plan, cycle, burst in accepted:
            if burst is None:
                continue
            assert cycle == plan.accept_at, f"{self.name}: grant accepted at {cycle}, not {plan.accept_at}"
            descriptor = plan.descriptor
            if plan.samples is None:
                sent = transmit(self.rng, burst.length, descriptor.modulation, descriptor.seed)
                received = plan.channel.apply(self.rng, sent)
            else:
                sent = plan.sent
                received = plan.samples
            for index in range(burst.length):
                symbol = burst.start + index
                if symbol >> 4 < self.cycles:
                    stream.samples[symbol >> 4, symbol & 15] = received[index]
            self.transmissions.append((burst.start, plan, sent))
        self.accepted = accepted
        self.stream = stream
        self.check_ops(reset_active)
        return stream

    def check_ops(self, reset_active):
        stages = [0 if op.start == SETUP else 2 if op.start == AFTER else 1 for op in self.ops]
        assert stages == sorted(stages), f"{self.name}: ring operations out of order"
        timed = [op.start for op in self.ops if op.start not in (SETUP, AFTER)]
        for first, second in zip(timed, timed[1:]):
            assert second - first >= OP_SPACING, f"{self.name}: ring operations too close"
        for start in timed:
            low = max(0, start - RESET_MARGIN)
            high = start + cpr.RING_WINDOW + RESET_MARGIN
            assert high <= self.cycles, f"{self.name}: ring operation past the stream"
            assert not reset_active[low:high].any(), f"{self.name}: ring operation meets a reset"

    # model -------------------------------------------------------------------

    def simulate(self, check_landing=True):
        stream = self.build()
        model = cpr.PortModel()
        expect, results, trace = model.run(stream, self.ops)
        timed = [index for index, op in enumerate(self.ops) if op.start not in (SETUP, AFTER)]
        if check_landing and any(self.ops[index].write for index in timed):
            patterns = ([cpr.RING_WINDOW] * len(timed),
                        [cpr.RING_WINDOW * (n & 1) for n in range(len(timed))],
                        [cpr.RING_WINDOW * (1 - (n & 1)) for n in range(len(timed))])
            for pattern in patterns:
                landing = [0] * len(self.ops)
                for index, offset in zip(timed, pattern):
                    landing[index] = offset
                other, other_results, _ = cpr.PortModel().run(stream, self.ops, landing, False)
                assert other == expect, f"{self.name}: outputs depend on when a ring write lands"
                assert [r[:2] for r in other_results] == [r[:2] for r in results], \
                    f"{self.name}: ring results depend on when a ring write lands"
        planned = [(cycle, plan) for plan, cycle, burst in self.accepted if burst is not None]
        assert [burst.accept for burst in trace.bursts] == [cycle for cycle, _ in planned]
        for burst, (_, plan) in zip(trace.bursts, planned):
            if burst.descriptor is not None:
                assert burst.descriptor == plan.descriptor, f"{self.name}: transmitter used another descriptor"
        self.bursts = [(burst, plan, sent) for burst, (_, plan), (_, _, sent)
                       in zip(trace.bursts, planned, self.transmissions)]
        last = max((burst.last_beat for burst in trace.bursts if burst.killed is None), default=0)
        assert self.cycles >= last + cpr.WRITE_BACK + 1, f"{self.name}: stream too short"
        self.expect = expect
        self.results = results
        self.trace = trace
        return expect, results, trace

    # files -------------------------------------------------------------------

    def write(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        stream = self.stream
        lines = []
        for cycle in range(self.cycles):
            word = pack_lanes(stream.samples[cycle])
            word |= int(stream.valid[cycle]) << 512
            word |= int(stream.grant_data[cycle]) << 513
            word |= int(stream.grant_valid[cycle]) << 545
            word |= int(stream.rst_n[cycle]) << 546
            lines.append(f"{word:0137x}\n")
        (folder / "stim.hex").write_text("".join(lines))

        lines = []
        for output, ready in self.expect:
            word = pack_lanes(output.data) if output.data else 0
            word |= int(output.valid) << 512
            word |= int(output.first) << 513
            word |= int(output.last) << 514
            word |= output.onu << 515
            word |= output.mask << 523
            word |= output.pilot << 539
            word |= int(ready) << 555
            lines.append(f"{word:0139x}\n")
        (folder / "expect.hex").write_text("".join(lines))

        lines = []
        for op, result in zip(self.ops, self.results):
            data = op.data if op.write else result.data
            word = op.start << 56
            word |= (0 if op.write else 1) << 52
            word |= result.status << 48
            word |= op.hop << 44
            word |= op.address << 32
            word |= data & 0xFFFFFFFF
            lines.append(f"{word:020x}\n")
        (folder / "ring.hex").write_text("".join(lines))
        (folder / "count.hex").write_text(f"{self.cycles:08x}\n{len(self.ops):08x}\n")


def pack_lanes(lanes):
    word = 0
    for lane, values in enumerate(lanes):
        lane_word = 0
        for index, value in enumerate(values):
            lane_word |= (int(value) & 0xFF) << (8 * index)
        word |= lane_word << (32 * lane)
    return word


# ------------------------------------------------------------------------------
# Helpers for the cases
# ------------------------------------------------------------------------------

def frequency_word(hertz):
    return round(hertz / 22.4e9 * 2 ** 32) & 0xFFFFFFFF


def scaled_taps(gain, angle=0.0):
    real = round(gain * math.cos(angle) * cpr.TAP_ONE)
    imag = round(gain * math.sin(angle) * cpr.TAP_ONE)
    return [real, imag, 0, 0, 0, 0, real, imag]


def inverse_taps(channel):
    """Taps that undo the channel's polarization matrix and gain."""
    inverse = np.linalg.inv(channel.jones()).reshape(4)
    taps = []
    for value in inverse:
        taps += [cpr.sat(round(value.real * cpr.TAP_ONE), 16), cpr.sat(round(value.imag * cpr.TAP_ONE), 16)]
    return taps


def acc_word(radians):
    return round(radians / (2 * math.pi) * 2 ** 32) & 0xFFFFFFFF


def random_phase(rng):
    return float(rng.uniform(-math.pi, math.pi))


def burst_train(case, first_beat, bursts, lead=(16, 120), gap=cpr.MIN_GAP):
    """Bursts (onu, length, lane0, channel) back to back at the given gap; each grant is raised
    a random lead ahead of its burst and accepted in that cycle."""
    beat = first_beat
    present = case.grants[-1].present if case.grants else -1
    for onu, length, lane0, channel in bursts:
        present = max(present + 1, beat - int(case.rng.integers(lead[0], lead[1] + 1)))
        case.grant(present, onu, length, start=16 * beat + lane0, channel=channel)
        last = (16 * beat + lane0 + length - 1) >> 4
        beat = last + gap
    return beat


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------


def mixed_channel(rng, gain=BACKOFF, **settings):
    """A channel with a random polarization state and carrier phase."""
    values = dict(gain=gain, pol_angle=float(rng.uniform(-0.7, 0.7)),
                  pol_phase=float(rng.uniform(-math.pi, math.pi)), phase=random_phase(rng))
    values.update(settings)
    return Channel(**values)


def case_workload():
    case = Case("workload", 101, 2500)
    onus = {
        0x05: DEFAULT_16QAM._replace(seed=0x5A1),
        0x3A: DEFAULT_16QAM._replace(seed=0x0C3, modulation=1, error_mode=1),
        0x81: DEFAULT_16QAM._replace(seed=0xF0F, error_mode=1),
        0xC4: DEFAULT_16QAM._replace(seed=0x777, modulation=1),
        0xFE: DEFAULT_16QAM._replace(seed=0x001, kp_shift=3, ki_shift=7),
    }
    for onu, descriptor in onus.items():
        case.describe(onu, descriptor)
    settings = {
        0x05: dict(pol_angle=0.4, pol_phase=0.7),
        0x3A: dict(gain=0.55, pol_angle=-0.2),
        0x81: dict(pol_angle=0.6, pol_phase=-0.5, frequency=1e6),
        0xC4: dict(gain=0.55, pol_angle=0.3, frequency=300e6),
        0xFE: dict(pol_angle=-0.5, swap=True),
    }
    case.preload(0xC4, inverse_taps(Channel(**settings[0xC4])), 0, frequency_word(300e6))
    order = [0x05, 0x3A, 0xC4, 0x81, 0xFE, 0x05, 0xC4, 0x3A, 0x81, 0xC4, 0x05, 0xFE, 0x3A, 0x81,
             0xC4, 0x05, 0xFE, 0x3A]
    beat = 20
    limit = case.cycles - TAIL - cpr.WRITE_BACK
    for onu in order:
        length = int(case.rng.integers(600, 4096))
        lane0 = int(case.rng.integers(0, 16))
        length = min(length, 16 * (limit - beat) - lane0)
        if length < 16:
            break
        values = dict(gain=BACKOFF, phase=random_phase(case.rng), snr_db=24)
        values.update(settings[onu])
        beat = burst_train(case, beat, [(onu, length, lane0, Channel(**values))])
    case.read_counters(AFTER)
    for group in range(cpr.GROUPS):
        case.op(AFTER, False, 1 + group, cpr.CLIP_COUNT)
    return case


def case_dr2_seeds():
    case = Case("dr2_seeds", 102, 760)
    case.describe(0x11, DEFAULT_16QAM._replace(seed=0x123))
    case.describe(0x22, DEFAULT_16QAM._replace(seed=0xABC, modulation=1, error_mode=1))
    case.preload(0x22, scaled_taps(1 / 0.7), 0, 0)
    case.valid[:] = False
    plans = []
    for index in range(6):
        onu = (0x11, 0x22)[index & 1]
        gain = BACKOFF if onu == 0x11 else 0.7
        channel = Channel(gain=gain, phase=float(case.rng.uniform(-0.3, 0.3)), snr_db=24)
        plans.append((onu, int(case.rng.integers(700, 1300)), int(case.rng.integers(0, 16)), channel))
    end = burst_train(case, 20, plans)
    case.valid[20:end] = case.rng.random(end - 20) > 0.04
    assert end - cpr.MIN_GAP + TAIL + cpr.WRITE_BACK <= case.cycles
    case.read_counters(AFTER)
    return case


def case_dr3_state():
    case = Case("dr3_state", 103, 780)
    first = DEFAULT_16QAM._replace(seed=0x1F1, error_mode=1)
    second = DEFAULT_16QAM._replace(seed=0x2E2, kp_shift=3, mu_pilot=3)
    case.describe(0x41, DEFAULT_16QAM._replace(seed=0x0F0))
    case.describe(0x40, first)
    channel = Channel(gain=BACKOFF, pol_angle=0.35, pol_phase=0.5, phase=0.2, snr_db=24)
    other = Channel(gain=BACKOFF, pol_angle=-0.2, phase=-0.4, snr_db=24)
    beat = burst_train(case, 20, [(0x40, 1200, 5, channel),
                                  (0x41, 800, 12, other),
                                  (0x40, 4095, 0, channel._replace(phase=0.3))])
    # descriptor write while the second burst of ONU 0x40 runs
    write_start = 230
    case.write_descriptor(write_start, 0x40, second)
    beat = max(beat, write_start + cpr.RING_WINDOW + 16)
    beat = burst_train(case, beat, [(0x40, 1000, 9, channel._replace(phase=0.1))])
    assert beat - cpr.MIN_GAP + TAIL + cpr.WRITE_BACK <= case.cycles
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.DESC)
    case.read_rows(AFTER)
    case.select(AFTER, 0x41)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    case.select(AFTER, 0x42)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    return case


def case_dr4_quadrant():
    case = Case("dr4_quadrant", 104, 640)
    case.describe(0x50, DEFAULT_16QAM._replace(seed=0x505))
    case.describe(0x51, DEFAULT_16QAM._replace(seed=0x515, error_mode=1))
    burst_train(case, 20, [(0x50, 4095, 3, Channel(gain=0.9, phase=math.pi, snr_db=24)),
                           (0x51, 4095, 10, Channel(gain=0.9, phase=0.0, snr_db=24,
                                                    slip_symbol=2000, slip_angle=math.pi / 2))])
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.CORRECTIONS)
    case.op(AFTER, True, cpr.HOP_LOOP, cpr.CORRECTIONS, 0x1234)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.CORRECTIONS)
    return case


OFFSETS = (0.0, 0.5e9, 1.0e9)


def case_dr5_offsets():
    case = Case("dr5_offsets", 105, 960)
    plans = []
    for index, offset in enumerate(OFFSETS):
        onu = 0x60 + index
        case.describe(onu, DEFAULT_16QAM._replace(seed=0x600 + 17 * index))
        case.preload(onu, cpr.identity_taps(), acc_word(0.5), frequency_word(offset))
        channel = Channel(gain=BACKOFF, pol_angle=0.3, pol_phase=0.4, phase=0.5, frequency=offset,
                          snr_db=24)
        plans.append((onu, 4095, 4 * index + 1, channel))
    burst_train(case, 20, plans)
    for index in range(len(OFFSETS)):
        case.select(AFTER, 0x60 + index)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
    return case


def case_dr6_grants():
    case = Case("dr6_grants", 106, 1500)
    case.describe(0x66, DEFAULT_16QAM._replace(seed=0x666))
    case.valid[:] = False
    channel = Channel(gain=0.9, snr_db=24)
    onu = 0x66

    def grant(present, delay, length, accept_at=None):
        case.grant(present, onu, length, delay=delay, channel=channel, accept_at=accept_at)

    # minimum lead: 0, 128 and 255 symbols are dropped, 256 is accepted
    grant(4, 0, 50)
    grant(5, 128, 50)
    grant(6, 255, 50)
    grant(7, 256, 200)
    # start before the previous burst's gap, then just above the minimum lead
    grant(8, 257, 100)
    grant(60, 257, 300)
    # exactly at the minimum gap, one beat below it, and out of order
    grant(100, 16 * (126 - 100) + 5, 64)
    grant(101, 16 * (161 - 101) + 3, 64)
    grant(102, 16 * (162 - 102) + 7, 500)
    grant(103, 16 * (140 - 103), 64)
    # four queued grants fill the queue; two more wait for free entries
    for index in range(4):
        grant(200 + index, 16 * (260 + 40 * index - 200 - index), 128)
    grant(204, 16 * 150, 200, accept_at=270)
    grant(205, 16 * 160, 100, accept_at=310)
    # long idle period, then a one-symbol burst at the minimum lead, a burst from lane 15 and
    # a zero-length grant
    grant(1390, 256, 1)
    grant(1391, 16 * (1438 - 1391) + 15, 17)
    grant(1392, 3000, 0)
    case.valid[20:500] = True
    case.valid[1400:1460] = True

    case.op(560, False, cpr.HOP_TOP, cpr.GRANT_DROPS)
    case.op(980, False, cpr.HOP_TOP, cpr.BURSTS)
    case.op(AFTER, False, cpr.HOP_TOP, cpr.GRANT_DROPS)
    case.op(AFTER, False, cpr.HOP_TOP, cpr.BURSTS)
    case.op(AFTER, True, cpr.HOP_TOP, cpr.GRANT_DROPS, 0xFFFFFFFF)
    case.op(AFTER, False, cpr.HOP_TOP, cpr.GRANT_DROPS)
    case.op(AFTER, True, cpr.HOP_TOP, cpr.BURSTS, 0)
    case.op(AFTER, False, cpr.HOP_TOP, cpr.BURSTS)
    return case


ROUNDING_PAIRS = ((0x70, 3, 5), (0x71, 4, 2), (0x72, -3, -5), (0x73, -4, -2))


def rounding_samples(seed, first, second):
    """17 symbols whose only phase error is first (beat 0) and second (beat 1) quarter steps."""
    levels = np.array([-112, -80, -48, -16, 16, 48, 80, 112])
    rng = np.random.default_rng(seed)
    samples = rng.choice(levels, (17, 4))
    bits = cpr.pilot_bits(seed, 1)[0]
    samples[0] = [64 * (1 - 2 * bit) for bit in bits]
    for index, steps in ((1, first), (16, second)):
        if steps > 0:
            samples[index] = [16, 16 + steps, 16, 16]
        else:
            samples[index] = [16 - steps, 16, 16, 16]
    decided = cpr.slice_levels(samples, 1)
    decided[0] = samples[0]
    pilot = np.zeros(17, dtype=bool)
    pilot[0] = True
    sent = Transmission(decided[:, 0] + 1j * decided[:, 1], decided[:, 2] + 1j * decided[:, 3],
                        pilot, 1)
    return samples, sent


def case_dr7_rounding():
    case = Case("dr7_rounding", 107, 220)
    descriptor = Descriptor(seed=0, kp_shift=6, ki_shift=5, mu_pilot=2, mu_decision=8,
                            modulation=1, error_mode=0)
    beat = 20
    for onu, first, second in ROUNDING_PAIRS:
        own = descriptor._replace(seed=onu)
        case.describe(onu, own)
        samples, sent = rounding_samples(onu, first, second)
        case.grant(beat - 20, onu, 17, start=16 * beat, descriptor=own, samples=samples, sent=sent)
        beat += 1 + cpr.MIN_GAP
    for onu, _, _ in ROUNDING_PAIRS:
        case.select(AFTER, onu)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_LO)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_A_LO)
    return case


def case_dr8_registers():
    case = Case("dr8_registers", 108, 1900)
    case.op(SETUP, True, cpr.HOP_LOOP, cpr.LOOP_CTRL, 0xFD)
    case.op(SETUP, False, cpr.HOP_LOOP, cpr.LOOP_CTRL)
    for onu in (0x80, 0x81, 0x82):
        case.describe(onu, DEFAULT_16QAM._replace(seed=onu * 7, error_mode=onu & 1))
    half_turn = Channel(gain=0.9, phase=math.pi, snr_db=24)

    # unwrap on, LMS off
    end = burst_train(case, 20, [(0x80, 2400, 2, half_turn)])
    case.op(end, False, cpr.HOP_LOOP, cpr.CORRECTIONS)
    # unwrap off, LMS on, written between bursts
    control_write = end + OP_SPACING
    case.op(control_write, True, cpr.HOP_LOOP, cpr.LOOP_CTRL, 0x02)
    start = control_write + cpr.RING_WINDOW + 16
    end = burst_train(case, start, [(0x81, 2400, 7, half_turn),
                                    (0x82, 3000, 11, mixed_channel(case.rng))])
    # core reset in mid-burst restores LOOP_CTRL and clears state-valid and counters
    reset_pin = end - cpr.MIN_GAP - 90
    case.reset_pulse(reset_pin)
    after_reset = reset_pin + 32 + 4 + RESET_MARGIN
    case.op(after_reset, False, cpr.HOP_LOOP, cpr.LOOP_CTRL)
    case.grant(after_reset + 1, 0x80, 2400, delay=16 * 20 + 4, channel=half_turn)
    assert after_reset + cpr.RING_WINDOW + RESET_MARGIN <= case.cycles
    case.read_counters(AFTER)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.LOOP_CTRL)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.ONU_SEL)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    case.op(AFTER, False, 1, cpr.CLIP_COUNT)
    case.onu_select = 0
    case.select(AFTER, 0x81)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    case.select(AFTER, 0x80)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    return case


def case_dr10_carry():
    case = Case("dr10_carry", 110, 920)
    case.describe(0x90, DEFAULT_16QAM._replace(seed=0x909, error_mode=1))
    case.describe(0x91, DEFAULT_16QAM._replace(seed=0x919))
    channel = Channel(gain=BACKOFF, pol_angle=0.5, pol_phase=0.4, frequency=200e6, snr_db=24)
    case.preload(0x90, inverse_taps(channel), acc_word(1.0), frequency_word(200e6))
    plans = [(0x90, 4095, 6, channel._replace(phase=1.0)),
             (0x90, 4095, 13, channel._replace(phase=float(case.rng.uniform(-3, 3)))),
             (0x91, 1500, 0, mixed_channel(case.rng)),
             (0x90, 2000, 15, channel._replace(phase=float(case.rng.uniform(-3, 3))))]
    burst_train(case, 20, plans)
    case.select(AFTER, 0x90)
    case.read_rows(AFTER)
    case.select(AFTER, 0x91)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_LO)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
    return case


def case_resets():
    case = Case("resets", 111, 1000)
    for onu in (0xA0, 0xA1, 0xA2):
        case.describe(onu, DEFAULT_16QAM._replace(seed=onu + 0x100, error_mode=onu & 1))
    case.valid[:] = case.rng.random(case.cycles) > 0.05

    def channel():
        return mixed_channel(case.rng, snr_db=24)

    # reset in mid-burst; the next grant waits in the reset and is taken in the first ready cycle
    case.grant(4, 0xA0, 3000, start=16 * 20 + 3, channel=channel())
    case.reset_pulse(100)
    case.grant(110, 0xA1, 1000, delay=256, channel=channel(), accept_at=136)
    # reset while a grant waits in the queue for its burst
    case.grant(240, 0xA1, 800, delay=4000, channel=channel())
    case.reset_pulse(300)
    case.grant(320, 0xA0, 2000, delay=256 + 7, channel=channel(), accept_at=336)
    # reset after the last beat and before its write-back
    case.grant(480, 0xA2, 1600, start=16 * 520 + 2, channel=channel())
    last = (16 * 520 + 2 + 1600 - 1) >> 4
    case.reset_pulse(last + 3)
    case.grant(last + 10, 0xA2, 1500, delay=256 + 15, channel=channel(), accept_at=last + 39)
    case.read_counters(AFTER)
    case.select(AFTER, 0xA2)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    case.select(AFTER, 0xA0)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    return case


RING_READS = ([(cpr.HOP_TOP, cpr.ID), (cpr.HOP_TOP, cpr.GRANT_DROPS), (cpr.HOP_TOP, cpr.BURSTS)]
              + [(1 + group, address) for group in range(cpr.GROUPS) for address in (cpr.ID, cpr.CLIP_COUNT)]
              + [(cpr.HOP_LOOP, address) for address in range(cpr.ID, cpr.CORRECTIONS + 1)])


def case_ring_traffic():
    slots = len(RING_READS)
    case = Case("ring_traffic", 112, slots * OP_SPACING + 2 * RESET_MARGIN)
    onus = (0xD0, 0xD1, 0xD2)
    channels = {}
    for index, onu in enumerate(onus):
        case.describe(onu, DEFAULT_16QAM._replace(seed=0xD00 + index, error_mode=index & 1))
        channels[onu] = Channel(gain=BACKOFF, pol_angle=0.2 * index, pol_phase=0.3, snr_db=24)
    case.describe(0xE0, DEFAULT_16QAM._replace(seed=0xE00))
    case.preload(0xE0, scaled_taps(0.5, 1.0), 0x12345678, 0x9ABCDEF0)
    case.valid[:] = case.rng.random(case.cycles) > 0.03
    for slot, (hop, address) in enumerate(RING_READS):
        base = RESET_MARGIN + slot * OP_SPACING
        onu = onus[slot % len(onus)]
        channel = channels[onu]._replace(phase=float(case.rng.uniform(-0.4, 0.4)))
        length = int(case.rng.integers(2000, 3800))
        # clipping and quadrant corrections depend on the symbols, so their counters are read
        # in slots without a burst
        counter = (hop != cpr.HOP_TOP and address == cpr.CLIP_COUNT) or \
            (hop == cpr.HOP_LOOP and address == cpr.CORRECTIONS)
        if not counter and base + 20 + (length >> 4) + cpr.WRITE_BACK + TAIL < case.cycles:
            case.grant(base, onu, length, delay=16 * 20 + int(case.rng.integers(0, 16)), channel=channel)
        case.op(base + 8, False, hop, address)
    return case


def case_review2():
    case = Case("review2", 113, 940)
    for onu in (0xB1, 0xB2, 0xB3):
        case.describe(onu, DEFAULT_16QAM._replace(seed=onu * 3))
    away = [round(v * cpr.TAP_ONE) for v in (0.6, 0.3, 0.35, -0.1, -0.3, 0.0, 0.8, -0.4)]
    case.preload(0xB1, away, 0, 0)
    case.preload(0xB2, cpr.identity_taps(), 0, 0)
    case.preload(0xB3, cpr.identity_taps(), 0, 0)
    plans = [(0xB1, 4095, 1, Channel(gain=BACKOFF, pol_angle=0.3, pol_phase=-0.6, phase=0.4, snr_db=24)),
             (0xB2, 4095, 6, Channel(gain=1.0, swap=True, phase=0.0, snr_db=24)),
             (0xB3, 4095, 14, Channel(gain=1.0, phase=math.pi, snr_db=24))]
    burst_train(case, 20, plans)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.CORRECTIONS)
    for onu in (0xB1, 0xB2, 0xB3):
        case.select(AFTER, onu)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_A_LO)
    return case


CASES = {
    "workload": case_workload,
    "dr2_seeds": case_dr2_seeds,
    "dr3_state": case_dr3_state,
    "dr4_quadrant": case_dr4_quadrant,
    "dr5_offsets": case_dr5_offsets,
    "dr6_grants": case_dr6_grants,
    "dr7_rounding": case_dr7_rounding,
    "dr8_registers": case_dr8_registers,
    "dr10_carry": case_dr10_carry,
    "resets": case_resets,
    "ring_traffic": case_ring_traffic,
    "review2": case_review2,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*", help="cases (default: all)")
    parser.add_argument("--root", type=Path, default=CASE_ROOT)
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}; cases are {' '.join(CASES)}")
    arguments.root.mkdir(parents=True, exist_ok=True)
    (arguments.root / "README.rst").write_text("generated by model/gen_cases.py; do not edit\n")
    total = 0
    for name in arguments.names or CASES:
        case = CASES[name]()
        assert case.name == name
        case.simulate()
        case.write(arguments.root)
        total += case.cycles
        print(f"{case.name:14s} {case.cycles:6d} cycles {len(case.ops):3d} ring operations "
              f"{len(case.bursts):3d} bursts")
    print(f"{'total':14s} {total:6d} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
