#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed level against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import Counter

# Signal and supply layers of each level, from the specification
TOP_LAYER = {"cpr_lane_group": "M5", "cpr_loop": "M6", "cpr_top": "M7"}

UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
EDGE_TOLERANCE = 0.3
END_GAP = 2.0
ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
CONTROL_GROUP = "control"

# Spare clusters
SPARE_NAME = re.compile(r"^spare_(\w+?)_(0|[1-9]\d*)_(?:(0|[1-9]\d*)|tie(0|[1-9]\d*))$")
SPARE_GRID = "grid"
SPARE_CLOCKS = {"ring": "ring_clk"}
SPARE_CLOCK = "clk"
SPARE_FLOP = "SDFH"
SPARE_UNTIED = {"CLK", "SE", "SI"}
SPARE_MARGIN = 10.0
SPARE_STEP = 2.0
CLOCK_CELLS = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
ENABLE_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPACER = "CORE SPACER"


# ============================================================================
# Settings
# ============================================================================

def tcl_list(text):
    """Split a Tcl list into its words, keeping braced words whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(level):
    """Source the flow's settings in tclsh and return every variable."""
    script = (
        "foreach file $argv { source $file }\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {$name in {argv argv0 argc env tcl_interactive auto_path errorInfo errorCode}} continue\n"
        "  if {[array exists $name]} continue\n"
        "  puts \"$name\\t[string map {\\n { } \\t { }} [set $name]]\"\n"
        "}\n"
    )
    files = ["flow/settings/asap7.tcl", "flow/settings/plan.tcl", f"flow/settings/{level}.tcl"]
    result = subprocess.run(["tclsh", "/dev/stdin", *files], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"settings: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


# ============================================================================
# LEF and DEF
# ============================================================================

def read_lef(paths):
    """Size, class and pin directions of each macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def statements(section):
    """The statements of a DEF section, one per '- ... ;'."""
    text = " ".join(section)
    return [part.strip() for part in re.split(r"(?:^|\s);\s*(?=-|$)", text) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "regions": None, "groups": None, "declared": {}}
    sections = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            design["die"] = [value / design["units"] for value in numbers[:4]]
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            units = design["units"]
            design["rows"].append((x / units, y / units, (x + count * step) / units))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
            current = words[0]
            sections[current] = []
            design["declared"][current] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif current:
            sections[current].append(line)

    units = design["units"]
    for statement in statements(sections.get("COMPONENTS", [])):
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)) if placed else None
        design["components"][words[1]] = {"master": words[2], "location": location}

    for statement in statements(sections.get("PINS", [])):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
            "net": net.group(1) if net else None,
        }

    for statement in statements(sections.get("NETS", [])):
        name = statement.split()[1]
        head = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    design["pin_nets"] = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}

    for line in sections.get("SPECIALNETS", []):
        design["special_layers"].update(re.findall(r"\b(M\d+|Pad)\b", line))

    # A region whose corners do not pair up keeps no box, so its check fails.
    if "REGIONS" in sections:
        design["regions"] = {}
        for statement in statements(sections["REGIONS"]):
            head = statement.split("+")[0]
            corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)]
            boxes = []
            if corners and len(corners) % 2 == 0:
                boxes = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                         for a, b in zip(corners[0::2], corners[1::2])]
            design["regions"][head.split()[1]] = boxes

    if "GROUPS" in sections:
        design["groups"] = {}
        for statement in statements(sections["GROUPS"]):
            words = statement.split("+")[0].split()
            region = re.search(r"\+ REGION (\S+)", statement)
            design["groups"][words[1]] = {"members": set(words[2:]), "region": region.group(1) if region else None}
    return design


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:20s} {detail}")
        if not passed:
            self.failures.append(name)

    def note(self, name, detail):
        print(f"note  {name:20s} {detail}")


def layer_index(name):
    return int(name[1:]) if name and name.startswith("M") else 99


def box_of(component, macros):
    x, y, orientation = component["location"]
    width, height = macros[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(report, design, macros, target):
    # The core spans the rows and the macros, since rows stop at a macro
    # that stands at an end of the core.
    boxes = [(r[0], r[1], r[2], r[1] + 0.27) for r in design["rows"]]
    boxes += [box_of(c, macros) for c in design["components"].values()
              if c["location"] is not None and macros[c["master"]]["class"].startswith("BLOCK")]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    filled = False
    for component in design["components"].values():
        if macros[component["master"]]["class"] == SPACER:
            filled = True
            continue
        width, height = macros[component["master"]]["size"]
        used += width * height
    utilization = 100.0 * used / core_area

    # Fillers mark a routed layout, whose tree and repair cells came after
    # placement, where the target applies. It is reported, not judged.
    if filled:
        report.note("utilization", f"{utilization:.1f}% of a {core_area:.0f} um2 core without fillers, routed, "
                    f"target {target}% at placement")
        return
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of a {core_area:.0f} um2 core, target {target}% +-{UTILIZATION_TOLERANCE}")


def pin_side(design, pin):
    x0, y0, x1, y1 = design["die"]
    x, y = pin["location"]
    sides = []
    if abs(y - y1) <= EDGE_TOLERANCE:
        sides.append("north")
    if abs(y - y0) <= EDGE_TOLERANCE:
        sides.append("south")
    if abs(x - x1) <= EDGE_TOLERANCE:
        sides.append("east")
    if abs(x - x0) <= EDGE_TOLERANCE:
        sides.append("west")
    return sides


def check_pins(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    unplaced = [name for name, pin in design["pins"].items() if pin["location"] is None and pin["net"] not in ("VDD", "VSS")]
    report.check("pins placed", not unplaced, f"{len(unplaced)} signal ports without a pin")

    entries = tcl_list(settings.get("PIN_SIDES", ""))
    for side, where, patterns in zip(entries[0::3], entries[1::3], entries[2::3]):
        expressions = [re.compile(pattern) for pattern in tcl_list(patterns)]
        names = [name for name in design["pins"] if any(e.search(name.replace("\\", "")) for e in expressions)]
        wrong = [name for name in names if design["pins"][name]["location"] is None or side not in pin_side(design, design["pins"][name])]
        detail = f"{len(names)} ports of {patterns} on the {side} edge, {len(wrong)} elsewhere"
        report.check(f"pin side {side}", bool(names) and not wrong, detail)
        if names and not wrong and where not in ("spread", "from_north"):
            along = [design["pins"][n]["location"][0 if side in ("north", "south") else 1] for n in names]
            low, high = (x0, x1) if side in ("north", "south") else (y0, y1)
            centre = sum(along) / len(along)
            wanted = low + float(where) * (high - low)
            report.check(f"pin place {side}", abs(centre - wanted) <= 0.05 * (high - low),
                         f"{patterns} centred at {centre:.1f} um, planned {wanted:.1f} um")

    groups = tcl_list(settings.get("PIN_GROUPS", ""))
    centres = {}
    for group, side, patterns in zip(groups[0::3], groups[1::3], groups[2::3]):
        expressions = [re.compile(pattern) for pattern in tcl_list(patterns)]
        names = [name for name in design["pins"] if any(e.search(name) for e in expressions)]
        wrong = [name for name in names if design["pins"][name]["location"] is None or side not in pin_side(design, design["pins"][name])]
        report.check(f"pin group {group}", bool(names) and not wrong,
                     f"{len(names)} ports of lane group {group} on the {side} edge, {len(wrong)} elsewhere")
        if names:
            centres[int(group)] = sum(design["pins"][n]["location"][0] for n in names if design["pins"][n]["location"]) / len(names)
    if len(centres) == 4:
        middle = (x0 + x1) / 2
        facing = centres[0] < middle < centres[1] and abs(centres[0] - centres[2]) <= 1.0 and abs(centres[1] - centres[3]) <= 1.0
        report.check("pin groups facing", facing,
                     "group centres " + ", ".join(f"{g}: {c:.1f}" for g, c in sorted(centres.items())) + " um")


def check_layers(report, design, settings, level):
    limit = TOP_LAYER[level]
    report.check("routing layer", settings.get("MAX_ROUTING_LAYER") == limit,
                 f"settings route up to {settings.get('MAX_ROUTING_LAYER')}, the level allows {limit}")
    report.check("supply pin layer", layer_index(settings.get("GRID_PIN_LAYER")) <= layer_index(limit),
                 f"supply pins on {settings.get('GRID_PIN_LAYER')}")
    above = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] and layer_index(pin["layer"]) > layer_index(limit)})
    report.check("pin layers", not above, f"pins above {limit}: {above or 'none'}")
    above = sorted(layer for layer in design["special_layers"] if layer_index(layer) > layer_index(limit))
    report.check("supply layers", not above, f"supply wires above {limit}: {above or 'none'}")


def check_loop_macros(report, design, macros, settings):
    x0, y0, x1, y1 = design["die"]
    order = tcl_list(settings["MACRO_ORDER"])
    halo_x = float(settings["MACRO_HALO_X"])
    halo_y = float(settings["MACRO_HALO_Y"])
    blocks = {name: c for name, c in design["components"].items() if macros[c["master"]]["class"].startswith("BLOCK")}
    report.check("macro count", len(blocks) == len(order) // 2, f"{len(blocks)} SRAMs, planned {len(order) // 2}")

    placed = []
    for pattern, orientation in zip(order[0::2], order[1::2]):
        regex = re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$")
        found = [name for name in blocks if regex.match(name.replace("\\", ""))]
        if len(found) != 1:
            report.check("macro found", False, f"{len(found)} SRAMs match {pattern}")
            continue
        component = blocks[found[0]]
        box = box_of(component, macros)
        placed.append(box)
        report.check("macro orientation", component["location"][2] == ORIENTATION[orientation],
                     f"{found[0]} {component['location'][2]}, planned {orientation}")
        report.check("macro north edge", abs(box[3] - y1) <= 0.01, f"{found[0]} top at {box[3]:.3f} um, die edge {y1:.3f} um")
    if len(placed) == len(order) // 2:
        in_order = all(a[2] <= b[0] + 0.001 for a, b in zip(placed, placed[1:]))
        report.check("macro order", in_order, "SRAMs west to east as planned" if in_order else "SRAMs out of order or overlapping")
        # The SRAMs facing east stand at the west end, those facing west at
        # the east end, each end within a row of taps of the die edge.
        faces = order[1::2]
        west = [box for box, face in zip(placed, faces) if face == "MY"]
        east = [box for box, face in zip(placed, faces) if face != "MY"]
        gaps = []
        if west:
            gaps.append(west[0][0] - x0)
        if east:
            gaps.append(x1 - east[-1][2])
        report.check("macro ends", bool(west) and bool(east) and max(gaps) <= END_GAP,
                     "SRAMs " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um from the west and east edges, at most {END_GAP} um")

    keep_out = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in (box_of(c, macros) for c in blocks.values())]
    # Rows under an SRAM must be blocked only where the corridor beneath it is
    # too short for taps (under 14 um); a taller corridor keeps its rows.
    under = [(b[0], y0, b[2], b[1]) for b in (box_of(c, macros) for c in blocks.values()) if b[1] - y0 < 14.0]
    rows_in = sum(1 for r in design["rows"] if any(overlaps((r[0], r[1], r[2], r[1] + 0.27), k) for k in keep_out + under))
    report.check("blocked rows", rows_in == 0, f"{rows_in} rows inside the SRAMs' halo or under them")
    cells_in = 0
    for component in design["components"].values():
        if macros[component["master"]]["class"].startswith("BLOCK") or component["location"] is None:
            continue
        if any(overlaps(box_of(component, macros), k) for k in keep_out):
            cells_in += 1
    report.check("macro keep-out", cells_in == 0, f"{cells_in} cells inside the SRAMs' halo")


def check_top(report, design, macros, settings):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    wanted = float(settings["TOP_ASPECT"])
    report.check("outline", abs(aspect - wanted) <= 0.005 * wanted, f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {aspect:.4f}:1")

    plan = {
        "u_lane_group_0": ("N", "west", "north"),
        "u_lane_group_1": ("N", "east", "north"),
        "u_lane_group_2": ("FS", "west", "south"),
        "u_lane_group_3": ("FS", "east", "south"),
        "u_loop": ("N", None, None),
    }
    boxes = {}
    for name, (orientation, column, row) in plan.items():
        component = design["components"].get(name)
        if not component or component["location"] is None:
            report.check("partition", False, f"{name} is not placed")
            continue
        boxes[name] = box_of(component, macros)
        report.check("partition orientation", component["location"][2] == orientation,
                     f"{name} {component['location'][2]}, planned {orientation}")
    if len(boxes) != len(plan):
        return
    loop = boxes["u_loop"]
    for name, (orientation, column, row) in plan.items():
        if not column:
            continue
        box = boxes[name]
        in_column = (box[2] <= (x0 + x1) / 2 + 0.001) if column == "west" else (box[0] >= (x0 + x1) / 2 - 0.001)
        in_row = box[1] >= loop[3] if row == "north" else box[3] <= loop[1]
        report.check("partition place", in_column and in_row, f"{name} in the {row}-{column} corner, the loop band between the rows")

    channels = {
        "north row to band": boxes["u_lane_group_0"][1] - loop[3],
        "band to south row": loop[1] - boxes["u_lane_group_2"][3],
        "between columns": boxes["u_lane_group_1"][0] - boxes["u_lane_group_0"][2],
    }
    for name, width in channels.items():
        report.check("channel width", 0 < width <= CHANNEL_LIMIT, f"{name} {width:.2f} um, at most {CHANNEL_LIMIT} um")
    strip = float(settings["STRIP_WIDTH"])
    strips = {"ingress west": boxes["u_lane_group_0"][0] - x0, "egress east": x1 - boxes["u_lane_group_1"][2]}
    for name, width in strips.items():
        report.check("strip width", abs(width - strip) <= 0.5, f"{name} {width:.2f} um, planned {strip} um")


def inside(box, bound):
    return bound[0] - 0.001 <= box[0] and bound[1] - 0.001 <= box[1] and box[2] <= bound[2] + 0.001 and box[3] <= bound[3] + 0.001


def check_control_region(report, design, macros, settings):
    patterns = tcl_list(settings.get("CONTROL_REGISTERS", ""))
    regions = design["regions"]
    groups = design["groups"]
    problems = []
    if not patterns:
        problems.append("no CONTROL_REGISTERS in the settings")
    for section, parsed in (("REGIONS", regions), ("GROUPS", groups)):
        if parsed is None:
            problems.append(f"no {section} section")
        elif design["declared"][section] != len(parsed):
            problems.append(f"{section} declares {design['declared'][section]}, {len(parsed)} parsed")
    problems += [f"region {name} without a box" for name, boxes in (regions or {}).items() if not boxes]
    group = (groups or {}).get(CONTROL_GROUP)
    boxes = []
    if groups is not None and group is None:
        problems.append(f"no group {CONTROL_GROUP}")
    elif group and group["region"] is None:
        problems.append(f"group {CONTROL_GROUP} has no region")
    elif group and regions is not None:
        boxes = regions.get(group["region"], [])
        if group["region"] not in regions:
            problems.append(f"no region {group['region']}")
    if problems:
        report.check("control region", False, ", ".join(problems))
        return

    # Glob patterns, matched against the names as the floorplan stage does
    names = sorted(name for name in design["components"] if any(fnmatch.fnmatchcase(name, p) for p in patterns))
    strays = [name for name in names if name not in group["members"]]
    outside = []
    for name in names:
        component = design["components"][name]
        if component["location"] is None or not any(inside(box_of(component, macros), b) for b in boxes):
            outside.append(name)
    missed = sorted(set(strays) | set(outside))
    detail = (f"{len(names) - len(missed)} of {len(names)} cells of {{{' '.join(patterns)}}} in group {CONTROL_GROUP} "
              f"and inside region {group['region']}, {len(strays)} not in the group, {len(outside)} outside the region")
    if missed:
        detail += f": {' '.join(missed[:5])}"
    report.check("control region", bool(names) and not missed, detail)


def pin_direction(design, macros, inst, pin):
    component = design["components"].get(inst)
    if not component:
        return ""
    return macros.get(component["master"], {}).get("pins", {}).get(pin, "")


def trace_source(design, macros, inst, pin):
    """Port behind an input pin, and the masters of the cells passed on the way."""
    passed = []
    for _ in range(32):
        net = design["pin_nets"].get((inst, pin))
        if net is None:
            return None, passed
        ports = [name for owner, name in design["nets"][net] if owner == "PIN"]
        if ports:
            return ports[0], passed
        drivers = [owner for owner, name in design["nets"][net]
                   if owner != "PIN" and pin_direction(design, macros, owner, name) == "OUTPUT"]
        if not drivers:
            return None, passed
        inst = drivers[0]
        passed.append(design["components"][inst]["master"])
        pin = "CLK" if (inst, "CLK") in design["pin_nets"] else "A"
    return None, passed


def check_scan(report, design, macros, settings):
    clocks = tcl_list(settings["SCAN_CHAIN_CLOCKS"])
    first = int(settings["SCAN_CHAIN_FIRST"])
    limit = int(settings["SCAN_MAX_LENGTH"])
    first_stage, second_stage = tcl_list(settings["SCAN_SYNC_STAGES"])

    members = design["pin_nets"]
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def clock_of(inst):
        return trace_source(design, macros, inst, "CLK")[0]

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}

    def reached(net):
        """Scan inputs and ports that a net reaches, through repair buffers and inverters."""
        found = []
        todo = [net]
        visited = set()
        while todo:
            net = todo.pop()
            if net in visited or net not in design["nets"]:
                continue
            visited.add(net)
            for owner, pin in design["nets"][net]:
                if owner == "PIN":
                    found.append((owner, pin))
                elif pin == "SI" and owner in scan_flops:
                    found.append((owner, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][owner]["master"]):
                    todo.append(members.get((owner, "Y")))
        return found

    seen = set()
    chained = {}
    for index, clock in enumerate(clocks):
        port = first + index
        net = port_net.get(f"scan_in[{port}]")
        order = []
        ended = False
        while net and len(order) <= len(scan_flops):
            loads = reached(net)
            if ("PIN", f"scan_out[{port}]") in loads:
                ended = True
                break
            following = [owner for owner, pin in loads if pin == "SI"]
            if len(following) != 1:
                break
            order.append(following[0])
            net = members.get((following[0], "QN"))
        seen.update(order)
        chained.update((inst, clock) for inst in order)
        chain_clocks = {clock_of(inst) for inst in order}
        report.check(f"scan chain {port}", ended and 0 < len(order) <= limit,
                     f"{len(order)} flops from scan_in[{port}] to scan_out[{port}]" + ("" if ended else ", not closed"))
        report.check(f"scan clock {port}", chain_clocks == {clock}, f"clocks {sorted(c or '?' for c in chain_clocks)}, planned {clock}")
        bad_sync = [a for a, b in zip(order, order[1:] + [None]) if first_stage in a and (b is None or second_stage not in b)]
        report.check(f"scan sync {port}", not bad_sync, f"{len(bad_sync)} synchronizer first stages not followed by their second stage")
    missing = scan_flops - seen
    report.check("scan coverage", not missing, f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on the chains")

    enable = port_net.get("scan_en")
    loads = len([1 for owner, pin in design["nets"].get(enable, []) if owner != "PIN"])
    fanout = int(settings["SCAN_ENABLE_FANOUT"])
    report.check("scan_en tree", 0 < loads <= fanout, f"scan_en drives {loads} loads, at most {fanout}")
    return chained


# ============================================================================
# Spare cells
# ============================================================================

def spare_mix(settings, macros):
    """Cells of one cluster by master, the inputs its ties hold and the ties it needs."""
    words = tcl_list(settings.get("SPARE_CELLS", ""))
    tie = settings.get("SPARE_TIE")
    fanout = settings.get("SPARE_TIE_FANOUT", "")
    problems = []
    if not words or len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        problems.append(f"SPARE_CELLS not parsed: {{{' '.join(words)}}}")
    else:
        problems += [f"{master} not in the LEF" for master in words[0::2] if master not in macros]
    if tie not in macros:
        problems.append(f"SPARE_TIE {tie} not in the LEF")
    if not fanout.isdigit() or int(fanout) == 0:
        problems.append(f"SPARE_TIE_FANOUT not parsed: {fanout!r}")
    if problems:
        return None, ", ".join(problems)

    mix = Counter({master: int(count) for master, count in zip(words[0::2], words[1::2])})
    inputs = sum(count * len(tied_pins(master, macros)) for master, count in mix.items())
    return {"cells": mix, "inputs": inputs, "tie": tie, "fanout": int(fanout),
            "ties": math.ceil(inputs / int(fanout))}, ""


def tied_pins(master, macros):
    flop = master.startswith(SPARE_FLOP)
    return [pin for pin, kind in macros[master]["pins"].items() if kind == "INPUT" and not (flop and pin in SPARE_UNTIED)]


def spare_regions(settings):
    words = tcl_list(settings.get("SPARE_REGIONS", ""))
    if not words or len(words) % 3 or not all(count.isdigit() for count in words[1::3]):
        return None
    return {name: (int(count), tcl_list(patterns)) for name, count, patterns in zip(words[0::3], words[1::3], words[2::3])}


def spare_clusters(design, regions):
    """Spare cells and ties by (region, cluster), and the spare names that do not parse."""
    known = {SPARE_GRID} | set(regions or {})
    clusters = {}
    unparsed = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in known:
            unparsed.append(name)
            continue
        cluster = clusters.setdefault((match.group(1), int(match.group(2))), {"cells": {}, "ties": {}})
        if match.group(3) is not None:
            cluster["cells"][int(match.group(3))] = name
        else:
            cluster["ties"][int(match.group(4))] = name
    order = [SPARE_GRID] + list(regions or {})
    ordered = dict(sorted(clusters.items(), key=lambda item: (order.index(item[0][0]), item[0][1])))
    return ordered, sorted(unparsed)


def tcl_glob(pattern):
    """A Tcl string match pattern as a regular expression."""
    parts = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            index += 1
            parts.append(re.escape(pattern[index]))
        elif char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        elif char == "[" and "]" in pattern[index + 1:]:
            end = pattern.index("]", index + 1)
            parts.append("[" + "".join(c if c == "-" else re.escape(c) for c in pattern[index + 1:end]) + "]")
            index = end
        else:
            parts.append(re.escape(char))
        index += 1
    return re.compile("".join(parts) + r"\Z", re.S)


def cluster_label(key):
    return f"spare_{key[0]}_{key[1]}"


def cluster_members(cluster):
    return list(cluster["cells"].values()) + list(cluster["ties"].values())


def cluster_centroid(design, macros, cluster):
    """Mean of the cells' centres; None while a cell is unplaced or unknown."""
    centres = []
    for name in cluster_members(cluster):
        component = design["components"][name]
        if component["location"] is None or component["master"] not in macros:
            return None
        box = box_of(component, macros)
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))


def cell_type(master):
    return re.sub(r"_ASAP7_\w+$", "", master)


def region_counts(clusters):
    counts = Counter(region for region, _ in clusters)
    return ", ".join(f"{region} {count}" for region, count in counts.items()) or "none"


def examples(items, limit=3):
    return ": " + ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "") if items else ""


def check_spare_mix(report, design, plan, problem, clusters):
    if plan is None:
        report.check("spare mix", False, problem)
        return
    total = sum(plan["cells"].values())
    wrong = []
    for key, cluster in clusters.items():
        masters = Counter(design["components"][name]["master"] for name in cluster["cells"].values())
        ties = Counter(design["components"][name]["master"] for name in cluster["ties"].values())
        faults = []
        for kind, difference in (("short", plan["cells"] - masters), ("extra", masters - plan["cells"])):
            if difference:
                listed = [f"{count} {master}" for master, count in difference.items()]
                faults.append(f"{kind} " + " ".join(listed[:2]) + (" ..." if len(listed) > 2 else ""))
        if not faults and sorted(cluster["cells"]) != list(range(total)):
            faults.append("cells not numbered from 0")
        if ties != Counter({plan["tie"]: plan["ties"]}):
            faults.append("ties " + (" ".join(f"{count} {master}" for master, count in ties.items()) or "none"))
        elif sorted(cluster["ties"]) != list(range(plan["ties"])):
            faults.append("ties not numbered from 0")
        if faults:
            wrong.append(f"{cluster_label(key)} {len(cluster['cells'])} cells, " + ", ".join(faults))
    cells = sum(len(cluster["cells"]) for cluster in clusters.values())
    ties = sum(len(cluster["ties"]) for cluster in clusters.values())
    detail = (f"{len(clusters) - len(wrong)} of {len(clusters)} clusters ({region_counts(clusters)}) hold {total} cells "
              f"and {plan['ties']} {plan['tie']}, {cells} spare cells and {ties} ties" + examples(wrong))
    report.check("spare mix", bool(clusters) and not wrong, detail)


def check_spare_regions(report, design, macros, settings, regions, clusters, unparsed):
    problems = []
    if unparsed:
        problems.append(f"{len(unparsed)} spare names not parsed" + examples(unparsed))
    if regions is None:
        problems.append(f"SPARE_REGIONS not parsed: {{{settings.get('SPARE_REGIONS', '')}}}")
        regions = {}
    grid = sorted(number for region, number in clusters if region == SPARE_GRID)
    pitch = settings.get("SPARE_PITCH")
    if grid and not pitch:
        problems.append(f"{len(grid)} grid clusters without SPARE_PITCH")
    if pitch and not grid:
        problems.append(f"no grid clusters at SPARE_PITCH {pitch}")
    if grid != list(range(len(grid))):
        problems.append("grid clusters not numbered from 0")

    placed = {}
    for name, component in design["components"].items():
        if component["location"] is not None and not name.startswith("spare_") and component["master"] in macros:
            placed[re.sub(r"\\(.)", r"\1", name)] = box_of(component, macros)
    summary = []
    for region, (count, patterns) in regions.items():
        numbers = sorted(number for name, number in clusters if name == region)
        if len(numbers) != count:
            problems.append(f"{region} {len(numbers)} clusters, planned {count}")
        elif numbers != list(range(count)):
            problems.append(f"{region} clusters numbered {numbers}")
        globs = [tcl_glob(pattern) for pattern in patterns]
        boxes = [box for name, box in placed.items() if any(glob.match(name) for glob in globs)]
        if not boxes:
            problems.append(f"no placed cells of {{{' '.join(patterns)}}}")
            continue
        bound = (min(b[0] for b in boxes) - SPARE_MARGIN, min(b[1] for b in boxes) - SPARE_MARGIN,
                 max(b[2] for b in boxes) + SPARE_MARGIN, max(b[3] for b in boxes) + SPARE_MARGIN)
        within = 0
        for number in numbers:
            centroid = cluster_centroid(design, macros, clusters[(region, number)])
            if centroid is None:
                problems.append(f"spare_{region}_{number} not placed")
                continue
            x, y = centroid
            off = math.hypot(max(bound[0] - x, 0, x - bound[2]), max(bound[1] - y, 0, y - bound[3]))
            if off > 0:
                problems.append(f"spare_{region}_{number} at ({x:.1f}, {y:.1f}) um, {off:.1f} um off {{{' '.join(patterns)}}}")
            else:
                within += 1
        summary.append(f"{region} {within} of {count}")
    detail = (", ".join([f"grid {len(grid)}"] + summary) + f" within {SPARE_MARGIN:g} um of their registers"
              + ("" if not problems else ", " + ", ".join(problems)))
    report.check("spare regions", not problems, detail)


def check_spare_spread(report, design, macros, settings, clusters):
    pitch = settings.get("SPARE_PITCH", "")
    try:
        pitch = float(pitch)
    except ValueError:
        report.check("spare spread", False, f"SPARE_PITCH not parsed: {pitch!r}")
        return
    centroids = {key: cluster_centroid(design, macros, cluster) for key, cluster in clusters.items()}
    unplaced = [cluster_label(key) for key, centroid in centroids.items() if centroid is None]
    centroids = [centroid for centroid in centroids.values() if centroid]
    if unplaced or not centroids or not design["rows"]:
        report.check("spare spread", False, f"{len(centroids)} placed clusters, {len(design['rows'])} rows, "
                     f"{len(unplaced)} clusters not placed" + examples(unplaced))
        return
    samples = 0
    far = 0
    worst = (0.0, None)
    for x0, y, x1 in design["rows"]:
        middle = y + 0.135
        steps = int((x1 - x0) / SPARE_STEP)
        for x in [x0 + step * SPARE_STEP for step in range(steps + 1)] + [x1]:
            distance = min(math.hypot(x - cx, middle - cy) for cx, cy in centroids)
            samples += 1
            far += distance > pitch
            if distance > worst[0]:
                worst = (distance, (x, middle))
    where = f" at ({worst[1][0]:.1f}, {worst[1][1]:.1f})" if worst[1] else ""
    report.check("spare spread", far == 0,
                 f"{far} of {samples} points on {len(design['rows'])} rows farther than {pitch:g} um from "
                 f"{len(centroids)} clusters, farthest {worst[0]:.1f} um{where}")


def check_spare_share(report, design, macros, settings, used=()):
    bounds = tcl_list(settings.get("SPARE_SHARE", ""))
    try:
        low, high = (float(value) for value in bounds)
    except ValueError:
        report.check("spare share", False, f"SPARE_SHARE not parsed: {{{' '.join(bounds)}}}")
        return
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    if unknown:
        report.check("spare share", False, "masters not in the LEF" + examples(unknown))
        return
    cells = spares = 0.0
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"].startswith("BLOCK") or macro["class"] == SPACER:
            continue
        area = macro["size"][0] * macro["size"][1]
        cells += area
        if name.startswith("spare_") and name not in used:
            spares += area
    share = 100.0 * spares / cells if cells else 0.0
    left_out = f", {len(used)} listed spares left out" if used else ""
    report.check("spare share", cells > 0 and low <= share <= high,
                 f"{share:.2f}% ({spares:.1f} of {cells:.1f} um2 of cells), planned {low:g} to {high:g}%{left_out}")


def tie_held(design, macros, ties, inst, pin):
    """True when the pin's net is driven by one of the given ties alone."""
    net = design["pin_nets"].get((inst, pin))
    drivers = [(owner, end) for owner, end in design["nets"].get(net, [])
               if owner == "PIN" or pin_direction(design, macros, owner, end) == "OUTPUT"]
    return len(drivers) == 1 and drivers[0][0] in ties


def output_pins(master, macros):
    return [pin for pin, kind in macros[master]["pins"].items() if kind == "OUTPUT"]


def spare_uses(design, macros, clusters):
    """Each spare cell's inputs off its own ties and its outputs with loads."""
    nets = design["nets"]
    pin_nets = design["pin_nets"]
    uses = {}
    for cluster in clusters.values():
        ties = set(cluster["ties"].values())
        for name in cluster["cells"].values():
            master = design["components"][name]["master"]
            if master not in macros:
                continue
            cut = [pin for pin in tied_pins(master, macros) if not tie_held(design, macros, ties, name, pin)]
            loaded = []
            # A spare flop's QN is always on its scan chain.
            if not master.startswith(SPARE_FLOP):
                loaded = [pin for pin in output_pins(master, macros) if len(nets.get(pin_nets.get((name, pin)), [])) > 1]
            uses[name] = (cut, loaded)
    return uses


def tie_loads(design, macros, cluster):
    """(tie, net, loads) for each output of the cluster's ties."""
    found = []
    for tie in cluster["ties"].values():
        master = design["components"][tie]["master"]
        if master not in macros:
            continue
        for pin in output_pins(master, macros):
            net = design["pin_nets"].get((tie, pin))
            loads = [end for end in design["nets"].get(net, []) if end != (tie, pin)]
            found.append((tie, net, loads))
    return found


def logic_on_ties(design, macros, clusters):
    """Inputs of cells outside the spare stock that a spare tie holds."""
    spares = {name for cluster in clusters.values() for name in cluster_members(cluster)}
    held = []
    for cluster in clusters.values():
        for tie, net, loads in tie_loads(design, macros, cluster):
            held += [f"{owner}/{pin} on {net}" for owner, pin in loads if owner not in spares]
    return held


def check_spare_ties(report, design, macros, plan, problem, clusters, used=None):
    if plan is None or not clusters:
        report.check("spare ties", False, problem or "no spare clusters")
        return
    nets = design["nets"]
    pin_nets = design["pin_nets"]
    spares = {name for cluster in clusters.values() for name in cluster_members(cluster)}
    loose, crowded, foreign, connected, unknown = [], [], [], [], []
    inputs = outputs = most = logic = 0
    for key, cluster in clusters.items():
        ties = set(cluster["ties"].values())
        held = set()
        for name in cluster["cells"].values():
            master = design["components"][name]["master"]
            if master not in macros:
                unknown.append(name)
                continue
            # A used spare may keep some inputs on its tie (an AO22 as an
            # AND2), so those stay held but are not counted.
            if used is not None and name in used:
                held.update((name, pin) for pin in tied_pins(master, macros))
                continue
            for pin in tied_pins(master, macros):
                inputs += 1
                held.add((name, pin))
                if not tie_held(design, macros, ties, name, pin):
                    loose.append(f"{name}/{pin}")
            if master.startswith(SPARE_FLOP):
                continue
            for pin in output_pins(master, macros):
                outputs += 1
                if len(nets.get(pin_nets.get((name, pin)), [])) > 1:
                    connected.append(f"{name}/{pin}")
        for tie, net, loads in tie_loads(design, macros, cluster):
            most = max(most, len(loads))
            if len(loads) > plan["fanout"]:
                crowded.append(f"{tie} {len(loads)}")
            for owner, end in loads:
                if (owner, end) in held:
                    continue
                # A change may hold a cut logic input low on the nearest spare
                # tie, so with a list of used spares that is counted, not failed.
                if used is not None and owner not in spares:
                    logic += 1
                else:
                    foreign.append(f"{tie} to {owner}/{end}")
    detail = (f"{inputs - len(loose)} of {inputs} inputs held by own ties, {len(crowded)} ties over {plan['fanout']} loads "
              f"(most {most}), {len(foreign)} tie loads elsewhere, {outputs - len(connected)} of {outputs} outputs open")
    if used is not None:
        detail += f", {len(used)} listed spares left out, {logic} logic inputs held"
    detail += examples(unknown + loose + crowded + foreign + connected)
    report.check("spare ties", inputs > 0 and not (loose or crowded or foreign or connected or unknown), detail)


def check_spare_use(report, design, macros, clusters, uses, listed):
    spares = {name for cluster in clusters.values() for name in cluster["cells"].values()}
    in_use = {name for name, (cut, loaded) in uses.items() if cut or loaded}
    strangers = [f"{name} not a spare cell" for name in listed if name not in spares]
    unlisted = [f"{name} in use but not listed" for name in sorted(in_use - set(listed))]
    unconnected = []
    kinds = Counter()
    for name in listed:
        if name not in uses:
            continue
        master = design["components"][name]["master"]
        cut, loaded = uses[name]
        missing = []
        if tied_pins(master, macros) and not cut:
            missing.append("inputs on its tie")
        if not master.startswith(SPARE_FLOP) and not loaded:
            missing.append("output open")
        if missing:
            unconnected.append(f"{name} listed, " + " and ".join(missing))
        else:
            kinds[cell_type(master)] += 1
    faults = strangers + unlisted + unconnected
    held = logic_on_ties(design, macros, clusters)
    split = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    detail = (f"{sum(kinds.values())} of {len(listed)} listed spares in use"
              + (f" ({split})" if split else "") + f", {len(unlisted)} in use but not listed, "
              f"{len(held)} logic inputs on spare ties" + examples(faults or held))
    report.check("spare use", bool(listed) and not faults, detail)


def print_stock(design, plan, clusters, in_use):
    """Free spare cells by region and cell type."""
    kinds = [cell_type(master) for master in plan["cells"]] if plan else []
    stock = {}
    for (region, _), cluster in clusters.items():
        counts = stock.setdefault(region, {"clusters": 0, "cells": Counter()})
        counts["clusters"] += 1
        for name in cluster["cells"].values():
            if name not in in_use:
                counts["cells"][cell_type(design["components"][name]["master"])] += 1
    kinds += sorted({kind for counts in stock.values() for kind in counts["cells"]} - set(kinds))
    widths = [max(len(kind), 4) for kind in kinds]
    print(f"stock  {'region':8s} {'clusters':>8s} {'free':>5s}  " + " ".join(f"{k:>{w}s}" for k, w in zip(kinds, widths)))
    for region, counts in stock.items():
        cells = counts["cells"]
        print(f"stock  {region:8s} {counts['clusters']:8d} {sum(cells.values()):5d}  "
              + " ".join(f"{cells[k]:{w}d}" for k, w in zip(kinds, widths)))


def check_spare_clocks(report, design, macros, clusters, chained):
    off_clock, off_enable, off_chain = [], [], []
    domains = Counter()
    for (region, _), cluster in clusters.items():
        clock = SPARE_CLOCKS.get(region, SPARE_CLOCK)
        for name in cluster["cells"].values():
            if not design["components"][name]["master"].startswith(SPARE_FLOP):
                continue
            domains[clock] += 1
            port, passed = trace_source(design, macros, name, "CLK")
            if port != clock or not all(CLOCK_CELLS.match(master) for master in passed):
                off_clock.append(f"{name} on {port or 'no port'}")
            port, passed = trace_source(design, macros, name, "SE")
            inverted = sum(bool(INVERTER.match(master)) for master in passed) % 2
            if port != "scan_en" or inverted or not all(ENABLE_CELLS.match(master) for master in passed):
                off_enable.append(f"{name} SE from {port or 'no port'}")
            if chained.get(name) != clock:
                off_chain.append(f"{name} on {'a ' + chained[name] + ' chain' if name in chained else 'no chain'}")
    flops = sum(domains.values())
    split = ", ".join(f"{count} on {clock}" for clock, count in sorted(domains.items()))
    detail = (f"{flops} spare flops" + (f" ({split})" if split else "") + f", {len(off_clock)} off their clock, {len(off_enable)} off scan_en, "
              f"{len(off_chain)} off a chain of their clock" + examples(off_clock + off_enable + off_chain))
    report.check("spare clocks", flops > 0 and not (off_clock or off_enable or off_chain), detail)


def check_spares(report, design, macros, settings, chained, listed=None):
    plan, problem = spare_mix(settings, macros)
    regions = spare_regions(settings)
    clusters, unparsed = spare_clusters(design, regions)
    check_spare_mix(report, design, plan, problem, clusters)
    check_spare_regions(report, design, macros, settings, regions, clusters, unparsed)
    check_spare_spread(report, design, macros, settings, clusters)
    if listed is None:
        check_spare_share(report, design, macros, settings)
        check_spare_ties(report, design, macros, plan, problem, clusters)
        check_spare_clocks(report, design, macros, clusters, chained)
        return

    # Listed spares count as logic, so the share and ties judge the rest. A
    # used flop must still keep its clock and chain.
    uses = spare_uses(design, macros, clusters)
    used = set(listed) & set(uses)
    check_spare_use(report, design, macros, clusters, uses, listed)
    check_spare_share(report, design, macros, settings, used)
    check_spare_ties(report, design, macros, plan, problem, clusters, used)
    check_spare_clocks(report, design, macros, clusters, chained)
    in_use = used | {name for name, (cut, loaded) in uses.items() if cut or loaded}
    print_stock(design, plan, clusters, in_use)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan plan.")
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("def_file")
    parser.add_argument("--pending", help="open items; a row floorplan:LEVEL:CHECK lets that check fail")
    parser.add_argument("--used", help="spare cells that a change uses, one name a line, # comments")
    arguments = parser.parse_args()

    listed = None
    if arguments.used:
        names = [line.split("#", 1)[0].strip() for line in open(arguments.used)]
        listed = list(dict.fromkeys(name for name in names if name))

    settings = read_settings(arguments.level)
    lefs = tcl_list(settings["SC_LEF"]) + tcl_list(settings["SRAM_LEF"]) + [settings["TECH_LEF"]]
    build = os.path.dirname(os.path.dirname(os.path.abspath(arguments.def_file)))
    for block in tcl_list(settings.get("BLOCKS", "")):
        lefs.append(os.path.join(build, block, f"{block}.lef"))
    macros = read_lef(lefs)
    design = read_def(arguments.def_file)

    report = Report()
    print(f"{arguments.level}: {arguments.def_file}")
    if arguments.level == "cpr_top":
        check_top(report, design, macros, settings)
        check_control_region(report, design, macros, settings)
    else:
        check_utilization(report, design, macros, float(settings["CORE_UTILIZATION"]))
    if arguments.level == "cpr_loop":
        check_loop_macros(report, design, macros, settings)
    check_pins(report, design, settings)
    check_layers(report, design, settings, arguments.level)
    chained = check_scan(report, design, macros, settings)
    check_spares(report, design, macros, settings, chained, listed)

    # A listed miss stays a FAIL line but does not fail the level; a listed
    # check that passes is a stale row and does.
    listed = set()
    if arguments.pending:
        prefix = f"floorplan:{arguments.level}:"
        for line in open(arguments.pending).read().splitlines():
            words = line.split()
            if words and words[0].startswith(prefix):
                listed.add(words[0][len(prefix):].replace("_", " "))
    failed = set(report.failures)
    for name in sorted(listed - failed):
        print(f"FAIL  {name:20s} listed in {arguments.pending} but passes: stale row")
    for name in sorted(listed & failed):
        print(f"open  {name:20s} listed in {arguments.pending}")
    unlisted = (failed - listed) | (listed - failed)
    if unlisted:
        print(f"{arguments.level}: {len(unlisted)} checks failed: {' '.join(sorted(unlisted))}")
        return 1
    if failed:
        print(f"{arguments.level}: all checks passed but the listed ones: {' '.join(sorted(failed))}")
        return 0
    print(f"{arguments.level}: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
