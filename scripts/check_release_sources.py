#!/usr/bin/env python3
"""Release source check."""
import argparse
import hashlib
import os
import sys

# What a release's sources are: its RTL, bench, model, design descriptions
# and bench scripts. tests/cases and tests/scan hold the checks' own inputs,
# which follow the checks, and tb/README.rst is a guide.
SCOPE_DIRS = ["rtl", "tb", "model", "designs", "tests/model"]
SCOPE_FILES = ["design.json"]
SCOPE_GLOBS = [("tests", ".sh")]
LEFT_OUT = {"tb/README.rst"}


def in_scope(path):
    if path in LEFT_OUT:
        return False
    if path in SCOPE_FILES:
        return True
    if any(path.startswith(folder + "/") for folder in SCOPE_DIRS):
        return True
    folder, name = os.path.split(path)
    return any(folder == top and name.endswith(suffix) for top, suffix in SCOPE_GLOBS)


def tree_sums(root):
    sums = {}
    for folder, _, names in os.walk(root):
        for name in names:
            full = os.path.join(folder, name)
            path = os.path.relpath(full, root)
            if in_scope(path):
                with open(full, "rb") as handle:
                    sums[path] = hashlib.sha256(handle.read()).hexdigest()
    return sums


def read_list(path):
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("  ", 1)
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SystemExit(f"FAIL: {path} line {number} is not a checksum line: {line!r}")
            sums[fields[1]] = fields[0]
    if not sums:
        raise SystemExit(f"FAIL: {path} lists no files")
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--tree", required=True)
    args = parser.parse_args()
    if not os.path.isdir(args.tree):
        print(f"FAIL: no source tree at {args.tree}")
        return 1

    expected = read_list(args.list)
    found = tree_sums(args.tree)
    print(f"{args.tree} against {args.list}: {len(expected)} files listed, {len(found)} in the tree")
    faults = []
    for path in sorted(set(expected) | set(found)):
        if path not in found:
            faults.append(f"missing  {path}")
        elif path not in expected:
            faults.append(f"extra    {path}")
        elif found[path] != expected[path]:
            faults.append(f"changed  {path}")
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL: {len(faults)} files differ from the release's list")
        return 1
    print("PASS: every file equals the release's list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
