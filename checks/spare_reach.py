#!/usr/bin/env python3
# Reach of the spare-cell pool

import argparse
import fnmatch
import math
import re
import sys
import time

SPARE = re.compile(r"spare_([ga])(\d\d)_([a-z0-9_]+)$")
TIE = re.compile(r"tie\d$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
CLOCK_CELL = re.compile(r"(BUF|INV|CKINV)")
ARITHMETIC_CELL = re.compile(r"(FAx|MAJx|HAxp5)")
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ROTATED = {"E", "W", "FE", "FW"}
UPRIGHT = {"N", "S", "FN", "FS"}

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ESCAPE = re.compile(r"\\(.)")

CLASSES = {"g": "general", "a": "arithmetic"}


class ReachError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReachError(f"cannot read the LEF {path}: {error}")
        macro = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                sizes.setdefault(macro, None)
            elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise ReachError(f"{path}: cannot read the size of {macro}")
            elif macro and words[:2] == ["END", macro]:
                macro = None
        print(f"spare_reach: read {path}", flush=True)
    return sizes


def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.MULTILINE)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        raise ReachError(f"{path} has no {name} section")
    return int(start.group(1)), text[start.end():end]


# Read the placed components and the inputs on clock nets
def read_def(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReachError(f"cannot read the DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise ReachError(f"{path} gives no UNITS DISTANCE MICRONS")
    database_units = int(units.group(1))

    declared, body = section(text, "COMPONENTS", path)
    components = []
    for match in COMPONENT.finditer(body):
        name, master, rest = match.groups()
        if master.startswith("FILLER"):
            components.append((name, master, None))
            continue
        placement = PLACEMENT.search(rest)
        components.append((ESCAPE.sub(r"\1", name), master, placement and placement.groups()))
    if len(components) != declared:
        raise ReachError(f"{path} declares {declared} components, of which {len(components)} were read")

    declared, body = section(text, "NETS", path)
    clock_inputs = set()
    clock_nets = 0
    for match in re.finditer(r"\+\s*USE\s+CLOCK\b", body):
        header = body[body.rfind(";", 0, match.start()) + 1:match.start()]
        if not header.lstrip().startswith("-"):
            raise ReachError(f"{path}: cannot read the clock net before '{body[match.start():match.start() + 40]}'")
        clock_nets += 1
        for instance, pin in CONNECTION.findall(header):
            if instance != "PIN":
                clock_inputs.add((ESCAPE.sub(r"\1", instance), pin))
    return database_units, components, clock_inputs, clock_nets


def centre(name, master, placement, sizes, database_units):
    size = sizes.get(master)
    if size is None:
        raise ReachError(f"{name} is a {master}, which has no SIZE in the LEF files")
    if placement is None:
        raise ReachError(f"{name} ({master}) is not placed")
    x, y, orientation = placement
    if orientation in ROTATED:
        height, width = size
    elif orientation in UPRIGHT:
        width, height = size
    else:
        raise ReachError(f"{name} has the orientation {orientation}")
    return int(x) / database_units + width / 2, int(y) / database_units + height / 2


# Sort every component into spares, measured cells and cells left out
def classify(components, clock_inputs, sizes, database_units, skipped=(), taken=frozenset()):
    spares = {}
    kind_class = {}
    general = []
    arithmetic = []
    left_out = {"physical": 0, "tie": 0, "macro": 0, "clock tree": 0, "skipped": 0}
    for name, master, placement in components:
        if name.startswith("spare_") and name not in taken:
            match = SPARE.match(name)
            if not match:
                raise ReachError(f"the spare {name} is not named spare_gNN_<kind> or spare_aNN_<kind>")
            cluster, _, kind = match.groups()
            if TIE.match(kind):
                continue
            if kind_class.setdefault(kind, CLASSES[cluster]) != CLASSES[cluster]:
                raise ReachError(f"the kind {kind} is in both general and arithmetic clusters")
            spares.setdefault(kind, []).append(centre(name, master, placement, sizes, database_units))
        elif master.startswith("TIE"):
            left_out["tie"] += 1
        elif PHYSICAL.match(master):
            left_out["physical"] += 1
        elif master not in sizes:
            if STD_CELL.search(master):
                raise ReachError(f"{name} is a {master}, which the LEF files lack")
            left_out["macro"] += 1
        elif CLOCK_CELL.match(master) and (name, "A") in clock_inputs:
            left_out["clock tree"] += 1
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in skipped):
            left_out["skipped"] += 1
        else:
            point = centre(name, master, placement, sizes, database_units)
            general.append((name, point))
            if ARITHMETIC_CELL.match(master):
                arithmetic.append((name, point))
    return spares, kind_class, general, arithmetic, left_out


# Distance from every cell to its nearest spare
# The cells are sorted into square buckets, and each bucket keeps only the spares that can be nearest to
# some point inside it: those no farther from the bucket than the smallest farthest distance of any spare.
def nearest_distances(cells, spares, buckets=1024):
    xs = [point[0] for _, point in cells]
    ys = [point[1] for _, point in cells]
    left, bottom = min(xs), min(ys)
    step = max(math.sqrt(max(max(xs) - left, 1.0) * max(max(ys) - bottom, 1.0) / buckets), 1.0)
    groups = {}
    for index, (x, y) in enumerate(zip(xs, ys)):
        groups.setdefault((int((x - left) / step), int((y - bottom) / step)), []).append(index)

    distances = [0.0] * len(cells)
    for (column, row), members in groups.items():
        low_x, low_y = left + column * step, bottom + row * step
        high_x, high_y = low_x + step, low_y + step
        reach = []
        for spare_x, spare_y in spares:
            near_x = max(low_x - spare_x, 0.0, spare_x - high_x)
            near_y = max(low_y - spare_y, 0.0, spare_y - high_y)
            far_x = max(abs(spare_x - low_x), abs(spare_x - high_x))
            far_y = max(abs(spare_y - low_y), abs(spare_y - high_y))
            reach.append((near_x * near_x + near_y * near_y, far_x * far_x + far_y * far_y, spare_x, spare_y))
        bound = min(far for _, far, _, _ in reach)
        candidates = [(spare_x, spare_y) for near, _, spare_x, spare_y in reach if near <= bound]
        for index in members:
            x, y = xs[index], ys[index]
            nearest = min((spare_x - x) ** 2 + (spare_y - y) ** 2 for spare_x, spare_y in candidates)
            distances[index] = math.sqrt(nearest)
    return distances


# Nearest-rank percentile
def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(math.ceil(share / 100.0 * len(ordered)) - 1, 0)]


def write_report(path, rows):
    with open(path, "w") as report:
        report.write("kind\tclass\tspares\tcells\tp95_um\tmax_um\tlimit_p95_um\tlimit_max_um\tresult\n")
        for row in rows:
            report.write("\t".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Distance from the standard cells to the nearest spare of each kind")
    parser.add_argument("def_file", metavar="DEF", help="final DEF of one level")
    parser.add_argument("lefs", metavar="LEF", nargs="+", help="standard-cell LEF files")
    parser.add_argument("--kinds", required=True, help="comma-separated spare kinds that must be present")
    parser.add_argument("--general-p95", type=float, required=True, help="95th percentile of the general kinds, um")
    parser.add_argument("--general-max", type=float, required=True, help="largest distance of the general kinds, um")
    parser.add_argument("--arithmetic-p95", type=float, required=True, help="95th percentile limit of fa and maj, um")
    parser.add_argument("--arithmetic-max", type=float, required=True, help="largest distance of fa and maj, um")
    parser.add_argument("--report", help="also write the table to this TSV file")
    parser.add_argument("--taken", action="append", default=[], metavar="NAME",
                        help="a spare that a patch has taken, measured as a logic cell and no longer in the pool")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="leave out the cells whose instance names match this pattern")
    arguments = parser.parse_args()
    started = time.time()

    limits = {"general": (arguments.general_p95, arguments.general_max),
              "arithmetic": (arguments.arithmetic_p95, arguments.arithmetic_max)}
    required = [kind for kind in arguments.kinds.split(",") if kind]
    try:
        if not required:
            raise ReachError("--kinds names no kind")
        sizes = read_sizes(arguments.lefs)
        print(f"spare_reach: reading {arguments.def_file}", flush=True)
        database_units, components, clock_inputs, clock_nets = read_def(arguments.def_file)
        names = {name for name, _, _ in components}
        unknown = [name for name in arguments.taken if name not in names]
        if unknown:
            raise ReachError(f"the taken spares {', '.join(unknown)} are not in the DEF")
        spares, kind_class, general, arithmetic, left_out = classify(components, clock_inputs, sizes, database_units,
                                                                    arguments.skip, set(arguments.taken))
    except ReachError as error:
        print(f"spare_reach: FAIL ({error})")
        return 1

    print(f"spare_reach: {len(components)} components, {len(general)} cells measured for the general kinds, "
          f"{len(arithmetic)} for fa and maj; left out {left_out['physical']} tap, filler and decap cells, "
          f"{left_out['tie']} tie cells, {len(arguments.taken)} taken spares measured as logic, {left_out['macro']} macros and blocks, {left_out['clock tree']} clock tree "
          f"buffers and inverters ({clock_nets} clock nets), {left_out['skipped']} cells matching "
          f"{' '.join(arguments.skip) or 'no skip pattern'}", flush=True)

    # Measure every kind that is present or required
    failures = []
    rows = []
    if not spares:
        failures.append("no spares")
    for kind in required + sorted(set(spares) - set(required)):
        kind_type = kind_class.get(kind, "arithmetic" if kind in ("fa", "maj") else "general")
        limit_p95, limit_max = limits[kind_type]
        cells = general if kind_type == "general" else arithmetic
        points = spares.get(kind, [])
        if not points:
            failures.append(f"{kind} missing")
            rows.append((kind, kind_type, 0, len(cells), "-", "-", limit_p95, limit_max, "FAIL"))
            continue
        if not cells:
            failures.append(f"no cells to measure for {kind}")
            rows.append((kind, kind_type, len(points), 0, "-", "-", limit_p95, limit_max, "FAIL"))
            continue
        distances = nearest_distances(cells, points)
        p95 = percentile(distances, 95)
        largest = max(distances)
        passed = p95 <= limit_p95 and largest <= limit_max
        if not passed:
            farthest = cells[distances.index(largest)]
            failures.append(f"{kind} p95 {p95:.1f} largest {largest:.1f} um at {farthest[0]}")
        if kind not in required:
            kind_type += ", not required"
        rows.append((kind, kind_type, len(points), len(cells), f"{p95:.1f}", f"{largest:.1f}", limit_p95, limit_max,
                     "pass" if passed else "FAIL"))

    # Print the table
    print(f"{'kind':<12}{'class':<26}{'spares':>7}{'cells':>8}{'p95 um':>9}{'max um':>9}{'limit um':>14}  result")
    for kind, kind_type, count, cells, p95, largest, limit_p95, limit_max, result in rows:
        limit = f"{limit_p95:g} / {limit_max:g}"
        print(f"{kind:<12}{kind_type:<26}{count:>7}{cells:>8}{p95:>9}{largest:>9}{limit:>14}  {result}")
    if arguments.report:
        try:
            write_report(arguments.report, rows)
        except OSError as error:
            failures.append(f"cannot write {arguments.report}: {error}")
    print(f"spare_reach: {time.time() - started:.1f} s")
    if failures:
        print(f"spare_reach: FAIL ({'; '.join(failures)})")
        return 1
    print("spare_reach: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
