#!/usr/bin/env python3
# Threshold voltage mix of the final netlists

import argparse
import os
import re
import sys
from collections import Counter

from verilog_tokens import NetlistError, statements

DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# Count each module's instances by master
def read_netlist(path, modules):
    module = None
    for statement in statements(path):
        kind, first, line = statement[0]
        if first == "module":
            if module is not None or len(statement) < 3 or statement[1][0] != "name":
                raise NetlistError(f"{path}:{line}: unexpected module header")
            module = statement[1][1]
            if module in modules:
                raise NetlistError(f"{path}:{line}: module {module} is defined twice")
            modules[module] = Counter()
        elif first == "endmodule":
            if module is None:
                raise NetlistError(f"{path}:{line}: endmodule outside a module")
            module = None
        elif module is None:
            raise NetlistError(f"{path}:{line}: '{first}' outside a module")
        elif first in DECLARATIONS:
            continue
        elif (kind in ("name", "escaped") and len(statement) >= 5 and statement[1][0] in ("name", "escaped")
              and statement[2][1] == "(" and statement[-2][1] == ")"):
            modules[module][first] += 1
        else:
            raise NetlistError(f"{path}:{line}: cannot read the statement that begins with '{first}'")
    if module is not None:
        raise NetlistError(f"{path}: module {module} has no endmodule")


# Count the standard cells under a module by flavor
def flatten(name, modules, memo):
    if name in memo:
        return memo[name]
    flavors = Counter()
    for master, count in modules[name].items():
        if master in modules:
            for flavor, inner in flatten(master, modules, memo).items():
                flavors[flavor] += count * inner
        elif PHYSICAL.match(master):
            flavors["physical"] += count
        elif CELL.search(master):
            flavors[FLAVORS[CELL.search(master).group(1)]] += count
        elif MACRO.match(master):
            flavors["macro"] += count
        else:
            raise NetlistError(f"{name} instantiates {master}, which is neither a cell, a macro nor a module")
    memo[name] = flavors
    return flavors


def share(flavors):
    cells = flavors["RVT"] + flavors["LVT"] + flavors["SLVT"]
    if cells == 0:
        raise NetlistError("no standard cells to count")
    return cells, 100.0 * flavors["SLVT"] / cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the final netlists")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in (arguments.partition, arguments.top):
            if not os.path.isfile(path):
                raise NetlistError(f"missing {path}, which the sign-off run of its level writes")
            print(f"vt_mix: reading {path}", flush=True)
            read_netlist(path, modules)
        for name in ("polc_top", "polc_partition"):
            if name not in modules:
                raise NetlistError(f"no module {name} in the netlists")
        copies = modules["polc_top"]["polc_partition"]
        if copies == 0:
            raise NetlistError("polc_top holds no polc_partition")

        # Count each level on its own and the whole block
        memo = {}
        partition = flatten("polc_partition", modules, memo)
        block = flatten("polc_top", modules, memo)
        top = block.copy()
        for flavor, count in partition.items():
            top[flavor] -= copies * count
        levels = [("polc_top alone", top), ("polc_partition", partition),
                  (f"block with {copies} partitions", block)]
        shares = [share(flavors) for level, flavors in levels]
    except (NetlistError, OSError) as error:
        print(f"vt_mix: FAIL: {error}")
        return 1

    # Judge every level
    failed = False
    for (level, flavors), (cells, slvt) in zip(levels, shares):
        verdict = "pass" if slvt <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"vt_mix: {level}: {cells} cells, LVT {flavors['LVT']}, RVT {flavors['RVT']}, "
              f"SLVT {flavors['SLVT']} ({slvt:.1f}%), limit {arguments.limit:.1f}%, {verdict}"
              f"; {flavors['macro']} SRAMs and {flavors['physical']} tap and filler cells not counted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
