#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py
# Flat timing reports against the open list
# ============================================================================

import re
import sys
from pathlib import Path

SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
SECTIONS = ["slack", "crossings", "symbols", "constraints", "parasitics", "end"]
SIDES = ["setup", "hold"]
GROUPS = {
    "crossings": [f"{kind}_{g}" for g in range(4) for kind in ("grad", "tap")],
    "symbols": [f"{kind}_{g}" for g in range(4) for kind in ("lane_in", "lane_out")],
}

NUMBER = r"(-?\d+\.\d+|none)"
FIGURES = rf"worst\s+{NUMBER}\s+tns\s+(-?\d+\.\d+)\s+failing\s+(\d+)"
DESIGN = re.compile(rf"^flat (\w+) (\w+) (setup|hold)\s+design\s+{FIGURES}$")
GROUP = re.compile(rf"^flat (\w+) (\w+) (setup|hold)\s+(\w+)\s+{FIGURES}"
                   rf"\s+endpoints\s+(\d+)\s+outside\s+(\d+)$")
CONSTRAINTS = re.compile(r"^flat (\w+) (\w+) check_setup design unconstrained (\d+) other (\d+)$")
HEADER = re.compile(r"^flat timing of cpr_top, mode (\w+), corner (\w+)$")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def worst_value(text):
    return None if text == "none" else float(text)


def read_report(path, session, failures):
    """Figures of one report: {(item, side): (worst, tns, failing, endpoints, outside)}
    and the constraint counts, or None where the report cannot be read."""
    if not path.exists():
        failures.append(f"{session}: no report {path}")
        return None
    lines = path.read_text().splitlines()
    mode, corner = session.split("_")

    if not lines or not HEADER.match(lines[0]) or HEADER.match(lines[0]).groups() != (mode, corner):
        failures.append(f"{session}: the first line does not name mode {mode} and corner {corner}")
        return None

    figures = {}
    constraints = None
    section = None
    sections = []
    for line in lines[1:]:
        if line.startswith("== "):
            section = line[3:].strip()
            sections.append(section)
            continue
        if not line.startswith("flat "):
            continue
        design, group, counts = DESIGN.match(line), GROUP.match(line), CONSTRAINTS.match(line)
        match = design or group or counts
        if not match or match.group(1, 2) != (mode, corner):
            failures.append(f"{session}: unparsed summary line: {line.strip()}")
            continue
        if counts:
            constraints = (int(counts.group(3)), int(counts.group(4)))
            continue
        if design:
            side, worst, tns, failing = design.group(3, 4, 5, 6)
            item, endpoints, outside = "design", None, 0
        else:
            side, item, worst, tns, failing, endpoints, outside = group.group(3, 4, 5, 6, 7, 8, 9)
            if item not in GROUPS.get(section, []):
                failures.append(f"{session}: {item} stands outside its section: {line.strip()}")
                continue
            endpoints, outside = int(endpoints), int(outside)
        if (item, side) in figures:
            failures.append(f"{session}: {side} figure for {item} given twice")
        figures[(item, side)] = (worst_value(worst), float(tns), int(failing), endpoints, outside)

    for name in SECTIONS:
        if name not in sections:
            failures.append(f"{session}: no {name} section")
    if "end" in sections and sections[-1] != "end":
        failures.append(f"{session}: the end section is not last")

    needed = [("design", side) for side in SIDES]
    needed += [(item, side) for items in GROUPS.values() for item in items for side in SIDES]
    for item, side in needed:
        if (item, side) not in figures:
            failures.append(f"{session}: no {side} figure for {item}")
    if constraints is None:
        failures.append(f"{session}: no constraint check figure")
    return figures, constraints


def table(results):
    items = ["design"] + [item for items in GROUPS.values() for item in items]
    columns = [(session, side) for session in SESSIONS for side in SIDES if results.get(session)]
    if not columns:
        return
    head = f"{'worst slack (ps)':<16}" + "".join(f"{session + ' ' + side:>15}" for session, side in columns)
    print(head)
    print("-" * len(head))
    for item in items:
        cells = []
        for session, side in columns:
            worst = results[session][0].get((item, side), (None,))[0]
            cells.append(f"{'-' if worst is None else f'{worst:.2f}':>15}")
        print(f"{item:<16}" + "".join(cells))
    print()


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: check_flat_timing.py REPORT_DIR PENDING [SESSION ...]")
    folder, listed = Path(sys.argv[1]), pending_keys(sys.argv[2])
    sessions = sys.argv[3:] or SESSIONS
    for session in sessions:
        if session not in SESSIONS:
            raise SystemExit(f"check_flat_timing: unknown session {session}")

    failures = []
    results = {session: read_report(folder / f"{session}.rpt", session, failures) for session in sessions}
    table(results)

    for session, result in results.items():
        if not result:
            continue
        figures, constraints = result
        mode, corner = session.split("_")

        # Whole-design slack, each miss under its own key
        for side in SIDES:
            if ("design", side) not in figures:
                continue
            worst, tns, failing, _, _ = figures[("design", side)]
            key = f"flat_{mode}_{corner}_{side}"
            if worst is None:
                failures.append(f"{session}: no {side} path in the design")
                continue
            figure = f"worst {worst:.2f} ps, tns {tns:.2f} ps, {failing} endpoints"
            if worst < 0 and key in listed:
                print(f"listed miss: {key} {figure}")
            elif worst < 0:
                failures.append(f"unlisted miss: {key} {figure}")
            elif key in listed:
                failures.append(f"stale row: {key} worst {worst:.2f} ps")

        # Groups: each must reach its endpoints from its own sending partition
        for (item, side), (worst, tns, failing, endpoints, outside) in sorted(figures.items()):
            if item == "design":
                continue
            if worst is None or not endpoints:
                failures.append(f"{session}: {item} {side} matched no path")
            if outside:
                failures.append(f"{session}: {item} {side} has {outside} paths from outside its sending "
                                "partition")
            if worst is not None and worst < 0:
                print(f"{session}: {item} {side} worst {worst:.2f} ps, "
                      f"{failing} of {endpoints} endpoints fail")

        if constraints:
            unconstrained, other = constraints
            if unconstrained:
                failures.append(f"{session}: {unconstrained} unconstrained endpoints")
            if other:
                failures.append(f"{session}: {other} other findings of the constraint check")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"flat timing: {verdict} ({len(sessions)} sessions, {len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
