#!/usr/bin/env python3
"""ECO targets and frozen exceptions from the patch"""

import argparse
import math
import sys

BEGIN = "# Written by scripts/eco_config.py from the patch: the removed cells and the ECO's targets"
END = "# End of the patch's entries"

# The repair may buffer the new nets, at most one buffer for each ten new
# cells, and each buffer splits a net in two. The router may rip up and
# reroute at most one neighbour for each net that the patch touches.
BUFFER_SHARE = 0.1
RIP_UP_FACTOR = 2


def read_summary(path):
    counts = {}
    removed = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "removed":
                removed.append((fields[1], fields[2]))
            elif fields[0] != "changed":
                counts[fields[0]] = int(fields[1])
    return counts, removed


def block(counts, removed):
    added = counts["logic cells added"] + counts["registers added"]
    buffers = math.ceil(BUFFER_SHARE * added)
    rerouted = RIP_UP_FACTOR * (counts["nets touched"] + 2 * buffers)
    lines = [BEGIN]
    lines.append("# Cells of the changed cones that the patch leaves without loads, each with the register")
    lines.append("# whose old cone it belonged to")
    lines.append("except = [")
    for name, endpoint in removed:
        lines.append(f"  {toml_string(name)},  # old cone of {endpoint.split('$')[0]}")
    lines.append("]")
    lines.append("")
    lines.append(f"# {counts['logic cells added']} logic cells and {counts['registers added']} registers of the "
                 f"patch, and at most {buffers} buffers of its repair")
    lines += ["[[goal]]", 'figure = "cells_added"', f"max = {added + buffers}", ""]
    lines.append("# the patch's removed cells, and no other")
    lines += ["[[goal]]", 'figure = "cells_removed"', f"max = {len(removed)}", ""]
    lines.append("# every cell of the start stays where it stands and keeps its size")
    lines += ["[[goal]]", 'figure = "cells_moved"', "max = 0", ""]
    lines += ["[[goal]]", 'figure = "cells_resized"', "max = 0", ""]
    lines.append(f"# {counts['nets touched']} nets that the patch touches and two for each repair buffer, "
                 f"with one neighbour each that the router may reroute")
    lines += ["[[goal]]", 'figure = "nets_rerouted"', f"max = {rerouted}"]
    lines.append(END)
    return "\n".join(lines) + "\n"


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is out of date")
    args = parser.parse_args()

    counts, removed = read_summary(args.summary)
    with open(args.config) as handle:
        config = handle.read()
    if BEGIN not in config or END not in config:
        sys.exit(f"eco config: {args.config} has no block for the patch's entries")
    head = config[:config.index(BEGIN)]
    tail = config[config.index(END) + len(END) + 1:]
    updated = head + block(counts, removed) + tail
    if args.check:
        if updated != config:
            print(f"FAIL  eco config: {args.config} does not match the patch; run make eco-config")
            sys.exit(1)
        print(f"eco config: {args.config} matches the patch")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"eco config: wrote {len(removed)} removed cells and the targets into {args.config}")


if __name__ == "__main__":
    main()
