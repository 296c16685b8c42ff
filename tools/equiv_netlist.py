#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py
# Routed netlist copy for the equivalence check
# ============================================================================
import argparse
import re
import sys

# Fillers and taps have no pins and no Liberty model.
PHYSICAL_CELLS = r"(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)"

HEADER       = re.compile(r"^module (\w+) ?\((.*?)\);", re.M | re.S)
EMPTY_CELL   = re.compile(r"^ *" + PHYSICAL_CELLS + r" +\S+ +\(\);\n", re.M)
ANY_PHYSICAL = re.compile(r"^ *" + PHYSICAL_CELLS + r" ", re.M)


def drop_port(text, port):
    header = HEADER.search(text)
    if not header:
        sys.exit("equiv_netlist: no module header")
    ports  = [name.strip() for name in header.group(2).split(",")]
    if port not in ports:
        sys.exit(f"equiv_netlist: module {header.group(1)} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # The port's nets stay as a wire, so the assigns that drive it still read.
    declaration = re.compile(r"^( *)output( \[\d+:\d+\])? " + re.escape(port) + ";$", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"equiv_netlist: no output declaration of {port}")
    return text


# A register that a layout change built from a spare flop keeps the spare's
# name in the layout; the copy takes the register's name for the proof.
def rename_instance(text, old, new):
    pattern = re.compile(r"^( *\w+ +)" + re.escape(old) + r"( +\()", re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new} {match.group(2)}", text)
    if count != 1:
        sys.exit(f"equiv_netlist: {count} instances named {old}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Netlist copy without the given outputs, fillers and taps")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.drop_port:
        text = drop_port(text, port)
    for pair in args.rename:
        old, _, new = pair.partition("=")
        text = rename_instance(text, old, new)

    text, removed = EMPTY_CELL.subn("", text)
    left = ANY_PHYSICAL.findall(text)
    if left:
        sys.exit(f"equiv_netlist: {len(left)} filler or tap instances have pins")

    with open(args.output, "w") as out:
        out.write(text)
    print(f"equiv_netlist: {args.output}: ports {' '.join(args.drop_port) or 'none'} dropped, "
          f"{len(args.rename)} instances renamed, {removed} fillers and taps removed")


if __name__ == "__main__":
    main()
