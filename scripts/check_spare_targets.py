#!/usr/bin/env python3
# The spare plan's targets of a level against its layout before the spare
# stage: cells added (spare cells alone), cells removed, moved and resized,
# and nets whose pins or wires changed. Fill is left out, since the stage
# takes it out and puts it back.

import argparse
import sys
import tomllib

import spare_layout
from spare_layout import FILL, SPARE, CannotRead

FIGURES = ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted")
SHOWN = 5


def listed(items):
    items = sorted(items)
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def targets(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRead(f"cannot read {path}: {error}")
    found = {}
    for goal in config.get("goal", []):
        if goal.get("figure") in FIGURES and "max" in goal:
            found[goal["figure"]] = goal["max"]
    missing = [figure for figure in FIGURES if figure not in found]
    if missing:
        raise CannotRead(f"{path} gives no target for {', '.join(missing)}")
    return found


def logic_cells(layout):
    return {name: cell for name, cell in layout.cells.items() if not FILL.match(cell.master)}


def main():
    parser = argparse.ArgumentParser(description="Judge a spare stage against its plan's targets.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF before the spare stage")
    parser.add_argument("--final", required=True, help="DEF after the spare stage")
    parser.add_argument("--targets", required=True, help="TOML with the plan's [[goal]] entries")
    arguments = parser.parse_args()

    try:
        limits = targets(arguments.targets)
        start = spare_layout.read_def(arguments.start, wired_nets=None)
        final = spare_layout.read_def(arguments.final, wired_nets=None)
    except CannotRead as error:
        print(f"FAIL  {error}")
        print(f"FAIL  spare targets of {arguments.level}: the check did not run")
        return 1

    before = logic_cells(start)
    after = logic_cells(final)
    added = set(after) - set(before)
    removed = set(before) - set(after)
    kept = set(before) & set(after)
    moved = {name for name in kept
             if (before[name].x, before[name].y, before[name].orient) != (after[name].x, after[name].y, after[name].orient)}
    resized = {name for name in kept if before[name].master != after[name].master}
    rerouted = {name for name in final.nets
                if name not in start.nets or sorted(start.nets[name]) != sorted(final.nets[name])
                or start.wires.get(name) != final.wires.get(name)}
    rerouted |= set(start.nets) - set(final.nets)
    not_spare = {name for name in added if not SPARE.match(name)}

    found = {"cells_added": added, "cells_removed": removed, "cells_moved": moved,
             "cells_resized": resized, "nets_rerouted": rerouted}
    failures = 0
    print(f"spare targets of {arguments.level}: {arguments.start} to {arguments.final}")
    for figure in FIGURES:
        count = len(found[figure])
        passed = count <= limits[figure]
        failures += not passed
        text = f"{figure}: {count}, at most {limits[figure]}"
        if count and (not passed or figure != "nets_rerouted"):
            text += f" ({listed(found[figure])})"
        print(("pass  " if passed else "FAIL  ") + text)
    passed = not not_spare
    failures += not passed
    print(("pass  " if passed else "FAIL  ") + f"added cells that are not spares: {len(not_spare)}"
          + (f" ({listed(not_spare)})" if not_spare else ""))
    print(f"{'FAIL' if failures else 'pass'}  spare targets of {arguments.level}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
