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
from channel import LEVELS, Channel, Transmission, idle_samples, transmit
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
        self.checks = []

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

    def resize(self, cycles):
        self.cycles = cycles
        self.valid = self.valid[:cycles]
        self.rst_n = self.rst_n[:cycles]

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
        for check in self.checks:
            check(self)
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


def pilot_signs(seed, count):
    """Pilot references of a burst as +-1 signs (X in-phase, X quadrature, Y in-phase, Y quadrature)."""
    return [[1 - 2 * bit for bit in bits] for bits in cpr.pilot_bits(seed, count)]


def sent_from_samples(samples, modulation):
    """Transmitted symbols of a hand-made burst: decisions of the samples, pilots as received."""
    pilot = np.zeros(len(samples), dtype=bool)
    pilot[::cpr.PILOT_SPACING] = True
    decided = cpr.slice_levels(samples, modulation)
    decided[pilot] = samples[pilot]
    return Transmission(decided[:, 0] + 1j * decided[:, 1], decided[:, 2] + 1j * decided[:, 3],
                        pilot, modulation)


def directed_burst(case, beat, onu, samples, lane0=0):
    """Grant a burst of hand-made samples 20 cycles ahead; return the first beat the next may use."""
    descriptor = case.descriptors[onu]
    sent = sent_from_samples(samples, descriptor.modulation)
    case.grant(beat - 20, onu, len(samples), start=16 * beat + lane0, descriptor=descriptor,
               samples=samples, sent=sent)
    return ((16 * beat + lane0 + len(samples) - 1) >> 4) + 1 + cpr.MIN_GAP


def constellation(rng, count, modulation):
    """Symbols on decision levels: zero error and zero phase error under identity taps."""
    return rng.choice(LEVELS[modulation], (count, 4))


PHASE_ERROR_STEPS = [(weight, step) for weight in (-7, -5, -3, -1, 1, 3, 5, 7) for step in range(-16, 16)]


def phase_error_lanes(rng, target, lanes):
    """64QAM lanes whose phase error under identity taps sums to target (a multiple of 16).

    Each polarization puts its in-phase part on the level a = 16*weight and its quadrature part
    step units from a level c, inside c's decision range, which adds a * step."""
    assert target % 16 == 0
    remaining = target // 16
    samples = np.zeros((lanes, 4), dtype=np.int64)
    for lane in range(lanes):
        for pol in range(2):
            weight, step = min(PHASE_ERROR_STEPS,
                               key=lambda pair: (abs(remaining - pair[0] * pair[1]), abs(pair[1])))
            remaining -= weight * step
            samples[lane, 2 * pol] = 16 * weight
            samples[lane, 2 * pol + 1] = int(rng.choice(LEVELS[1])) + step
    assert remaining == 0, "phase error target out of reach"
    decided = cpr.slice_levels(samples, 1)
    assert int(np.sum(samples[:, 1] * decided[:, 0] - samples[:, 0] * decided[:, 1]
                      + samples[:, 3] * decided[:, 2] - samples[:, 2] * decided[:, 3])) == target
    return samples


def burst_of(case, onu, occurrence=0):
    return [entry for entry in case.bursts if entry[0].onu == onu][occurrence][0]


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
    clip_clear(case)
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


# Descriptor read of another ONU while a burst runs; it moves the SRAM's read data away from the
# loaded descriptor, which the burst's configuration must not follow
OTHER_DESCRIPTOR = Descriptor(seed=0xFFF, kp_shift=15, ki_shift=15, mu_pilot=15, mu_decision=15,
                              modulation=1, error_mode=1)


def case_dr3_state():
    case = Case("dr3_state", 103, 1540)
    first = DEFAULT_16QAM._replace(seed=0x1F1, error_mode=1)
    second = DEFAULT_16QAM._replace(seed=0x2E2, kp_shift=3, mu_pilot=3)
    case.describe(0x43, OTHER_DESCRIPTOR)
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
    # a read of ONU 0x43's descriptor, issued 30 beats into a burst of ONU 0x41
    select_start = write_start + OP_SPACING
    read_start = select_start + OP_SPACING
    case.select(select_start, 0x43)
    beat = burst_train(case, max(beat, read_start - 30), [(0x41, 4095, 3, other._replace(phase=0.25))])
    case.op(read_start, False, cpr.HOP_LOOP, cpr.DESC)
    assert beat - cpr.MIN_GAP + TAIL + cpr.WRITE_BACK <= case.cycles
    case.select(AFTER, 0x40)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.DESC)
    case.read_rows(AFTER)
    case.select(AFTER, 0x41)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_LO)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
    case.select(AFTER, 0x42)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    return case


# A quarter-turn correction, then beats without valid symbols from the first beat that uses the new
# quadrant tag, and a slip back by a quarter turn inside that gap. The pilots measured before the
# correction arrive with the old tag and must not count toward the next correction.
QUARTER_ONU = 0x52
QUARTER_SLIP = 800
QUARTER_GAP = 48


def case_dr4_quadrant(gap_start=None):
    case = Case("dr4_quadrant", 104, 800)
    case.describe(0x50, DEFAULT_16QAM._replace(seed=0x505))
    case.describe(0x51, DEFAULT_16QAM._replace(seed=0x515, error_mode=1))
    case.describe(QUARTER_ONU, DEFAULT_16QAM._replace(seed=0x525))
    quarter = Channel(gain=0.9, phase=math.pi / 2, snr_db=24, slip_symbol=QUARTER_SLIP,
                      slip_angle=-math.pi / 2)
    beat = burst_train(case, 20, [(0x50, 4095, 3, Channel(gain=0.9, phase=math.pi, snr_db=24)),
                                  (0x51, 4095, 10, Channel(gain=0.9, phase=0.0, snr_db=24,
                                                           slip_symbol=2000, slip_angle=math.pi / 2)),
                                  (QUARTER_ONU, 2400, 0, quarter)])
    assert beat - cpr.MIN_GAP + TAIL + cpr.WRITE_BACK <= case.cycles
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.CORRECTIONS)
    case.op(AFTER, True, cpr.HOP_LOOP, cpr.CORRECTIONS, 0x1234)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.CORRECTIONS)
    if gap_start is None:
        case.simulate(check_landing=False)
        first = quarter_corrections(case)[0][0]
        return case_dr4_quadrant(first + 1 + cpr.TAP_LEAD)
    case.valid[gap_start:gap_start + QUARTER_GAP] = False
    case.checks.append(check_quarter_gap)
    return case


def quarter_corrections(case):
    burst = burst_of(case, QUARTER_ONU)
    return [(cycle, event.correction) for cycle, (_, event) in sorted(case.trace.updates.items())
            if burst.first_beat <= cycle <= burst.last_beat + cpr.LAST_UPDATE and event.correction]


def check_quarter_gap(case):
    burst = burst_of(case, QUARTER_ONU)
    found = quarter_corrections(case)
    gap_start = found[0][0] + 1 + cpr.TAP_LEAD
    slip_beat = burst.first_beat + QUARTER_SLIP // 16
    assert [value for _, value in found] == [1, 3], "quarter-turn corrections"
    assert gap_start + 8 <= slip_beat <= gap_start + QUARTER_GAP - 8, "slip outside the gap"
    assert case.valid[gap_start - 1] and not case.valid[gap_start], "gap placement"
    assert found[1][0] >= gap_start + QUARTER_GAP + 2 * 7 + cpr.GRADIENT_DELAY, "second correction too early"


OFFSETS = (0.0, 0.5e9, 1.0e9)


# Start states of the DR-5 bursts: "locked" at the channel's phase and offset (the bench case),
# "first" with state-valid 0, and "preset" at acc 0 and the channel's offset.
DR5_STARTS = ("locked", "first", "preset")


def case_dr5_offsets(start="locked"):
    assert start in DR5_STARTS
    case = Case("dr5_offsets", 105, 960)
    plans = []
    for index, offset in enumerate(OFFSETS):
        onu = 0x60 + index
        case.describe(onu, DEFAULT_16QAM._replace(seed=0x600 + 17 * index))
        if start == "locked":
            case.preload(onu, cpr.identity_taps(), acc_word(0.5), frequency_word(offset))
        elif start == "preset":
            case.preload(onu, cpr.identity_taps(), 0, frequency_word(offset))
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


# Rounding rule at both gain shifts from 0 to 15
ROUNDING_SWEEP_ONU = 0xC0


def sweep_errors(shift):
    """Phase errors of beat 0 (positive) and beat 1 (negative): 3/2 and 1/2 of the shift's step,
    ties of the rounding rule from shift 5 up. Below that no phase error ties, since every one is a
    multiple of 16."""
    if shift >= 5:
        return 3 << (shift - 1), 1 << (shift - 1)
    return 80, 48


def nearest(value, shift):
    magnitude = (abs(value) + ((1 << shift) >> 1)) >> shift
    return magnitude if value >= 0 else -magnitude


def rounding_sweep(case, rng, beat):
    for shift in range(16):
        onu = ROUNDING_SWEEP_ONU + shift
        case.describe(onu, Descriptor(seed=onu, kp_shift=shift, ki_shift=shift, mu_pilot=2,
                                      mu_decision=8, modulation=1, error_mode=0))
        first, second = sweep_errors(shift)
        samples = np.zeros((32, 4), dtype=np.int64)
        samples[0] = [64 * sign for sign in pilot_signs(onu, 1)[0]]
        samples[1:16] = phase_error_lanes(rng, first, 15)
        samples[16:32] = phase_error_lanes(rng, -second, 16)
        beat = directed_burst(case, beat, onu, samples)
    case.checks.append(check_rounding_sweep)
    return beat


def check_rounding_sweep(case):
    for shift in range(16):
        final = burst_of(case, ROUNDING_SWEEP_ONU + shift).final
        first, second = sweep_errors(shift)
        term_first = nearest(first, shift)
        term_second = nearest(-second, shift)
        acc = (256 * (term_first + term_second) + 16 * term_first) & 0xFFFFFFFF
        frequency = (term_first + term_second) & 0xFFFFFFFF
        assert (final.acc, final.frequency) == (acc, frequency), f"rounding sweep shift {shift}"


# Pilot correlations on and next to the boundary between two quadrants. The other polarization's
# quadrant is the one across the boundary, so the R2-3 discard, and with it the tap update,
# follows the boundary decision. Magnitudes are 4 modulo 8, so bit 2 is set in both signs.
TIE_ONU = 0x74
TIE_MAGNITUDES = (68, 20, 116, 44, 92, 28, 76, 52, 100, 36, 124, 60, 84, 108)
TIE_PER_BURST = 7
TIE_DISCARDED = 8


def tie_correlations(magnitude):
    """(C_X, C_Y) pairs: exact ties first (kept), then the quadrature axis ahead by 2 (discarded)."""
    far = 128
    near = magnitude + 2
    m = magnitude
    return (((m, -m), (0, -far)), ((0, -far), (m, -m)),
            ((-m, m), (0, far)), ((0, far), (-m, m)),
            ((-m, -m), (0, -far)), ((0, -far), (-m, -m)),
            ((m, m), (0, far)), ((0, far), (m, m)),
            ((m, -near), (0, -far)), ((0, -far), (m, -near)),
            ((-m, near), (0, far)), ((0, far), (-m, near)),
            ((-m, -near), (0, -far)), ((m, near), (0, far)))


def pilot_sample(correlation, signs):
    """Received pilot of one polarization whose correlation with the reference is correlation."""
    c_i, c_q = correlation
    s_i, s_q = signs
    return [(c_i * s_i - c_q * s_q) // 2, (c_i * s_q + c_q * s_i) // 2]


def tie_burst_onus():
    return [TIE_ONU + index for index in range(2 * cpr.GROUPS)]


def quadrant_ties(case, rng, beat):
    for index, onu in enumerate(tie_burst_onus()):
        group, half = divmod(index, 2)
        seed = 0x300 + 29 * index
        case.describe(onu, DEFAULT_16QAM._replace(seed=seed))
        signs = pilot_signs(seed, 8)
        samples = constellation(rng, 256, 0)
        for pilot in range(8):
            if pilot < TIE_PER_BURST:
                config = TIE_PER_BURST * half + pilot
                magnitude = TIE_MAGNITUDES[(config + 3 * group) % len(TIE_MAGNITUDES)]
                corr_x, corr_y = tie_correlations(magnitude)[config]
                sample = pilot_sample(corr_x, signs[pilot][:2]) + pilot_sample(corr_y, signs[pilot][2:])
            else:
                sample = [64 * sign for sign in signs[pilot]]
            samples[cpr.PILOT_SPACING * pilot] = sample
        beat = directed_burst(case, beat, onu, samples, lane0=cpr.LANES * group + 1 + half)
    case.checks.append(check_quadrant_ties)
    return beat


def check_quadrant_ties(case):
    for index, onu in enumerate(tie_burst_onus()):
        burst = burst_of(case, onu)
        for pilot in range(TIE_PER_BURST):
            config = TIE_PER_BURST * (index % 2) + pilot
            cycle = burst.first_beat + 2 * pilot + cpr.GRADIENT_DELAY
            _, event = case.trace.updates[cycle]
            assert event.discarded == (config >= TIE_DISCARDED), f"tie burst {onu:#x} pilot {pilot}"


# All eight taps at one end of their range and a pilot error that drives every one of them further
# out. The pilot references of the seeds are all +1 and all -1, and the only other samples are zero.
# With taps near -2-2j (+2+2j) the pilot lane's X and Y samples (-8, 0) ((8, 0)) times the pilot
# sign give y = 32(1+j) times that sign, an error of -32(1+j) and gradient terms of +-256.
TAP_LIMIT_ONU = 0x7C
TAP_LIMITS = ((-32768, 0x07C, -8), (32767, 0x57D, 8))


def tap_limits(case, beat):
    for index, (limit, seed, level) in enumerate(TAP_LIMITS):
        onu = TAP_LIMIT_ONU + index
        case.describe(onu, DEFAULT_16QAM._replace(seed=seed))
        case.preload(onu, [limit] * 8, 0, 0)
        sign = pilot_signs(seed, 1)[0][0]
        assert pilot_signs(seed, 1)[0] == [sign] * 4
        samples = np.zeros((17, 4), dtype=np.int64)
        samples[0] = [sign * level, 0, sign * level, 0]
        beat = directed_burst(case, beat, onu, samples)
    case.checks.append(check_tap_limits)
    return beat


def check_tap_limits(case):
    for index, (limit, _, _) in enumerate(TAP_LIMITS):
        burst = burst_of(case, TAP_LIMIT_ONU + index)
        state, event = case.trace.updates[burst.first_beat + cpr.GRADIENT_DELAY]
        assert not event.discarded and state.taps == [limit] * 8 == burst.final.taps, f"tap limit {limit}"


# Taps near 2+2j and full-scale samples: every butterfly output component saturates at 511 and at
# -512 in every lane over four beats, and every soft symbol clips
OUTPUT_LIMIT_ONU = 0x7E
OUTPUT_PATTERNS = ((127, -128), (-128, 127), (127, 127), (-128, -128))
OUTPUT_BEATS = 4


def output_limits(case, beat):
    onu = OUTPUT_LIMIT_ONU
    case.describe(onu, DEFAULT_16QAM._replace(seed=0x7E7, modulation=1))
    case.preload(onu, [32767] * 8, 0, 0)
    samples = np.zeros((16 * OUTPUT_BEATS, 4), dtype=np.int64)
    for symbol in range(len(samples)):
        pattern = OUTPUT_PATTERNS[(symbol + (symbol >> 4)) % len(OUTPUT_PATTERNS)]
        samples[symbol] = pattern + pattern
    beat = directed_burst(case, beat, onu, samples)
    case.checks.append(check_output_limits)
    return beat


def check_output_limits(case):
    burst = burst_of(case, OUTPUT_LIMIT_ONU)
    soft = np.array([case.trace.outputs[cycle + cpr.LATENCY].data
                     for cycle in range(burst.first_beat, burst.last_beat + 1)])
    assert np.all(np.max(soft, axis=0) == 127) and np.all(np.min(soft, axis=0) == -128), "output limits"


CLIP_CLEAR_DATA = (0xFFFFFFEF, 0x00000000, 0xA5A55A5A, 0x5A5AA5A5)


def clip_clear(case):
    """Each group's clip counter: read, clear by a write, read zero."""
    for group in range(cpr.GROUPS):
        hop = 1 + group
        case.op(AFTER, False, hop, cpr.CLIP_COUNT)
        case.op(AFTER, True, hop, cpr.CLIP_COUNT, CLIP_CLEAR_DATA[group])
        case.op(AFTER, False, hop, cpr.CLIP_COUNT)


def case_dr7_rounding():
    case = Case("dr7_rounding", 107, 2000)
    rng = np.random.default_rng(1107)
    descriptor = Descriptor(seed=0, kp_shift=6, ki_shift=5, mu_pilot=2, mu_decision=8,
                            modulation=1, error_mode=0)
    beat = 20
    for onu, first, second in ROUNDING_PAIRS:
        own = descriptor._replace(seed=onu)
        case.describe(onu, own)
        samples, sent = rounding_samples(onu, first, second)
        case.grant(beat - 20, onu, 17, start=16 * beat, descriptor=own, samples=samples, sent=sent)
        beat += 1 + cpr.MIN_GAP
    beat = rounding_sweep(case, rng, beat)
    beat = quadrant_ties(case, rng, beat)
    beat = tap_limits(case, beat)
    beat = output_limits(case, beat)
    case.resize(beat - cpr.MIN_GAP + cpr.WRITE_BACK + TAIL)

    for onu, _, _ in ROUNDING_PAIRS:
        case.select(AFTER, onu)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_LO)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_A_LO)
    for shift in range(16):
        case.select(AFTER, ROUNDING_SWEEP_ONU + shift)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_LO)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
    for onu in tie_burst_onus():
        case.select(AFTER, onu)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_A_LO)
    for index in range(len(TAP_LIMITS)):
        case.select(AFTER, TAP_LIMIT_ONU + index)
        for address in range(cpr.STATE_A_LO, cpr.STATE_B_HI + 1):
            case.op(AFTER, False, cpr.HOP_LOOP, address)
    case.select(AFTER, OUTPUT_LIMIT_ONU)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_A_LO)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_LO)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_HI)
    clip_clear(case)
    return case


# Unwrap turned on in mid-burst. The burst locks a half turn away with the unwrap off, and its 15
# lead pilot beats would have corrected it with the unwrap on. The LOOP_CTRL write lands in a
# stretch without valid symbols, and seven consistent pilot beats follow, one short of a
# correction, so the counter must start from zero when the unwrap is turned on. A counter that
# had kept counting with the unwrap off would stand at 7 and correct at once. In the tail only
# the beats without a pilot carry symbols, and they show the phase kept.
UNWRAP_ONU = 0x81
UNWRAP_LANE0 = 7
UNWRAP_LEAD_PILOTS = 15
UNWRAP_GAP = 180
UNWRAP_PILOTS = 7
UNWRAP_TAIL = 24


def unwrap_enable(case, beat, channel):
    """Burst from beat with the unwrap off and a write in its gap that turns it on; returns the
    write's start cycle."""
    lead = 2 * UNWRAP_LEAD_PILOTS
    resume = lead + UNWRAP_GAP
    tail = resume + 2 * UNWRAP_PILOTS
    beats = tail + UNWRAP_TAIL
    burst_train(case, beat, [(UNWRAP_ONU, 16 * beats - UNWRAP_LANE0, UNWRAP_LANE0, channel)])
    case.valid[beat + lead:beat + resume] = False
    case.valid[beat + tail:beat + beats:2] = False
    write = beat + lead + cpr.GRADIENT_DELAY + 1
    case.op(write, True, cpr.HOP_LOOP, cpr.LOOP_CTRL, 0x03)
    case.checks.append(check_unwrap_enable)
    return write


def check_unwrap_enable(case):
    burst = burst_of(case, UNWRAP_ONU)
    pilots = [burst.first_beat + 2 * pilot for pilot in range((burst.length + 31) // 32)]
    consistent = 0
    for beat in pilots:
        if case.valid[beat]:
            _, event = case.trace.updates[beat + cpr.GRADIENT_DELAY]
            assert event.discarded and not event.correction, f"unwrap enable: pilot beat {beat}"
            consistent += 1
    assert consistent == UNWRAP_LEAD_PILOTS + UNWRAP_PILOTS, "unwrap enable: pilot beats"


# Descriptor written with the reserved bits 31:30 set. The store must drop both, so the read
# right after the write and the one after the stream return the plain word, and the ONU's burst
# runs on the plain fields.
RESERVED_ONU = 0x81
DESC_RESERVED = 0xC0000000


def describe_reserved(case, onu, descriptor):
    case.select(SETUP, onu)
    case.op(SETUP, True, cpr.HOP_LOOP, cpr.DESC, descriptor.word() | DESC_RESERVED)
    case.op(SETUP, False, cpr.HOP_LOOP, cpr.DESC)
    case.descriptors[onu] = descriptor
    case.checks.append(check_reserved_descriptor)


def check_reserved_descriptor(case):
    word = case.descriptors[RESERVED_ONU].word()
    reads = [result for op, result in zip(case.ops, case.results)
             if op.hop == cpr.HOP_LOOP and op.address == cpr.DESC and not op.write]
    assert word & DESC_RESERVED == 0 and len(reads) == 2, "reserved descriptor: reads"
    for result in reads:
        assert (result.status, result.data) == (cpr.STATUS_DONE, word), \
            f"reserved descriptor: read {result.data:#010x}, plain word {word:#010x}"


def case_dr8_registers():
    case = Case("dr8_registers", 108, 2600)
    case.op(SETUP, True, cpr.HOP_LOOP, cpr.LOOP_CTRL, 0xFD)
    case.op(SETUP, False, cpr.HOP_LOOP, cpr.LOOP_CTRL)
    for onu in (0x80, 0x81, 0x82):
        descriptor = DEFAULT_16QAM._replace(seed=onu * 7, error_mode=onu & 1)
        if onu == RESERVED_ONU:
            describe_reserved(case, onu, descriptor)
        else:
            case.describe(onu, descriptor)
    half_turn = Channel(gain=0.9, phase=math.pi, snr_db=24)

    # unwrap on, LMS off
    end = burst_train(case, 20, [(0x80, 2400, 2, half_turn)])
    case.op(end, False, cpr.HOP_LOOP, cpr.CORRECTIONS)
    # unwrap off, LMS on, written between bursts
    control_write = end + OP_SPACING
    case.op(control_write, True, cpr.HOP_LOOP, cpr.LOOP_CTRL, 0x02)
    start = control_write + cpr.RING_WINDOW + 16
    enable_write = unwrap_enable(case, start, half_turn)
    # unwrap off again
    disable_write = enable_write + OP_SPACING
    case.op(disable_write, True, cpr.HOP_LOOP, cpr.LOOP_CTRL, 0x02)
    start = disable_write + cpr.RING_WINDOW + 16
    end = burst_train(case, start, [(0x82, 3000, 11, mixed_channel(case.rng))])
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
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_C_LO)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.DESC)
    case.select(AFTER, 0x80)
    case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    register_decode(case)
    for onu in UNUSED_ONUS:
        case.select(AFTER, onu)
        case.op(AFTER, False, cpr.HOP_LOOP, cpr.STATE_VALID)
    return case


# Register decode: every address one bit away from a node's registers answers "no such register",
# and ID writes echo their data
ID_WRITE_DATA = (0xFFFFFFEF, 0x00000000, 0xA5A55A5A, 0x5A5AA5A5, 0x12345678, 0xEDCBA987)
UNKNOWN_WRITE_DATA = 0xC3C3E13C

# ONUs without a burst in the case, whose state-valid bits stay clear through the write-backs
UNUSED_ONUS = (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x7F, 0x9B, 0xBF, 0xDF, 0xEF, 0xF7,
               0xFB, 0xFD, 0xFE, 0xFF)


def node_registers(hop):
    if hop == cpr.HOP_TOP:
        return (cpr.ID, cpr.GRANT_DROPS, cpr.BURSTS)
    if hop < cpr.HOP_LOOP:
        return (cpr.ID, cpr.CLIP_COUNT)
    return tuple(range(cpr.ID, cpr.CORRECTIONS + 1))


def unknown_addresses(registers):
    near = {address ^ (1 << bit) for address in registers for bit in range(8)}
    return sorted(near - set(registers))


def register_decode(case):
    for hop in range(cpr.HOP_LOOP + 1):
        case.op(AFTER, True, hop, cpr.ID, ID_WRITE_DATA[hop])
        unknown = unknown_addresses(node_registers(hop))
        for address in unknown:
            case.op(AFTER, False, hop, address)
        case.op(AFTER, True, hop, unknown[-1], UNKNOWN_WRITE_DATA)

    # requests past the last node come out unanswered with their data
    for hop in (cpr.HOP_LOOP + 1, cpr.HOP_LOOP + 2):
        case.op(AFTER, False, hop, cpr.CLIP_COUNT)
        for data in ID_WRITE_DATA[:3]:
            case.op(AFTER, True, hop, cpr.ID, data)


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
