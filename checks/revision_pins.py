#!/usr/bin/env python3
# Top pins across revisions

import argparse
import re
import sys

CLOCK_PINS = ("clk_core", "clk_link")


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
    parser = argparse.ArgumentParser(description="Compare the top's pins of two floorplan revisions")
    parser.add_argument("base", help="the base revision's DEF")
    parser.add_argument("revision", help="the other revision's DEF")
    arguments = parser.parse_args()

    base_die, base_pins = read_def(arguments.base)
    die, pins = read_def(arguments.revision)
    failures = []
    if (die[0], die[1], die[2]) != (base_die[0], base_die[1], base_die[2]):
        failures.append(f"the die's west, south or east edge moved: {base_die} and {die}")
    north_shift = base_die[3] - die[3]

    missing = sorted(set(base_pins) ^ set(pins))
    if missing:
        failures.append(f"{len(missing)} pins in one revision only, such as {missing[:3]}")

    # Compare each pin by the edge that it stands on in the base
    counts = {}
    for name in sorted(set(base_pins) & set(pins)):
        base, other = base_pins[name], pins[name]
        edge = edge_of(base, base_die)
        counts[edge] = counts.get(edge, 0) + 1
        if edge == "north":
            expected = base[:3] + ((base[3][0], base[3][1] - north_shift),) + base[4:]
            rule = f"moved down {north_shift} units with the edge"
        elif edge in ("west", "east", "south"):
            expected = base
            rule = "identical"
        else:
            failures.append(f"{name} stands on no die edge in the base")
            continue
        if other != expected:
            failures.append(f"{name} on the {edge} edge is not {rule}: {base} in the base, {other} here")
        elif name in CLOCK_PINS:
            print(f"revision_pins: {name} on the {edge} edge, {rule}, {base[0]} at {other[3]}")
    for edge in ("west", "east", "south", "north"):
        print(f"revision_pins: {counts.get(edge, 0)} pins on the {edge} edge compared")

    for failure in failures[:20]:
        print(f"revision_pins: FAIL {failure}")
    if failures:
        print(f"revision_pins: FAIL, {len(failures)} differences")
        return 1
    print("revision_pins: pass, the west, east and south pins are identical and the north pins moved with the edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
