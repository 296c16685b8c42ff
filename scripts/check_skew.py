#!/usr/bin/env python3
# ============================================================================
# check_skew.py
# Clock insertion and crossing skew against the tree bounds
# ============================================================================

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_SETTINGS = ROOT / "flow" / "settings" / "cpr_top.tcl"

SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
SECTIONS = ["levels", "crossings", "end"]
CLOCKS = ["clk", "ring_clk"]
GROUPS = [f"u_lane_group_{g}" for g in range(4)]
LEVELS = ["top"] + GROUPS + ["u_loop"]

# Every register-to-register crossing of the hierarchy, named by its kind
# and the lane group's number or the instance
CROSSINGS = [f"{kind}_{g}" for g in range(4)
             for kind in ("lane_in", "lane_out", "grad", "tap", "rst_n", "ring_rst_n", "ring_in")]
CROSSINGS += [f"{kind}_loop" for kind in ("burst", "desc", "rst_n", "ring_rst_n", "ring_in")]

NUMBER = r"(-?\d+\.\d+)"
HEADER = re.compile(r"^flat skew of cpr_top, mode (\w+), corner (\w+)$")
INPUT = re.compile(r"^input (\S+)$")
SECTION = re.compile(r"^== (\w+)$")
LEVEL = re.compile(
    rf"^level (\w+) (\w+) (\w+)\s+(\w+)\s+(\w+)\s+registers\s+(\d+) pin (\w+)\s+early\s+{NUMBER}"
    rf" late\s+{NUMBER} slew\s+{NUMBER} arrival early\s+{NUMBER} min\s+{NUMBER}"
    rf" mean\s+{NUMBER} max\s+{NUMBER} late\s+{NUMBER}$")
SKIPPED = re.compile(r"^skipped (\d+) macro and clock gate pins$")
CROSSING = re.compile(
    r"^crossing (\w+) (\w+) (\w+)\s+clock (\S+)\s+launch (\S+)\s+capture (\S+)\s+pairs\s+(\d+)"
    rf" capped (\d+) ports (\d+)(?: launch_arrival\s+{NUMBER}\s+{NUMBER}"
    rf" capture_arrival\s+{NUMBER}\s+{NUMBER} skew\s+{NUMBER}\s+{NUMBER})?$")
WORST = re.compile(rf"^worst (\w+) (\w+) (\w+)\s+(\S+) (\S+) skew\s+{NUMBER}$")


def tree_skew_limit():
    """The top tree's skew limit (ps) from the top's flow settings."""
    match = re.search(r"^set CTS_MAX_SKEW\s+(\d+(?:\.\d+)?)\s*$", TOP_SETTINGS.read_text(), re.M)
    if not match:
        raise SystemExit(f"check_skew: no CTS_MAX_SKEW in {TOP_SETTINGS}")
    return float(match.group(1))


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# ============================================================================
# Partition views
# ============================================================================

def group_body(text, start):
    """Text inside the braces of the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",") if value.strip()]


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and x > points[index]:
        index += 1
    x0, x1, y0, y1 = points[index - 1], points[index], values[index - 1], values[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class View:
    """Clock tree paths of one partition's Liberty view: {pin: {min|max: (slews, delays)}}."""

    def __init__(self, path, cell):
        text = path.read_text()
        if not re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)', text):
            raise ValueError(f"{path} holds no cell {cell}")
        templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
            body = group_body(text, match.end() - 1)
            variable = re.search(r"variable_1\s*:\s*(\w+)", body)
            index = re.search(r"index_1\s*\(([^)]*)\)", body)
            if variable and index:
                templates[match.group(1)] = (variable.group(1), numbers(index.group(1)))
        self.pins = {}
        for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end() - 1)
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                arc = group_body(body, timing.end() - 1)
                kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", arc)
                table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{", arc)
                if not kind or not table:
                    continue
                content = group_body(arc, table.end() - 1)
                values = numbers(re.search(r"values\s*\(([^)]*)\)", content).group(1))
                index = re.search(r"index_1\s*\(([^)]*)\)", content)
                if table.group(1) == "scalar":
                    slews = [0.0]
                elif index:
                    slews = numbers(index.group(1))
                else:
                    variable, slews = templates[table.group(1)]
                    if variable != "input_net_transition":
                        raise ValueError(f"{path}: template {table.group(1)} is indexed by {variable}")
                if len(slews) != len(values):
                    raise ValueError(f"{path}: pin {match.group(1)} has {len(values)} values for "
                                     f"{len(slews)} slews")
                self.pins.setdefault(match.group(1), {})[kind.group(1)] = (slews, values)

    def insertion(self, pin, slew):
        """(min, max) clock tree path at the pin for a rising edge of the given slew."""
        tables = self.pins.get(pin, {})
        if "min" not in tables or "max" not in tables:
            return None
        return tuple(interpolate(*tables[side], slew) for side in ("min", "max"))


# ============================================================================
# Reports
# ============================================================================

def read_report(path, session, failures):
    """Levels {(clock, level): figures} and crossings {name: figures} of one report, or None."""
    if not path.exists():
        failures.append(f"{session}: no report {path}")
        return None
    lines = path.read_text().splitlines()
    mode, corner = session.split("_")
    header = HEADER.match(lines[0]) if lines else None
    if not header or header.groups() != (mode, corner):
        failures.append(f"{session}: the first line does not name mode {mode} and corner {corner}")
        return None

    written = path.stat().st_mtime
    inputs = 0
    levels, crossings, worst = {}, {}, {}
    skipped = None
    section = None
    sections = []
    for line in lines[1:]:
        if not line.strip():
            continue
        match = SECTION.match(line)
        if match:
            section = match.group(1)
            sections.append(section)
            continue
        input_line, level, crossing, worst_line, skip = (
            INPUT.match(line), LEVEL.match(line), CROSSING.match(line), WORST.match(line), SKIPPED.match(line))

        if input_line and section is None:
            inputs += 1
            file = Path(input_line.group(1))
            if not file.exists():
                failures.append(f"{session}: missing input {file}")
            elif file.stat().st_mtime > written:
                failures.append(f"{session}: input {file} is newer than the report")
        elif level and section == "levels" and level.group(1, 2) == (mode, corner):
            clock, name, cell = level.group(3, 4, 5)
            figures = [float(value) for value in level.groups()[7:]]
            key = (clock, name)
            if key in levels:
                failures.append(f"{session}: level {name} {clock} given twice")
            levels[key] = dict(cell=cell, registers=int(level.group(6)), pin=level.group(7),
                               **dict(zip(["pin_early", "pin_late", "slew", "early", "min", "mean",
                                           "max", "late"], figures)))
        elif skip and section == "levels":
            skipped = int(skip.group(1))
        elif crossing and section == "crossings" and crossing.group(1, 2) == (mode, corner):
            name = crossing.group(3)
            if name in crossings:
                failures.append(f"{session}: crossing {name} given twice")
            figures = crossing.groups()[9:]
            crossings[name] = dict(
                clock=crossing.group(4), launch=crossing.group(5), capture=crossing.group(6),
                pairs=int(crossing.group(7)), capped=int(crossing.group(8)), ports=int(crossing.group(9)),
                figures=None if figures[0] is None else [float(value) for value in figures])
        elif worst_line and section == "crossings" and worst_line.group(1, 2) == (mode, corner):
            worst[worst_line.group(3)] = (worst_line.group(4), worst_line.group(5), float(worst_line.group(6)))
        else:
            failures.append(f"{session}: unparsed line: {line.strip()}")

    if not inputs:
        failures.append(f"{session}: no input listed")
    for name in SECTIONS:
        if name not in sections:
            failures.append(f"{session}: no {name} section")
    if sections != [name for name in SECTIONS if name in sections]:
        failures.append(f"{session}: sections out of order: {' '.join(sections)}")
    if skipped is None:
        failures.append(f"{session}: no count of skipped clock pins")

    for clock in CLOCKS:
        for name in LEVELS:
            if (clock, name) not in levels:
                failures.append(f"{session}: no level {name} for {clock}")
    for clock, name in levels:
        if clock not in CLOCKS or name not in LEVELS:
            failures.append(f"{session}: level {name} {clock} is not in the list of levels")
    for name in CROSSINGS:
        if name not in crossings:
            failures.append(f"{session}: no crossing {name}")
    for name in crossings:
        if name not in CROSSINGS:
            failures.append(f"{session}: crossing {name} is not in the list of crossings")
        elif crossings[name]["figures"] and name not in worst:
            failures.append(f"{session}: no worst pair for {name}")
    return levels, crossings, worst


# ============================================================================
# Figures
# ============================================================================

def middle(early, late):
    return (early + late) / 2


def level_figures(session, levels, views, limit, failures, misses):
    """Per level and clock: the view's insertion and spread, and the checks of the top's balance."""
    figures = {}
    corner = session.split("_")[1]
    for clock in CLOCKS:
        top = levels.get((clock, "top"))
        for name in LEVELS:
            level = levels.get((clock, name))
            if not level:
                continue
            row = dict(level, spread=0.0 if name == "top" else None, view=None, internal=None, predicted=None)
            figures[(clock, name)] = row
            if name == "top":
                continue
            view = views.get((level["cell"], corner))
            if view is None:
                failures.append(f"{session}: no {corner} view of {level['cell']}")
                continue
            claimed = view.insertion(level["pin"], level["slew"])
            if claimed is None:
                failures.append(f"{session}: the {corner} view of {level['cell']} has no clock tree path "
                                f"on pin {level['pin']}")
                continue
            pin = middle(level["pin_early"], level["pin_late"])
            row.update(view=claimed, spread=claimed[1] - claimed[0], internal=level["mean"] - pin,
                       predicted=pin + middle(*claimed))
            if not claimed[0] <= row["internal"] <= claimed[1]:
                misses.append((f"skew_{session}_view_{name}_{clock}",
                               f"{name} {clock}: measured insertion {row['internal']:.2f} ps lies outside "
                               f"the view's {claimed[0]:.2f} to {claimed[1]:.2f} ps"))
            if top and abs(row["predicted"] - top["mean"]) > limit:
                misses.append((f"skew_{session}_balance_{name}_{clock}",
                               f"{name} {clock}: pin arrival and view insertion give {row['predicted']:.2f} ps "
                               f"against the top's mean {top['mean']:.2f} ps, over {limit:.0f} ps apart"))
    return figures


# Bound on a crossing's skew. The top's tree balances its own registers and
# each partition's clock pin, counted with the insertion delay of that
# partition's view, to within its skew limit. A register inside a partition
# may lie anywhere between the view's minimum and maximum clock tree path,
# so each partition end adds that spread, and a top end adds nothing. The
# bound holds the trees to their plan. It costs no timing, since a clk
# crossing leaves about 360 ps of its period for skew (specification,
# section 9.3), and the flat timing checks hold on every crossing.
def crossing_checks(session, crossings, figures, limit, failures, misses):
    bounds = {}
    for name, crossing in crossings.items():
        if name not in CROSSINGS:
            continue
        ends = (crossing["launch"], crossing["capture"])
        if not crossing["pairs"] or not crossing["figures"]:
            failures.append(f"{session}: {name} has no register pair")
            continue
        if crossing["clock"] not in CLOCKS:
            failures.append(f"{session}: {name} joins clocks {crossing['clock']}")
            continue
        if crossing["capped"]:
            failures.append(f"{session}: {name} has {crossing['capped']} endpoints at the path cap, "
                            "so pairs may be missing")
        if any(end not in LEVELS for end in ends) or ends[0] == ends[1]:
            failures.append(f"{session}: {name} runs from {ends[0]} to {ends[1]}")
            continue
        spreads = [figures.get((crossing["clock"], end), {}).get("spread") for end in ends]
        if None in spreads:
            failures.append(f"{session}: no insertion figures for the ends of {name}")
            continue
        bound = limit + sum(spreads)
        bounds[name] = bound
        largest = max(abs(value) for value in crossing["figures"][4:6])
        if largest > bound:
            misses.append((f"skew_{session}_{name}",
                           f"{name}: skew {largest:.2f} ps over the bound of {bound:.2f} ps"))
    return bounds


def print_tables(session, figures, crossings, bounds):
    print(f"Insertion delay, {session.replace('_', ' ')} (ps; arrival at the registers from the clock port, "
          "and from the partition's clock pin inside it)")
    head = (f"{'clock':<9}{'level':<15}{'registers':>9}{'min':>9}{'mean':>9}{'max':>9}{'pin':>9}"
            f"{'in early':>9}{'in mean':>9}{'in late':>9}{'view min':>9}{'view max':>9}{'balance':>9}")
    print(head)
    print("-" * len(head))
    for (clock, name), row in sorted(figures.items(), key=lambda item: (CLOCKS.index(item[0][0]),
                                                                        LEVELS.index(item[0][1]))):
        top = figures.get((clock, "top"))
        cells = [f"{clock:<9}{name:<15}{row['registers']:>9d}{row['min']:>9.2f}{row['mean']:>9.2f}"
                 f"{row['max']:>9.2f}"]
        if name == "top" or row["view"] is None:
            cells.append(f"{'-':>9}" * 7)
        else:
            view = row["view"]
            cells.append(f"{middle(row['pin_early'], row['pin_late']):>9.2f}"
                         f"{row['early'] - row['pin_early']:>9.2f}{row['internal']:>9.2f}"
                         f"{row['late'] - row['pin_late']:>9.2f}{view[0]:>9.2f}{view[1]:>9.2f}"
                         f"{row['predicted'] - top['mean'] if top else 0:>+9.2f}")
        print("".join(cells))
    print()

    print(f"Crossing skew, {session.replace('_', ' ')} (ps, capture minus launch arrival)")
    head = (f"{'crossing':<16}{'clock':<9}{'launch':<15}{'capture':<15}{'pairs':>6}{'launch at':>16}"
            f"{'capture at':>16}{'skew min':>10}{'skew max':>10}{'bound':>8}")
    print(head)
    print("-" * len(head))
    for name in CROSSINGS:
        crossing = crossings.get(name)
        if not crossing:
            continue
        values = crossing["figures"]
        if values:
            launch = f"{values[0]:.1f}-{values[1]:.1f}"
            capture = f"{values[2]:.1f}-{values[3]:.1f}"
            skews = f"{values[4]:>10.2f}{values[5]:>10.2f}"
        else:
            launch = capture = "-"
            skews = f"{'-':>10}{'-':>10}"
        bound = f"{bounds[name]:.2f}" if name in bounds else "-"
        print(f"{name:<16}{crossing['clock']:<9}{crossing['launch']:<15}{crossing['capture']:<15}"
              f"{crossing['pairs']:>6d}{launch:>16}{capture:>16}{skews}{bound:>8}")
    print()


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: check_skew.py REPORT_DIR VIEW_DIR PENDING [SESSION ...]")
    folder, view_folder, listed = Path(sys.argv[1]), Path(sys.argv[2]), pending_keys(sys.argv[3])
    sessions = sys.argv[4:] or SESSIONS
    for session in sessions:
        if session not in SESSIONS:
            raise SystemExit(f"check_skew: unknown session {session}")
    limit = tree_skew_limit()

    failures, misses = [], []
    views = {}
    for cell in ("cpr_lane_group", "cpr_loop"):
        for corner in sorted({session.split("_")[1] for session in sessions}):
            path = view_folder / cell / f"{cell}_{corner}.lib"
            if not path.exists():
                failures.append(f"no view {path}")
                continue
            try:
                views[(cell, corner)] = View(path, cell)
            except (ValueError, KeyError, AttributeError) as error:
                failures.append(f"unreadable view {path}: {error}")

    print(f"Crossing bound: {limit:.0f} ps (the top tree's skew limit) plus the view's spread of "
          "clock tree paths at each partition end\n")
    for session in sessions:
        result = read_report(folder / f"skew_{session}.txt", session, failures)
        if not result:
            continue
        levels, crossings, worst = result
        figures = level_figures(session, levels, views, limit, failures, misses)
        bounds = crossing_checks(session, crossings, figures, limit, failures, misses)
        print_tables(session, figures, crossings, bounds)
        for key, text in misses:
            if key.startswith(f"skew_{session}_") and key[len(f"skew_{session}_"):] in worst:
                launch, capture, skew = worst[key[len(f"skew_{session}_"):]]
                print(f"{session}: worst pair of {text.split(':')[0]}: {launch} -> {capture}, {skew:.2f} ps")

    missed = {key for key, _ in misses}
    for key, text in misses:
        if key in listed:
            print(f"listed miss: {key} {text}")
        else:
            failures.append(f"unlisted miss: {key} {text}")
    for key in sorted(listed):
        if key.startswith("skew_") and key not in missed and "_".join(key.split("_")[1:3]) in sessions:
            failures.append(f"stale row: {key}")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"skew check: {verdict} ({len(sessions)} sessions, {len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
