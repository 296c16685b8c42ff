#!/usr/bin/env python3
# ============================================================================
# check_route.py
# Routed level's slack and rule figures against the open list
# ============================================================================

import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def report_lines(path):
    if not path.exists():
        raise SystemExit(f"check_route: missing {path}")
    return [line for line in path.read_text().splitlines() if line.strip()]


# The kit's threshold flavours, by the suffix of the cell's name
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SLVT_LIMIT = 32.0
CORNERS = ("ss", "tt", "ff")


def threshold_counts(netlist):
    if not netlist.exists():
        raise SystemExit(f"check_route: missing {netlist}")
    counts = {"R": 0, "L": 0, "SL": 0}
    for line in netlist.read_text().splitlines():
        match = CELL.match(line)
        if match and not PHYSICAL.match(match[1]):
            counts[match[2]] += 1
    if not sum(counts.values()):
        raise SystemExit(f"check_route: no kit cell found in {netlist}")
    return counts


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_route.py LEVEL RESULTS_DIR PENDING")
    level, results, pending = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
    listed = pending_keys(pending)
    reports = results / "reports"
    misses = []

    # Slack at each corner, each timed in a session of its own
    pattern = re.compile(r"^final_(\w+)\s+(\w+)\s+(setup|hold)\s+worst\s+(-?[\d.]+)\s+total\s+(-?[\d.]+)$")
    for corner in CORNERS:
        name = f"final_{corner}.figures"
        seen = set()
        for line in report_lines(reports / name):
            match = pattern.match(line)
            if not match or match[1] != corner or match[2] != corner:
                raise SystemExit(f"check_route: unread line in {name}: {line}")
            kind, worst, total = match[3], float(match[4]), float(match[5])
            seen.add(kind)
            print(f"{level} {corner} {kind}: worst {worst:+.2f} ps, total {total:.2f} ps")
            if worst < 0:
                misses.append((f"route_{level}_{corner}_{kind}", f"worst {worst:+.2f} ps"))
        for kind in ("setup", "hold"):
            if kind not in seen:
                raise SystemExit(f"check_route: no {corner} {kind} figure in {name}")

    # Rule markers, antennas, electrical limits and nets without parasitics:
    # each report lists one violation a line and is empty when clean.
    listings = [("drc", "final_drc.rpt"), ("antenna", "final_antenna.rpt")]
    for corner in CORNERS:
        listings += [(f"{corner}_electrical", f"final_{corner}.electrical.rpt"),
                     (f"{corner}_parasitics", f"final_{corner}.parasitics.rpt")]
    for name, report in listings:
        path = reports / report
        if not path.exists():
            raise SystemExit(f"check_route: missing {path}")
        count = len(report_lines(path))
        print(f"{level} {name}: {count} report lines")
        if count:
            misses.append((f"route_{level}_{name}", f"{count} report lines"))

    # SLVT share of the logic cells, fill, taps and decaps aside
    counts = threshold_counts(results / "final.v")
    share = 100.0 * counts["SL"] / sum(counts.values())
    print(f"{level} slvt: {counts['SL']} of {sum(counts.values())} cells, {share:.1f}% (at most {SLVT_LIMIT:.0f}%)")
    if share > SLVT_LIMIT:
        misses.append((f"route_{level}_slvt", f"{share:.1f}%"))

    status = 0
    missed = {key for key, _ in misses}
    for key in sorted(listed):
        if key.startswith(f"route_{level}_") and key not in missed:
            print(f"stale row: {key} is listed but does not miss")
            status = 1
    for key, figure in misses:
        if key in listed:
            print(f"listed miss: {key} ({figure})")
        else:
            print(f"unlisted miss: {key} ({figure})")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
