#!/usr/bin/env python3
# Layout targets of a level

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
UTILIZATION_TARGET_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_LIMIT_UM = 12.0
TOP_LAYER = {"bcr_lane": "M5", "bcr_top": "M7"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
ROOT = Path(__file__).resolve().parent.parent


class CannotRun(Exception):
    pass


failures = 0


def verdict(passed, text):
    global failures
    print(("pass  " if passed else "FAIL  ") + text)
    if not passed:
        failures += 1


def read_text(path):
    if not os.access(path, os.R_OK):
        raise CannotRun(f"cannot read {path}")
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# LEF: routing layers in order, the layers of each via, site sizes, and
# each macro's size and class
class Library:
    def __init__(self):
        self.routing = []
        self.vias = {}
        self.sites = {}
        self.masters = {}


def read_lef(path, library):
    block = None
    name = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                block, name = words[0], words[0]
            elif words[0] in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) > 1:
                block, name = words[0], words[1]
                if block == "VIA":
                    library.vias[name] = []
                elif block == "MACRO":
                    library.masters[name] = [0.0, 0.0, ""]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            block = None
            continue
        if block == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
            library.routing.append(name)
        elif block == "VIA" and words[0] == "LAYER":
            library.vias[name].append(words[1])
        elif block in ("SITE", "MACRO") and words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
            if block == "SITE":
                library.sites[name] = size
            else:
                library.masters[name][:2] = size
        elif block == "MACRO" and words[0] == "CLASS" and not library.masters[name][2]:
            library.masters[name][2] = " ".join(word for word in words[1:] if word != ";")
    return library


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.layers = set()
        self.vias = {}
        self.routed_nets = 0


def read_def(path, via_layers):
    layout = Layout()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    layout.rows.append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if not statement[-1].endswith(";"):
                continue
            text, statement = " ".join(statement), []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    layout.components.append((name, master, float(x), float(y), orient))
                elif re.match(r"\s*-\s+\S+\s+\S+", text):
                    layout.components.append((text.split()[1], text.split()[2], None, None, None))
            elif section == "VIAS":
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    named = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
                    layers = list(named.groups()) if named else re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", text)
                    layout.vias[match.group(1)] = layers
            elif section in ("PINS", "NETS", "SPECIALNETS"):
                if section == "NETS" and re.search(r"\+\s*ROUTED\b", text):
                    layout.routed_nets += 1
                for layer in re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER|LAYER|RECT|POLYGON)|\bNEW)\s+([A-Za-z]\w*)", text):
                    layout.layers.add(layer)
                for word in re.findall(r"\)\s+([A-Za-z_]\w*)", text):
                    known = layout.vias.get(word) or via_layers.get(word)
                    if known:
                        layout.layers.update(known)
    if layout.units is None or layout.die is None:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    if not layout.components:
        raise CannotRun(f"{path} has no COMPONENTS")
    return layout


def filler(master, kind):
    return kind.endswith("SPACER") or re.match(r"^(FILL|DECAP)", master) is not None


def microns(layout, value):
    return value / layout.units


# SLVT share of the cells in the netlist's module
def slvt_share(path, module):
    text = read_text(path)
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no module {module}")
    cells = 0
    slvt = 0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", match.group(1), re.M):
        if PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    if cells == 0:
        raise CannotRun(f"{path} holds no standard cell in {module}")
    return cells, slvt


def judge_slvt(level, netlist):
    cells, slvt = slvt_share(netlist, level)
    share = 100.0 * slvt / cells
    verdict(share <= SLVT_LIMIT_PCT, f"{level}: SLVT {slvt} of {cells} cells, {share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}% ({netlist})")


def judge_layers(level, layout, routing, path):
    highest = routing.index(TOP_LAYER[level])
    used = sorted((layer for layer in layout.layers if layer in routing), key=routing.index)
    unknown = sorted(layer for layer in layout.layers if layer not in routing and not re.match(r"^V\d", layer))
    if not used:
        raise CannotRun(f"{path} uses no routing layer")
    above = [layer for layer in used if routing.index(layer) > highest]
    verdict(not above and not unknown,
            f"{level}: layers used {', '.join(used)} ({layout.routed_nets} routed signal nets), "
            f"at most {TOP_LAYER[level]}{', above: ' + ', '.join(above) if above else ''}"
            f"{', unknown: ' + ', '.join(unknown) if unknown else ''} ({path})")


def placed_utilization_limit():
    text = read_text(ROOT / "flow" / "bcr_lane.cfg.tcl")
    match = re.search(r"^\s*set\s+max_placed_utilization\s+([\d.]+)", text, re.M)
    if not match:
        raise CannotRun("flow/bcr_lane.cfg.tcl sets no max_placed_utilization")
    return 100.0 * float(match.group(1))


def check_partition(arguments, library):
    judge_slvt("bcr_lane", arguments.netlist)

    # Sizing at the floorplan: cells over rows
    floorplan = read_def(arguments.floorplan_def, library.vias)
    row_area = 0.0
    for row in floorplan.rows:
        site = library.sites.get(row[2])
        if site is None:
            raise CannotRun(f"row site {row[2]} is in no LEF")
        row_area += int(row[7]) * int(row[9]) * site[0] * site[1]
    cell_area = 0.0
    for name, master, *_ in floorplan.components:
        if master not in library.masters:
            raise CannotRun(f"{master} of {name} is in no LEF")
        width, height, kind = library.masters[master]
        if kind != "BLOCK" and not filler(master, kind):
            cell_area += width * height
    if row_area == 0:
        raise CannotRun(f"{arguments.floorplan_def} has no rows")
    sized = 100.0 * cell_area / row_area
    verdict(abs(sized - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE_PCT,
            f"bcr_lane: utilization {sized:.1f}% at the floorplan, target {UTILIZATION_TARGET_PCT:.0f}% "
            f"within {UTILIZATION_TOLERANCE_PCT:.0f} point ({arguments.floorplan_def})")

    # Placed: every cell, taps included and fill left out, over the core
    # less macros
    layout = read_def(arguments.def_file, library.vias)
    core = None
    for row in layout.rows:
        site = library.sites[row[2]]
        x, y = float(row[3]), float(row[4])
        x1 = x + int(row[7]) * (float(row[11]) if int(row[7]) > 1 else site[0] * layout.units)
        y1 = y + int(row[9]) * (float(row[12]) if int(row[9]) > 1 else site[1] * layout.units)
        core = (x, y, x1, y1) if core is None else (min(core[0], x), min(core[1], y), max(core[2], x1), max(core[3], y1))
    if core is None:
        raise CannotRun(f"{arguments.def_file} has no rows")
    free = microns(layout, core[2] - core[0]) * microns(layout, core[3] - core[1])
    cells = 0.0
    for name, master, *_ in layout.components:
        if master not in library.masters:
            raise CannotRun(f"{master} of {name} is in no LEF")
        width, height, kind = library.masters[master]
        if kind == "BLOCK":
            free -= width * height
        elif not filler(master, kind):
            cells += width * height
    placed = 100.0 * cells / free
    limit = placed_utilization_limit()
    verdict(placed <= limit, f"bcr_lane: utilization {placed:.1f}% placed, at most {limit:.0f}% ({arguments.def_file})")

    judge_layers("bcr_lane", layout, library.routing, arguments.def_file)


def check_top(arguments, library):
    judge_slvt("bcr_top", arguments.netlist)

    # Channels between neighbouring partitions, along their row
    partition = read_def(arguments.partition_def, library.vias)
    width = microns(partition, partition.die[2] - partition.die[0])
    height = microns(partition, partition.die[3] - partition.die[1])
    layout = read_def(arguments.def_file, library.vias)
    lanes = sorted((microns(layout, x), microns(layout, y), name, orient)
                   for name, master, x, y, orient in layout.components if master == "bcr_lane")
    if len(lanes) != 4 or any(lane[0] is None for lane in lanes):
        raise CannotRun(f"{arguments.def_file} places {len(lanes)} partitions, not four")
    print(f"bcr_lane: {width:.3f} x {height:.3f} um ({arguments.partition_def})")
    for lane in lanes:
        print(f"{lane[2]}: at ({lane[0]:.3f}, {lane[1]:.3f}) um, {lane[3]}")
    channels = [later[0] - (earlier[0] + (height if earlier[3] in ("E", "W", "FE", "FW") else width))
                for earlier, later in zip(lanes, lanes[1:])]
    rows = {round(lane[1], 3) for lane in lanes}
    verdict(all(0 <= channel <= CHANNEL_LIMIT_UM for channel in channels) and len(rows) == 1,
            f"bcr_top: channels between partitions {', '.join(f'{channel:.3f}' for channel in channels)} um, "
            f"at most {CHANNEL_LIMIT_UM:.0f} um, {'in one row' if len(rows) == 1 else 'not in one row'}")

    judge_layers("bcr_top", layout, library.routing, arguments.def_file)


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share, utilization, channels and routing layers of a level.")
    parser.add_argument("--level", required=True, choices=["bcr_lane", "bcr_top"])
    parser.add_argument("--def", dest="def_file", required=True, help="the level's placed or final DEF")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--floorplan-def", help="the partition's DEF after its floorplan, for the sizing")
    parser.add_argument("--partition-def", help="the partition's DEF, for its size at the top")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        lef_dir = Path(arguments.platform) / "lef"
        library = Library()
        for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"):
            read_lef(lef_dir / name, library)
        if not library.routing:
            raise CannotRun(f"no routing layer in the LEF files of {lef_dir}")
        if arguments.level == "bcr_lane":
            if not arguments.floorplan_def:
                raise CannotRun("--floorplan-def is needed for the partition")
            check_partition(arguments, library)
        else:
            if not arguments.partition_def:
                raise CannotRun("--partition-def is needed for the top")
            check_top(arguments, library)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print(f"FAIL  layout targets of {arguments.level} were not checked")
        sys.exit(1)

    if failures:
        print(f"FAIL  layout targets of {arguments.level}: {failures} failed")
        sys.exit(1)
    print(f"PASS  layout targets of {arguments.level}")


if __name__ == "__main__":
    main()
