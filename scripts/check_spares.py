#!/usr/bin/env python3
# Spare cells of a level

import argparse
import re
import sys
from collections import Counter

import spare_layout
from spare_layout import CLUSTER, SPARE, CannotRead, cell_box, centre, flavour, manhattan

CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLUSTER_MASTERS = dict(CLUSTER)
CLOCKED = ("dff0", "dff1", "icg")
SHOWN = 5

failures = 0


def verdict(passed, text):
    global failures
    print(("pass  " if passed else "FAIL  ") + text)
    if not passed:
        failures += 1


def listed(items):
    items = list(items)
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


class Spare:
    def __init__(self, cell, master, cluster, function):
        self.cell = cell
        self.master = master
        self.cluster = cluster
        self.function = function
        self.centre = centre(cell_box(cell, master))


# Rotated extremes of a cluster's cell centres, so that the largest
# Manhattan distance from a point to the cluster is one max of four terms
def extremes(points):
    sums = [x + y for x, y in points]
    differences = [x - y for x, y in points]
    return min(sums), max(sums), min(differences), max(differences)


def farthest(point, bounds):
    total, difference = point[0] + point[1], point[0] - point[1]
    return max(total - bounds[0], bounds[1] - total, difference - bounds[2], bounds[3] - difference)


def read_spares(layout, masters):
    clusters = {}
    stray = []
    for cell in layout.cells.values():
        if not cell.name.startswith("spare_"):
            continue
        match = SPARE.match(cell.name)
        master = masters.get(cell.master)
        if not match or match.group(2) not in CLUSTER_MASTERS:
            stray.append(f"{cell.name} is outside a cluster")
        elif cell.x is None:
            stray.append(f"{cell.name} is not placed")
        elif not spare_layout.standard(master):
            stray.append(f"{cell.name} is not a standard cell")
        else:
            spare = Spare(cell, master, *match.groups())
            clusters.setdefault(spare.cluster, {})[spare.function] = spare
    return clusters, stray


def judge_clusters(clusters, stray):
    problems = list(stray)
    whole = []
    for name, members in sorted(clusters.items()):
        missing = [function for function in CLUSTER_MASTERS if function not in members]
        wrong = [f"{spare.cell.name} is {spare.cell.master}" for function, spare in members.items()
                 if flavour(spare.cell.master)[0] != CLUSTER_MASTERS[function] or flavour(spare.cell.master)[1] is None]
        if missing:
            problems.append(f"{name} lacks {listed(missing)}")
        problems.extend(wrong)
        if not (missing or wrong):
            whole.append(name)
    verdict(not problems, f"clusters: {len(whole)} of {len(clusters)} whole, {len(CLUSTER)} functions each"
            + (f", {listed(problems)}" if problems else ""))
    return whole


# Every spare input on its own cluster's tie nets, and those nets driven
# by the tie cells and loading nothing else
def judge_ties(layout, masters, clusters, pins, used):
    problems = []
    live = []
    inputs = 0
    for name, members in sorted(clusters.items()):
        tie_nets = {}
        for function, pin, level in (("tiehi", "H", "high"), ("tielo", "L", "low")):
            net = f"spare_{name}_{level}"
            driver = f"spare_{name}_{function}"
            if net not in layout.nets:
                problems.append(f"no net {net}")
            elif (driver, pin) not in layout.nets[net]:
                problems.append(f"{net} is not driven by {driver}/{pin}")
            else:
                tie_nets[net] = (driver, pin)
        for function, spare in members.items():
            if spare.cell.name in used:
                continue
            for pin in spare.master.inputs():
                inputs += 1
                net = pins.get((spare.cell.name, pin))
                if net not in tie_nets:
                    problems.append(f"{spare.cell.name}/{pin} on {net or 'no net'}")
                    if function in CLOCKED and pin in ("CLK", "SE"):
                        live.append(f"{spare.cell.name}/{pin} on {net or 'no net'}")
        for net, driver in tie_nets.items():
            for cell, pin in layout.nets[net]:
                spare = SPARE.match(cell)
                if (cell, pin) == driver:
                    continue
                if not spare or spare.group(1) != name or cell not in layout.cells or cell in used or \
                        masters[layout.cells[cell].master].pins.get(pin) != "INPUT":
                    problems.append(f"{net} loads {cell}/{pin}")
    if problems:
        verdict(False, f"tie nets: {inputs} spare inputs, faults: {listed(problems)}")
    else:
        verdict(inputs > 0, f"tie nets: {inputs} spare inputs, each on its own cluster's tie cells")
    return live


def judge_outputs(clusters, layout, pins, used):
    problems = []
    outputs = 0
    for members in clusters.values():
        for function, spare in members.items():
            if function in ("tiehi", "tielo") or spare.cell.name in used:
                continue
            for pin in spare.master.outputs():
                outputs += 1
                net = pins.get((spare.cell.name, pin))
                if net and len(layout.nets[net]) > 1:
                    problems.append(f"{spare.cell.name}/{pin} on {net} with {len(layout.nets[net]) - 1} more pins")
    if problems:
        verdict(False, f"spare outputs: {len(problems)} of {outputs} loaded: {listed(problems)}")
    else:
        verdict(True, f"spare outputs: {outputs}, none loaded")


# Every used spare of a metal-only change: in a cluster, of a logic
# function, each input on a driven net that is no cluster's tie net, and
# its output loaded
def judge_used(layout, masters, clusters, pins, used):
    spares = {spare.cell.name: (function, spare) for members in clusters.values()
              for function, spare in members.items()}
    tie_nets = {f"spare_{name}_{level}" for name in clusters for level in ("high", "low")}
    drivers = {}
    for net, members in layout.nets.items():
        for cell, pin in members:
            if cell in layout.cells and masters[layout.cells[cell].master].pins.get(pin) == "OUTPUT":
                drivers[net] = cell
    problems = []
    for name in sorted(used):
        if name not in spares:
            problems.append(f"{name} is no spare of the layout")
            continue
        function, spare = spares[name]
        if function in CLOCKED or function in ("tiehi", "tielo"):
            problems.append(f"{name} is a {function}")
        for pin in spare.master.inputs():
            net = pins.get((name, pin))
            if net is None or net in tie_nets:
                problems.append(f"{name}/{pin} on {net or 'no net'}")
            elif drivers.get(net) in (None, name):
                problems.append(f"{name}/{pin} on {net}, which nothing else drives")
        for pin in spare.master.outputs():
            net = pins.get((name, pin))
            if net is None or len(layout.nets[net]) < 2:
                problems.append(f"{name}/{pin} loads nothing")
    if problems:
        verdict(False, f"used spares: {len(used)}, faults: {listed(problems)}")
    else:
        verdict(True, f"used spares: {len(used)}, every input on a logic net and every output loaded")


# For each function, the cell farthest from an unused spare of it
def report_left(layout, masters, clusters, used):
    cells = [cell for cell in spare_layout.placed_cells(layout, masters) if not cell.name.startswith("spare_")]
    points = [(cell.name, centre(cell_box(cell, masters[cell.master]))) for cell in cells]
    for function in CLUSTER_MASTERS:
        free = [spare.centre for members in clusters.values() for name, spare in members.items()
                if name == function and spare.cell.name not in used]
        taken = sum(1 for members in clusters.values() if function in members and members[function].cell.name in used)
        worst = (0.0, None)
        for name, point in points:
            nearest = min((manhattan(point, spare) for spare in free), default=float("inf"))
            if nearest > worst[0]:
                worst = (nearest, name)
        print(f"spares left: {function} {len(free)} unused, {taken} used, farthest cell {worst[0]:.1f} um ({worst[1]})")


# Used spares from a patch table: a tab-separated file with a 'spare' column
def read_used(path):
    rows = [line.split("\t") for line in open(path).read().splitlines() if line and not line.startswith("#")]
    if not rows or "spare" not in rows[0]:
        raise CannotRead(f"{path} has no 'spare' column")
    column = rows[0].index("spare")
    used = {row[column] for row in rows[1:] if len(row) > column}
    if not used:
        raise CannotRead(f"{path} lists no spare")
    return used


def judge_clocked(clusters, live):
    count = 0
    for members in clusters.values():
        for spare in (members[function] for function in CLOCKED if function in members):
            missing = [pin for pin in ("CLK", "SE") if pin not in spare.master.pins]
            if missing:
                live.append(f"{spare.cell.name} has no pin {', '.join(missing)}")
            count += 1
    if live:
        verdict(False, f"spare flops and clock gates: {count} cells, clock or scan enable live: {listed(live)}")
    else:
        verdict(count > 0, f"spare flops and clock gates: clock and scan enable tied on {count} cells")


def judge_coverage(level, layout, masters, clusters, whole, reach):
    unplaced = [cell.name for cell in layout.cells.values()
                if cell.x is None and spare_layout.standard(masters.get(cell.master))]
    bounds = {name: extremes([spare.centre for spare in clusters[name].values()]) for name in whole}
    cells = [cell for cell in spare_layout.placed_cells(layout, masters) if not cell.name.startswith("spare_")]
    worst = (-1.0, None)
    outside = []
    for cell in cells:
        point = centre(cell_box(cell, masters[cell.master]))
        nearest = min((farthest(point, box) for box in bounds.values()), default=float("inf"))
        if nearest > reach:
            outside.append(f"{cell.name} ({point[0]:.2f}, {point[1]:.2f}) {nearest:.1f} um")
        if nearest > worst[0]:
            worst = (nearest, cell.name)
    text = f"coverage: {len(cells)} cells of {level}"
    if cells:
        text += f", farthest {worst[0]:.1f} um from a whole cluster ({worst[1]})"
    text += f", at most {reach:g} um"
    if outside:
        text += f", {len(outside)} out of reach: {listed(outside)}"
    if unplaced:
        text += f", {len(unplaced)} cells not placed: {listed(unplaced)}"
    verdict(not outside and not unplaced and cells, text)


def report_counts(layout, masters, clusters, libraries):
    spares = [spare for members in clusters.values() for spare in members.values()]
    functions = Counter(spare.function for spare in spares)
    flavours = Counter(flavour(spare.cell.master)[1] for spare in spares)
    print("spares by function: " + ", ".join(f"{function} {functions[function]}" for function in CLUSTER_MASTERS))
    print("spares by flavour: " + ", ".join(f"{vt} {flavours[vt]}" for vt in ("R", "L", "SL")))
    logic = [cell for cell in spare_layout.placed_cells(layout, masters) if not spare_layout.TAP.match(cell.master)]
    share = 100.0 * len(spares) / len(logic) if logic else 0.0
    print(f"spares: {len(spares)} of {len(logic)} standard cells ({share:.2f}%), fill and taps left out")
    area = sum(spare.master.width * spare.master.height for spare in spares)
    print(f"spare area: {area:.3f} um2")

    # Leakage from the given Liberty files
    if libraries:
        wanted = {spare.cell.master for spare in spares}
        leakage, unit = spare_layout.read_leakage(libraries, wanted)
        lacking = sorted(wanted - set(leakage))
        verdict(not lacking, f"leakage: {sum(leakage.get(spare.cell.master, 0.0) for spare in spares):.1f} {unit} "
                f"of {len(spares)} spares" + (f", no leakage for {listed(lacking)}" if lacking else ""))


# Ungated leaves of a clock: nets reached from its port through buffers
# and inverters that load a flop's or clock gate's CLK
def clock_leaves(layout, masters, pins, port_net):
    leaves = []
    pending = [port_net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in layout.nets:
            continue
        seen.add(net)
        leaf = False
        for cell_name, pin in layout.nets[net]:
            cell = layout.cells.get(cell_name)
            if cell is None or cell_name.startswith("spare_"):
                continue
            master = masters[cell.master]
            if not spare_layout.standard(master):
                continue
            if CLOCK_BUFFER.match(cell.master) and master.pins.get(pin) == "INPUT":
                pending.extend(pins[(cell_name, output)] for output in master.outputs() if (cell_name, output) in pins)
            elif pin == "CLK" and master.pins.get(pin) == "INPUT":
                leaf = True
        if leaf:
            leaves.append(net)
    return leaves


def report_clocks(layout, masters, clusters, pins):
    clocks = sorted(port for port, (net, direction) in layout.ports.items()
                    if direction == "INPUT" and port.endswith("clk"))
    if not clocks:
        raise CannotRead("no input port ending in clk")

    # Centres of the cells on each clock's ungated leaves
    leaf_points = {}
    for clock in clocks:
        points = []
        leaves = clock_leaves(layout, masters, pins, layout.ports[clock][0])
        for net in leaves:
            for cell_name, _ in layout.nets[net]:
                cell = layout.cells.get(cell_name)
                if cell is not None and cell.x is not None and not cell_name.startswith("spare_"):
                    points.append(centre(cell_box(cell, masters[cell.master])))
        verdict(bool(points), f"{clock}: {len(leaves)} ungated leaf nets, {len(points)} cells on them")
        leaf_points[clock] = points

    distances = {}
    for name, members in sorted(clusters.items()):
        spares = list(members.values())
        middle = (sum(spare.centre[0] for spare in spares) / len(spares),
                  sum(spare.centre[1] for spare in spares) / len(spares))
        vts = "+".join(sorted({str(flavour(spare.cell.master)[1]) for spare in spares}))
        clocked = [members[function].centre for function in CLOCKED if function in members]
        distances[name] = {}
        for clock in clocks:
            found = [manhattan(source, point) for source in clocked for point in leaf_points[clock]]
            distances[name][clock] = min(found) if found else None
        shown = ", ".join(f"{clock} {value:.1f} um" if value is not None else f"{clock} -"
                          for clock, value in distances[name].items())
        print(f"cluster {name}: centre ({middle[0]:.2f}, {middle[1]:.2f}), {vts}, nearest ungated leaf: {shown}")
    for clock in clocks:
        known = [(values[clock], name) for name, values in distances.items() if values[clock] is not None]
        if known:
            value, name = max(known)
            print(f"{clock}: farthest cluster from an ungated leaf is {name}, {value:.1f} um")
    return clocks, distances


def write_table(path, level, clusters, clocks, distances):
    rows = ["\t".join(["name", "master", "level", "x", "y", "orientation", "cluster"] + clocks)]
    for name, members in sorted(clusters.items()):
        values = [f"{distances[name][clock]:.3f}" if distances[name][clock] is not None else "-" for clock in clocks]
        for spare in members.values():
            cell = spare.cell
            rows.append("\t".join([cell.name, cell.master, level, f"{cell.x:.3f}", f"{cell.y:.3f}", cell.orient, name]
                                  + values))
    with open(path, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print(f"table: {len(rows) - 1} spares written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of a routed level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--liberty", nargs="*", default=[], help="TT Liberty files, for the leakage")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance of a cell to a whole cluster (um)")
    parser.add_argument("--table", help="TSV of every spare")
    parser.add_argument("--used", help="patch table of a metal-only change, whose spares are wired to the logic")
    arguments = parser.parse_args()

    try:
        print(f"spares: reading {len(arguments.lef)} LEF files")
        masters = spare_layout.read_masters(arguments.lef)
        print(f"spares: reading {arguments.def_file}")
        layout = spare_layout.read_def(arguments.def_file)
        if layout.design != arguments.level:
            raise CannotRead(f"{arguments.def_file} holds {layout.design}, not {arguments.level}")
        if layout.repeated:
            raise CannotRead(f"{arguments.def_file} lists cells more than once: {listed(layout.repeated)}")
        unknown = sorted({cell.master for cell in layout.cells.values() if cell.master not in masters})
        if unknown:
            raise CannotRead(f"masters in no LEF: {listed(unknown)}")
        print(f"spares: {len(layout.cells)} cells, {len(layout.nets)} nets")

        # Clusters and their wiring
        clusters, stray = read_spares(layout, masters)
        if not clusters and not stray:
            raise CannotRead(f"{arguments.def_file} holds no spare cell")
        pins = spare_layout.pin_nets(layout)
        whole = judge_clusters(clusters, stray)
        used = read_used(arguments.used) if arguments.used else set()
        live = judge_ties(layout, masters, clusters, pins, used)
        judge_outputs(clusters, layout, pins, used)
        if used:
            judge_used(layout, masters, clusters, pins, used)
        judge_clocked(clusters, live)

        print(f"spares: measuring the reach of {len(whole)} whole clusters")
        judge_coverage(arguments.level, layout, masters, clusters, whole, arguments.reach)
        report_counts(layout, masters, clusters, arguments.liberty)
        if used:
            report_left(layout, masters, clusters, used)

        print("spares: tracing the clocks")
        clocks, distances = report_clocks(layout, masters, clusters, pins)
        if arguments.table:
            write_table(arguments.table, arguments.level, clusters, clocks, distances)
    except (CannotRead, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {error}")
        print(f"FAIL  spare cells of {arguments.level} were not checked")
        sys.exit(1)

    if failures:
        print(f"FAIL  spare cells of {arguments.level}: {failures} failed")
        sys.exit(1)
    print(f"PASS  spare cells of {arguments.level}")


if __name__ == "__main__":
    main()
