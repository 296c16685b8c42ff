# ------------------------------------------------------------------------------
# cpr_model.py
# Cycle-exact reference model of the port tracker
# ------------------------------------------------------------------------------

import math
from typing import NamedTuple

import numpy as np

# ------------------------------------------------------------------------------
# Sizes and timing
# ------------------------------------------------------------------------------

LANES = 4
GROUPS = 4
SYMBOLS = GROUPS * LANES
LATENCY = 9
MIN_LEAD = 256
MIN_GAP = 32
QUEUE_DEPTH = 4
TAP_ONE = 16384
PILOT_SPACING = 32
RING_WINDOW = 400

# stream beat offsets of the loop events of a burst (first beat b0, last beat b1)
LOAD_READ = -5
LOAD_STATE = -3
TAP_LEAD = 2
GRADIENT_DELAY = 11
LAST_UPDATE = 11
WRITE_BACK = 13
CLIP_STAGE = 6

# ------------------------------------------------------------------------------
# Register ring
# ------------------------------------------------------------------------------

SETUP = 0xFFFFFF
AFTER = 0xFFFFFE

HOP_TOP = 0
HOP_LOOP = 5

STATUS_REQUEST = 0
STATUS_DONE = 1
STATUS_NOT_READY = 2
STATUS_NO_REGISTER = 3

ID = 0x00
GRANT_DROPS = 0x01
BURSTS = 0x02
CLIP_COUNT = 0x01
LOOP_CTRL = 0x01
ONU_SEL = 0x02
DESC = 0x03
STATE_A_LO = 0x04
STATE_A_HI = 0x05
STATE_B_LO = 0x06
STATE_B_HI = 0x07
STATE_C_LO = 0x08
STATE_C_HI = 0x09
STATE_VALID = 0x0A
CORRECTIONS = 0x0B

LOOP_CTRL_RESET = 0x03
COUNTER_MAX = 0xFFFF


def node_id(kind):
    return 0x43500001 | (kind << 8)


def hop_kind(hop):
    if hop == HOP_TOP:
        return 0
    if hop < HOP_LOOP:
        return 1
    return 2


class RingOp(NamedTuple):
    start: int
    write: bool
    hop: int
    address: int
    data: int = 0


class RingResult(NamedTuple):
    status: int
    data: int
    cycle: int


# ------------------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ------------------------------------------------------------------------------
# Sine table
# ------------------------------------------------------------------------------

def quarter_sine_table():
    table = []
    for n in range(257):
        exact = 256 * math.sin(math.pi * n / 512)
        fraction = exact - math.floor(exact)
        # no entry lies near a tie, so floor(x + 0.5) is round half away from zero here
        assert abs(fraction - 0.5) > 1e-6
        table.append(int(math.floor(exact + 0.5)))
    return table


QUARTER_SINE = quarter_sine_table()


def sine(k):
    k &= 1023
    if k < 256:
        return QUARTER_SINE[k]
    if k < 512:
        return QUARTER_SINE[512 - k]
    if k < 768:
        return -QUARTER_SINE[k - 512]
    return -QUARTER_SINE[1024 - k]


def cosine(k):
    return sine((k + 256) & 1023)


# ------------------------------------------------------------------------------
# Pilot sequence
# ------------------------------------------------------------------------------

def pilot_bits(seed, count):
    state = ((seed & 0xFFF) << 3) | 0b101
    pilots = []
    for _ in range(count):
        bits = []
        for _ in range(4):
            new_bit = ((state >> 14) ^ (state >> 13)) & 1
            state = ((state << 1) | new_bit) & 0x7FFF
            bits.append(new_bit)
        pilots.append(tuple(bits))
    return pilots


# ------------------------------------------------------------------------------
# Descriptor and rounding constants
# ------------------------------------------------------------------------------

class Descriptor(NamedTuple):
    seed: int
    kp_shift: int
    ki_shift: int
    mu_pilot: int
    mu_decision: int
    modulation: int
    error_mode: int

    def word(self):
        return ((self.seed & 0xFFF)
                | (self.kp_shift & 15) << 12
                | (self.ki_shift & 15) << 16
                | (self.mu_pilot & 15) << 20
                | (self.mu_decision & 15) << 24
                | (self.modulation & 1) << 28
                | (self.error_mode & 1) << 29)

    @classmethod
    def decode(cls, word):
        return cls(word & 0xFFF,
                   (word >> 12) & 15,
                   (word >> 16) & 15,
                   (word >> 20) & 15,
                   (word >> 24) & 15,
                   (word >> 28) & 1,
                   (word >> 29) & 1)


def rounding_pair(shift, toward_zero):
    if toward_zero:
        return 0, (1 << shift) - 1
    if shift == 0:
        return 0, 0
    return 1 << (shift - 1), (1 << (shift - 1)) - 1


def rounded_term(error, shift, pair):
    positive, negative = pair
    return (error + (negative if error < 0 else positive)) >> shift


# ------------------------------------------------------------------------------
# Slicer and quadrant
# ------------------------------------------------------------------------------

def slice_levels(values, modulation):
    if modulation:
        return 16 * np.clip(2 * (values >> 5) + 1, -7, 7)
    return 32 * np.clip(2 * (values >> 6) + 1, -3, 3)


def quadrant(real, imag):
    if abs(real) >= abs(imag):
        return 0 if real >= 0 else 2
    return 1 if imag > 0 else 3


# ------------------------------------------------------------------------------
# Loop state and tap sets
# ------------------------------------------------------------------------------

class LoopConfig(NamedTuple):
    descriptor: Descriptor
    kp_pair: tuple
    ki_pair: tuple


class LoopState:
    def __init__(self, taps, acc, frequency, config):
        self.taps = list(taps)
        self.acc = acc
        self.frequency = frequency
        self.quadrant = 0
        self.count = 0
        self.candidate = 0
        self.config = config

    def copy(self):
        state = LoopState(self.taps, self.acc, self.frequency, self.config)
        state.quadrant = self.quadrant
        state.count = self.count
        state.candidate = self.candidate
        return state


class TapSet(NamedTuple):
    taps: np.ndarray
    cos: np.ndarray
    sin: np.ndarray
    quadrant: int
    modulation: int
    error_mode: int


def identity_taps():
    return [TAP_ONE, 0, 0, 0, 0, 0, TAP_ONE, 0]


def group_phase(acc, frequency, group):
    return ((acc >> 16) + 4 * group * (frequency >> 16)) & 0xFFFF


def tap_set(state):
    taps = np.zeros((GROUPS, 8), dtype=np.int64)
    cos = np.zeros(GROUPS, dtype=np.int64)
    sin = np.zeros(GROUPS, dtype=np.int64)
    for group in range(GROUPS):
        k = group_phase(state.acc, state.frequency, group) >> 6
        c = cosine(k)
        s = sine(k)
        cos[group] = c
        sin[group] = s
        for pair in range(4):
            real = state.taps[2 * pair]
            imag = state.taps[2 * pair + 1]
            taps[group, 2 * pair] = sat(round_half_up(real * c + imag * s, 12), 12)
            taps[group, 2 * pair + 1] = sat(round_half_up(imag * c - real * s, 12), 12)
    descriptor = state.config.descriptor
    return TapSet(np.repeat(taps, LANES, axis=0),
                  np.repeat(cos, LANES),
                  np.repeat(sin, LANES),
                  state.quadrant,
                  descriptor.modulation,
                  descriptor.error_mode)


# ------------------------------------------------------------------------------
# Lane groups
# ------------------------------------------------------------------------------

class Gradient(NamedTuple):
    phase_error: int
    corr_x: tuple
    corr_y: tuple
    terms: tuple
    valid: bool
    pilot: bool
    quadrant: int


ZERO_GRADIENT = Gradient(0, (0, 0), (0, 0), (0,) * 8, False, False, 0)


def check_width(values, bits):
    limit = 1 << (bits - 1)
    assert np.all(values >= -limit) and np.all(values < limit), "sum exceeds its port width"


def lane_groups(samples, taps, active, pilot_lanes, pilot_signs, pilot_beat):
    """One beat through the four lane groups: soft symbols, clip flags and the gradient."""
    x_i = samples[:, 0]
    x_q = samples[:, 1]
    y_i = samples[:, 2]
    y_q = samples[:, 3]
    h = taps.taps

    # butterfly
    v = np.empty((SYMBOLS, 4), dtype=np.int64)
    for out, (first, second) in enumerate(((0, 2), (4, 6))):
        a_i = h[:, first]
        a_q = h[:, first + 1]
        b_i = h[:, second]
        b_q = h[:, second + 1]
        v[:, 2 * out] = a_i * x_i - a_q * x_q + b_i * y_i - b_q * y_q
        v[:, 2 * out + 1] = a_i * x_q + a_q * x_i + b_i * y_q + b_q * y_i
    y = np.clip((v + 512) >> 10, -512, 511)

    # de-rotated samples
    c = taps.cos
    s = taps.sin
    xr = np.empty((SYMBOLS, 4), dtype=np.int64)
    for pol in range(2):
        in_i = samples[:, 2 * pol]
        in_q = samples[:, 2 * pol + 1]
        xr[:, 2 * pol] = (in_i * c + in_q * s + 128) >> 8
        xr[:, 2 * pol + 1] = (in_q * c - in_i * s + 128) >> 8

    # slicer and error
    d = slice_levels(y, taps.modulation)
    d = np.where(pilot_lanes[:, None], 64 * pilot_signs[None, :], d)
    e = y - d

    # soft symbols and clipping
    soft = np.clip(y, -128, 127)
    clipped = np.any(soft != y, axis=1) & active

    # phase error
    pe_lane = (y[:, 1] * d[:, 0] - y[:, 0] * d[:, 1]) + (y[:, 3] * d[:, 2] - y[:, 2] * d[:, 3])
    pe_lane = np.where(active & ~pilot_lanes, pe_lane, 0)

    # pilot correlation
    sign = pilot_signs
    corr = np.empty((SYMBOLS, 4), dtype=np.int64)
    for pol in range(2):
        real = y[:, 2 * pol]
        imag = y[:, 2 * pol + 1]
        s_i = sign[2 * pol]
        s_q = sign[2 * pol + 1]
        corr[:, 2 * pol] = real * s_i + imag * s_q
        corr[:, 2 * pol + 1] = imag * s_i - real * s_q
    corr = np.where(pilot_lanes[:, None], corr, 0)

    # gradient
    enable = active & (pilot_lanes | (bool(taps.error_mode) & (not pilot_beat)))
    g = np.empty((SYMBOLS, 8), dtype=np.int64)
    for index, (a, b) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        e_i = e[:, 2 * a]
        e_q = e[:, 2 * a + 1]
        r_i = xr[:, 2 * b]
        r_q = xr[:, 2 * b + 1]
        g[:, 2 * index] = e_i * r_i + e_q * r_q
        g[:, 2 * index + 1] = e_q * r_i - e_i * r_q
    g = np.where(enable[:, None], g, 0)

    # group sums at the grad_ ports, then the reduce in the loop
    check_width(pe_lane.reshape(GROUPS, LANES).sum(axis=1), 22)
    check_width(corr.reshape(GROUPS, LANES, 4).sum(axis=1), 12)
    check_width(g.reshape(GROUPS, LANES, 8).sum(axis=1), 24)
    phase_error = int(pe_lane.sum())
    corr_sum = corr.sum(axis=0)
    terms = g.sum(axis=0)
    check_width(np.array([phase_error]), 24)
    check_width(corr_sum, 14)
    check_width(terms, 26)

    gradient = Gradient(phase_error,
                        (int(corr_sum[0]), int(corr_sum[1])),
                        (int(corr_sum[2]), int(corr_sum[3])),
                        tuple(int(value) for value in terms),
                        bool(active.any()),
                        bool(pilot_beat),
                        taps.quadrant)
    return soft, clipped.reshape(GROUPS, LANES).any(axis=1), gradient


# ------------------------------------------------------------------------------
# Loop update
# ------------------------------------------------------------------------------

class UpdateEvent(NamedTuple):
    correction: int
    discarded: bool


def loop_update(state, gradient, unwrap_enable, lms_enable):
    """Apply one cycle-8 update in place; return the correction and discard flags."""
    config = state.config
    descriptor = config.descriptor
    error = gradient.phase_error
    p_term = rounded_term(error, descriptor.kp_shift, config.kp_pair)
    i_term = rounded_term(error, descriptor.ki_shift, config.ki_pair)

    correction = 0
    discarded = False
    if gradient.valid and gradient.pilot:
        q_x = quadrant(*gradient.corr_x)
        q_y = quadrant(*gradient.corr_y)
        discarded = q_x == q_y != 0
        qe_x = (q_x + gradient.quadrant - state.quadrant) & 3
        qe_y = (q_y + gradient.quadrant - state.quadrant) & 3
        consistent = qe_x == qe_y != 0
        if consistent and qe_x == state.candidate:
            state.count += 1
        elif consistent:
            state.candidate = qe_x
            state.count = 1
        else:
            state.count = 0
        if not unwrap_enable:
            state.count = 0
        elif state.count == 8:
            correction = qe_x
            state.count = 0

    state.acc = (state.acc + (state.frequency << 4) + (p_term << 8) + (correction << 30)) & 0xFFFFFFFF
    state.frequency = (state.frequency + i_term) & 0xFFFFFFFF
    state.quadrant = (state.quadrant + correction) & 3

    if lms_enable and not discarded:
        mu = descriptor.mu_pilot if gradient.pilot else descriptor.mu_decision
        for index, term in enumerate(gradient.terms):
            delta = term if mu == 0 else round_half_up(term, mu)
            state.taps[index] = sat(state.taps[index] - delta, 16)
    return UpdateEvent(correction, discarded)


# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------

def pack_row(values):
    row = 0
    for index, value in enumerate(values):
        row |= (value & 0xFFFF) << (16 * index)
    return row


def unpack_row(row):
    return [wrap(row >> (16 * index), 16) for index in range(4)]


def state_rows(state):
    return (pack_row(state.taps[0:4]),
            pack_row(state.taps[4:8]),
            state.acc | (state.frequency << 32))


# ------------------------------------------------------------------------------
# Grants and bursts
# ------------------------------------------------------------------------------

class Burst:
    def __init__(self, accept, data):
        self.accept = accept
        self.onu = (data >> 24) & 0xFF
        self.delay = (data >> 12) & 0xFFF
        self.length = data & 0xFFF
        self.start = 16 * accept + self.delay
        self.first_beat = self.start >> 4
        self.lane0 = self.start & 15
        self.last_beat = (self.start + self.length - 1) >> 4
        self.descriptor = None
        self.pilots = None
        self.loaded = None
        self.final = None
        self.killed = None


def grant_word(onu, delay, length):
    return (onu & 0xFF) << 24 | (delay & 0xFFF) << 12 | (length & 0xFFF)


class Scheduler:
    """Grant queue and legality rule of the top."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.queue = []
        self.last_beat = None

    def used(self, cycle):
        self.queue = [burst for burst in self.queue if burst.last_beat + 2 >= cycle]
        return len(self.queue)

    def ready(self, cycle):
        return self.used(cycle) < QUEUE_DEPTH

    def accept(self, cycle, data):
        burst = Burst(cycle, data)
        legal = burst.delay >= MIN_LEAD and burst.length >= 1
        if self.last_beat is not None and burst.first_beat < self.last_beat + MIN_GAP:
            legal = False
        if not legal:
            return None
        self.queue.append(burst)
        self.last_beat = burst.last_beat
        return burst


def reset_activity(rst_n):
    cycles = len(rst_n)
    active = np.zeros(cycles, dtype=bool)
    low = ~np.asarray(rst_n, dtype=bool)
    for lag in (2, 3, 4):
        active[lag:] |= low[:cycles - lag]
    return active


# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

class Stream:
    def __init__(self, cycles):
        self.cycles = cycles
        self.samples = np.zeros((cycles, SYMBOLS, 4), dtype=np.int64)
        self.valid = np.zeros(cycles, dtype=bool)
        self.grant_data = np.zeros(cycles, dtype=np.int64)
        self.grant_valid = np.zeros(cycles, dtype=bool)
        self.rst_n = np.ones(cycles, dtype=bool)


class Output(NamedTuple):
    data: tuple
    valid: bool
    first: bool
    last: bool
    onu: int
    mask: int
    pilot: int


IDLE_OUTPUT = Output((), False, False, False, 0, 0, 0)


# ------------------------------------------------------------------------------
# Port model
# ------------------------------------------------------------------------------

class Registers:
    def __init__(self):
        self.descriptors = [None] * 256
        self.rows = [[None] * 256 for _ in range(3)]
        self.staging = None
        self.reset()

    def reset(self):
        self.state_valid = [False] * 256
        self.loop_ctrl = LOOP_CTRL_RESET
        self.onu_select = 0
        self.grant_drops = 0
        self.bursts = 0
        self.clip = [0] * GROUPS
        self.corrections = 0


def bump(value):
    return min(value + 1, COUNTER_MAX)


class Trace:
    """What the algorithm checks look at: per burst and per update."""

    def __init__(self):
        self.bursts = []
        self.updates = {}
        self.outputs = {}


class PortModel:
    def __init__(self, toward_zero_enable=False):
        # the base revision ignores LOOP_CTRL bit 2; the rounding change sets this
        self.toward_zero_enable = toward_zero_enable

    # register ring ----------------------------------------------------------

    def ring_access(self, op, registers, reset):
        if op.hop > HOP_LOOP:
            return STATUS_REQUEST, op.data
        if op.address == ID:
            return STATUS_DONE, op.data if op.write else node_id(hop_kind(op.hop))
        if reset:
            return STATUS_NOT_READY, op.data if op.write else 0
        if op.hop == HOP_TOP:
            return self.top_register(op, registers)
        if op.hop < HOP_LOOP:
            return self.group_register(op, registers)
        return self.loop_register(op, registers)

    def top_register(self, op, registers):
        if op.address == GRANT_DROPS:
            if op.write:
                registers.grant_drops = 0
            return STATUS_DONE, op.data if op.write else registers.grant_drops
        if op.address == BURSTS:
            if op.write:
                registers.bursts = 0
            return STATUS_DONE, op.data if op.write else registers.bursts
        return STATUS_NO_REGISTER, op.data if op.write else 0

    def group_register(self, op, registers):
        group = op.hop - 1
        if op.address == CLIP_COUNT:
            if op.write:
                registers.clip[group] = 0
            return STATUS_DONE, op.data if op.write else registers.clip[group]
        return STATUS_NO_REGISTER, op.data if op.write else 0

    def loop_register(self, op, registers):
        onu = registers.onu_select
        address = op.address
        if address == LOOP_CTRL:
            mask = 0x07 if self.toward_zero_enable else 0x03
            if op.write:
                registers.loop_ctrl = op.data & mask
            return STATUS_DONE, op.data if op.write else registers.loop_ctrl
        if address == ONU_SEL:
            if op.write:
                registers.onu_select = op.data & 0xFF
            return STATUS_DONE, op.data if op.write else registers.onu_select
        if address == DESC:
            if op.write:
                registers.descriptors[onu] = op.data & 0x3FFFFFFF
                return STATUS_DONE, op.data
            word = registers.descriptors[onu]
            assert word is not None, "read of a descriptor never written"
            return STATUS_DONE, word
        if STATE_A_LO <= address <= STATE_C_HI:
            memory = (address - STATE_A_LO) >> 1
            high = (address - STATE_A_LO) & 1
            if op.write:
                if high:
                    assert registers.staging is not None, "row write without a staged low half"
                    registers.rows[memory][onu] = (op.data << 32) | registers.staging
                else:
                    registers.staging = op.data
                return STATUS_DONE, op.data
            row = registers.rows[memory][onu]
            assert row is not None, "read of a state row never written"
            return STATUS_DONE, (row >> (32 * high)) & 0xFFFFFFFF
        if address == STATE_VALID:
            if op.write:
                registers.state_valid[onu] = bool(op.data & 1)
                return STATUS_DONE, op.data
            return STATUS_DONE, int(registers.state_valid[onu])
        if address == CORRECTIONS:
            if op.write:
                registers.corrections = 0
            return STATUS_DONE, op.data if op.write else registers.corrections
        return STATUS_NO_REGISTER, op.data if op.write else 0

    # run ---------------------------------------------------------------------

    def run(self, stream, ops, landing=None, check_reads=True):
        """Simulate the stream with its ring operations.

        landing gives, for each operation with a start cycle, the offset from its start at
        which it takes effect (0 when omitted). With check_reads, every read with a start
        cycle must return the same value wherever it lands in its window."""
        cycles = stream.cycles
        reset_active = reset_activity(stream.rst_n)
        registers = Registers()
        scheduler = Scheduler()
        trace = Trace()
        results = [None] * len(ops)

        for index, op in enumerate(ops):
            if op.start == SETUP:
                results[index] = RingResult(*self.ring_access(op, registers, False), SETUP)

        timed = {}
        windows = []
        for index, op in enumerate(ops):
            if op.start in (SETUP, AFTER):
                continue
            offset = landing[index] if landing else 0
            assert 0 <= offset <= RING_WINDOW
            timed.setdefault(op.start + offset, []).append(index)
            if not op.write and check_reads:
                windows.append((index, op))
        reference = {}

        bursts = []
        tap_sets = {}
        gradients = {}
        outputs = {}
        clip_events = {}
        window_burst = None
        state = None
        expect = []

        for cycle in range(cycles):
            reset = bool(reset_active[cycle])

            # read stability over each read's window
            for index, op in windows:
                if op.start <= cycle <= op.start + RING_WINDOW:
                    value = self.ring_access(op, registers, reset)
                    if index not in reference:
                        reference[index] = value
                    elif value != reference[index]:
                        raise AssertionError(f"ring read {index} (hop {op.hop} address "
                                             f"{op.address:#x}) changes at cycle {cycle}")

            for index in timed.get(cycle, ()):
                results[index] = RingResult(*self.ring_access(ops[index], registers, reset), cycle)

            # core reset drops every burst, pending beat and write-back
            if reset:
                for burst in bursts:
                    burst.killed = cycle
                bursts = []
                scheduler.clear()
                registers.reset()
                tap_sets.clear()
                gradients.clear()
                outputs.clear()
                clip_events.clear()
                window_burst = None
                expect.append((IDLE_OUTPUT, False))
                trace.outputs[cycle] = IDLE_OUTPUT
                continue

            # grants
            ready = scheduler.ready(cycle)
            if ready and stream.grant_valid[cycle]:
                burst = scheduler.accept(cycle, int(stream.grant_data[cycle]))
                if burst is None:
                    registers.grant_drops = bump(registers.grant_drops)
                else:
                    registers.bursts = bump(registers.bursts)
                    bursts.append(burst)
                    trace.bursts.append(burst)

            # loop load
            for burst in bursts:
                if burst.first_beat + LOAD_READ == cycle:
                    self.load(burst, registers)
                if burst.first_beat + LOAD_STATE == cycle:
                    window_burst = burst
                    state = burst.loaded.copy()

            # loop update window
            if window_burst is not None:
                tap_sets[cycle + TAP_LEAD] = tap_set(state)
                gradient = gradients.pop(cycle - GRADIENT_DELAY, ZERO_GRADIENT)
                control = registers.loop_ctrl
                event = loop_update(state, gradient, bool(control & 1), bool(control & 2))
                if event.correction:
                    registers.corrections = bump(registers.corrections)
                trace.updates[cycle] = (state.copy(), event)
                if cycle == window_burst.last_beat + LAST_UPDATE:
                    window_burst.final = state.copy()
                    window_burst = None

            # write-back
            for burst in bursts:
                if burst.last_beat + WRITE_BACK == cycle:
                    rows = state_rows(burst.final)
                    for memory in range(3):
                        registers.rows[memory][burst.onu] = rows[memory]
                    registers.state_valid[burst.onu] = True
            bursts = [burst for burst in bursts if burst.last_beat + WRITE_BACK > cycle]

            # beat through the lane groups
            for burst in bursts:
                if burst.first_beat <= cycle <= burst.last_beat:
                    self.beat(cycle, burst, stream, tap_sets[cycle], outputs, gradients,
                              clip_events)
            tap_sets.pop(cycle, None)

            # clip counters
            for group in clip_events.pop(cycle, ()):
                registers.clip[group] = bump(registers.clip[group])

            output = outputs.pop(cycle, IDLE_OUTPUT)
            expect.append((output, ready))
            trace.outputs[cycle] = output

        assert not bursts, "stream ends with a burst in flight"
        for index, op in enumerate(ops):
            if op.start == AFTER:
                results[index] = RingResult(*self.ring_access(op, registers, False), AFTER)
        return expect, results, trace

    # loop load ---------------------------------------------------------------

    def load(self, burst, registers):
        onu = burst.onu
        word = registers.descriptors[onu]
        assert word is not None, f"burst of ONU {onu} without a descriptor"
        descriptor = Descriptor.decode(word)
        toward_zero = self.toward_zero_enable and bool(registers.loop_ctrl & 4)
        config = LoopConfig(descriptor,
                            rounding_pair(descriptor.kp_shift, toward_zero),
                            rounding_pair(descriptor.ki_shift, toward_zero))
        if registers.state_valid[onu]:
            rows = [registers.rows[memory][onu] for memory in range(3)]
            assert None not in rows, f"ONU {onu} marked valid with rows never written"
            taps = unpack_row(rows[0]) + unpack_row(rows[1])
            loaded = LoopState(taps, rows[2] & 0xFFFFFFFF, rows[2] >> 32, config)
        else:
            loaded = LoopState(identity_taps(), 0, 0, config)
        burst.descriptor = descriptor
        pilots = (burst.length + PILOT_SPACING - 1) // PILOT_SPACING
        burst.pilots = pilot_bits(descriptor.seed, pilots)
        burst.loaded = loaded

    # one beat ----------------------------------------------------------------

    def beat(self, cycle, burst, stream, taps, outputs, gradients, clip_events):
        symbols = 16 * cycle + np.arange(SYMBOLS)
        offset = symbols - burst.start
        inside = (offset >= 0) & (offset < burst.length)
        active = inside & bool(stream.valid[cycle])
        pilot_lanes = active & (offset % PILOT_SPACING == 0)
        pilot_beat = bool(pilot_lanes.any())
        signs = np.ones(4, dtype=np.int64)
        if pilot_beat:
            lane = int(np.flatnonzero(pilot_lanes)[0])
            bits = burst.pilots[int(offset[lane]) // PILOT_SPACING]
            signs = np.array([1 - 2 * bit for bit in bits], dtype=np.int64)
        soft, clipped, gradient = lane_groups(stream.samples[cycle], taps, active, pilot_lanes,
                                              signs, pilot_beat)
        gradients[cycle] = gradient
        groups = [group for group in range(GROUPS) if clipped[group]]
        if groups:
            clip_events[cycle + CLIP_STAGE] = groups
        soft = np.where(active[:, None], soft, 0)
        outputs[cycle + LATENCY] = Output(tuple(tuple(int(v) for v in lane) for lane in soft),
                                          bool(active.any()),
                                          burst.first_beat == cycle,
                                          burst.last_beat == cycle,
                                          burst.onu,
                                          int(np.dot(active, 1 << np.arange(SYMBOLS))),
                                          int(np.dot(pilot_lanes, 1 << np.arange(SYMBOLS))))
