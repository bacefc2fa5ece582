#!/usr/bin/env python3
# Throughput and latency on the final netlists

import argparse
import pathlib
import re
import sys

TESTS = ("workload", "latency")
FIGURES = ("frame_cycles", "latency_cycles")


def main():
    parser = argparse.ArgumentParser(description="Collect the testbench's figures from sign-off's gate-level runs")
    parser.add_argument("output", help="file to write")
    parser.add_argument("runs", nargs="+", help="CONFIGURATION=FOLDER, a sign-off run's output folder")
    arguments = parser.parse_args()

    lines = []
    failures = []
    for entry in arguments.runs:
        name, _, folder = entry.partition("=")
        gatesim = pathlib.Path(folder) / "gatesim" / "final"
        print(f"netlist_figures: reading {gatesim}")
        found = {figure: 0 for figure in FIGURES}
        for test in TESTS:
            logs = sorted(gatesim.glob(f"run.test={test}.*.log"))
            if not logs:
                failures.append(f"{name}: no gate-level log of +test={test} in {gatesim}")
            for log in logs:
                text = log.read_text(errors="replace")
                verdict = [line for line in text.splitlines() if line.startswith("BENCH ")]
                if not verdict or verdict[-1] != "BENCH PASS":
                    failures.append(f"{name}: {log.name} does not end in BENCH PASS")
                for figure, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M):
                    if figure in found:
                        found[figure] += 1
                        lines.append(f"{name} {log.name}: FIGURE {figure} {value}")
                if verdict:
                    lines.append(f"{name} {log.name}: {verdict[-1]}")
        for figure, count in found.items():
            if count == 0:
                failures.append(f"{name}: no FIGURE {figure} line")

    for failure in failures:
        print(f"netlist_figures: FAIL {failure}")
    if failures:
        return 1
    header = ["# Testbench figures on each level's final netlist, from the sign-off command's gate-level runs",
              "# Written by checks/netlist_figures.py; do not edit."]
    pathlib.Path(arguments.output).write_text("\n".join(header + lines) + "\n")
    print(f"netlist_figures: wrote {len(lines)} lines to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
