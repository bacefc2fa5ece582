#!/usr/bin/env python3
"""Write the hand-off manifest"""

import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, help="floorplan revision")
    parser.add_argument("--release", required=True, help="release of the design")
    parser.add_argument("--out", required=True, help="manifest, in the hand-off folder")
    parser.add_argument("files", nargs="+", help="hand-off files, in the same folder")
    args = parser.parse_args()

    # Name the commit and whether the tree had changes
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    folder = os.path.dirname(args.out)

    # Hash every file
    lines = [f"# release {args.release}",
             f"# revision {args.revision}",
             f"# commit {commit}{' with uncommitted changes' if changed else ''}",
             "# sha256 and path, for sha256sum --check in this folder"]
    for path in sorted(args.files):
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {os.path.relpath(path, folder)}")
        print(f"manifest: {os.path.relpath(path, folder)}")

    with open(args.out, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"manifest: {len(args.files)} files of release {args.release}, {args.revision} revision, at {commit[:7]} in {args.out}")
    if changed:
        print("manifest: the working tree has uncommitted changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
