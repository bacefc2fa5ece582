#!/usr/bin/env python3
# Scan netlist comparison

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|[().,;={}]|\d*'[^\s,;){}]*|\d+")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Return the instances, as name: (master, {pin: net}), and the top module's ports."""
    print(f"scan_compare: reading {path}")
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    instances = {}
    ports = set()
    assigns = []
    position = 0
    while position < len(stream):
        token = stream[position]
        if token in ("input", "output", "inout"):
            position += 1
            width = None
            if stream[position].startswith("["):
                width = stream[position]
                position += 1
            while stream[position] != ";":
                if stream[position] != ",":
                    name = stream[position]
                    if width:
                        high, low = (int(value) for value in width[1:-1].split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
                position += 1
        elif token == "assign":
            assigns.append((stream[position + 1], stream[position + 3]))
            position += 4
        elif token in ("module", "wire"):
            while stream[position] != ";":
                position += 1
        elif token == "endmodule":
            pass
        elif position + 2 < len(stream) and stream[position + 2] == "(" and token not in (";",):
            master, name = token, stream[position + 1]
            position += 3
            pins = {}
            while stream[position] != ";":
                if stream[position] == "." and stream[position + 2] == "(":
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == "{":
                        bits = []
                        position += 1
                        while stream[position] != "}":
                            if stream[position] != ",":
                                bits.append(stream[position])
                            position += 1
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                        position += 1
                    elif stream[position] != ")":
                        pins[pin] = stream[position]
                        position += 1
                    continue
                position += 1
            instances[name] = (master, pins)
        position += 1
    print(f"scan_compare: {len(instances)} instances, {len(ports)} port bits, {len(assigns)} assignments")
    return instances, ports, assigns


def trace_chains(instances, ports):
    """Follow each scan_in through SI and QN, buffers and inverters (cells of pins A and Y) and the blocks' own
    chains, from scan_in[N] to scan_out[N] of a block, to its scan_out."""
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    def next_stop(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current))
            for name, pin in loads[current]:
                master, pins = instances[name]
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name))
                elif pin.startswith("scan_in[") and "scan_out[" + pin[len("scan_in["):] in pins:
                    found.append(("block", f"{name}/{pin[len('scan_in['):-1]}"))
                elif pin == "A" and set(pins) == {"A", "Y"}:
                    queue.append(pins["Y"])
        return found

    chains = {}
    for port in sorted(bit for bit in ports if bit.startswith("scan_in[")):
        index = port[len("scan_in["):-1]
        order = []
        net = port
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                raise SystemExit(f"scan_compare: FAIL chain {index} after {len(order)} flip-flops branches or ends "
                                 f"without scan_out: {stops[:4]}")
            kind, name = stops[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise SystemExit(f"scan_compare: FAIL chain {index} ends at {name}")
                break
            order.append(name)
            if len(order) > len(instances):
                raise SystemExit(f"scan_compare: FAIL chain {index} loops")
            if kind == "block":
                block, bit = name.rsplit("/", 1)
                net = instances[block][1][f"scan_out[{bit}]"]
            else:
                net = instances[name][1].get("QN")
            if net is None:
                raise SystemExit(f"scan_compare: FAIL {name} has no QN net")
        chains[index] = order
        print(f"scan_compare: chain {index}, {len(order)} stages (flip-flops or block chains)")
    return chains


def compare_chains(reference, candidate):
    failures = 0
    for index in sorted(set(reference) | set(candidate)):
        first, second = reference.get(index), candidate.get(index)
        if first is None or second is None:
            print(f"scan_compare: FAIL chain {index} exists in one netlist only")
            failures += 1
            continue
        differing = [position for position, (a, b) in enumerate(zip(first, second)) if a != b]
        if len(first) != len(second) or differing:
            at = differing[0] if differing else min(len(first), len(second))
            print(f"scan_compare: FAIL chain {index}: lengths {len(first)} and {len(second)}, "
                  f"{len(differing)} positions differ, first at {at}")
            failures += 1
        else:
            print(f"scan_compare: chain {index} has the same {len(first)} stages in the same order")
    return failures


def compare_connections(reference, candidate):
    failures = 0
    for kind, first, second in (("instances", reference[0], candidate[0]), ("ports", reference[1], candidate[1]),
                                ("assignments", set(reference[2]), set(candidate[2]))):
        only_first = set(first) - set(second)
        only_second = set(second) - set(first)
        changed = [] if kind != "instances" else [name for name in set(first) & set(second) if first[name] != second[name]]
        if only_first or only_second or changed:
            example = sorted(only_first | only_second | set(changed))[:3]
            print(f"scan_compare: FAIL {kind}: {len(only_first)} in the reference only, {len(only_second)} in the "
                  f"other only, {len(changed)} connected differently, such as {example}")
            failures += 1
        else:
            print(f"scan_compare: the same {len(first)} {kind}, connected alike")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the scan chains of two netlists")
    parser.add_argument("reference")
    parser.add_argument("netlist")
    parser.add_argument("--chains-only", action="store_true",
                        help="compare only the chain order, as for a layout netlist with repair buffers")
    arguments = parser.parse_args()

    reference = read_netlist(arguments.reference)
    candidate = read_netlist(arguments.netlist)
    failures = compare_chains(trace_chains(reference[0], reference[1]), trace_chains(candidate[0], candidate[1]))
    if not arguments.chains_only:
        failures += compare_connections(reference, candidate)
    if failures:
        print(f"scan_compare: FAIL, {failures} differences between {arguments.reference} and {arguments.netlist}")
        return 1
    print(f"scan_compare: pass, {arguments.netlist} has the chains of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
