#!/usr/bin/env python3
# Top pins across revisions

import argparse
import re
import sys


def read_def(path):
    """Return the die as (x0, y0, x1, y1) and the signal pins as name: (layer, rectangle, status, location, orientation)."""
    print(f"revision_pins: reading {path}")
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise SystemExit(f"revision_pins: FAIL no DIEAREA or PINS section in {path}")
    pins = {}
    for entry in re.split(r"^\s+- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placement = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not placement:
            raise SystemExit(f"revision_pins: FAIL pin {name} in {path} has {len(shapes)} shapes and "
                             f"{'a' if placement else 'no'} placement, where one of each is expected")
        layer, *corners = shapes[0]
        pins[name] = (layer, tuple(int(value) for value in corners), placement.group(1),
                      (int(placement.group(2)), int(placement.group(3))), placement.group(4))
    print(f"revision_pins: {len(pins)} signal pins in a die of {int(die.group(3)) - int(die.group(1))} by "
          f"{int(die.group(4)) - int(die.group(2))} database units")
    return tuple(int(value) for value in die.groups()), pins


def edge_of(pin, die):
    layer, (left, bottom, right, top), status, (x, y), orientation = pin
    x0, y0, x1, y1 = die
    if x + left <= x0:
        return "west"
    if x + right >= x1:
        return "east"
    if y + bottom <= y0:
        return "south"
    if y + top >= y1:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Check the north pins and the die edges of a revision against the base")
    parser.add_argument("base", help="the base revision's DEF")
    parser.add_argument("revision", help="the other revision's DEF")
    arguments = parser.parse_args()

    base_die, base_pins = read_def(arguments.base)
    die, pins = read_def(arguments.revision)
    failures = []
    if (die[0], die[1], die[2]) != (base_die[0], base_die[1], base_die[2]):
        failures.append(f"the die's west, south or east edge moved: {base_die} and {die}")
    north_shift = base_die[3] - die[3]

    # Compare the pins on the base's north edge
    # Sign-off's frozen check compares every other pin's shape, and passes over these, which move with the edge.
    north = [name for name in sorted(base_pins) if edge_of(base_pins[name], base_die) == "north"]
    if not north:
        failures.append("the base has no pin on its north edge")
    for name in north:
        base = base_pins[name]
        if name not in pins:
            failures.append(f"{name} is missing")
            continue
        expected = base[:3] + ((base[3][0], base[3][1] - north_shift),) + base[4:]
        if pins[name] != expected:
            failures.append(f"{name} did not move down {north_shift} units with the edge: {base} in the base, "
                            f"{pins[name]} here")
        elif edge_of(pins[name], die) != "north":
            failures.append(f"{name} is not on the north edge")
    print(f"revision_pins: {len(north)} pins on the north edge compared, the edge {north_shift} units lower")

    for failure in failures[:20]:
        print(f"revision_pins: FAIL {failure}")
    if failures:
        print(f"revision_pins: FAIL, {len(failures)} differences")
        return 1
    print("revision_pins: pass, the die keeps its west, south and east edges and the north pins moved with the edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
