#!/usr/bin/env python3
# Spare-cell pools of the two revisions

import argparse
import os
import re
import sys

from verilog_tokens import NetlistError, statements

SPARE = re.compile(r"spare_([ga]\d\d)_([a-z0-9_]+)$")
TIE = re.compile(r"tie(\d)$")
TIE_CELL = "TIELOx1"
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}
OPEN = "-"
DIFFERENCES_SHOWN = 20


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


# Signal pins of every cell by direction
def read_pins(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise NetlistError(f"cannot read the LEF {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                cells[macro] = {}
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                cells[macro][pin] = None
            elif pin and words[0] == "DIRECTION":
                cells[macro][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del cells[macro][pin]
                pin = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return cells


def name_of(token):
    kind, value, _ = token
    return value[1:] if kind == "escaped" else value


# Pin connections of one instance statement: .PIN(expression), ...
def connections(statement, path):
    if statement[-2][1] != ")":
        raise NetlistError(f"{path}:{statement[0][2]}: cannot read the connections of {name_of(statement[1])}")
    tokens = statement[3:-2]
    pins = {}
    position = 0
    while position < len(tokens):
        if pins and tokens[position][1] != ",":
            raise NetlistError(f"{path}:{statement[0][2]}: no comma between the connections of {name_of(statement[1])}")
        position += 1 if pins else 0
        if position + 2 >= len(tokens) or tokens[position][1] != "." or tokens[position + 2][1] != "(":
            raise NetlistError(f"{path}:{statement[0][2]}: cannot read the connections of {name_of(statement[1])}")
        pin = tokens[position + 1][1]
        depth = 1
        expression = []
        position += 3
        while position < len(tokens):
            value = tokens[position][1]
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                break
            expression.append(name_of(tokens[position]))
            position += 1
        if depth != 0:
            raise NetlistError(f"{path}:{statement[0][2]}: unbalanced connection of {name_of(statement[1])}.{pin}")
        pins[pin] = "".join(expression)
        position += 1
    return pins


# Every spare and tie instance, with the instances outside the pool that reach a spare net
def read_pool(path):
    pool = {}
    intruders = []
    module = None
    for statement in statements(path):
        first = statement[0][1]
        if first == "module":
            module = name_of(statement[1])
        elif first == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}:{statement[0][2]}: '{first}' outside a module")
        elif first in DECLARATIONS:
            continue
        elif first == "assign":
            if any(name_of(token).startswith("spare_") for token in statement):
                intruders.append(f"an assign in {module} uses a spare net")
        elif len(statement) >= 5 and statement[1][0] in ("name", "escaped") and statement[2][1] == "(":
            master, instance = first, name_of(statement[1])
            pins = connections(statement, path)
            if instance.startswith("spare_"):
                if instance in pool:
                    raise NetlistError(f"{path}: {instance} appears twice")
                pool[instance] = (master, pins)
            else:
                for pin, net in pins.items():
                    if net.startswith("spare_"):
                        intruders.append(f"{instance}.{pin} of {master} is on the spare net {net}")
        else:
            raise NetlistError(f"{path}:{statement[0][2]}: cannot read the statement that begins with '{first}'")
    return pool, intruders


# Check the ties of one revision's pool and list every pin's connection
def judge(pool, intruders, cells, label, taken=frozenset()):
    problems = [f"{label}: {intruder}" for intruder in intruders]
    listing = {}
    counts = {"spares": 0, "ties": 0, "taken": 0}
    for instance, (master, pins) in sorted(pool.items()):
        match = SPARE.match(instance)
        if not match:
            problems.append(f"{label}: {instance} is not named spare_gNN_<kind> or spare_aNN_<kind>")
            continue
        cluster, kind = match.groups()
        if master not in cells:
            problems.append(f"{label}: {instance} is a {master}, which the LEF files lack")
            continue
        unknown = set(pins) - set(cells[master])
        if unknown:
            problems.append(f"{label}: {instance} connects {', '.join(sorted(unknown))}, which {master} lacks")
        tie = TIE.match(kind)
        counts["ties" if tie else "spares"] += 1
        if instance in taken:
            counts["taken"] += 1
            listing[instance] = (master, {pin: pins.get(pin) or OPEN for pin in cells[master]})
            continue
        if tie and not master.startswith(TIE_CELL):
            problems.append(f"{label}: tie {instance} is a {master}, not a {TIE_CELL}")
        listing[instance] = (master, {pin: pins.get(pin) or OPEN for pin in cells[master]})
        for pin, direction in sorted(cells[master].items()):
            net = listing[instance][1][pin]
            if tie and direction == "OUTPUT" and net != f"spare_{cluster}_lo{tie.group(1)}":
                problems.append(f"{label}: tie {instance}.{pin} drives {net}, not spare_{cluster}_lo{tie.group(1)}")
            elif not tie and direction == "OUTPUT" and net != OPEN:
                problems.append(f"{label}: output {instance}.{pin} is on {net}, not open")
            elif not tie and direction == "INPUT" and not re.fullmatch(rf"spare_{cluster}_lo\d", net):
                problems.append(f"{label}: input {instance}.{pin} is on {net}, not a tie net of spare_{cluster}")
            elif direction not in ("INPUT", "OUTPUT"):
                problems.append(f"{label}: {instance}.{pin} of {master} has the direction {direction}")
    if counts["spares"] == 0 or counts["ties"] == 0:
        problems.append(f"{label}: {counts['spares']} spares and {counts['ties']} ties, where both must be present")
    return listing, counts, problems


def differences(base, strip):
    lines = []
    differing = set()
    for instance in sorted(set(base) | set(strip)):
        before = len(lines)
        if instance not in strip:
            lines.append(f"{instance} ({base[instance][0]}) only in base")
        elif instance not in base:
            lines.append(f"{instance} ({strip[instance][0]}) only in strip")
        elif base[instance][0] != strip[instance][0]:
            lines.append(f"{instance} is a {base[instance][0]} in base and a {strip[instance][0]} in strip")
        else:
            for pin in sorted(base[instance][1]):
                if base[instance][1][pin] != strip[instance][1][pin]:
                    lines.append(f"{instance}.{pin} is on {base[instance][1][pin]} in base "
                                 f"and on {strip[instance][1][pin]} in strip")
        if len(lines) > before:
            differing.add(instance)
    return lines, differing


def main():
    parser = argparse.ArgumentParser(description="Compare the spare-cell pools of both revisions at one level")
    parser.add_argument("base", help="the base revision's 6_final.v")
    parser.add_argument("strip", help="the strip revision's 6_final.v")
    parser.add_argument("--lef", action="append", help="standard-cell LEF files (default: the kit's three)")
    parser.add_argument("--patch", help="a metal-only patch whose spares are taken: their connections are compared "
                                        "between the revisions, but not held to the pool's rules")
    arguments = parser.parse_args()

    revisions = {}
    problems = []
    try:
        cells = read_pins(arguments.lef or default_lefs())
        taken = set()
        if arguments.patch:
            for line in open(arguments.patch):
                words = line.split()
                if words and words[0] == "spare":
                    taken.add(f"spare_{words[1]}_{words[2]}")
            if not taken:
                raise NetlistError(f"{arguments.patch} takes no spare")
        for label, path in (("base", arguments.base), ("strip", arguments.strip)):
            if not os.path.isfile(path):
                raise NetlistError(f"missing {path}")
            print(f"spare_compare: reading {path}", flush=True)
            pool, intruders = read_pool(path)
            listing, counts, found = judge(pool, intruders, cells, label, taken)
            missing = taken - set(pool)
            if missing:
                found.append(f"{label}: the patch takes {', '.join(sorted(missing))}, which the netlist lacks")
            revisions[label] = listing
            problems += found
            print(f"spare_compare: {label}: {counts['spares']} spares ({counts['taken']} taken by the patch) and "
                  f"{counts['ties']} ties in {path}")
    except (NetlistError, OSError) as error:
        print(f"spare_compare: FAIL ({error})")
        return 1

    # Compare the two lists
    found, differing = differences(revisions["base"], revisions["strip"])
    alike = len(set(revisions["base"]) | set(revisions["strip"])) - len(differing)
    print(f"spare_compare: {alike} instances alike, differences {len(found)}, faults {len(problems)}")
    for line in (problems + found)[:DIFFERENCES_SHOWN]:
        print(f"  {line}")
    hidden = len(problems) + len(found) - DIFFERENCES_SHOWN
    if hidden > 0:
        print(f"  and {hidden} more")
    if problems or found:
        print("spare_compare: FAIL")
        return 1
    print("spare_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
