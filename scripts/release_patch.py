#!/usr/bin/env python3
"""Release 2.0 source patch."""
import argparse
import subprocess
import sys

# The release sources' folders, as the release lists count them, and the
# bench guide, which follows the bench
PATHS = ["rtl", "tb", "model", "designs", "design.json", "tests/*.sh", "tests/model"]


def main():
    parser = argparse.ArgumentParser(description="Write the patch from release 1.3's main line to the staged sources.")
    parser.add_argument("--base", required=True, help="the commit whose main line is release 1.3")
    args = parser.parse_args()

    base = subprocess.run(["git", "rev-parse", "--short", args.base], check=True,
                          capture_output=True, text=True).stdout.strip()
    diff = subprocess.run(["git", "diff", "--cached", "--no-color", "--no-renames", base, "--", *PATHS],
                          check=True, capture_output=True, text=True).stdout
    if not diff:
        print("release_patch: the staged sources equal release 1.3's", file=sys.stderr)
        return 1
    print(f"# Release 2.0 against release 1.3, written by scripts/release_patch.py from commit {base}")
    print("# and the staged sources. The build takes it back to derive release 1.3's sources.")
    sys.stdout.write(diff)
    return 0


if __name__ == "__main__":
    sys.exit(main())
