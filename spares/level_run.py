#!/usr/bin/env python3
# Partition run behind a top's sign-off

import hashlib
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: level_run.py PARTITION_GDS REPORT_JSON")
    gds, report_path = sys.argv[1:]
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        sys.exit(f"level_run: FAIL, can't read {report_path}: {error}")

    # Check the verdict and that the run judged this very GDS
    digest = hashlib.sha256()
    with open(gds, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    judged = report.get("inputs", {}).get(gds)
    if judged is None:
        sys.exit(f"level_run: FAIL, {report_path} does not list {gds} among its inputs")
    if judged != digest.hexdigest():
        sys.exit(f"level_run: FAIL, {gds} was written after the run in {report_path}: sign the partition off again")
    if report.get("verdict") != "PASS":
        sys.exit(f"level_run: FAIL, {report_path} says {report.get('verdict')}")
    print(f"level_run: {report_path} passed on this {gds}")


if __name__ == "__main__":
    main()
