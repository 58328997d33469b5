#!/usr/bin/env python3
# Spare-cell plan of a level

import argparse
import fnmatch
import math
import sys
from collections import Counter
from pathlib import Path

import spare_layout as layout_db

REACH_UM = 20.0
PITCH_UM = 15.0
SEARCH_ROWS = 40
NEIGHBOUR_UM = 10.0
TIGHT_AREA_UM2 = 400.0
TIGHT_MAX = 4
BEGIN = "# Written by scripts/spare_plan.py from the spare plan: the spares' targets\n"
END = "# End of the spare plan's entries\n"

# Inputs of each function tied high; every other input is tied low, the
# flops' and the clock gate's clock and scan enable among them
TIED_HIGH = {"inv1", "inv4", "buf2", "buf4", "nand2", "and2", "aoi21", "oai21"}


class Sites:
    """Free sites of the core rows, one byte a site."""

    def __init__(self, layout, masters, blocked):
        self.rows = []
        self.free = []
        by_height = {}
        for cell in layout.cells.values():
            master = masters.get(cell.master)
            if cell.x is None or master is None:
                continue
            if layout_db.standard(master) and not layout_db.FILL.match(cell.master):
                by_height.setdefault(round(cell.y, 3), []).append(layout_db.cell_box(cell, master))
        for row in layout.rows:
            free = bytearray([1]) * row.count
            for box in by_height.get(round(row.y, 3), []):
                self.take(row, free, box)
            height = masters_height(masters)
            for box in blocked:
                if box[1] < row.y + height and row.y < box[3]:
                    self.take(row, free, box)
            self.rows.append(row)
            self.free.append(free)

    @staticmethod
    def take(row, free, box):
        first = max(0, int(math.floor((box[0] - row.x) / row.step + 1e-6)))
        last = min(row.count, int(math.ceil((box[2] - row.x) / row.step - 1e-6)))
        for site in range(first, last):
            free[site] = 0

    # The free run of a width nearest a point, within some rows of it
    def nearest(self, point, width, height):
        best = None
        order = sorted(range(len(self.rows)), key=lambda index: abs(self.rows[index].y + height / 2 - point[1]))
        for index in order[:SEARCH_ROWS * 8]:
            row = self.rows[index]
            dy = abs(row.y + height / 2 - point[1])
            if best is not None and dy >= best[0]:
                break
            sites = int(round(width / row.step))
            free = self.free[index]
            target = int(round((point[0] - width / 2 - row.x) / row.step))
            target = min(max(target, 0), max(row.count - sites, 0))
            for offset in range(0, row.count):
                found = None
                for start in (target - offset, target + offset):
                    if 0 <= start <= row.count - sites and all(free[start:start + sites]):
                        found = start
                        break
                if found is not None:
                    x = row.x + found * row.step
                    distance = abs(x + width / 2 - point[0]) + dy
                    if best is None or distance < best[0]:
                        best = (distance, index, found, sites)
                    break
                if best is not None and offset * row.step + dy >= best[0]:
                    break
        return best

    def place(self, point, width, height):
        best = self.nearest(point, width, height)
        if best is None:
            return None
        _, index, start, sites = best
        row = self.rows[index]
        for site in range(start, start + sites):
            self.free[index][site] = 0
        return row.x + start * row.step, row.y, row.orient


def masters_height(masters):
    return masters["INVx1_ASAP7_75t_R"].height


def vt_suffix(vt):
    return {"R": "_ASAP7_75t_R", "L": "_ASAP7_75t_L", "SL": "_ASAP7_75t_SL"}[vt]


def cell_vt(master):
    for vt in ("SL", "L", "R"):
        if master.endswith(vt_suffix(vt)):
            return vt
    return None


class Cluster:
    def __init__(self, name, target, vt, kind):
        self.name = name
        self.target = target
        self.vt = vt
        self.kind = kind
        self.cells = []

    def centres(self):
        return [(x + width / 2, y + height / 2) for _, _, x, y, _, width, height in self.cells]

    def centroid(self):
        centres = self.centres()
        return (sum(point[0] for point in centres) / len(centres), sum(point[1] for point in centres) / len(centres))

    def finish(self):
        self.points = self.centres()
        self.middle = self.centroid()
        self.spread = max(layout_db.manhattan(self.middle, point) for point in self.points)

    def reach(self, point):
        return max(layout_db.manhattan(point, centre) for centre in self.points)

    # Reach of a point, or None where it is plainly farther than a limit
    def reach_within(self, point, limit):
        if layout_db.manhattan(point, self.middle) - self.spread > limit:
            return None
        distance = self.reach(point)
        return distance if distance <= limit else None


def read_keep_outs(layout, masters, prefixes, ports, margin):
    """Boxes around the named cells, and around the nets and cells on the
    way from the named ports to them"""
    boxes = []
    targets = [cell for cell in layout.cells.values()
               if cell.x is not None and any(cell.name.startswith(prefix) for prefix in prefixes)]
    for cell in targets:
        boxes.append(layout_db.grow(layout_db.cell_box(cell, masters[cell.master]), margin))
    nets_of = layout_db.pin_nets(layout)
    for port in ports:
        net = nets_of.get(("PIN", port))
        if net is None:
            sys.exit(f"spare plan: no net on port {port}")
        path_nets = []
        frontier = [net]
        for _ in range(12):
            next_frontier = []
            for name in frontier:
                path_nets.append(name)
                for cell_name, pin in layout.nets[name]:
                    cell = layout.cells.get(cell_name)
                    if cell is None or any(cell_name.startswith(prefix) for prefix in prefixes):
                        continue
                    boxes.append(layout_db.grow(layout_db.cell_box(cell, masters[cell.master]), margin))
                    for output in masters[cell.master].outputs():
                        following = nets_of.get((cell_name, output))
                        if following and following not in path_nets:
                            next_frontier.append(following)
            frontier = next_frontier
            if not frontier:
                break
        if frontier:
            sys.exit(f"spare plan: the net from {port} does not end at {' '.join(prefixes)}")
        for name in path_nets:
            for box in layout.wires.get(name, []):
                boxes.append(layout_db.grow(box, margin))
            if name in layout.pins:
                x, y = layout.pins[name]
                boxes.append(layout_db.grow((x, y, x, y), margin))
        if port in layout.pins:
            x, y = layout.pins[port]
            boxes.append(layout_db.grow((x, y, x, y), margin))
    return boxes


def neighbour_vt(point, cells):
    votes = Counter()
    for cell, centre in cells:
        if layout_db.manhattan(point, centre) <= NEIGHBOUR_UM:
            vt = cell_vt(cell.master)
            if vt:
                votes[vt] += 1
    return votes.most_common(1)[0][0] if votes else "R"


def tight_groups(layout, masters, specs):
    """Cells of each tight group: by name pattern, or on the nets of
    block pins that match pattern 'pins:PATTERN'"""
    nets_of = layout_db.pin_nets(layout)
    groups = []
    for label, patterns in specs:
        members = []
        for pattern in patterns:
            if pattern.startswith("pins:"):
                pin_pattern = pattern[5:]
                for (cell_name, pin), net in nets_of.items():
                    if fnmatch.fnmatchcase(f"{cell_name}/{pin}", pin_pattern):
                        for other, _ in layout.nets[net]:
                            cell = layout.cells.get(other)
                            if cell and cell.x is not None and layout_db.standard(masters.get(cell.master)):
                                members.append(cell)
            else:
                members.extend(cell for cell in layout.cells.values()
                               if cell.x is not None and fnmatch.fnmatchcase(cell.name, pattern))
        if not members:
            sys.exit(f"spare plan: tight group {label} matches no cell")
        groups.append((label, members))
    return groups


# Split points into k groups by a few rounds of k-means from spread seeds
def split(points, count):
    ordered = sorted(points)
    seeds = [ordered[int((index + 0.5) * len(ordered) / count)] for index in range(count)]
    for _ in range(20):
        buckets = [[] for _ in seeds]
        for point in points:
            nearest = min(range(len(seeds)), key=lambda index: layout_db.manhattan(point, seeds[index]))
            buckets[nearest].append(point)
        seeds = [(sum(p[0] for p in bucket) / len(bucket), sum(p[1] for p in bucket) / len(bucket))
                 if bucket else seed for bucket, seed in zip(buckets, seeds)]
    return seeds


def plan(arguments):
    masters = layout_db.read_masters(arguments.lef)
    print(f"spare plan: reading {arguments.defs}")
    wanted = None if arguments.keep_out_port else ()
    layout = layout_db.read_def(arguments.defs, wanted)
    spares = [cell.name for cell in layout.cells.values() if cell.name.startswith("spare_")]
    if spares:
        sys.exit(f"spare plan: the start layout already holds spares, such as {spares[0]}")

    # Keep-outs: macros with their halos, blockages, named logic
    blocked = []
    for cell in layout.cells.values():
        master = masters.get(cell.master)
        if master is None:
            sys.exit(f"spare plan: no LEF for {cell.master}")
        if cell.x is not None and master.kind.startswith("BLOCK"):
            blocked.append(layout_db.grow(layout_db.cell_box(cell, master), arguments.halo))
    blocked.extend(layout.blockages)
    keep_outs = read_keep_outs(layout, masters, arguments.keep_out_cells, arguments.keep_out_port,
                               arguments.keep_out_margin) if arguments.keep_out_cells else []
    print(f"spare plan: {len(blocked)} macro and blockage boxes, {len(keep_outs)} keep-out boxes")
    sites = Sites(layout, masters, blocked + keep_outs)

    cells = layout_db.placed_cells(layout, masters)
    centres = [(cell, layout_db.centre(layout_db.cell_box(cell, masters[cell.master]))) for cell in cells]
    print(f"spare plan: {len(cells)} placed standard cells to cover")

    clusters = []
    covered = [False] * len(centres)
    height = masters_height(masters)
    cluster_masters = [(function, base) for function, base in layout_db.CLUSTER]
    cluster_masters.sort(key=lambda item: -masters[item[1] + vt_suffix("R")].width)

    def add_cluster(target, vt, kind):
        cluster = Cluster(f"c{len(clusters):02d}", target, vt, kind)
        anchor = target
        for function, base in cluster_masters:
            master = masters[base + vt_suffix(vt)]
            placed = sites.place(anchor, master.width, height)
            if placed is None:
                sys.exit(f"spare plan: no free site for {function} of cluster {cluster.name}")
            x, y, orient = placed
            cluster.cells.append((function, master.name, x, y, orient, master.width, height))
            # Gather the rest round the first cell, which may stand off a blocked target
            if len(cluster.cells) == 1:
                anchor = (x + master.width / 2, y + height / 2)
        cluster.finish()
        clusters.append(cluster)
        for index, (_, centre) in enumerate(centres):
            if not covered[index] and cluster.reach_within(centre, REACH_UM) is not None:
                covered[index] = True
        return cluster

    # Tight logic first, in SLVT
    for label, members in tight_groups(layout, masters, arguments.tight):
        points = [layout_db.centre(layout_db.cell_box(cell, masters[cell.master])) for cell in members]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        area = (max(xs) - min(xs)) * (max(ys) - min(ys))
        count = min(TIGHT_MAX, max(1, math.ceil(area / TIGHT_AREA_UM2)))
        for seed in split(points, count):
            add_cluster(seed, "SL", f"tight {label}")

    # A checkerboard lattice over the core, where there is logic to reach
    xs = [row.x for row in layout.rows] + [row.x + row.count * row.step for row in layout.rows]
    ys = [row.y for row in layout.rows]
    x_low, x_high, y_low, y_high = min(xs), max(xs), min(ys), max(ys) + height
    columns = int(math.ceil((x_high - x_low) / PITCH_UM))
    lines = int(math.ceil((y_high - y_low) / PITCH_UM))
    x_step = (x_high - x_low) / columns
    y_step = (y_high - y_low) / lines
    for line in range(lines + 1):
        for column in range(columns + 1):
            if (line + column) % 2:
                continue
            target = (x_low + column * x_step, y_low + line * y_step)
            if any(layout_db.manhattan(target, centre) <= REACH_UM for _, centre in centres):
                if not any(cluster.reach(target) <= PITCH_UM / 2 for cluster in clusters):
                    add_cluster(target, neighbour_vt(target, centres), "lattice")

    # Clusters for the cells that the lattice leaves out of reach
    while True:
        uncovered = [centre for index, (_, centre) in enumerate(centres) if not covered[index]]
        if not uncovered:
            break
        if len(clusters) > 2000:
            sys.exit("spare plan: coverage does not converge")
        candidates = uncovered[::max(1, len(uncovered) // 200)]
        centre = max(candidates, key=lambda point: sum(
            1 for other in uncovered if layout_db.manhattan(point, other) <= PITCH_UM))
        cluster = add_cluster(centre, neighbour_vt(centre, centres), "reach")
        if cluster.reach(centre) > REACH_UM:
            sys.exit(f"spare plan: a cell at {centre[0]:.2f} {centre[1]:.2f} um has no free sites within reach")
        print(f"spare plan: {len(uncovered)} cells out of reach, cluster {cluster.name} added")

    # Reach of every cell, with the clusters as placed
    farthest = (0.0, None)
    for cell, centre in centres:
        distance = min(value for value in (cluster.reach_within(centre, 2 * REACH_UM) for cluster in clusters)
                       if value is not None)
        if distance > farthest[0]:
            farthest = (distance, cell.name)
    return layout, masters, clusters, len(cells), farthest


def write_sites(path, level, clusters, source):
    lines = [f"# Spare cells of {level}",
             f"# Written by scripts/spare_plan.py from {source}; make spare-plan writes it again",
             "", "# cluster, target x y, threshold flavour, kind, moved from the target (um)",
             "set spare_clusters {"]
    for cluster in clusters:
        cx, cy = cluster.centroid()
        moved = layout_db.manhattan(cluster.target, (cx, cy))
        lines.append(f"  {{{cluster.name} {cluster.target[0]:.3f} {cluster.target[1]:.3f} {cluster.vt} "
                     f"{{{cluster.kind}}} {moved:.2f}}}")
    lines += ["}", "", "# name, master, origin x y (database units), orientation, tie net of each input",
              "set spare_cells {"]
    for cluster in clusters:
        for function, master, x, y, orient, _, _ in cluster.cells:
            name = f"spare_{cluster.name}_{function}"
            ties = []
            if function not in ("tiehi", "tielo"):
                tie = "high" if function in TIED_HIGH else "low"
                for pin in PIN_ORDER[function]:
                    ties.append(f"{pin} spare_{cluster.name}_{tie}")
            else:
                ties.append("H spare_{0}_high".format(cluster.name) if function == "tiehi"
                            else "L spare_{0}_low".format(cluster.name))
            lines.append(f"  {{{name} {master} {round(x * 1000)} {round(y * 1000)} {orient} {{{' '.join(ties)}}}}}")
    lines.append("}")
    text = "\n".join(lines) + "\n"
    return text


PIN_ORDER = {
    "inv1": ["A"], "inv4": ["A"], "buf2": ["A"], "buf4": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"],
    "and2": ["A", "B"], "or2": ["A", "B"], "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"],
    "ao22": ["A1", "A2", "B1", "B2"], "xor2": ["A", "B"], "xnor2": ["A", "B"], "icg": ["CLK", "ENA", "SE"],
    "dff0": ["CLK", "D", "SE", "SI"], "dff1": ["CLK", "D", "SE", "SI"],
}


def goals_block(clusters):
    cells = sum(len(cluster.cells) for cluster in clusters)
    pins = sum(len(pins) for pins in PIN_ORDER.values())
    nets = 2 * len(clusters)
    neighbours = pins * len(clusters)
    return (BEGIN +
            f"# {len(clusters)} clusters of {len(layout_db.CLUSTER)} cells, tie cells included\n"
            "[[goal]]\nfigure = \"cells_added\"\n"
            f"max = {cells}\n\n"
            "# no cell of the start is removed, moved or resized\n"
            "[[goal]]\nfigure = \"cells_removed\"\nmax = 0\n\n"
            "[[goal]]\nfigure = \"cells_moved\"\nmax = 0\n\n"
            "[[goal]]\nfigure = \"cells_resized\"\nmax = 0\n\n"
            f"# {nets} tie nets, and one neighbour that the router may reroute for each of the {pins} tied pins "
            "of a cluster\n"
            "[[goal]]\nfigure = \"nets_rerouted\"\n"
            f"max = {nets + neighbours}\n" + END)


def main():
    global REACH_UM
    parser = argparse.ArgumentParser(description="Plan the spare clusters of a level from its start layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="defs", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--halo", type=float, default=0.0)
    parser.add_argument("--keep-out-cells", nargs="*", default=[])
    parser.add_argument("--keep-out-port", nargs="*", default=[])
    parser.add_argument("--keep-out-margin", type=float, default=5.0)
    parser.add_argument("--tight", nargs=2, action="append", default=[], metavar=("LABEL", "PATTERNS"))
    parser.add_argument("--sites", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="reach that the plan gives each cluster, in um; below the check's 20 um it leaves "
                             "room for the placer's moves of spares off the supply straps")
    arguments = parser.parse_args()
    REACH_UM = arguments.reach
    arguments.tight = [(label, patterns.split(",")) for label, patterns in arguments.tight]

    try:
        layout, masters, clusters, covered, farthest = plan(arguments)
    except layout_db.CannotRead as error:
        sys.exit(f"spare plan: {error}")

    sites_text = write_sites(arguments.sites, arguments.level, clusters, f"the start layout of {arguments.level}")
    config = Path(arguments.config).read_text()
    if BEGIN not in config or END not in config:
        sys.exit(f"spare plan: {arguments.config} has no block for the spare plan's entries")
    config_text = config[:config.index(BEGIN)] + goals_block(clusters) + config[config.index(END) + len(END):]

    kinds = Counter(cluster.kind.split()[0] for cluster in clusters)
    vts = Counter(cluster.vt for cluster in clusters)
    moved = max((layout_db.manhattan(cluster.target, cluster.centroid()), cluster.name) for cluster in clusters)
    spread = max(max(layout_db.manhattan(cluster.centroid(), centre) for centre in cluster.centres())
                 for cluster in clusters)
    summary = [f"{arguments.level}: {len(clusters)} clusters, {sum(len(c.cells) for c in clusters)} cells "
               f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}; "
               f"{', '.join(f'{count} {vt}' for vt, count in sorted(vts.items()))})",
               f"{arguments.level}: {covered} cells within {farthest[0]:.2f} um of a whole cluster "
               f"(farthest {farthest[1]})",
               f"{arguments.level}: largest move from a target {moved[0]:.2f} um ({moved[1]}), "
               f"largest spread from a centroid {spread:.2f} um"]
    for line in summary:
        print(f"spare plan: {line}")
    if arguments.summary:
        Path(arguments.summary).write_text("\n".join(summary) + "\n" + "".join(
            f"{cluster.name} {cluster.kind} {cluster.vt} target {cluster.target[0]:.2f} {cluster.target[1]:.2f} "
            f"moved {layout_db.manhattan(cluster.target, cluster.centroid()):.2f}\n" for cluster in clusters))

    if arguments.check:
        stale = []
        if not Path(arguments.sites).exists() or Path(arguments.sites).read_text() != sites_text:
            stale.append(arguments.sites)
        if config_text != config:
            stale.append(arguments.config)
        if stale:
            print(f"FAIL  spare plan: {' and '.join(stale)} do not match the start layout; run make spare-plan")
            sys.exit(1)
        print(f"spare plan: {arguments.sites} and {arguments.config} match the start layout")
        return
    Path(arguments.sites).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.sites).write_text(sites_text)
    Path(arguments.config).write_text(config_text)
    print(f"spare plan: wrote {arguments.sites} and the targets in {arguments.config}")


if __name__ == "__main__":
    main()
