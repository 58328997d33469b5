#!/usr/bin/env python3
# Frozen wires for a metal-only route
#
# freeze: the routed start with every net but the changed ones turned into
# special wiring, so that the router can move none of it.
# splice: the start again, with the changed nets and the new nets taken
# from the routed copy; every other net stays exactly as it was.

import argparse
import re
import sys
from pathlib import Path

# Default wire widths of the ASAP7 routing layers, in database units of
# 1/1000 um, as in the technology LEF; the clock rule keeps the same widths
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def fail(message):
    print(f"metal_route: {message}", file=sys.stderr)
    sys.exit(1)


# The text before NETS, the net statements by name in their order, and
# the text after END NETS
def split_nets(text, path):
    start = re.search(r"^NETS\s+(\d+)\s*;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    statements = {}
    order = []
    for statement in re.findall(r"\s*-\s.*?;[ \t]*(?=\n|$)", body, re.S):
        name = statement.split()[1]
        statements[name] = statement.strip("\n")
        order.append(name)
    if len(order) != int(start.group(1)):
        fail(f"{path}: NETS counts {start.group(1)} statements, {len(order)} read")
    return text[:start.start()], statements, order, text[end.start():]


# Rectangles and vias of one net's regular wiring
def shapes(statement, name):
    _, _, routing = statement.partition("+ ROUTED")
    if not routing:
        return [], []
    routing = routing.rsplit(";", 1)[0]
    rects, vias = [], []
    for element in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", element)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in WIDTHS:
            fail(f"net {name}: wiring on {layer}")
        half = WIDTHS[layer] // 2
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    fail(f"net {name}: point with {len(values)} values")
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                values = [int(value) for value in tokens[index + 2:close]]
                x, y = points[-1]
                rects.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                index = close + 1
            elif re.match(r"^[A-Za-z]\w*$", token):
                vias.append((layer, token, points[-1]))
                index += 1
            else:
                fail(f"net {name}: cannot read '{token}'")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return rects, vias


def special(statement, name):
    head = statement.split("+ ROUTED")[0]
    head = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", head).rstrip()
    rects, vias = shapes(statement, name)
    lines = [head]
    for index, (layer, via, (x, y)) in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;"


def read_names(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{path} names no net")
    return names


def freeze(args):
    text = Path(args.start).read_text()
    head, statements, order, tail = split_nets(text, args.start)
    changed = set(read_names(args.nets))
    kept, frozen, highest = [], [], {}
    for name in order:
        statement = statements[name]
        if name in changed or "+ ROUTED" not in statement:
            kept.append(statement)
            rects, vias = shapes(statement, name)
            layers = [rect[0] for rect in rects] + [via[0] for via in vias]
            if layers:
                highest[name] = max(layers, key=lambda layer: int(layer[1:]))
        else:
            frozen.append(special(statement, name))
    missing = [name for name in changed if name not in statements]
    start = re.search(r"^SPECIALNETS\s+(\d+)\s*;\s*$", head, re.M)
    if not start:
        fail(f"{args.start} has no SPECIALNETS section ahead of NETS")
    count = int(start.group(1)) + len(frozen)
    end = head.index("END SPECIALNETS")
    head = head[:start.start()] + f"SPECIALNETS {count} ;" + head[start.end():end] + "\n".join(frozen) + "\n" + \
        head[end:]
    Path(args.out).write_text(head + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + tail)
    Path(args.layers).write_text("# Highest wired layer of each changed net in the start\nset metal_net_tops {\n" +
                                 "".join(f"  {name} {layer}\n" for name, layer in sorted(highest.items())) + "}\n")
    print(f"metal_route: {len(frozen)} nets frozen as special wiring, {len(kept)} left to the router "
          f"({len(missing)} of the changed nets are new)")


def splice(args):
    start_text = Path(args.start).read_text()
    head, statements, order, tail = split_nets(start_text, args.start)
    _, routed, routed_order, _ = split_nets(Path(args.routed).read_text(), args.routed)
    changed = read_names(args.nets)
    for name in changed:
        if name not in routed:
            fail(f"{args.routed} has no net {name}")
        if "+ ROUTED" not in routed[name]:
            fail(f"net {name} has no wiring in {args.routed}")
    new = [name for name in changed if name not in statements]
    for name in routed_order:
        if name not in statements and name not in changed:
            fail(f"{args.routed} has net {name}, which is neither in the start nor changed")
    for name in changed:
        statements[name] = routed[name]
    order = order + new
    Path(args.out).write_text(head + f"NETS {len(order)} ;\n" + "\n".join(statements[name] for name in order) +
                              "\n" + tail)
    print(f"metal_route: {len(changed) - len(new)} nets rewired and {len(new)} new nets spliced into {args.out}")


# Metal and cut layers whose wires or vias differ between two layouts
def changed_layers(args):
    _, before, _, _ = split_nets(Path(args.start).read_text(), args.start)
    _, after, _, _ = split_nets(Path(args.final).read_text(), args.final)
    layers = set()
    for name in set(before) | set(after):
        old = shapes(before[name], name) if name in before else ([], [])
        new = shapes(after[name], name) if name in after else ([], [])
        for rect in set(old[0]) ^ set(new[0]):
            layers.add(rect[0])
        for _, via, point in set(old[1]) ^ set(new[1]):
            match = re.search(r"(\d)_?(\d)", via)
            if not match:
                fail(f"net {name}: cannot tell the layers of via {via}")
            low, high = sorted(int(value) for value in match.groups())
            layers.update({f"M{low}", f"V{low}", f"M{high}"})
    order = sorted(layers, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    text = "".join(f"changed layer {layer}\n" for layer in order)
    Path(args.out).write_text(text)
    print(f"metal_route: layers changed: {' '.join(order) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("freeze")
    command.add_argument("--start", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--layers", required=True, help="Tcl file of each changed net's highest wired layer")
    command = commands.add_parser("splice")
    command.add_argument("--start", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("layers")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"freeze": freeze, "splice": splice, "layers": changed_layers}[args.command](args)


if __name__ == "__main__":
    main()
