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


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_route.py LEVEL RESULTS_DIR PENDING")
    level, results, pending = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
    listed = pending_keys(pending)
    reports = results / "reports"
    misses = []

    # Slack at each corner
    figures = report_lines(reports / "final.figures")
    pattern = re.compile(r"^final\s+(\w+)\s+(setup|hold)\s+worst\s+(-?[\d.]+)\s+total\s+(-?[\d.]+)$")
    seen = set()
    for line in figures:
        match = pattern.match(line)
        if not match:
            raise SystemExit(f"check_route: unread line in final.figures: {line}")
        corner, kind, worst, total = match[1], match[2], float(match[3]), float(match[4])
        seen.add((corner, kind))
        print(f"{level} {corner} {kind}: worst {worst:+.2f} ps, total {total:.2f} ps")
        if worst < 0:
            misses.append((f"route_{level}_{corner}_{kind}", f"worst {worst:+.2f} ps"))
    for needed in [("ss", "setup"), ("ss", "hold"), ("ff", "setup"), ("ff", "hold")]:
        if needed not in seen:
            raise SystemExit(f"check_route: no {needed[0]} {needed[1]} figure in final.figures")

    # Rule markers, antennas and electrical limits: each report lists one
    # violation a line and is empty when clean.
    for name, report in [("drc", "final_drc.rpt"), ("antenna", "final_antenna.rpt"),
                         ("electrical", "final.electrical.rpt")]:
        path = reports / report
        if not path.exists():
            raise SystemExit(f"check_route: missing {path}")
        count = len(report_lines(path))
        print(f"{level} {name}: {count} report lines")
        if count:
            misses.append((f"route_{level}_{name}", f"{count} report lines"))

    status = 0
    for key, figure in misses:
        if key in listed:
            print(f"listed miss: {key} ({figure})")
        else:
            print(f"unlisted miss: {key} ({figure})")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
