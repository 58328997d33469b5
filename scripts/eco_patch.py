#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import gzip
import math
import random
import re
import subprocess
import sys
from collections import defaultdict

SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^scan_(in|out)\b")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Read the cells' functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            cell = {"pins": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
                    "next_state": None, "state": None}
            found = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if found:
                state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", found.group(3))
                cell["state"] = (found.group(1), found.group(2))
                cell["next_state"] = state.group(1) if state else None
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("pin (")[0])
                clock = re.search(r"\bclock\s*:\s*true", pin_body.split("timing (")[0])
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            cells[name] = cell
    return cells


# Turn a Liberty expression into a function of bit vectors
def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"ZERO", "ONE"})
    for name in names:
        if name not in inputs:
            raise ValueError(f"{expression}: unknown pin {name}")
    code = f"lambda mask, {', '.join(names) if names else '_unused=0'}: (({text}) & mask)"
    code = code.replace("ZERO", "0").replace("ONE", "mask")
    return names, eval(code)


# Read a dump of ports, cells and pins
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.order = []
        cell = None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "cell":
                    cell = {"name": fields[1], "master": fields[2], "status": fields[3],
                            "x": int(fields[4]), "y": int(fields[5]), "pins": {}}
                    self.cells[fields[1]] = cell
                    self.order.append(fields[1])
                elif fields[0] == "pin":
                    cell["pins"][fields[1]] = (fields[2], fields[3])
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, (direction, net) in cell["pins"].items():
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_nets = defaultdict(list)
        for port, (direction, net) in self.ports.items():
            if net != "-":
                self.port_nets[net].append(port)
                if direction == "INPUT":
                    self.driver[net] = ("<port>", port)


class Prover:
    """Proves two nets equal over the leaves with an SMT solver"""

    def __init__(self, models, timeout_ms):
        self.models = models
        self.defined = set()
        self.leaf_ids = {}
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def leaf(self, key):
        if key not in self.leaf_ids:
            self.leaf_ids[key] = f"l{len(self.leaf_ids)}"
            self.send(f"(declare-const {self.leaf_ids[key]} Bool)")
        return self.leaf_ids[key]

    # Name of a net's function, defining its cone first
    def term(self, side, net):
        model, leaves = self.models[side]
        name = f"{side}_{self.ident(net)}"
        if name in self.defined:
            return name
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            current_name = f"{side}_{self.ident(current)}"
            if current_name in self.defined:
                continue
            if current in leaves:
                self.send(f"(define-fun {current_name} () Bool {self.leaf(leaves[current])})")
                self.defined.add(current_name)
                continue
            driver = model.netlist.driver.get(current)
            if driver is None or driver[0] not in model.logic:
                self.send(f"(define-fun {current_name} () Bool false)")
                self.defined.add(current_name)
                continue
            pins = model.netlist.cells[driver[0]]["pins"]
            function = model.expressions[driver[0]][driver[1]]
            inputs = [pins[pin][1] for pin in function[0] if pin in pins]
            if not expanded:
                stack.append((current, True))
                for input_net in inputs:
                    if input_net != "-" and f"{side}_{self.ident(input_net)}" not in self.defined:
                        stack.append((input_net, False))
                continue
            arguments = {pin: (f"{side}_{self.ident(pins[pin][1])}" if pin in pins and pins[pin][1] != "-" else "false")
                         for pin in function[0]}
            self.send(f"(define-fun {current_name} () Bool {smt_expression(function[1], arguments)})")
            self.defined.add(current_name)
        return name

    def ident(self, net):
        return re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):02x}", net)

    # True only when the solver proves the two equal
    def equal(self, old_net, new_net):
        first = self.term("o", old_net)
        second = self.term("n", new_net)
        self.send(f"(push)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.proved += 1
            return True
        if answer == "sat":
            self.refuted += 1
        else:
            self.undecided += 1
        return False


# Liberty expression in SMT-LIB
def smt_expression(expression, arguments):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^]|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            take()
            return value
        if token == "!":
            return f"(not {primary()})"
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return arguments[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in (")", "+", "^")):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        value = terms[0]
        for term in terms[1:]:
            value = f"(xor {value} {term})"
        return value

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


class Model:
    """The cells of a netlist sorted into logic, registers and black boxes"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.logic = {}
        self.expressions = {}
        self.kind = {}
        for name, cell in netlist.cells.items():
            master = library.get(cell["master"])
            if master is None or master["sequential"] or not any(
                    pin["direction"] == "output" for pin in master["pins"].values()):
                self.kind[name] = "box"
                continue
            functions = {}
            expressions = {}
            for pin, info in master["pins"].items():
                if info["direction"] == "output" and info["function"] is not None:
                    functions[pin] = compile_function(info["function"], master["pins"])
                    expressions[pin] = (functions[pin][0], info["function"])
            if not functions:
                self.kind[name] = "box"
                continue
            self.kind[name] = "logic"
            self.logic[name] = functions
            self.expressions[name] = expressions

    # Leaves: input ports and the outputs of registers and black boxes
    def leaves(self):
        found = {}
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "INPUT" and net != "-":
                found[net] = ("port", port)
        for name, cell in self.netlist.cells.items():
            if self.kind[name] != "box":
                continue
            for pin, (direction, net) in cell["pins"].items():
                if direction == "OUTPUT" and net != "-":
                    found[net] = ("cell", register_key(name), pin)
        return found

    # Endpoints: output ports and the inputs of registers and black boxes
    def endpoints(self):
        found = {}
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "OUTPUT" and not SCAN_PORTS.match(port):
                found[("port", port)] = net
        for name, cell in self.netlist.cells.items():
            if self.kind[name] != "box":
                continue
            master = self.library.get(cell["master"])
            for pin, (direction, net) in cell["pins"].items():
                if direction != "INPUT" or pin in SCAN_PINS or pin.startswith("scan_"):
                    continue
                if master is not None and master["pins"].get(pin, {}).get("clock"):
                    continue
                found[("cell", register_key(name), pin)] = net
        return found

    # Logic cells in an order that puts every driver ahead of its loads
    def sorted_logic(self):
        netlist = self.netlist
        order = []
        state = {}
        for start in self.logic:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) is not None:
                    continue
                state[name] = 1
                stack.append((name, True))
                for pin, (direction, net) in netlist.cells[name]["pins"].items():
                    if direction == "OUTPUT" or net == "-":
                        continue
                    driver = netlist.driver.get(net)
                    if driver and driver[0] in self.logic and state.get(driver[0]) is None:
                        stack.append((driver[0], False))
        return order

    # Leaves that reach every net, as bit sets
    def support(self, leaf_bits, order):
        bits = dict(leaf_bits)
        cells = self.netlist.cells
        for name in order:
            pins = cells[name]["pins"]
            reach = 0
            for pin, (direction, net) in pins.items():
                if direction != "OUTPUT" and net != "-":
                    reach |= bits.get(net, 0)
            for pin, (direction, net) in pins.items():
                if direction == "OUTPUT" and net != "-":
                    bits[net] = reach
        return bits

    # Values of every net, given the leaves' values
    def evaluate(self, leaf_values, mask, order):
        values = dict(leaf_values)
        cells = self.netlist.cells
        for name in order:
            pins = cells[name]["pins"]
            for pin, (inputs, function) in self.logic[name].items():
                net = pins[pin][1]
                if net == "-":
                    continue
                arguments = [values.get(pins[input_pin][1], 0) if input_pin in pins else 0 for input_pin in inputs]
                values[net] = function(mask, *arguments)
        return values


# Input values of a cycle: resets mostly released, and every input kept
# from the cycle before with the given chance
def port_pattern(generator, port, previous, width, hold):
    full = (1 << width) - 1
    if "rst_n" in port:
        fresh = generator.getrandbits(width) | generator.getrandbits(width) | generator.getrandbits(width)
    else:
        fresh = generator.getrandbits(width)
    if previous is None:
        return fresh
    change = full
    for _ in range(max(1, round(math.log2(1 / (1 - hold))))):
        change &= generator.getrandbits(width)
    return (previous & ~change & full) | (fresh & change)


# Next state of a register's output, from its Liberty state function
def next_output(master, pin, pins, values, mask):
    if master["state"] is None or master["next_state"] is None:
        return None
    state_names, next_state = compile_function(master["next_state"], master["pins"])
    state = next_state(mask, *[values.get(pins[name][1], 0) for name in state_names])
    function = master["pins"][pin]["function"]
    if function == master["state"][0]:
        return state
    if function == master["state"][1]:
        return ~state & mask
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="dump of the routed layout")
    parser.add_argument("--new", required=True, help="dump of the patched netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--width", type=int, default=1024, help="patterns a cycle")
    parser.add_argument("--cycles", type=int, default=32)
    parser.add_argument("--hold", type=float, default=0.875,
                        help="chance that an input keeps its value from one cycle to the next")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-ms", type=int, default=5000, help="solver time for each proof")
    parser.add_argument("--scope", nargs="+", default=[], help="instances whose modules the patch changes")
    parser.add_argument("--min-activity", type=int, default=64,
                        help="ones and zeros that a net needs before it is shared")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Model(Netlist(args.old), library)
    new = Model(Netlist(args.new), library)
    print(f"layout: {len(old.netlist.cells)} cells, patched netlist: {len(new.netlist.cells)} cells")
    old_order = old.sorted_logic()
    new_order = new.sorted_logic()

    # Simulate the patched netlist from random states, a cycle at a time,
    # and give the layout's netlist the same leaf values
    generator = random.Random(args.seed)
    mask = (1 << args.width) - 1
    new_leaves = new.leaves()
    old_leaves = old.leaves()
    cell_of_key = {}
    for name in new.netlist.cells:
        cell_of_key[register_key(name)] = name
    old_signature = defaultdict(int)
    new_signature = defaultdict(int)
    state = {}
    inputs = {}
    for cycle in range(args.cycles):
        leaf_value = {}
        for net, key in new_leaves.items():
            if cycle > 0 and key in state:
                leaf_value[key] = state[key]
            elif key[0] == "port":
                leaf_value[key] = port_pattern(generator, key[1], inputs.get(key), args.width, args.hold)
                inputs[key] = leaf_value[key]
            else:
                leaf_value[key] = generator.getrandbits(args.width)
        for net, key in old_leaves.items():
            if key not in leaf_value:
                leaf_value[key] = generator.getrandbits(args.width)
        new_values = new.evaluate({net: leaf_value[key] for net, key in new_leaves.items()}, mask, new_order)
        old_values = old.evaluate({net: leaf_value[key] for net, key in old_leaves.items()}, mask, old_order)
        for net, value in new_values.items():
            new_signature[net] = (new_signature[net] << args.width) | value
        for net, value in old_values.items():
            old_signature[net] = (old_signature[net] << args.width) | value
        state = {}
        for net, key in new_leaves.items():
            if key[0] != "cell":
                continue
            cell = new.netlist.cells[cell_of_key[key[1]]]
            master = library.get(cell["master"])
            if master is None:
                continue
            value = next_output(master, key[2], cell["pins"], new_values, mask)
            if value is not None:
                state[key] = value
        print(f"cycle {cycle}: {len(state)} register outputs carried")
    total = args.width * args.cycles

    # Compare the endpoints, by their values and by the leaves that reach
    # them. A change behind a rare condition may not show in the values, but
    # a new register in the cone does.
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    leaf_index = {}
    for key in list(new_leaves.values()) + list(old_leaves.values()):
        leaf_index.setdefault(key, len(leaf_index))
    new_support = new.support({net: 1 << leaf_index[key] for net, key in new_leaves.items()}, new_order)
    old_keys_seen = set(old_leaves.values())
    new_only = sum(1 << index for key, index in leaf_index.items() if key not in old_keys_seen)
    prover = Prover({"o": (old, old_leaves), "n": (new, new_leaves)}, args.timeout_ms)

    # Endpoints in the instances that the patch changes are proved equal
    # by the solver; the others, whose logic the patch leaves, only need
    # equal values
    def in_scope(key):
        return any(key[1].startswith(prefix) for prefix in args.scope)

    changed = []
    added = []
    by_support = 0
    by_proof = 0
    for key, net in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            added.append(key)
            continue
        if new_signature.get(net, 0) != old_signature.get(old_endpoints[key], 0):
            changed.append(key)
        elif new_support.get(net, 0) & new_only:
            changed.append(key)
            by_support += 1
        elif in_scope(key) and not prover.equal(old_endpoints[key], net):
            changed.append(key)
            by_proof += 1
    missing = sorted(set(old_endpoints) - set(new_endpoints))
    missing = [key for key in missing if not (key[0] == "cell" and key[2] in SCAN_PINS)]
    print(f"endpoints: {len(changed)} changed ({by_support} by their leaves alone, {by_proof} by the solver alone), "
          f"{len(added)} new, {len(missing)} gone; solver: {prover.proved} proved, {prover.refuted} refuted, "
          f"{prover.undecided} undecided")
    for key in changed:
        print("  changed", "/".join(key[1:]))
    if missing:
        for key in missing[:20]:
            print("  gone", "/".join(key[1:]))
        fail(f"{len(missing)} endpoints of the layout have no place in the patched netlist")

    # Index the layout's nets by their signatures. A net that is rarely one
    # or rarely zero is not shared, since a few patterns cannot tell it from
    # another such net.
    by_signature = defaultdict(list)
    for net, signature in old_signature.items():
        ones = bin(signature).count("1")
        if min(ones, total - ones) >= args.min_activity or net in old_leaves:
            by_signature[signature].append(net)

    old_leaf_net = {key: net for net, key in old_leaves.items()}
    old_name_of_key = {register_key(name): name for name in old.netlist.cells}

    # Registers that the patch adds, with their nets
    old_keys = {register_key(name) for name in old.netlist.cells}
    new_registers = [name for name in new.netlist.cells
                     if new.kind[name] == "box" and register_key(name) not in old_keys]

    # Build each changed cone from the patched netlist, sharing the layout's
    # nets where they carry the same function
    cells_out = []
    nets_made = {}
    realized = {}
    counter = [0]

    def new_net(hint):
        counter[0] += 1
        name = f"eco_net_{counter[0]}"
        nets_made[name] = hint
        return name

    for name in new_registers:
        for pin, (direction, net) in new.netlist.cells[name]["pins"].items():
            if direction == "OUTPUT" and net != "-":
                realized[net] = ("new", new_net(net))

    proven = {}

    def proven_copies(signature, net):
        if net not in proven:
            proven[net] = sorted(candidate for candidate in by_signature[signature] if prover.equal(candidate, net))
        return proven[net]

    def realize(net):
        if net in realized:
            return realized[net]
        leaf = new_leaves.get(net)
        signature = new_signature.get(net, 0)
        if leaf is not None:
            old_net = old_leaf_net.get(leaf)
            if old_net is None:
                fail(f"leaf {leaf} of the patched netlist is not in the layout")
            copies = [candidate for candidate in by_signature.get(old_signature[old_net], [old_net])
                      if candidate == old_net or prover.equal(candidate, net)]
            result = ("old", sorted(set(copies) | {old_net}))
        elif signature in by_signature and proven_copies(signature, net):
            result = ("old", proven_copies(signature, net))
        else:
            driver = new.netlist.driver.get(net)
            if driver is None or driver[0] not in new.logic:
                fail(f"net {net} of the patched netlist has no logic driver")
            cell = new.netlist.cells[driver[0]]
            connections = {}
            for pin, (direction, pin_net) in cell["pins"].items():
                if direction == "OUTPUT":
                    continue
                connections[pin] = realize(pin_net) if pin_net != "-" else None
            outputs = {}
            for pin, (direction, pin_net) in cell["pins"].items():
                if direction == "OUTPUT" and pin_net != "-":
                    made = ("new", new_net(pin_net))
                    realized[pin_net] = made
                    outputs[pin] = made[1]
            counter[0] += 1
            cells_out.append({"name": f"eco_cell_{counter[0]}", "master": cell["master"],
                              "inputs": connections, "outputs": outputs, "source": driver[0]})
            return realized[net]
        realized[net] = result
        return result

    # Endpoints to join: the changed ones and the new registers' inputs
    joins = []
    for key in changed:
        joins.append((key, realize(new_endpoints[key])))
    for name in new_registers:
        cell = new.netlist.cells[name]
        master = library.get(cell["master"])
        for pin, (direction, net) in cell["pins"].items():
            if direction == "OUTPUT" or net == "-":
                continue
            if master["pins"][pin]["clock"]:
                continue
            joins.append((("cell", name, pin), realize(net)))

    print(f"solver after the cones: {prover.proved} proved, {prover.refuted} refuted, {prover.undecided} undecided")

    # Place the new cells at the mean of what they join, a few rounds over
    position = {}
    old_cells = old.netlist.cells

    def net_points(choice):
        points = []
        if choice is None:
            return points
        kind, value = choice
        nets = value if kind == "old" else [value]
        for net in nets[:4]:
            driver = old.netlist.driver.get(net)
            if driver and driver[0] in old_cells:
                points.append((old_cells[driver[0]]["x"], old_cells[driver[0]]["y"]))
        return points

    def endpoint_point(key):
        if key[0] == "cell":
            name = old_name_of_key.get(key[1])
            if name is not None:
                return (old_cells[name]["x"], old_cells[name]["y"])
        return None

    consumers = defaultdict(list)
    for cell in cells_out:
        for pin, choice in cell["inputs"].items():
            if choice and choice[0] == "new":
                consumers[choice[1]].append(cell["name"])
    for key, choice in joins:
        if choice[0] == "new":
            point = endpoint_point(key)
            if point:
                consumers[choice[1]].append(point)
    made_by = {}
    for cell in cells_out:
        for net in cell["outputs"].values():
            made_by[net] = cell["name"]
    register_nets = {realized[net][1]: name for name in new_registers
                     for pin, (direction, net) in new.netlist.cells[name]["pins"].items()
                     if direction == "OUTPUT" and net != "-"}
    items = [cell["name"] for cell in cells_out] + new_registers
    inputs_of = {cell["name"]: list(cell["inputs"].values()) for cell in cells_out}
    for name in new_registers:
        inputs_of[name] = [choice for key, choice in joins if key[1] == name]
    outputs_of = {cell["name"]: list(cell["outputs"].values()) for cell in cells_out}
    for net, name in register_nets.items():
        outputs_of[name] = [net]
    for _ in range(20):
        for item in items:
            points = []
            for choice in inputs_of[item]:
                points += net_points(choice)
                if choice and choice[0] == "new":
                    source = made_by.get(choice[1]) or register_nets.get(choice[1])
                    if source in position:
                        points.append(position[source])
            for net in outputs_of[item]:
                for consumer in consumers.get(net, []):
                    if isinstance(consumer, tuple):
                        points.append(consumer)
                    elif consumer in position:
                        points.append(position[consumer])
            if points:
                position[item] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for item in items:
        if item not in position:
            fail(f"no place for {item}: it joins nothing in the layout")

    # Take the nearest copy of each shared net
    def nearest(choice, point):
        kind, value = choice
        if kind == "new":
            return value
        candidates = [net for net in value if not old.netlist.port_nets.get(net)] or value
        best = None
        for net in candidates:
            driver = old.netlist.driver.get(net)
            if driver and driver[0] in old_cells:
                distance = abs(old_cells[driver[0]]["x"] - point[0]) + abs(old_cells[driver[0]]["y"] - point[1])
            else:
                distance = 1 << 40
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    # Old cells left without loads once the endpoints move
    load_count = {net: len(loads) + len(old.netlist.port_nets.get(net, [])) for net, loads in old.netlist.loads.items()}
    used_old = defaultdict(int)
    lines_cells = []
    for cell in cells_out:
        point = position[cell["name"]]
        connections = []
        for pin, choice in sorted(cell["inputs"].items()):
            if choice is None:
                continue
            net = nearest(choice, point)
            if choice[0] == "old":
                used_old[net] += 1
            connections += [pin, net]
        for pin, net in sorted(cell["outputs"].items()):
            connections += [pin, net]
        lines_cells.append((cell["name"], cell["master"], point, connections))

    reconnect = []
    released = []
    flops = []
    clock_nets = {}
    for key, choice in joins:
        if key[0] == "port":
            fail(f"output port {key[1]} changed: the patch does not drive ports")
        name = key[1]
        if name in new_registers:
            point = position[name]
        else:
            name = old_name_of_key[key[1]]
            point = (old_cells[name]["x"], old_cells[name]["y"])
        net = nearest(choice, point)
        if choice[0] == "old":
            used_old[net] += 1
        if name in new_registers:
            flops.append((name, key[2], net))
        else:
            old_net = old_cells[name]["pins"][key[2]][1]
            if old_net != "-":
                load_count[old_net] -= 1
                released.append((old_net, name))
            reconnect.append((name, key[2], net))

    # Sweep the logic that drives nothing any more
    removed = []
    queue = list(released)
    removed_set = set()
    removed_for = {}
    while queue:
        net, endpoint = queue.pop()
        if load_count.get(net, 0) + used_old.get(net, 0) > 0:
            continue
        driver = old.netlist.driver.get(net)
        if not driver or driver[0] not in old.logic or driver[0] in removed_set:
            continue
        cell = old_cells[driver[0]]
        outputs = [pin_net for pin, (direction, pin_net) in cell["pins"].items() if direction == "OUTPUT"]
        if any(load_count.get(pin_net, 0) + used_old.get(pin_net, 0) > 0 for pin_net in outputs if pin_net != "-"):
            continue
        removed_set.add(driver[0])
        removed.append(driver[0])
        removed_for[driver[0]] = endpoint
        for pin, (direction, pin_net) in cell["pins"].items():
            if direction != "OUTPUT" and pin_net != "-":
                load_count[pin_net] -= 1
                if load_count[pin_net] <= 0:
                    queue.append((pin_net, endpoint))

    # Clock each new register from the leaf net of the nearest register on
    # the same clock, and put it on the chain of that register
    def clock_root(cell_name, model):
        cell = model.netlist.cells[cell_name]
        master = library.get(cell["master"])
        net = next((pin_net for pin, (direction, pin_net) in cell["pins"].items()
                    if master and master["pins"].get(pin, {}).get("clock")), "-")
        for _ in range(64):
            if net == "-":
                return None
            if model.netlist.port_nets.get(net):
                return model.netlist.port_nets[net][0]
            driver = model.netlist.driver.get(net)
            if driver is None or driver[0] not in model.logic:
                return None
            inputs = [pin_net for pin, (direction, pin_net) in model.netlist.cells[driver[0]]["pins"].items()
                      if direction != "OUTPUT"]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    old_roots = {}
    for name, cell in old_cells.items():
        if old.kind[name] == "box" and "SI" in cell["pins"]:
            old_roots[name] = clock_root(name, old)
    register_lines = []
    for name in new_registers:
        root = clock_root(name, new)
        point = position[name]
        same = [cell for cell, cell_root in old_roots.items() if cell_root == root]
        if not same:
            fail(f"no scan register on {root} for {name}")
        neighbour = min(same, key=lambda cell: abs(old_cells[cell]["x"] - point[0]) + abs(old_cells[cell]["y"] - point[1]))
        register_lines.append((name, new.netlist.cells[name]["master"], point, neighbour, root))

    # Write the patch
    with open(args.out, "w") as out:
        out.write("# Functional ECO patch, written by scripts/eco_patch.py from the patched netlist\n")
        out.write(f"# {len(lines_cells)} logic cells and {len(register_lines)} registers added, "
                  f"{len(reconnect)} register inputs moved, {len(removed)} cells removed\n\n")
        out.write("set eco_nets {\n")
        for net in sorted(nets_made, key=lambda text: int(text.split("_")[-1])):
            out.write(f"  {net}\n")
        out.write("}\n\nset eco_cells {\n")
        for name, master, point, connections in lines_cells:
            out.write(f"  {{{name} {master} {point[0]} {point[1]} {{{' '.join(braced(item) for item in connections)}}}}}\n")
        out.write("}\n\nset eco_registers {\n")
        for name, master, point, neighbour, root in register_lines:
            pins = [braced(pin) + " " + braced(net) for flop, pin, net in flops if flop == name]
            output = [braced(pin) + " " + braced(realized[net][1])
                      for pin, (direction, net) in new.netlist.cells[name]["pins"].items()
                      if direction == "OUTPUT" and net != "-"]
            out.write(f"  {{{braced(name)} {master} {point[0]} {point[1]} {braced(neighbour)} "
                      f"{{{' '.join(pins + output)}}}}}\n")
        out.write("}\n\nset eco_reconnect {\n")
        for name, pin, net in reconnect:
            out.write(f"  {{{braced(name)} {pin} {braced(net)}}}\n")
        out.write("}\n\nset eco_removed {\n")
        for name in removed:
            out.write(f"  {braced(name)}\n")
        out.write("}\n")

    with open(args.summary, "w") as summary:
        summary.write(f"endpoints changed\t{len(changed)}\n")
        summary.write(f"registers added\t{len(register_lines)}\n")
        summary.write(f"logic cells added\t{len(lines_cells)}\n")
        summary.write(f"cells removed\t{len(removed)}\n")
        summary.write(f"register inputs moved\t{len(reconnect)}\n")
        summary.write(f"nets made\t{len(nets_made)}\n")
        touched = set(nets_made) | {net for _, _, net in reconnect} | set(used_old)
        touched |= {old_cells[name]["pins"][pin][1] for name, pin, _ in reconnect}
        summary.write(f"nets touched\t{len(touched)}\n")
        for key in changed:
            summary.write(f"changed\t{'/'.join(key[1:])}\n")
        for name in removed:
            summary.write(f"removed\t{name}\t{removed_for[name]}\n")
    print(open(args.summary).read())


def braced(text):
    return "{" + text + "}" if re.search(r"[\[\]$ ]", text) else text


if __name__ == "__main__":
    main()
