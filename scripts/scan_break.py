#!/usr/bin/env python3
# ============================================================================
# scan_break.py
# Netlist copy with one scan chain broken
# ============================================================================
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\((\\\S+ |[^(){}\s]*)\)")


def plain(name):
    return name.replace("\\", "").strip()


def parse(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins, match.span(3))
    return instances


def flop(instances, name):
    if plain(name) not in instances:
        sys.exit(f"scan_break: no instance {plain(name)}")
    cell, pins, span = instances[plain(name)]
    if not cell.startswith("SDFH"):
        sys.exit(f"scan_break: {plain(name)} is a {cell}, not a scan flop")
    return pins, span


def reconnect(text, span, pin, net):
    body  = text[span[0]:span[1]]
    after = PIN.sub(lambda match: f".{pin}({net})" if match.group(1) == pin else match.group(0), body)
    return text[:span[0]] + after + text[span[1]:]


# The flop ahead on the chain drives the scan input through buffers only
def bypass(text, instances, name):
    pins, span = flop(instances, name)
    drivers = {}
    for inst, (cell, inst_pins, _) in instances.items():
        for pin in ("QN", "Y"):
            if pin in inst_pins:
                drivers[inst_pins[pin]] = (inst, cell, inst_pins)
    net = pins["SI"]
    while net in drivers:
        inst, cell, inst_pins = drivers[net]
        if cell.startswith("SDFH"):
            print(f"scan_break: {plain(name)} takes {inst_pins['SI'].strip()} and skips {inst}", file=sys.stderr)
            return reconnect(text, span, "SI", inst_pins["SI"])
        if not re.match(r"(BUF|HB)", cell):
            break
        net = inst_pins["A"]
    sys.exit(f"scan_break: no scan flop drives {plain(name)} through buffers")


def move_clock(text, instances, name, donor):
    pins, span = flop(instances, name)
    donor_pins, _ = flop(instances, donor)
    print(f"scan_break: {plain(name)} moved from {pins['CLK']} to {donor_pins['CLK']}", file=sys.stderr)
    return reconnect(text, span, "CLK", donor_pins["CLK"])


USAGE = """usage: scan_break.py bypass NETLIST FLOP
       scan_break.py clock NETLIST FLOP DONOR

bypass: FLOP takes the scan input of the flop ahead of it, so its chain
        loses one flop
clock:  FLOP takes the clock net of DONOR
Flop names may be given as in the chain report, brackets escaped."""


def main(argv):
    if len(argv) == 4 and argv[1] == "bypass":
        text = open(argv[2]).read()
        sys.stdout.write(bypass(text, parse(text), argv[3]))
    elif len(argv) == 5 and argv[1] == "clock":
        text = open(argv[2]).read()
        sys.stdout.write(move_clock(text, parse(text), argv[3], argv[4]))
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main(sys.argv)
