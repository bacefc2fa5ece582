#!/usr/bin/env python3
# List of a level's spare cells for the next change

import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"spare_list: no UNITS in {path}")
    dbu = int(units.group(1))

    # Read the spares' places
    components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        sys.exit(f"spare_list: no COMPONENTS in {path}")
    cells = {}
    for entry in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", components.group(1)):
        name, master, rest = entry.groups()
        if not name.startswith("spare_"):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            sys.exit(f"spare_list: {name} is not placed in {path}")
        cells[name] = (master, int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))

    # Read the tie nets' pins
    nets = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit(f"spare_list: no NETS in {path}")
    ties = defaultdict(list)
    for entry in re.finditer(r"-\s+(spare_\S+)([^;]*);", nets.group(1)):
        net, rest = entry.groups()
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
            ties[instance].append((pin, net))
    return cells, ties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--patch", help="a patch whose spares are taken, and left out of the list")
    args = parser.parse_args()
    cells, ties = read_def(args.def_file)
    taken = set()
    if args.patch:
        for line in open(args.patch):
            words = line.split()
            if words[:1] == ["spare"]:
                taken.add(f"spare_{words[1]}_{words[2]}")
        missing = taken - set(cells)
        if not taken or missing:
            sys.exit(f"spare_list: the patch takes {len(taken)} spares, {len(missing)} of them missing from {args.def_file}")
        for name in taken:
            del cells[name]
    if not cells:
        sys.exit(f"spare_list: no spare cells in {args.def_file}")

    # Write one line a cell
    lines = ["instance\tcell\tx_um\ty_um\torientation\ttie_net\tpins"]
    for name in sorted(cells):
        master, x, y, orientation = cells[name]
        pins = sorted(ties.get(name, []))
        nets = sorted({net for pin, net in pins})
        if not nets:
            sys.exit(f"spare_list: {name} is on no tie net")
        lines.append(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orientation}\t{','.join(nets)}\t{','.join(pin for pin, net in pins)}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    spares = sum(1 for name in cells if not re.search(r"_tie\d+$", name))
    print(f"spare_list: {spares} spares and {len(cells) - spares} tie cells of {args.def_file} in {args.output}"
          f"{f', {len(taken)} taken spares left out' if taken else ''}")


if __name__ == "__main__":
    main()
