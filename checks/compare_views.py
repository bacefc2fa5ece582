#!/usr/bin/env python3
"""Compare the top's timing model with flat timing at its ports"""

import argparse
import re
import sys


def read_table(path):
    ports, latencies = {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
            elif fields[0] == "latency" and len(fields) == 5:
                latencies[fields[1]] = (float(fields[3]), float(fields[4]))
            else:
                raise SystemExit(f"compare_views: cannot read line {number} of {path}: {line.strip()}")
    if not ports:
        raise SystemExit(f"compare_views: no ports in {path}")
    return ports, latencies


def slack(text):
    return None if text == "INF" else float(text)


def global_derates(path):
    """Early and late factors of the derates that name no cell, which the parent applies to the model."""
    factors = {}
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$", line)
            if match:
                factors[(match.group(1), match.group(2))] = float(match.group(3))
    for side in ("early", "late"):
        if (side, "cell") not in factors or factors[(side, "cell")] != factors.get((side, "net")):
            raise SystemExit(f"compare_views: no single {side} derate for cells and nets in {path}")
    return factors[("early", "cell")], factors[("late", "cell")]


def clock_tree_paths(path, clock):
    """The model's earliest and latest clock tree path of a clock pin, at zero input transition."""
    with open(path) as liberty:
        text = liberty.read()
    templates = {name: index.split(",")[0].strip() for name, index in
                 re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]*)"\)', text)}
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise SystemExit(f"compare_views: no pin {clock} in {path}")
    end = re.compile(r'\n    (pin|bus)\(').search(text, start + 1)
    block = text[start:end.start() if end else len(text)]
    times = []
    for kind in ("min", "max"):
        match = re.search(r"timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"" % kind,
                          block)
        if not match:
            raise SystemExit(f"compare_views: no {kind}_clock_tree_path on {clock} in {path}")
        if float(templates.get(match.group(1), "nan")) != 0.0:
            raise SystemExit(f"compare_views: {clock}'s {kind}_clock_tree_path does not start at zero transition")
        times.append(float(match.group(2).split(",")[0]))
    return times


def group_of(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="revision and corner, for the report")
    parser.add_argument("--flat", required=True, help="port table of the flat design")
    parser.add_argument("--model", required=True, help="port table of the model")
    parser.add_argument("--liberty", required=True, help="the top's timing model")
    parser.add_argument("--constraints", required=True, help="functional constraints, for the parent's derates")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--uncompared", nargs="*", default=[], help="ports whose constraints no model can carry")
    args = parser.parse_args()

    flat_ports, flat_latencies = read_table(args.flat)
    model_ports, _ = read_table(args.model)
    failures = []
    if set(flat_ports) != set(model_ports):
        failures.append(f"ports differ: {sorted(set(flat_ports) ^ set(model_ports))}")
    print(f"compare_views: {args.label}, tolerance {args.tolerance:.1f} ps")

    # Compare each port's slacks and sum them up by group
    groups = {}
    for port in sorted(set(flat_ports) & set(model_ports)):
        direction, flat_setup, flat_hold = flat_ports[port]
        _, model_setup, model_hold = model_ports[port]
        if port in args.uncompared:
            print(f"compare_views: {args.label} {port} not compared, setup flat {flat_setup} ps, model {model_setup} ps")
            continue
        group = groups.setdefault(group_of(port), {"direction": direction, "ports": 0, "worst": {}, "difference": 0.0})
        group["ports"] += 1
        for check, flat, model in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            if (flat is None) != (model is None):
                failures.append(f"{port} {check}: flat {flat}, model {model}")
                continue
            if flat is None:
                continue
            for side, value in (("flat", flat), ("model", model)):
                key = (check, side)
                group["worst"][key] = min(value, group["worst"].get(key, value))
            difference = abs(flat - model)
            group["difference"] = max(group["difference"], difference)
            if difference > args.tolerance:
                failures.append(f"{port} {check}: flat {flat:.1f} ps, model {model:.1f} ps")

    def figure(group, check, side):
        value = group["worst"].get((check, side))
        return "untimed" if value is None else f"{value:.1f}"

    print(f"compare_views: {'group':<12} {'dir':<6} {'ports':>5} {'setup flat':>10} {'model':>8} "
          f"{'hold flat':>10} {'model':>8} {'largest diff':>12}")
    for name, group in sorted(groups.items()):
        print(f"compare_views: {name:<12} {group['direction']:<6} {group['ports']:>5} "
              f"{figure(group, 'setup', 'flat'):>10} {figure(group, 'setup', 'model'):>8} "
              f"{figure(group, 'hold', 'flat'):>10} {figure(group, 'hold', 'model'):>8} {group['difference']:>12.1f}")

    # Compare each clock's latency
    # The parent's derates turn the model's nominal clock tree paths into early and late ones.
    early, late = global_derates(args.constraints)
    if not flat_latencies:
        failures.append("no clock latency in the flat table")
    for clock, (earliest, latest) in sorted(flat_latencies.items()):
        model_min, model_max = clock_tree_paths(args.liberty, clock)
        for name, flat, model in (("earliest", earliest, model_min * early), ("latest", latest, model_max * late)):
            difference = abs(flat - model)
            print(f"compare_views: {args.label} {clock} {name} register flat {flat:.1f} ps, "
                  f"model {model:.1f} ps, difference {difference:.1f} ps")
            if difference > args.tolerance:
                failures.append(f"{clock} {name} latency: flat {flat:.1f} ps, model {model:.1f} ps")

    for failure in failures:
        print(f"compare_views: FAIL {failure}")
    if failures:
        print(f"compare_views: {args.label} FAIL, {len(failures)} differences over {args.tolerance:.1f} ps")
        return 1
    print(f"compare_views: {args.label} pass, every compared figure within {args.tolerance:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
