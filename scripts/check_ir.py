#!/usr/bin/env python3
# Static IR drop of both levels together

import argparse
import csv
import os
import re
import sys
import tomllib
from pathlib import Path

LEVEL_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 3.0
SRAM = "fakeregfile_128x64"
SRAM_MW = 6.0
ROOT = Path(__file__).resolve().parent.parent


class CannotRun(Exception):
    pass


failures = 0


def verdict(passed, text):
    global failures
    print(("pass  " if passed else "FAIL  ") + text)
    if not passed:
        failures += 1


# A sign-off configuration with the files that it includes
def read_config(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"cannot read {path}")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    merged = {}
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(merged, read_config(ROOT / name))
    merge(merged, config)
    return merged


def merge(target, source):
    for key, value in source.items():
        if isinstance(value, dict) and isinstance(target.get(key), dict):
            merge(target[key], value)
        else:
            target[key] = value


def supply_volts(platform):
    library = Path(platform) / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    if not library.is_file():
        raise CannotRun(f"cannot read {library}")
    with open(library) as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise CannotRun(f"{library} states no nom_voltage")


# Worst drop of one rail at one level, from every instance pin of the
# analysis, as (volts, instance, x, y)
def worst_drop(folder, rail, ground, supply):
    path = Path(folder) / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise CannotRun(f"cannot read {path}")
    worst = None
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Voltage", "X location", "Y location"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise CannotRun(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for number, row in enumerate(reader, start=2):
            if not row["Instance"]:
                continue
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise CannotRun(f"{path} line {number}: cannot read the voltage {row['Voltage']!r}")
            drop = volts if ground else supply - volts
            rows += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise CannotRun(f"{path} holds no instance voltage")
    return worst, rows


# Current that the chip must bring in at each feed point of one rail. The
# analysis makes each point a square of the M7 strap's width, so the current
# of a point is the sum over the segments that leave its square.
def feed_currents(folder, rail, points, half=0.272):
    path = Path(folder) / "ir" / f"{rail}.current.csv"
    if not path.is_file():
        raise CannotRun(f"cannot read {path}")
    squares = {}
    for layer, x, y in points:
        squares.setdefault(layer, []).append((float(x), float(y)))
    currents = {(layer, x, y): 0.0 for layer, spots in squares.items() for x, y in spots}

    def inside(layer, x, y):
        for spot_x, spot_y in squares.get(layer, ()):
            if abs(x - spot_x) <= half + 1e-6 and abs(y - spot_y) <= half + 1e-6:
                return (layer, spot_x, spot_y)
        return None

    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7:
            raise CannotRun(f"{path} has no header of seven columns")
        for number, row in enumerate(reader, start=2):
            try:
                current = abs(float(row[6]))
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
            except (IndexError, ValueError):
                raise CannotRun(f"{path} line {number}: cannot read {row}")
            if first[0] not in squares and second[0] not in squares:
                continue
            near, far = inside(*first), inside(*second)
            if near != far:
                for spot in (near, far):
                    if spot:
                        currents[spot] += current
    if not any(currents.values()):
        raise CannotRun(f"{path}: no current leaves any feed point of {rail}")
    return {(x, y): value for (layer, x, y), value in currents.items()}


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of the partition and the top on each rail.")
    parser.add_argument("--lane", required=True, help="the partition's sign-off output folder")
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--top-config", default=str(ROOT / "signoff" / "bcr_top.toml"))
    parser.add_argument("--power", nargs="+", default=["VDD"], help="power rails")
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="ground rails")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        supply = supply_volts(arguments.platform)
        print(f"supply {supply:.3f} V; each level at most {LEVEL_LIMIT_PCT}%, both together at most {TOTAL_LIMIT_PCT}%")

        # The top's analysis must count each SRAM and feed the grid where the chip's grid does
        power = read_config(arguments.top_config).get("power", {})
        sram_mw = power.get("macro_mw", {}).get(SRAM)
        verdict(sram_mw is not None and sram_mw >= SRAM_MW,
                f"top analysis counts {sram_mw if sram_mw is not None else 'no power'} mW for each {SRAM}, "
                f"at least {SRAM_MW:g} mW ({arguments.top_config})")
        sources = power.get("sources", {})
        rails = arguments.power + arguments.ground
        missing = [rail for rail in rails if not sources.get(rail)]
        verdict(not missing, f"top analysis is fed at the chip grid's points on "
                f"{', '.join(f'{rail} ({len(sources.get(rail) or [])})' for rail in rails)}"
                f"{', none given for ' + ', '.join(missing) if missing else ''}")

        for rail in rails:
            ground = rail in arguments.ground
            shares = []
            for level, folder in (("bcr_lane", arguments.lane), ("bcr_top", arguments.top)):
                (drop, instance, x, y), rows = worst_drop(folder, rail, ground, supply)
                share = 100.0 * drop / supply
                shares.append(share)
                verdict(share <= LEVEL_LIMIT_PCT,
                        f"{rail} {level}: {1e3 * drop:.2f} mV, {share:.2f}% at {instance} ({x}, {y}) "
                        f"over {rows} pins, at most {LEVEL_LIMIT_PCT}%")
            total = sum(shares)
            verdict(total <= TOTAL_LIMIT_PCT, f"{rail} both levels: {total:.2f}%, at most {TOTAL_LIMIT_PCT}%")
            currents = feed_currents(arguments.top, rail, sources[rail])
            peak = max(currents, key=currents.get)
            print(f"      {rail} feed points: {len(currents)}, {1e3 * sum(currents.values()):.1f} mA in all, "
                  f"{1e3 * sum(currents.values()) / len(currents):.3f} mA on average, "
                  f"{1e3 * currents[peak]:.3f} mA at most at ({peak[0]}, {peak[1]})")
    except (CannotRun, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        print("FAIL  IR drop of both levels was not checked")
        sys.exit(1)

    if failures:
        print(f"FAIL  IR drop of both levels: {failures} failed")
        sys.exit(1)
    print("PASS  IR drop of both levels")


if __name__ == "__main__":
    main()
