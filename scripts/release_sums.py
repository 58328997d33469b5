#!/usr/bin/env python3
"""Release source lists."""
import argparse
import glob
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_release_sources import tree_sums  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--patches", nargs="*", default=[], help="patterns under the commit's tree, applied in order")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", args.commit], check=True,
                            capture_output=True, text=True).stdout.strip()
    with tempfile.TemporaryDirectory() as root:
        # Check out the release commit's tree
        archive = subprocess.run(["git", "archive", commit], check=True, capture_output=True).stdout
        subprocess.run(["tar", "-x", "-C", root], input=archive, check=True)

        # Apply the patches that the release's build applied
        applied = []
        for pattern in args.patches:
            for patch in sorted(glob.glob(os.path.join(root, pattern))):
                with open(patch, "rb") as handle:
                    subprocess.run(["patch", "-d", root, "-p1", "--forward", "--fuzz=0", "--silent",
                                    "--no-backup-if-mismatch"], stdin=handle, check=True)
                applied.append(os.path.relpath(patch, root))
        sums = tree_sums(root)

    print(f"# Release {args.release} sources, written by scripts/release_sums.py from commit {commit}")
    print(f"# with {', '.join(applied) if applied else 'no patch'} applied")
    for path in sorted(sums):
        print(f"{sums[path]}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
