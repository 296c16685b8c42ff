#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_algorithm.py
# Tracking checks of the model against transmitted symbols
# ------------------------------------------------------------------------------

import argparse
import math
import sys

import numpy as np

import cpr_model as cpr
import gen_cases
from channel import BAUD


# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------

def soft_symbols(case, burst):
    """Soft symbols of one burst in symbol order, array (length, 4)."""
    soft = np.zeros((burst.length, 4), dtype=np.int64)
    for index in range(burst.length):
        symbol = burst.start + index
        output = case.trace.outputs[(symbol >> 4) + cpr.LATENCY]
        if output.data:
            soft[index] = output.data[symbol & 15]
    return soft


def symbol_errors(case, index):
    """Error flag of each data symbol of burst index (pilots excluded), in symbol order."""
    burst, plan, sent = case.bursts[index]
    decided = cpr.slice_levels(soft_symbols(case, burst), plan.descriptor.modulation)
    reference = np.stack([sent.x.real, sent.x.imag, sent.y.real, sent.y.imag], axis=1)
    errors = np.any(decided != reference.astype(np.int64), axis=1)
    return errors[~sent.pilot]


def corrections(case, index):
    burst = case.bursts[index][0]
    first = burst.first_beat + cpr.LOAD_STATE
    last = burst.last_beat + cpr.LAST_UPDATE
    return [(cycle, event.correction) for cycle, (_, event) in case.trace.updates.items()
            if first <= cycle <= last and event.correction]


def tap_history(case, index):
    """Taps after each update of burst index, array (updates, 8) in units of 1.0."""
    burst = case.bursts[index][0]
    first = burst.first_beat + cpr.LOAD_STATE
    last = burst.last_beat + cpr.LAST_UPDATE
    rows = [state.taps for cycle, (state, _) in sorted(case.trace.updates.items())
            if first <= cycle <= last]
    return np.array(rows, dtype=float) / cpr.TAP_ONE


def complex_taps(row):
    return np.array([complex(row[2 * n], row[2 * n + 1]) for n in range(4)])


def effective_matrix(taps, channel):
    """Taps (in units of 1.0) times the channel's polarization matrix, carrier phase left in."""
    return complex_taps(taps).reshape(2, 2) @ channel.jones()


def unit_taps(state):
    return np.array(state.taps, dtype=float) / cpr.TAP_ONE


def crosstalk_db(matrix):
    wanted = abs(matrix[0, 0]) ** 2 + abs(matrix[1, 1]) ** 2
    unwanted = abs(matrix[0, 1]) ** 2 + abs(matrix[1, 0]) ** 2
    return 10 * math.log10(max(unwanted, 1e-12) / wanted)


def rate(flags):
    return float(np.mean(flags)) if len(flags) else 0.0


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def check(self, name, passed, figures):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figures}")
        self.checks += 1
        if not passed:
            self.failures += 1

    def close(self):
        print(f"{self.checks} checks run, {self.failures} failed")


SER_LIMIT = 1e-3
CROSSTALK_LIMIT = -20.0


def data_index(sent, symbol):
    """Index among the data symbols of the first data symbol at or after symbol."""
    return int(np.count_nonzero(~sent.pilot[:symbol]))


# ------------------------------------------------------------------------------
# Second review
# ------------------------------------------------------------------------------

def check_review2(report):
    case = gen_cases.case_review2()
    case.simulate()

    # R2-1: taps start away from identity and converge
    burst, plan, sent = case.bursts[0]
    errors = symbol_errors(case, 0)
    half = len(errors) // 2
    matrix = effective_matrix(unit_taps(burst.final), plan.channel)
    gain = float(np.mean(np.abs(np.diag(matrix))))
    passed = rate(errors[half:]) <= SER_LIMIT and crosstalk_db(matrix) < CROSSTALK_LIMIT
    report.check("R2-1 taps from away converge", passed,
                 f"SER first half {rate(errors[:half]):.3f}, second half {rate(errors[half:]):.5f}, "
                 f"crosstalk {crosstalk_db(matrix):.1f} dB, gain {gain:.3f}")

    # R2-2: polarizations swapped, identity taps, correct phase
    burst, plan, sent = case.bursts[1]
    errors = symbol_errors(case, 1)
    found = corrections(case, 1)
    matrix = effective_matrix(unit_taps(burst.final), plan.channel)
    passed = not found and rate(errors[half:]) <= SER_LIMIT and crosstalk_db(matrix) < CROSSTALK_LIMIT
    report.check("R2-2 swapped polarizations, no correction", passed,
                 f"corrections {len(found)}, SER second half {rate(errors[half:]):.5f}, "
                 f"crosstalk {crosstalk_db(matrix):.1f} dB")
    check_swap_seeds(report)

    # R2-3: half-turn offset with good stored taps
    burst, plan, sent = case.bursts[2]
    history = tap_history(case, 2)
    start = unit_taps(burst.loaded)
    drift = float(np.max(np.abs(history - start)))
    found = corrections(case, 2)
    errors = symbol_errors(case, 2)
    settle = settled_symbol(burst, found)
    after = errors[data_index(sent, settle):]
    passed = drift < 0.1 and [value for _, value in found] == [2] and rate(after) <= SER_LIMIT
    report.check("R2-3 half turn keeps good taps", passed,
                 f"largest tap move {drift:.4f}, corrections {[value for _, value in found]}, "
                 f"SER after correction {rate(after):.5f}")


def settled_symbol(burst, found):
    """First symbol of the burst that uses the state after its last correction."""
    if not found:
        return 0
    cycle = found[-1][0]
    beat = cycle + 1 + cpr.TAP_LEAD
    return max(0, 16 * beat - burst.start)


SWAP_SEEDS = 16


def check_swap_seeds(report):
    """R2-2 over many pilot seeds and noise draws: a false correction needs eight consecutive
    pilot beats whose X and Y pilots are opposite."""
    bad = []
    for index in range(SWAP_SEEDS):
        case = gen_cases.Case("swap", 500 + index, 330)
        onu = index
        case.describe(onu, gen_cases.DEFAULT_16QAM._replace(seed=0x100 + 37 * index))
        case.preload(onu, cpr.identity_taps(), 0, 0)
        gen_cases.burst_train(case, 20, [(onu, 4095, index, gen_cases.Channel(swap=True, snr_db=24))])
        case.simulate(check_landing=False)
        if corrections(case, 0):
            bad.append(index)
    report.check("R2-2 swapped polarizations over pilot seeds", not bad,
                 f"bursts with a quadrant correction {len(bad)} of {SWAP_SEEDS} {bad}")


# ------------------------------------------------------------------------------
# Design review cases
# ------------------------------------------------------------------------------

def check_quadrant(report):
    case = gen_cases.case_dr4_quadrant()
    case.simulate()

    burst, plan, sent = case.bursts[0]
    found = corrections(case, 0)
    errors = symbol_errors(case, 0)
    settle = settled_symbol(burst, found)
    after = errors[data_index(sent, settle):]
    passed = [value for _, value in found] == [2] and rate(after) <= SER_LIMIT
    report.check("DR-4 first burst at 180 degrees", passed,
                 f"corrections {[value for _, value in found]}, corrected after "
                 f"{settle} symbols, SER afterwards {rate(after):.5f}")

    burst, plan, sent = case.bursts[1]
    found = corrections(case, 1)
    errors = symbol_errors(case, 1)
    slip = plan.channel.slip_symbol
    settle = settled_symbol(burst, found)
    before = errors[:data_index(sent, slip)]
    after = errors[data_index(sent, settle):]
    passed = ([value for _, value in found] == [1] and rate(before) <= SER_LIMIT
              and rate(after) <= SER_LIMIT)
    report.check("DR-4 90 degree slip in mid-burst", passed,
                 f"corrections {[value for _, value in found]}, recovered {settle - slip} symbols "
                 f"after the slip, SER before {rate(before):.5f}, after {rate(after):.5f}")


def check_offsets(report):
    case = gen_cases.case_dr5_offsets(start="first")
    case.simulate()
    for index, offset in enumerate(gen_cases.OFFSETS):
        errors = symbol_errors(case, index)
        half = len(errors) // 2
        crosstalk, figures = tap_convergence(case, index)
        report.check(f"DR-5 taps converge at {offset / 1e9:.1f} GHz", crosstalk < CROSSTALK_LIMIT,
                     figures)
        report.check(f"DR-5 symbol errors at {offset / 1e9:.1f} GHz", rate(errors[half:]) <= SER_LIMIT,
                     f"SER second half {rate(errors[half:]):.4f}, by lane position in the group "
                     f"{lane_errors(case, index)}")

    case = gen_cases.case_dr5_offsets(start="preset")
    case.simulate()
    for index, offset in enumerate(gen_cases.OFFSETS):
        if offset == 0:
            continue
        errors = symbol_errors(case, index)
        half = len(errors) // 2
        crosstalk, figures = tap_convergence(case, index)
        report.check(f"DR-5 taps converge at {offset / 1e9:.1f} GHz, F preset",
                     crosstalk < CROSSTALK_LIMIT,
                     f"{figures}, SER second half {rate(errors[half:]):.4f}, by lane position "
                     f"in the group {lane_errors(case, index)}")


def tap_convergence(case, index):
    """Crosstalk at the end of burst index, and its figures."""
    burst, plan, sent = case.bursts[index]
    history = tap_history(case, index)
    matrix = effective_matrix(unit_taps(burst.final), plan.channel)
    middle = complex_taps(history[len(history) // 2])[0]
    final = complex_taps(history[-1])[0]
    turn = math.degrees(np.angle(final / middle)) / (len(history) - len(history) // 2)
    frequency = cpr.wrap(burst.final.frequency, 32) / 2 ** 32 * BAUD
    return crosstalk_db(matrix), (f"crosstalk {crosstalk_db(matrix):.1f} dB, tap turn {turn:+.3f} "
                                  f"degrees per beat in the second half, frequency word "
                                  f"{frequency / 1e6:.2f} MHz")


def lane_errors(case, index):
    """Second-half error rate of the data symbols by lane position inside the lane group."""
    burst, plan, sent = case.bursts[index]
    decided = cpr.slice_levels(soft_symbols(case, burst), plan.descriptor.modulation)
    reference = np.stack([sent.x.real, sent.x.imag, sent.y.real, sent.y.imag], axis=1)
    errors = np.any(decided != reference.astype(np.int64), axis=1)
    position = (burst.start + np.arange(burst.length)) % cpr.LANES
    late = (np.arange(burst.length) >= burst.length // 2) & ~sent.pilot
    return [round(rate(errors[late & (position == lane)]), 3) for lane in range(cpr.LANES)]


# ------------------------------------------------------------------------------
# Offset range
# ------------------------------------------------------------------------------

# name, target edge and Es/N0 of each modulation, derived in specification 6.9
OFFSET_EDGES = {0: ("16QAM", 75e6, 24.0), 1: ("64QAM", 60e6, 30.0)}

# ranges met by every burst of the range trains from a first burst, and from a frequency word
# preset within the tolerance
FIRST_BURST_EDGES = {0: 1.2e6, 1: 0.25e6}
PRESET_EDGES = {0: 27.5e6, 1: 20e6}
PRESET_TOLERANCE = {0: 0.25e6, 1: 0.1e6}
FAR_LANE_LIMIT = 2.2
RANDOM_PHASE_SEED = 1
EDGE_START_LANES = (0, 5, 10, 15)
EDGE_TRAINS = 12
# trains behind each range met: 480 bursts, enough to see a miss rate of about 1%
RANGE_TRAINS = 60


def offset_edge_case(modulation, offset, snr_db, train, preset_error=None, phases=None):
    """Bursts at plus and minus the offset, with the pilots in each lane position of a group.

    Each burst is its ONU's first (state-valid 0). With preset_error (Hz) each ONU is preset
    instead to identity taps, acc 0 and F at the burst's offset plus preset_error. The carrier
    starts at 0.5 rad, or at the given phase of each burst."""
    seed = 4000 + 100 * modulation + train
    case = gen_cases.Case(f"offset_edge_{modulation}_{train}", seed, 4000)
    plans = []
    for index, (sign, lane0) in enumerate([(sign, lane0) for sign in (1, -1)
                                           for lane0 in EDGE_START_LANES]):
        onu = 0xD0 + index
        frequency = sign * offset
        pilot_seed = (0xD00 + 29 * index + 7 * train) & 0xFFF
        case.describe(onu, gen_cases.DEFAULT_16QAM._replace(seed=pilot_seed, modulation=modulation))
        if preset_error is not None:
            case.preload(onu, cpr.identity_taps(), 0, gen_cases.frequency_word(frequency + preset_error))
        phase = 0.5 if phases is None else float(phases[index])
        channel = gen_cases.Channel(gain=gen_cases.BACKOFF, pol_angle=0.3, pol_phase=0.4,
                                    phase=phase, frequency=frequency, snr_db=snr_db)
        plans.append((onu, 4095, lane0, channel))
    case.resize(gen_cases.burst_train(case, 20, plans))
    case.simulate()
    return case


def lane_phases(case, index):
    """Residual carrier phase of each lane position in the second half, in radians."""
    burst, plan, sent = case.bursts[index]
    soft = soft_symbols(case, burst)
    position = (burst.start + np.arange(burst.length)) % cpr.LANES
    late = (np.arange(burst.length) >= burst.length // 2) & ~sent.pilot
    phases = []
    for lane in range(cpr.LANES):
        chosen = late & (position == lane)
        x = (soft[chosen, 0] + 1j * soft[chosen, 1]) * np.conj(sent.x[chosen])
        y = (soft[chosen, 2] + 1j * soft[chosen, 3]) * np.conj(sent.y[chosen])
        phases.append(float(np.angle(x.sum() + y.sum())))
    return phases


def edge_trains(modulation, offset, preset_error=None, phase_seed=None, trains=EDGE_TRAINS):
    """Figures of edge trains 0 to trains - 1 at one offset, and the lane spread of each burst
    that meets the limit. A preset error takes each sign on half of the trains. With a phase
    seed the carrier of each burst starts at a random phase."""
    name, _, snr_db = OFFSET_EDGES[modulation]
    misses = 0
    missed_signs = {1: 0, -1: 0}
    settled = 0
    worst = (0.0, "no errors")
    far_lanes = []
    missed_phases = []
    for train in range(trains):
        error = None if preset_error is None else preset_error * (1 - 2 * (train & 1))
        phases = None
        if phase_seed is not None:
            rng = np.random.default_rng([phase_seed, modulation, train])
            phases = rng.uniform(-math.pi, math.pi, 2 * len(EDGE_START_LANES))
        case = offset_edge_case(modulation, offset, snr_db, train, error, phases)
        for index in range(len(case.bursts)):
            burst, plan, sent = case.bursts[index]
            errors = symbol_errors(case, index)
            half = len(errors) // 2
            late = rate(errors[half:])
            misses += late > SER_LIMIT
            if late > SER_LIMIT:
                missed_signs[1 if plan.channel.frequency >= 0 else -1] += 1
            if late > SER_LIMIT and phases is not None:
                missed_phases.append(round(float(phases[index]), 1))
            early = np.flatnonzero(errors[:half])
            settled = max(settled, int(early[-1]) + 1 if len(early) else 0)
            frequency = plan.channel.frequency
            pilot_lane = burst.start % cpr.LANES
            where = f"{frequency / 1e6:+.2f} MHz, pilots in lane {pilot_lane}, train {train}"
            if late > worst[0]:
                worst = (late, where)
            if late <= SER_LIMIT and frequency:
                step = 2 * math.pi * abs(frequency) / BAUD
                far = max(abs(phase) for phase in lane_phases(case, index))
                far_lanes.append((far / step, far, f"{name} {where}"))
    bursts = trains * 2 * len(EDGE_START_LANES)
    figures = (f"{bursts - misses} of {bursts} bursts at +-{offset / 1e6:.2f} MHz and {snr_db:.0f} dB "
               f"meet the limit, worst SER second half {worst[0]:.5f} ({worst[1]}), last error of "
               f"the first half at data symbol {settled} of {half}")
    if phase_seed is not None:
        figures += f", carrier phases at random, those of the misses {sorted(missed_phases)} rad"
    elif misses:
        figures += (f", misses at +{offset / 1e6:.2f} MHz {missed_signs[1]} and at "
                    f"-{offset / 1e6:.2f} MHz {missed_signs[-1]} with the carrier at +0.5 rad")
    return misses == 0, figures, far_lanes


def preset_figures(error):
    if not error:
        return "F preset at the offset, acc 0"
    return f"F preset {error / 1e6:.2f} MHz above and below the offset, acc 0"


def check_offset_range(report, edges=None, preset_error=0.0, phase_seed=None, trains=EDGE_TRAINS):
    """First bursts and ONUs preset to preset_error off the offset, at the stated edges or at
    edges (Hz by modulation) over edge trains 0 to trains - 1; at the stated edges also the
    ranges met, over the range trains."""
    far_lanes = []
    for modulation, (name, edge, _) in OFFSET_EDGES.items():
        offset = edge if edges is None else edges[modulation]
        passed, figures, _ = edge_trains(modulation, offset, None, phase_seed, trains)
        report.check(f"offset range edge {name}", passed, f"first bursts, {figures}")
        passed, figures, spread = edge_trains(modulation, offset, preset_error, phase_seed, trains)
        report.check(f"offset range edge {name}, F preset", passed,
                     f"{preset_figures(preset_error)}, {figures}")
        far_lanes += spread
        if edges is not None:
            continue

        passed, figures, _ = edge_trains(modulation, FIRST_BURST_EDGES[modulation],
                                         trains=RANGE_TRAINS)
        report.check(f"offset range first burst {name}", passed, f"first bursts, {figures}")
        error = PRESET_TOLERANCE[modulation]
        passed, figures, _ = edge_trains(modulation, PRESET_EDGES[modulation], error,
                                         trains=RANGE_TRAINS)
        report.check(f"offset range preset {name}", passed, f"{preset_figures(error)}, {figures}")

        # A first burst's carrier phase is unknown, so it starts anywhere against acc 0.
        passed, figures, _ = edge_trains(modulation, 0.0, None, RANDOM_PHASE_SEED)
        report.check(f"offset range first burst {name}, random phase", passed,
                     f"first bursts, {figures}")
    if edges is not None:
        return

    # bursts that miss the limit have no settled phase to measure from
    if not far_lanes:
        report.check("offset range lane spread", False, "no burst met the limit")
        return
    spread, far, where = max(far_lanes)
    report.check("offset range lane spread", spread <= FAR_LANE_LIMIT,
                 f"farthest lane {spread:.2f} lane steps ({far:.3f} rad) from the settled phase "
                 f"({where}) over {len(far_lanes)} bursts at the edges with F preset that meet "
                 f"the limit, limit {FAR_LANE_LIMIT}")


def check_carry(report):
    case = gen_cases.case_dr10_carry()
    case.simulate()
    first = case.bursts[0][0]
    second, plan, sent = case.bursts[1]
    loaded = second.loaded
    exact = (loaded.taps == first.final.taps and loaded.acc == first.final.acc
             and loaded.frequency == first.final.frequency)
    rows = [result.data for op, result in zip(case.ops, case.results)
            if op.start == cpr.AFTER and op.hop == cpr.HOP_LOOP and not op.write][:6]
    last = case.bursts[3][0].final
    stored = cpr.state_rows(last)
    read_back = rows == [stored[0] & 0xFFFFFFFF, stored[0] >> 32, stored[1] & 0xFFFFFFFF,
                         stored[1] >> 32, stored[2] & 0xFFFFFFFF, stored[2] >> 32]
    errors = symbol_errors(case, 1)
    quarter = len(errors) // 4
    history = tap_history(case, 1)
    worst = max(crosstalk_db(effective_matrix(row, plan.channel)) for row in history)
    frequency = cpr.wrap(second.final.frequency, 32) / 2 ** 32 * 22.4e9
    passed = (exact and read_back and rate(errors[quarter:]) <= SER_LIMIT and worst < CROSSTALK_LIMIT
              and abs(frequency - plan.channel.frequency) < 1e6)
    report.check("DR-10 state carried between bursts", passed,
                 f"load equals write-back {exact}, rows read back {read_back}, second burst SER "
                 f"first quarter {rate(errors[:quarter]):.4f} rest {rate(errors[quarter:]):.5f}, "
                 f"worst crosstalk {worst:.1f} dB, frequency word {frequency / 1e6:.1f} MHz "
                 f"(channel {plan.channel.frequency / 1e6:.0f} MHz)")


def check_rounding(report):
    """Loop-filter terms of the directed rounding case against hand-computed values."""
    for toward_zero in (False, True):
        case = gen_cases.case_dr7_rounding()
        stream = case.build()
        model = cpr.PortModel(toward_zero_enable=True)
        ops = list(case.ops)
        if toward_zero:
            ops.insert(0, cpr.RingOp(cpr.SETUP, True, cpr.HOP_LOOP, cpr.LOOP_CTRL, 0x07))
        _, _, trace = model.run(stream, ops)
        figures = []
        passed = True
        for burst, (onu, first, second) in zip(trace.bursts, gen_cases.ROUNDING_PAIRS):
            p_first = expected_term(16 * first, 6, toward_zero)
            i_first = expected_term(16 * first, 5, toward_zero)
            p_second = expected_term(16 * second, 6, toward_zero)
            i_second = expected_term(16 * second, 5, toward_zero)
            acc = (256 * (p_first + p_second) + 16 * i_first) & 0xFFFFFFFF
            frequency = (i_first + i_second) & 0xFFFFFFFF
            final = burst.final
            passed &= final.acc == acc and final.frequency == frequency
            figures.append(f"{first:+d}/4,{second:+d}/4 -> acc {cpr.wrap(final.acc, 32)} "
                           f"F {cpr.wrap(final.frequency, 32)}")
        mode = "toward zero" if toward_zero else "nearest"
        report.check(f"DR-7 loop-filter rounding, {mode}", passed, "; ".join(figures))


def expected_term(value, shift, toward_zero):
    """Rounded value / 2**shift from the rule's definition, in floating point."""
    exact = value / 2 ** shift
    if toward_zero:
        return math.trunc(exact)
    return int(math.copysign(math.floor(abs(exact) + 0.5), exact))


# Exit status 3 marks a failed check, since Python itself exits with 1 on an uncaught
# exception and model-check must tell a crash from a failed check.
FAILED = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edges", type=float, nargs=2, metavar=("MHZ_16QAM", "MHZ_64QAM"),
                        help="run only the offset range edge checks, at these offsets")
    parser.add_argument("--preset-error", type=float, metavar="MHZ", default=0.0,
                        help="with --edges, error of the preset frequency word")
    parser.add_argument("--random-phase", type=int, metavar="SEED",
                        help="with --edges, start each burst's carrier at a random phase")
    parser.add_argument("--trains", type=int, default=EDGE_TRAINS,
                        help="with --edges, the number of edge trains (8 bursts each)")
    arguments = parser.parse_args()

    report = Report()
    if arguments.edges is None:
        check_review2(report)
        check_quadrant(report)
        check_offsets(report)
        check_offset_range(report)
        check_carry(report)
        check_rounding(report)
    else:
        edges = {modulation: 1e6 * offset for modulation, offset in enumerate(arguments.edges)}
        check_offset_range(report, edges, 1e6 * arguments.preset_error, arguments.random_phase,
                           arguments.trains)
    report.close()
    return FAILED if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
