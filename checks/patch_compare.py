#!/usr/bin/env python3
# Metal-only patch of both revisions, connection by connection

import argparse
import os
import re
import sys

from spare_compare import connections, name_of
from verilog_tokens import NetlistError, statements

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}
REGISTER = re.compile(r"register:(\d+)$")
DIFFERENCES_SHOWN = 20


# Every instance's master and pin connections
def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing {path}")
    instances = {}
    for statement in statements(path):
        first = statement[0][1]
        if first in ("module", "endmodule", "assign") or first in DECLARATIONS:
            continue
        if len(statement) >= 5 and statement[1][0] in ("name", "escaped") and statement[2][1] == "(":
            instances[name_of(statement[1])] = (first, connections(statement, path))
        else:
            raise NetlistError(f"{path}:{statement[0][2]}: cannot read the statement that begins with '{first}'")
    return instances


# The patch's spares and moves
def read_patch(path):
    spares, moves = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "spare" and len(words) >= 4:
            spares.append((f"spare_{words[1]}_{words[2]}", dict(word.split("=", 1) for word in words[3:])))
        elif words[0] == "move" and len(words) == 5:
            moves.append(tuple(words[1:]))
        else:
            raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
    return spares, moves


def register_name(instances, bit, pattern):
    names = [name for name in instances if re.match(pattern.replace("BIT", bit), name)]
    if len(names) != 1:
        raise NetlistError(f"register:{bit} matches {len(names)} instances")
    return names[0]


# Connections that differ between a release and its patch, as (instance, pin): (before, after)
def delta(before, after):
    changes = {}
    for instance in sorted(set(before) | set(after)):
        if instance not in after or instance not in before or before[instance][0] != after[instance][0]:
            changes[(instance, "*")] = (before.get(instance, ("-",))[0], after.get(instance, ("-",))[0])
            continue
        for pin in sorted(set(before[instance][1]) | set(after[instance][1])):
            old, new = before[instance][1].get(pin, "-"), after[instance][1].get(pin, "-")
            if old != new:
                changes[(instance, pin)] = (old, new)
    return changes


def expected(spares, moves, before, register_pattern):
    changes = {}
    for spare, pins in spares:
        if spare not in before:
            raise NetlistError(f"{spare} is not in the released netlist")
        for pin, net in pins.items():
            changes[(spare, pin)] = (before[spare][1].get(pin, "-"), net)
    for instance, pin, old, new in moves:
        bit = REGISTER.match(instance)
        if bit:
            instance = register_name(before, bit.group(1), register_pattern)
        changes[(instance, pin)] = (old, new)
    return changes


def main():
    parser = argparse.ArgumentParser(description="Compare each revision's metal-only patch with the patch file")
    parser.add_argument("patch", help="the patch file")
    parser.add_argument("revisions", nargs="+", metavar="LABEL=RELEASED.v,PATCHED.v", help="each revision's netlists")
    parser.add_argument("--register", default=r"u_integrator\.commands_saturated\[BIT\]",
                        help="pattern of register:BIT, BIT standing for the bit")
    arguments = parser.parse_args()

    problems = []
    deltas = {}
    try:
        spares, moves = read_patch(arguments.patch)
        for revision in arguments.revisions:
            label, paths = revision.split("=", 1)
            released_path, patched_path = paths.split(",")
            print(f"patch_compare: {label}: reading {released_path} and {patched_path}", flush=True)
            released, patched = read_netlist(released_path), read_netlist(patched_path)
            found = delta(released, patched)
            wanted = expected(spares, moves, released, arguments.register)

            # Tied inputs of the taken spares leave their released tie nets only where the patch names them
            for (instance, pin), (old, new) in sorted(wanted.items()):
                if (instance, pin) not in found:
                    problems.append(f"{label}: {instance}.{pin} stays on {old}, the patch puts it on {new}")
                elif found[(instance, pin)] != (old, new):
                    problems.append(f"{label}: {instance}.{pin} went from {found[(instance, pin)][0]} to "
                                    f"{found[(instance, pin)][1]}, the patch takes it from {old} to {new}")
            for (instance, pin), (old, new) in sorted(found.items()):
                if (instance, pin) not in wanted:
                    problems.append(f"{label}: {instance}.{pin} went from {old} to {new}, which the patch does not name")
            deltas[label] = found
            print(f"patch_compare: {label}: {len(released)} released instances, {len(found)} connections changed, "
                  f"{len(wanted)} named by the patch")
    except (NetlistError, OSError, ValueError) as error:
        print(f"patch_compare: FAIL ({error})")
        return 1

    # Every revision takes the same patch
    labels = sorted(deltas)
    for label in labels[1:]:
        if deltas[label] != deltas[labels[0]]:
            problems.append(f"{label}'s changes differ from {labels[0]}'s")
    for line in problems[:DIFFERENCES_SHOWN]:
        print(f"  {line}")
    if len(problems) > DIFFERENCES_SHOWN:
        print(f"  and {len(problems) - DIFFERENCES_SHOWN} more")
    if problems or len(deltas) < 2:
        print(f"patch_compare: FAIL ({len(problems)} faults{', fewer than two revisions' if len(deltas) < 2 else ''})")
        return 1
    print(f"patch_compare: PASS ({len(spares)} spares and {len(moves)} moved pins alike in {', '.join(labels)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
