#!/usr/bin/env python3
# Spare mapping of a metal-only patch
#
# Reads the patch's gates and moved pins, the routed start layout and the
# cell LEFs, takes for each gate the nearest free spare of its function,
# and writes the stage's edits, the mapping table and the frozen goals.
# The table's slack columns come from the stage's report once it has run.

import argparse
import re
import sys
from pathlib import Path

import spare_layout as layout_db

# Spare functions that a metal-only patch may use: no flop, clock gate or tie
FUNCTIONS = {"inv1", "inv4", "buf2", "buf4", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "ao22", "xor2",
             "xnor2"}
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GOALS_BEGIN = "# Written by scripts/metal_patch.py from the patch table: the frozen goals"
GOALS_END = "# End of the patch table's entries"


class Gate:
    def __init__(self, name, function, output, inputs, line):
        self.name = name
        self.function = function
        self.output = output
        self.inputs = inputs
        self.line = line
        self.loads = []
        self.spare = None


def fail(message):
    print(f"metal_patch: {message}", file=sys.stderr)
    sys.exit(1)


def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# Gates and moves of the patch file
def read_patch(path):
    gates, moves, avoided = [], [], set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 5:
            inputs = []
            for word in words[4:]:
                pin, _, net = word.partition("=")
                if not net:
                    fail(f"{path}:{number}: input {word} is not PIN=NET")
                inputs.append((pin, net))
            if words[2] not in FUNCTIONS:
                fail(f"{path}:{number}: {words[2]} is not a spare function a metal-only patch may use")
            gates.append(Gate(words[1], words[2], words[3], inputs, number))
        elif words[0] == "move" and len(words) == 4:
            moves.append((def_name(words[1]), words[2], words[3], number))
        elif words[0] == "avoid" and len(words) >= 2:
            avoided.update(words[1:])
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not gates:
        fail(f"{path} has no gate")
    return gates, moves, avoided


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--nets", required=True, help="the nets whose pins change, for the route")
    parser.add_argument("--slack", nargs="+", help="the stage's slack reports, one a mode")
    parser.add_argument("--check", action="store_true", help="fail where a written file is out of date")
    args = parser.parse_args()

    gates, moves, avoided = read_patch(args.patch)
    try:
        masters = layout_db.read_masters(args.lef)
        layout = layout_db.read_def(args.def_file)
    except layout_db.CannotRead as error:
        fail(str(error))
    pins = layout_db.pin_nets(layout)

    # Drivers and loads of each net of the start
    driver, loads = {}, {}
    for net, members in layout.nets.items():
        for cell, pin in members:
            master = masters.get(layout.cells[cell].master) if cell in layout.cells else None
            if master is not None and pin in master.outputs():
                driver[net] = (cell, pin)
            elif cell != "PIN":
                loads.setdefault(net, []).append((cell, pin))

    def centre_of(cell):
        record = layout.cells[cell]
        return layout_db.centre(layout_db.cell_box(record, masters[record.master]))

    # Check every net and pin that the patch names
    new_nets = {gate.output: gate for gate in gates}
    for gate in gates:
        if gate.output in layout.nets:
            fail(f"line {gate.line}: output net {gate.output} is already in the layout")
        for pin, net in gate.inputs:
            if net not in layout.nets and net not in new_nets:
                fail(f"line {gate.line}: net {net} is neither in the layout nor made by the patch")
            if net in layout.nets and net not in driver:
                fail(f"line {gate.line}: net {net} has no driver in the layout")
    for cell, pin, net, number in moves:
        if (cell, pin) not in pins:
            fail(f"line {number}: no pin {cell}/{pin} on a net of the layout")
        if net in new_nets:
            new_nets[net].loads.append((cell, pin))
        elif net not in layout.nets:
            fail(f"line {number}: net {net} is neither in the layout nor made by the patch")
    for name in avoided:
        if name not in layout.cells:
            fail(f"the patch avoids {name}, which is not in the layout")
    for gate in gates:
        if not gate.loads and not any(gate.output == net for other in gates for _, net in other.inputs):
            fail(f"line {gate.line}: gate {gate.name} drives nothing")

    # Free spares by function
    spares = {}
    for name, cell in layout.cells.items():
        match = layout_db.SPARE.match(name)
        if match and match.group(2) in FUNCTIONS and name not in avoided:
            spares.setdefault(match.group(2), []).append(name)

    # Take the nearest free spare for each gate, to the pins it joins. A
    # gate fed by another gate of the patch uses that gate's spare, so
    # the gates go in the file's order and then once more.
    taken = {}

    def anchors(gate):
        points = []
        for _, net in gate.inputs:
            if net in new_nets:
                spare = new_nets[net].spare
                if spare:
                    points.append(centre_of(spare))
            else:
                points.append(centre_of(driver[net][0]))
        for cell, _ in gate.loads:
            points.append(centre_of(cell))
        for other in gates:
            if other.spare and any(net == gate.output for _, net in other.inputs):
                points.append(centre_of(other.spare))
        return points

    for _ in range(2):
        for gate in gates:
            if gate.spare:
                del taken[gate.spare]
            points = anchors(gate)
            if not points:
                fail(f"gate {gate.name} joins no placed pin")
            best = None
            for spare in spares.get(gate.function, []):
                if spare in taken:
                    continue
                distance = sum(layout_db.manhattan(centre_of(spare), point) for point in points)
                if best is None or distance < best[0]:
                    best = (distance, spare)
            if best is None:
                fail(f"no free {gate.function} spare for gate {gate.name}")
            gate.spare = best[1]
            taken[gate.spare] = gate

    # Table rows: spare, cluster, flavour, distances to fan-in and fan-out
    rows = []
    slack = read_slack(args.slack) if args.slack else {}
    for gate in gates:
        cell = layout.cells[gate.spare]
        cluster = layout_db.SPARE.match(gate.spare).group(1)
        _, vt = layout_db.flavour(cell.master)
        here = centre_of(gate.spare)
        fan_in = []
        for pin, net in gate.inputs:
            source = new_nets[net].spare if net in new_nets else driver[net][0]
            fan_in.append(f"{pin} {layout_db.manhattan(here, centre_of(source)):.1f}")
        fan_out = []
        for cell_name, pin in gate.loads:
            fan_out.append(f"{cell_name}/{pin} {layout_db.manhattan(here, centre_of(cell_name)):.1f}")
        for other in gates:
            for pin, net in other.inputs:
                if net == gate.output:
                    fan_out.append(f"{other.spare}/{pin} {layout_db.manhattan(here, centre_of(other.spare)):.1f}")
        if args.slack and gate.spare not in slack:
            fail(f"the slack reports have no path through {gate.spare}")
        setup, hold = slack.get(gate.spare, ("-", "-"))
        rows.append([gate.name, gate.function, gate.spare, cluster, FLAVOUR_NAMES.get(vt, vt),
                     f"{here[0]:.2f} {here[1]:.2f}", ", ".join(fan_in), ", ".join(fan_out), setup, hold])

    # Nets whose pins change: the used spares' tie nets, the nets that
    # gain or lose a pin, and the new nets
    changed = set(new_nets)
    for gate in gates:
        for pin in masters[layout.cells[gate.spare].master].inputs():
            tie = pins.get((gate.spare, pin))
            if tie:
                changed.add(tie)
        changed.update(net for _, net in gate.inputs)
    for cell, pin, net, _ in moves:
        changed.add(pins[(cell, pin)])
        changed.add(net)

    table = render_table(args.patch, rows)
    tcl = render_tcl(args.patch, gates, moves)
    goals = render_goals(len(changed))
    config_text = Path(args.config).read_text() if Path(args.config).exists() else ""
    if GOALS_BEGIN not in config_text or GOALS_END not in config_text:
        fail(f"{args.config} has no place for the goals ('{GOALS_BEGIN}' ... '{GOALS_END}')")
    head, _, rest = config_text.partition(GOALS_BEGIN)
    _, _, tail = rest.partition(GOALS_END)
    config_new = head + goals + tail

    nets_text = f"# Nets whose pins change with the patch in {args.patch}\n" \
        "# Written by scripts/metal_patch.py; make metal-plan writes it again\n" + \
        "".join(f"{name}\n" for name in sorted(changed))
    outputs = [(args.tcl, tcl), (args.config, config_new), (args.nets, nets_text)]
    if args.slack or args.check:
        outputs.append((args.table, table))
    stale = []
    for path, text in outputs:
        old = Path(path).read_text() if Path(path).exists() else None
        if args.check:
            if path == args.table and old is not None:
                old = strip_slack(old)
                text = strip_slack(text)
            if old != text:
                stale.append(path)
        else:
            Path(path).write_text(text)
            print(f"metal_patch: wrote {path}")
    if args.check and stale:
        fail(f"out of date: {', '.join(stale)}; run make metal-plan")
    for row in rows:
        print("metal_patch: " + " | ".join(str(value) for value in row[:5]) + f" | fan-in {row[6]} | fan-out {row[7]}")
    print(f"metal_patch: {len(gates)} gates, {len(moves)} moved pins, {len(changed)} nets with other pins")


# Setup slack at SS and hold slack at FF of each spare's output pin, in
# ps, the worst over the modes' reports of the stage
def read_slack(paths):
    found = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\S+\s+\S+\s+(ss|tt|ff)\s+through\s+(spare_\w+)/\w+\s+setup\s+(\S+)\s+hold\s+(\S+)\s+ps$",
                             line)
            if not match:
                continue
            corner, spare, setup, hold = match.groups()
            worst = found.setdefault(spare, [None, None])
            if corner == "ss" and (worst[0] is None or float(setup) < worst[0]):
                worst[0] = float(setup)
            if corner == "ff" and (worst[1] is None or float(hold) < worst[1]):
                worst[1] = float(hold)
    if not found:
        fail(f"{', '.join(paths)} list no path through a spare")
    return {spare: tuple("-" if value is None else f"{value:.1f}" for value in values)
            for spare, values in found.items()}


def strip_slack(text):
    return "\n".join("\t".join(line.split("\t")[:-2]) for line in text.splitlines())


def render_table(patch, rows):
    header = ["gate", "function", "spare", "cluster", "flavour", "spare centre (um)", "fan-in distance (um)",
              "fan-out distance (um)", "setup slack SS (ps)", "hold slack FF (ps)"]
    lines = [f"# Spares of the patch in {patch}",
             "# Written by scripts/metal_patch.py; distances are Manhattan, cell centre to cell centre; "
             "slack is the worst of the spare's output pin over both modes after the stage"]
    lines.append("\t".join(header))
    lines.extend("\t".join(str(value) for value in row) for row in rows)
    return "\n".join(lines) + "\n"


def render_tcl(patch, gates, moves):
    lines = [f"# Edits of the patch in {patch}",
             "# Written by scripts/metal_patch.py from the start layout; make metal-plan writes it again",
             "",
             "# gate, spare, new output net, inputs (pin net)",
             "set metal_gates {"]
    for gate in gates:
        inputs = " ".join(f"{pin} {net}" for pin, net in gate.inputs)
        lines.append(f"  {{{gate.name} {gate.spare} {gate.output} {{{inputs}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# moved pins of the start: cell, pin, net")
    lines.append("set metal_moves {")
    for cell, pin, net, _ in moves:
        lines.append(f"  {{{{{cell}}} {pin} {net}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def render_goals(changed):
    blocks = [GOALS_BEGIN,
              "# no cell of the start is added, removed, moved or resized: the patch uses spares"]
    for figure in ("cells_added", "cells_removed", "cells_moved", "cells_resized"):
        blocks.append(f'[[goal]]\nfigure = "{figure}"\nmax = 0\n')
    blocks.append(f"# {changed} nets whose pins change, and one neighbour that the router may reroute for each")
    blocks.append(f'[[goal]]\nfigure = "nets_rerouted"\nmax = {2 * changed}')
    blocks.append(GOALS_END)
    return "\n".join(blocks)


if __name__ == "__main__":
    main()
