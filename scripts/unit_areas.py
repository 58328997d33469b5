#!/usr/bin/env python3
"""Area of the partition's units in release 1.3 and release 2.0.

Reads the unit tables of make synth-units (FOLDER/RELEASE_KIND/unit_areas.tsv,
for releases 1.3 and 2.0, each synthesized flat and with the units kept
apart) and prints each unit's cells and area in both releases, with the
difference. Fails on a missing table, a malformed row or a unit that one
release lacks.
"""

import csv
import sys
from pathlib import Path

RELEASES = ("1.3", "2.0")


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"unit_areas: FAIL: no table {path}")
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["unit", "cells", "area_um2"]:
            raise SystemExit(f"unit_areas: FAIL: {path}: header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                unit, cells, area = row
                rows[unit] = (int(cells), float(area))
            except ValueError:
                raise SystemExit(f"unit_areas: FAIL: {path} line {number}: {row}")
    if "whole" not in rows:
        raise SystemExit(f"unit_areas: FAIL: {path} has no row for the whole level")
    return rows


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: unit_areas.py FOLDER")
    folder = Path(sys.argv[1])
    tables = {(release, kind): read_table(folder / f"{release}_{kind}" / "unit_areas.tsv")
              for release in RELEASES for kind in ("flat", "units")}
    print("partition area by unit, synthesis with the units kept apart (um2)")
    print(f"{'unit':16s} {'cells 1.3':>10s} {'cells 2.0':>10s} {'area 1.3':>10s} {'area 2.0':>10s} {'change':>9s}")
    old, new = tables[("1.3", "units")], tables[("2.0", "units")]
    if set(old) != set(new):
        raise SystemExit(f"unit_areas: FAIL: units differ: {sorted(set(old) ^ set(new))}")
    for unit in [name for name in old if name != "whole"] + ["whole"]:
        print(f"{unit:16s} {old[unit][0]:10d} {new[unit][0]:10d} {old[unit][1]:10.1f} {new[unit][1]:10.1f} "
              f"{new[unit][1] - old[unit][1]:+9.1f}")
    old, new = tables[("1.3", "flat")]["whole"], tables[("2.0", "flat")]["whole"]
    print(f"{'flat, as built':16s} {old[0]:10d} {new[0]:10d} {old[1]:10.1f} {new[1]:10.1f} {new[1] - old[1]:+9.1f}")


if __name__ == "__main__":
    main()
