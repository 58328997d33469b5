#!/usr/bin/env python3
# Power breakdown of a sign-off run
import argparse
import csv
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Name the unit of each hierarchy prefix, first match wins
TOP_UNITS = [
    (r"u_lane\d+$", "partitions"),
    (r"u_lookahead_buf\.u_sram_\w+\.u_ram$", "SRAMs (Liberty)"),
    (r"u_lookahead_buf\.", "lookahead_buf logic"),
    (r"u_apb_regs\.u_core_if\.", "apb_core_if"),
    (r"u_apb_regs\.", "apb_regs"),
    (r"u_burst_ctrl\.u_aligner\.", "burst_aligner"),
    (r"u_burst_ctrl\.u_framer\.", "burst_framer"),
    (r"u_burst_ctrl\.u_reader\.", "burst_reader"),
    (r"u_burst_ctrl\.", "burst_ctrl"),
    (r"u_est_combine\.", "est_combine"),
    (r"u_window_xchg\.", "window_xchg"),
    (r"u_fec_out\.", "fec_out"),
    (r"u_(core|apb)_reset_sync\.", "reset synchronizers"),
]

LANE_UNITS = [
    (r"u_lane_rx\.u_(reset|read)_sync\.", "lane_rx synchronizers"),
    (r"u_lane_rx\.g_entry", "lane_rx FIFO entries"),
    (r"u_lane_rx\.", "lane_rx"),
    (r"u_lane_deskew\.u_\w+_sync\.", "lane_deskew synchronizers"),
    (r"u_lane_deskew\.", "lane_deskew"),
    (r"u_freq_est\.", "freq_est"),
    (r"u_track\.g_phase\[\d+\]\.u_atan12\.", "track_atan12"),
    (r"u_track\.g_pol_derotate", "track_derotate"),
    (r"u_track\.", "track"),
]

CLOCK_TREE = "clock tree"
BOUNDARY = "boundary registers"
SPARES = "spare cells"
NONE = "unattributed"
FEED_THROUGH = "feed-through (ports, partition pins)"
FEEDS = {"SRAMs (Liberty)": "lookahead_buf logic"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL|TAP)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clone_clk|delaybuf)")
ANONYMOUS = re.compile(r"^(_\d+_|rebuffer\d+|hold\d+|input\d+|output\d+|remap\d+|max_length\d+|load_slew\d+|"
                       r"split\d+|wire\d+|place\d+|scan\w*|ANTENNA\w*)$")


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    try:
        power = report["checks"]["power"]
        figures = {name: float(entry["value"]) for name, entry in power["figures"].items()}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no readable power check ({error})")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path}: power figures missing: {', '.join(missing)}")
    return report, power, figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            columns = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
            if not reader.fieldnames or not columns <= set(reader.fieldnames):
                fail(f"{path}: header {reader.fieldnames} lacks {sorted(columns)}")
            for row in reader:
                rows[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3,
                                         float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3)
    except OSError as error:
        fail(f"{path}: {error}")
    except (ValueError, TypeError) as error:
        fail(f"{path}: unparsable row ({error})")
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


def liberty_paths(folder):
    path = folder / "power" / "power.tcl"
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        fail(f"{path}: no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


def output_pins(paths):
    # Collect the output pins of each cell
    outputs = defaultdict(set)
    for name in paths:
        opener = gzip.open if name.endswith(".gz") else open
        try:
            with opener(name, "rt") as handle:
                cell = pin = None
                for line in handle:
                    found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                    if found:
                        cell, pin = found.group(1), None
                        continue
                    found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                    if found:
                        pin = found.group(2)
                        continue
                    found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if found and cell and pin and found.group(1) == "output":
                        outputs[cell].add(pin)
        except OSError as error:
            fail(f"{name}: {error}")
    if not outputs:
        fail("no output pin found in the run's Liberty files")
    return outputs


def read_netlist(folder):
    path = folder / "layout" / "final.v"
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path}: no module header")
    body = text[header.end():]
    ports = set()
    for _, _, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    cells = {}
    for match in instance.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        nets = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                nets[pin] = [part.strip().lstrip("\\").strip() for part in net[1:-1].split(",") if part.strip()]
            elif net:
                nets[pin] = [net.lstrip("\\").strip()]
        cells[name] = (kind, nets)
    if not cells:
        fail(f"{path}: no instances")
    return header.group(1), ports, cells


def bus_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def attribute(rows, ports, cells, outputs, rules):
    # Place named cells by their name
    compiled = [(re.compile(pattern), unit) for pattern, unit in rules]

    def named_unit(name):
        for pattern, unit in compiled:
            if pattern.match(name):
                return unit
        return None

    unit_of = {}
    anonymous = []
    for name, (cell, *_) in rows.items():
        if PHYSICAL.match(cell):
            continue
        unit = named_unit(name)
        if unit is None:
            if CLOCK_NAME.match(name):
                unit = CLOCK_TREE
            elif name.startswith("spare_"):
                unit = SPARES
            elif ANONYMOUS.match(name):
                unit = None
            else:
                unit = BOUNDARY
        unit_of[name] = unit
        if unit is None:
            anonymous.append(name)

    # Build the net graph
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    for name, (kind, nets) in cells.items():
        for pin, bits in nets.items():
            for net in bits:
                if pin in outputs.get(kind, ()) or bus_base(pin) in outputs.get(kind, ()):
                    drivers[net].append(name)
                else:
                    sinks[net].append(name)
    clock_nets = {net for net in drivers if net.startswith("clknet_")}
    macro_kinds = {kind for name, (kind, _) in cells.items() if unit_of.get(name) == "partitions"}

    def driven_nets(name):
        kind, nets = cells.get(name, (None, {}))
        return [net for pin, bits in nets.items() for net in bits
                if pin in outputs.get(kind, ()) or bus_base(pin) in outputs.get(kind, ())]

    def read_nets(name):
        kind, nets = cells.get(name, (None, {}))
        return [net for pin, bits in nets.items() for net in bits
                if not (pin in outputs.get(kind, ()) or bus_base(pin) in outputs.get(kind, ()))]

    def cone(start, step, neighbours):
        # Collect the units reached through unnamed cells. A port or a partition pin
        # counts as "edge", because the cells behind it belong to another level.
        memo = {}
        for root in start:
            if root in memo:
                continue
            stack = [(root, iter(step(root)))]
            memo[root] = set()
            while stack:
                name, nets = stack[-1]
                advanced = False
                for net in nets:
                    if bus_base(net) in ports:
                        memo[name].add("edge")
                    for other in neighbours[net]:
                        unit = unit_of.get(other, NONE if other not in cells else None)
                        if other in cells and cells[other][0] in macro_kinds:
                            memo[name].add("edge")
                        elif unit is not None:
                            memo[name].add(FEEDS.get(unit, unit))
                        elif other in memo:
                            memo[name] |= memo[other]
                        else:
                            memo[other] = set()
                            stack.append((other, iter(step(other))))
                            advanced = True
                            break
                    if advanced:
                        break
                if not advanced:
                    stack.pop()
                    if stack:
                        memo[stack[-1][0]] |= memo[name]
        return memo

    # Give the clock tree every cell that drives a clock net
    for name in anonymous:
        if any(net in clock_nets for net in driven_nets(name)):
            unit_of[name] = CLOCK_TREE
    anonymous = [name for name in anonymous if unit_of[name] is None]
    # Place the rest by the registers they feed, else by those that feed them
    forward = cone(anonymous, driven_nets, sinks)
    backward = cone(anonymous, read_nets, drivers)

    shares = defaultdict(dict)
    method = defaultdict(int)
    for name in anonymous:
        reached = forward[name] - {"edge", NONE}
        how = "forward"
        if not reached:
            reached = backward[name] - {"edge", NONE}
            how = "backward"
        if not reached:
            label = FEED_THROUGH if "edge" in forward[name] | backward[name] else NONE
            shares[name] = {label: 1.0}
            method[label] += 1
            continue
        for unit in reached:
            shares[name][unit] = 1.0 / len(reached)
        method[how if len(reached) == 1 else how + ", split"] += 1
    return unit_of, shares, method


def partition_power(power, given):
    if given is not None:
        _, _, figures = read_report(given)
        return figures["power_mw"]
    for note in power.get("notes", []):
        found = re.search(r"each (\w+) counts with the ([\d.]+) mW of its own run", note)
        if found:
            return float(found.group(2))
    return None


def table(title, rows, total_label="total"):
    print(f"\n{title}")
    width = max(len(label) for label, *_ in rows + [(total_label,)]) + 2
    print(f"  {'':{width}}{'mW':>10}{'share':>9}")
    total = sum(value for _, value in rows)
    for label, value in rows:
        print(f"  {label:{width}}{value:10.3f}{100 * value / total if total else 0:8.1f}%")
    print(f"  {total_label:{width}}{total:10.3f}")
    return total


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by kind and by unit")
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, power/, layout/)")
    parser.add_argument("--partition-run", type=Path, help="the partition's own run folder, for its exact power")
    parser.add_argument("--tsv", type=Path, help="write the unit table here as well")
    args = parser.parse_args()

    print(f"reading {args.run}")
    report, power, figures = read_report(args.run)
    rows = read_instances(args.run)
    top = report.get("top")
    rules = TOP_UNITS if top == "bcr_top" else LANE_UNITS if top == "bcr_lane" else None
    if rules is None:
        fail(f"{args.run}/report.json: unknown top {top!r}")
    print(f"{report.get('name')} ({top}), verdict {report.get('verdict')}, power check {power.get('status')}")
    print(f"workload {figures['workload_ns']:.3f} ns; {len(rows)} instances in power/instances.tsv")

    # Print the kinds as the run states them
    cells_total = sum(internal + switching + leakage for _, internal, switching, leakage in rows.values())
    print("\nby kind (report.json figures)")
    for name in ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]:
        key = f"{name}_power_mw"
        if key in figures:
            print(f"  {name:15}{figures[key]:10.3f}")
    print(f"  {'power_mw':15}{figures['power_mw']:10.3f}")
    print(f"  internal + switching + leakage = {figures['internal_power_mw'] + figures['switching_power_mw'] + figures['leakage_power_mw']:.3f}"
          f" mW, the cells and SRAMs of instances.tsv ({cells_total:.3f} mW)")
    print(f"  clock + sequential + combinational + macro = "
          f"{sum(figures[f'{n}_power_mw'] for n in ['clock', 'sequential', 'combinational', 'macro']):.3f} mW")

    print("reading the netlist and Liberty for connectivity")
    module, ports, cells = read_netlist(args.run)
    if module != top:
        fail(f"{args.run}/layout/final.v: module {module}, report says {top}")
    outputs = output_pins(liberty_paths(args.run))
    unit_of, shares, method = attribute(rows, ports, cells, outputs, rules)

    # Sum by unit and kind
    units = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in rows.items():
        if PHYSICAL.match(cell):
            units["fill, taps, decap"][2] += leakage
            units["fill, taps, decap"][0] += internal
            units["fill, taps, decap"][1] += switching
            continue
        split = shares.get(name) or {unit_of[name]: 1.0}
        for unit, share in split.items():
            label = unit if name not in shares or unit in (NONE, FEED_THROUGH) else unit + " (by cone)"
            units[label][0] += internal * share
            units[label][1] += switching * share
            units[label][2] += leakage * share

    # Merge the cone shares into their units
    merged = defaultdict(float)
    for label, (internal, switching, leakage) in units.items():
        merged[label.replace(" (by cone)", "")] += internal + switching + leakage

    extra = {}
    if top == "bcr_top":
        lanes = sum(1 for name in rows if unit_of.get(name) == "partitions")
        each = partition_power(power, args.partition_run)
        if each is None:
            fail(f"{args.run}/report.json: no partition power in the notes; give --partition-run")
        extra["partitions"] = lanes * each
        macro_cells = sum(sum(rows[name][1:]) for name in rows if unit_of.get(name) in ("partitions", "SRAMs (Liberty)"))
        adder = figures["macro_power_mw"] - macro_cells - extra["partitions"]
        extra["SRAMs (power.macro_mw)"] = adder
        print(f"\npartitions: {lanes} x {each:.3f} mW from the partition's own run; SRAM adder "
              f"{adder:.3f} mW = macro_power_mw - Liberty macro power - partitions")
    for label, value in extra.items():
        merged[label] += value

    print("\nattribution of unnamed cells: " + ", ".join(f"{key} {count}" for key, count in sorted(method.items())))
    by_cone = sum(sum(value) for label, value in units.items() if label.endswith("(by cone)"))
    unattributed = sum(units[NONE]) if NONE in units else 0.0
    feeding = sum(units[FEED_THROUGH]) if FEED_THROUGH in units else 0.0
    print(f"  {by_cone:.3f} mW by cone, {feeding:.3f} mW between ports and partition pins, {unattributed:.3f} mW unattributed "
          f"({100 * unattributed / figures['power_mw']:.2f}% of power_mw)")

    ordered = sorted(((label, value) for label, value in merged.items() if abs(value) > 0), key=lambda item: -item[1])
    total = table("by unit", ordered)
    difference = total - figures["power_mw"]
    print(f"  report power_mw {figures['power_mw']:.3f}, difference {difference:+.6f} mW")
    if abs(difference) > 0.01:
        fail(f"the units add up to {total:.3f} mW, not the run's {figures['power_mw']:.3f} mW")

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for label, (internal, switching, leakage) in sorted(units.items()):
                handle.write(f"{label}\t{internal:.6f}\t{switching:.6f}\t{leakage:.6f}\t"
                             f"{internal + switching + leakage:.6f}\n")
            for label, value in extra.items():
                handle.write(f"{label}\t\t\t\t{value:.6f}\n")
        print(f"wrote {args.tsv}")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
