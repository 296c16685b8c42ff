# ============================================================================
# hold_wires.py
# Wire trimming and splicing of the metal-only change
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

CHANGE_LAYERS = {"M1", "M2", "M3", "M4", "VIA12", "VIA23", "VIA34"}

ELEMENT = re.compile(
    r"^(?P<layer>M\d+)(?P<taper> TAPER)? \( (?P<x>-?\d+) (?P<y>-?\d+)(?P<ext> -?\d+)? \)"
    r"(?: \( (?P<x2>-?\d+|\*) (?P<y2>-?\d+|\*)(?P<ext2> -?\d+)? \)| (?P<via>VIA\d+)"
    r"| RECT \( (?P<rect>-?\d+ -?\d+ -?\d+ -?\d+) \))?$")


def fail(message):
    sys.exit(f"hold_wires: {message}")


# ============================================================================
# DEF nets
# ============================================================================

class Net:
    def __init__(self, lines):
        self.lines = lines
        self.head = []
        self.elements = []
        self.tail = []
        routed = False
        for line in lines:
            text = line.strip()
            end = text.endswith(";")
            if end:
                text = text[:-1].rstrip()
            if text.startswith("+ ROUTED "):
                routed = True
                self.elements.append(parse_element(text[len("+ ROUTED "):]))
            elif routed and text.startswith("NEW "):
                self.elements.append(parse_element(text[len("NEW "):]))
            elif routed:
                fail(f"unexpected routing line: {line.rstrip()}")
            else:
                self.head.append(text)
        if not lines[-1].rstrip().endswith(";"):
            fail(f"net without end: {lines[0].rstrip()}")

    def text(self):
        out = []
        head = list(self.head)
        if not self.elements:
            head[-1] = head[-1] + " ;"
        out.extend(("    " if i == 0 else "      ") + h for i, h in enumerate(head))
        for i, element in enumerate(self.elements):
            word = "+ ROUTED" if i == 0 else "NEW"
            end = " ;" if i == len(self.elements) - 1 else ""
            out.append(f"      {word} {format_element(element)}{end}")
        return [line + "\n" for line in out]


def parse_element(text):
    match = ELEMENT.match(text)
    if not match:
        fail(f"unknown wire element: {text}")
    layer = match["layer"]
    x, y = int(match["x"]), int(match["y"])
    taper = (bool(match["taper"]), match["ext"] or "")
    if match["x2"] is not None:
        x2 = x if match["x2"] == "*" else int(match["x2"])
        y2 = y if match["y2"] == "*" else int(match["y2"])
        if x2 != x and y2 != y:
            fail(f"diagonal wire: {text}")
        return ("wire", layer, taper, x, y, x2, y2, match["ext2"] or "")
    if match["via"]:
        return ("via", layer, taper, x, y, match["via"])
    if match["rect"]:
        return ("rect", layer, taper, x, y, match["rect"])
    return ("point", layer, taper, x, y)


# The taper field carries the TAPER keyword and the first point's extension.
def format_element(element):
    kind, layer, (taper, ext), x, y = element[:5]
    prefix = f"{layer}{' TAPER' if taper else ''} ( {x} {y}{ext} )"
    if kind == "wire":
        x2, y2 = element[5], element[6]
        return f"{prefix} ( {'*' if x2 == x else x2} {'*' if y2 == y else y2}{element[7]} )"
    if kind == "via":
        return f"{prefix} {element[5]}"
    if kind == "rect":
        return f"{prefix} RECT ( {element[5]} )"
    return prefix


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    order = []
    current = None
    for i in range(start + 1, end):
        text = lines[i].strip()
        if text.startswith("- "):
            current = text.split()[1]
            nets[current] = [i, i]
            order.append(current)
        elif current is None:
            fail(f"{path}:{i + 1}: line outside a net")
        nets[current][1] = i
    return lines, start, end, nets, order


def net_entry(lines, span):
    return Net(lines[span[0]:span[1] + 1])


def element_layers(element):
    if element[0] == "via":
        return [element[5]]
    return [element[1]]


def via_layers(name):
    digits = re.fullmatch(r"VIA(\d)(\d)", name)
    if not digits:
        fail(f"unknown via {name}")
    return f"M{digits[1]}", f"M{digits[2]}"


# ============================================================================
# Plan
# ============================================================================

def read_plan(path):
    plan = {"new": set(), "join": defaultdict(list), "leave": defaultdict(list),
            "keep": defaultdict(list), "spare": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "new":
                plan["new"].add(words[1])
            elif words[0] == "spare":
                plan["spare"].append((words[1], words[2]))
            elif words[0] in ("join", "leave", "keep"):
                box = tuple(int(value) for value in words[4:8])
                layers = words[8].split(",") if len(words) > 8 and words[8] != "port" else []
                plan[words[0]][words[1]].append((words[2], words[3], box, layers))
            else:
                fail(f"unknown plan line: {line.rstrip()}")
    return plan


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# ============================================================================
# Trimming
# ============================================================================

# The wires are taken as a graph of points on layers; each wire is split at
# every point of the net that lies on it. A pin that leaves the net loses the
# points on its shape, and then every loose end that reaches no remaining
# pin is cut back, round by round, up to the next junction.
def trim(net, name, leaving, keeping):
    points = set()
    for element in net.elements:
        kind, layer, _, x, y = element[:5]
        points.add((layer, x, y))
        if kind == "wire":
            points.add((layer, element[5], element[6]))
        elif kind == "via":
            low, high = via_layers(element[5])
            points.add((low, x, y))
            points.add((high, x, y))
    by_layer = defaultdict(list)
    for point in points:
        by_layer[point[0]].append(point)

    edges = []
    owners = []
    for number, element in enumerate(net.elements):
        kind, layer, _, x, y = element[:5]
        if kind == "wire":
            x2, y2 = element[5], element[6]
            low_x, high_x = sorted((x, x2))
            low_y, high_y = sorted((y, y2))
            on = sorted(p for p in by_layer[layer] if low_x <= p[1] <= high_x and low_y <= p[2] <= high_y)
            for a, b in zip(on, on[1:]):
                edges.append((a, b))
                owners.append(number)
        elif kind == "via":
            low, high = via_layers(element[5])
            edges.append(((low, x, y), (high, x, y)))
            owners.append(number)

    def pin_points(pins):
        found = set()
        for _, _, box, layers in pins:
            for point in points:
                if (not layers or point[0] in layers) and inside(box, point[1], point[2]):
                    found.add(point)
        return found

    removed = pin_points(leaving)
    anchors = pin_points(keeping)
    if removed & anchors:
        fail(f"{name}: a point lies on a leaving pin and a staying one")
    if not removed:
        fail(f"{name}: no wire reaches the leaving pins")

    # Wires on held layers stay, even where they end loose: the cut stops
    # below them, and what is left above hangs on the old net. A held via
    # keeps the wire that it lands on, since its landing alone is under the
    # minimum area.
    alive = [True] * len(edges)
    changeable = [any(layer in CHANGE_LAYERS for layer in element_layers(net.elements[owner])) for owner in owners]
    landings = set()
    for i, (a, b) in enumerate(edges):
        if not changeable[i]:
            landings.update(p for p in (a, b) if p[0] in CHANGE_LAYERS)
    for i, (a, b) in enumerate(edges):
        if a in landings or b in landings:
            changeable[i] = False
    dead_points = set(removed)
    changed = True
    while changed:
        changed = False
        degree = Counter()
        for i, (a, b) in enumerate(edges):
            if alive[i]:
                degree[a] += 1
                degree[b] += 1
        for i, (a, b) in enumerate(edges):
            if not alive[i]:
                continue
            if a in dead_points or b in dead_points:
                alive[i] = False
                changed = True
                continue
            if not changeable[i]:
                continue
            for point in (a, b):
                if degree[point] == 1 and point not in anchors:
                    dead_points.add(point)
                    alive[i] = False
                    changed = True

    # Nothing that stays may reach a leaving pin
    for i, (a, b) in enumerate(edges):
        if alive[i] and (a in removed or b in removed):
            fail(f"{name}: a held wire lands on a leaving pin")

    # Every staying pin still on one piece
    adjacency = defaultdict(set)
    for i, (a, b) in enumerate(edges):
        if alive[i]:
            adjacency[a].add(b)
            adjacency[b].add(a)
    live_anchors = [p for p in anchors if p in adjacency]
    if live_anchors:
        seen = {live_anchors[0]}
        queue = [live_anchors[0]]
        while queue:
            for other in adjacency[queue.pop()]:
                if other not in seen:
                    seen.add(other)
                    queue.append(other)
        if any(p not in seen for p in live_anchors):
            fail(f"{name}: trimming splits the net")

    # Rebuild: each wire keeps its live runs, vias and patches on live points
    live_points = set(adjacency)
    kept = []
    removed_elements = []
    runs = defaultdict(list)
    for i, owner in enumerate(owners):
        runs[owner].append((edges[i], alive[i]))
    for number, element in enumerate(net.elements):
        kind, layer, taper, x, y = element[:5]
        if kind == "wire":
            pieces = runs[number]
            if all(state for _, state in pieces):
                kept.append(element)
                continue
            removed_elements.append(element)
            run = []
            for edge, state in pieces + [(None, False)]:
                if state:
                    run.append(edge)
                elif run:
                    start, end = run[0][0], run[-1][1]
                    first = element[3:5] == start[1:]
                    last = element[5:7] == end[1:]
                    kept.append(("wire", layer, (taper[0], taper[1] if first else ""), start[1], start[2],
                                 end[1], end[2], element[7] if last else ""))
                    run = []
        elif kind == "via":
            if alive[owners.index(number)]:
                kept.append(element)
            else:
                removed_elements.append(element)
        else:
            if (layer, x, y) in live_points:
                kept.append(element)
            else:
                removed_elements.append(element)
    net.elements = kept
    return removed_elements


# ============================================================================
# Commands
# ============================================================================

def command_trim(args):
    plan = read_plan(args.plan)
    lines, start, end, nets, order = read_def(args.input)
    trimmed = {}
    report = []
    counts = Counter()
    for name in sorted(plan["leave"]):
        if name not in nets:
            fail(f"no net {name}")
        net = net_entry(lines, nets[name])
        before = list(net.elements)
        cut = trim(net, name, plan["leave"][name], plan["keep"][name])
        trimmed[name] = net
        for element in cut:
            for layer in element_layers(element):
                counts[layer] += 1
        report.append(f"{name}: {len(before)} elements, {len(net.elements)} kept, {len(cut)} cut or shortened")
    write_def(args.output, lines, nets, trimmed)
    with open(args.report, "w") as handle:
        for line in report:
            handle.write(line + "\n")
        for layer, count in sorted(counts.items()):
            handle.write(f"cut {layer} {count}\n")
    outside = set(counts) - CHANGE_LAYERS
    if outside:
        fail(f"trimming cuts {', '.join(sorted(outside))}")
    print("\n".join(report))


def write_def(path, lines, nets, replaced):
    spans = {nets[name][0]: (nets[name][1], net) for name, net in replaced.items()}
    with open(path, "w") as handle:
        i = 0
        while i < len(lines):
            if i in spans:
                last, net = spans[i]
                handle.writelines(net.text())
                i = last + 1
            else:
                handle.write(lines[i])
                i += 1


def command_splice(args):
    plan = read_plan(args.plan)
    lines, start, end, nets, order = read_def(args.input)
    routed_lines, _, _, routed_nets, _ = read_def(args.routes)
    targets = set(plan["new"]) | set(plan["join"])
    spliced = {}
    added = Counter()
    for name in sorted(targets):
        if name not in nets or name not in routed_nets:
            fail(f"no net {name} in both DEF files")
        net = net_entry(lines, nets[name])
        route = net_entry(routed_lines, routed_nets[name])
        if not route.elements:
            fail(f"{name} has no route")
        for element in route.elements:
            for layer in element_layers(element):
                added[layer] += 1
        net.elements = net.elements + route.elements
        spliced[name] = net
    write_def(args.output, lines, nets, spliced)

    # Every other net keeps its wires exactly as the start has them
    base_lines, _, _, base_nets, _ = read_def(args.base)
    out_lines, _, _, out_nets, _ = read_def(args.output)
    changed = []
    for name, span in out_nets.items():
        if name not in base_nets:
            continue
        old = [l.strip() for l in base_lines[base_nets[name][0]:base_nets[name][1] + 1] if "ROUTED" in l or "NEW" in l]
        new = [l.strip() for l in out_lines[span[0]:span[1] + 1] if "ROUTED" in l or "NEW" in l]
        if old != new:
            changed.append(name)
    touched = targets | set(plan["leave"])
    strays = sorted(set(changed) - touched)
    if strays:
        fail(f"wires changed on nets outside the change: {' '.join(strays[:20])}")

    cut = Counter()
    with open(args.trim_report) as handle:
        for line in handle:
            if line.startswith("cut "):
                _, layer, count = line.split()
                cut[layer] = int(count)
    with open(args.report, "w") as handle:
        handle.write(f"nets rerouted {len(set(changed) | set(plan['new']))}\n")
        for name in sorted(set(changed) | set(plan["new"])):
            handle.write(f"net {name}\n")
        for layer in sorted(set(added) | set(cut)):
            handle.write(f"layer {layer} added {added[layer]} cut {cut[layer]}\n")
    outside = (set(added) | set(cut)) - CHANGE_LAYERS
    if outside:
        fail(f"the change reaches {', '.join(sorted(outside))}")
    print(open(args.report).read(), end="")


# Rule markers that name a routed net, as places for the next round to keep
# clear; the places of earlier rounds stay.
def command_avoid(args):
    plan = read_plan(args.plan)
    targets = set(plan["new"]) | set(plan["join"])
    places = []
    with open(args.markers) as handle:
        text = handle.read()
    for marker in re.finditer(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text):
        kind, sources, layer = marker[1], marker[2], marker[7]
        nets = {source[4:] for source in sources.split() if source.startswith("net:")}
        box = [round(float(value) * 1000) for value in marker.group(3, 4, 5, 6)]
        if not nets & targets:
            fail(f"marker without a routed net: {kind} {sources}")
        if layer not in CHANGE_LAYERS:
            fail(f"marker on {layer}: {kind} {sources}")
        places.append(f"{layer} {' '.join(str(v) for v in box)}  {kind}: {' '.join(sorted(nets))}")
    if not places:
        fail("no marker to avoid")
    with open(args.places, "a") as handle:
        for place in places:
            handle.write(place + "\n")
    print("\n".join(places))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim")
    trim_parser.add_argument("plan")
    trim_parser.add_argument("input")
    trim_parser.add_argument("output")
    trim_parser.add_argument("report")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("plan")
    splice_parser.add_argument("input")
    splice_parser.add_argument("routes")
    splice_parser.add_argument("base")
    splice_parser.add_argument("trim_report")
    splice_parser.add_argument("output")
    splice_parser.add_argument("report")
    avoid_parser = commands.add_parser("avoid")
    avoid_parser.add_argument("plan")
    avoid_parser.add_argument("markers")
    avoid_parser.add_argument("places")
    args = parser.parse_args()
    {"trim": command_trim, "splice": command_splice, "avoid": command_avoid}[args.command](args)


if __name__ == "__main__":
    main()
