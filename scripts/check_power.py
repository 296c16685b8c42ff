#!/usr/bin/env python3
# ============================================================================
# check_power.py
# IR drop summed over levels, and SRAM power
# ============================================================================

"""The static IR drop of the levels adds up: a cell in a lane group sees the
lane group's own drop on top of the top's. Each rail's drop, summed over the
top, the lane group and the loop partition, is held to 3% of the supply.
Each SRAM's power in the sustained workload is held to the 2 mW that the
IR-drop analysis counts for it (DR-9).

usage: check_power.py PENDING TOP_RUN LANE_GROUP_RUN LOOP_RUN

Each RUN is the output folder of a whole sign-off run of that level.
"""

import csv
import json
import re
import sys
from pathlib import Path

IR_TOTAL_LIMIT_PCT = 3.0
SRAM_LIMIT_MW = 2.0
SRAM_CELLS = ("fakeram_256x64", "fakeram7_256x32")
DROP_ITEM = re.compile(r"^drop/(\w+)$")
DROP_TEXT = re.compile(r"^(-?[\d.]+) %")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def rail_drops(run):
    """Drop in per cent of the supply on each rail, from the ir check's items."""
    report = run / "report.json"
    if not report.exists():
        raise SystemExit(f"check_power: missing {report}")
    checks = json.loads(report.read_text()).get("checks", {})
    if "ir" not in checks:
        raise SystemExit(f"check_power: {report} has no ir check")
    drops = {}
    for item in checks["ir"].get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if not value:
            raise SystemExit(f"check_power: unread ir item in {report}: {item}")
        drops[name[1]] = float(value[1])
    if not drops:
        raise SystemExit(f"check_power: {report} gives no drop for any rail")
    return drops


def sram_power(run):
    """Power of each SRAM instance in mW, from the power check's instance table."""
    table = run / "power" / "instances.tsv"
    if not table.exists():
        raise SystemExit(f"check_power: missing {table}")
    powers = {}
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row.get("cell") in SRAM_CELLS:
                try:
                    powers[row["instance"]] = 1000.0 * float(row["total_w"])
                except (KeyError, TypeError, ValueError):
                    raise SystemExit(f"check_power: unread row in {table}: {row}")
    if not powers:
        raise SystemExit(f"check_power: no SRAM instance in {table}")
    return powers


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    listed = pending_keys(sys.argv[1])
    runs = {"cpr_top": Path(sys.argv[2]), "cpr_lane_group": Path(sys.argv[3]), "cpr_loop": Path(sys.argv[4])}
    misses = []

    # IR drop by rail, summed over the levels
    drops = {level: rail_drops(run) for level, run in runs.items()}
    rails = sorted(set().union(*[set(level_drops) for level_drops in drops.values()]))
    for rail in rails:
        missing = [level for level in runs if rail not in drops[level]]
        if missing:
            raise SystemExit(f"check_power: no {rail} drop for {', '.join(missing)}")
        parts = ", ".join(f"{level} {drops[level][rail]:.3f}%" for level in runs)
        total = sum(drops[level][rail] for level in runs)
        print(f"ir {rail}: {total:.3f}% ({parts}), at most {IR_TOTAL_LIMIT_PCT}%")
        if total > IR_TOTAL_LIMIT_PCT:
            misses.append((f"ir_total_{rail.lower()}", f"{total:.3f}%"))

    # SRAM power in the workload
    for instance, power in sorted(sram_power(runs["cpr_loop"]).items()):
        print(f"sram {instance}: {power:.3f} mW, at most {SRAM_LIMIT_MW} mW")
        if power > SRAM_LIMIT_MW:
            misses.append(("power_sram", f"{instance} {power:.3f} mW"))

    status = 0
    missed = {key for key, _ in misses}
    for key in sorted(listed):
        if (key.startswith("ir_total_") or key == "power_sram") and key not in missed:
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
