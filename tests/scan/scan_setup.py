#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF")
CLOCK_GATES = re.compile(r"^ICG")
TIE_OUTPUTS = ((re.compile(r"^TIEHI"), "H"), (re.compile(r"^TIELO"), "L"))
SEARCH_DEPTH = 16


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        self.loads = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def root(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.aliases[first] = second


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


# Statements end at a semicolon, and endmodule is one of its own
def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    words = []
    for token in TOKEN.findall(text):
        if token in (";", "endmodule"):
            if words:
                yield words
            if token == "endmodule":
                yield [token]
            words = []
        else:
            words.append(token)
    if words:
        yield words


# Bits of a connection, most significant first
def expand(module, words):
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        if "'" in word:
            size, value = word.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            bits.extend(f"constant{digit}" for digit in digits.zfill(int(size)))
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "[":
            close = words.index("]", position)
            inside = words[position + 2:close]
            if ":" in inside:
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(f"{word}[{inside[0]}]")
            position = close + 1
        else:
            bits.extend(module.bits(word))
            position += 1
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for words in statements(Path(path).read_text()):
            head = words[0]
            if head == "module":
                module = Module(words[1], [word for word in words[2:] if word not in ("(", ")", ",")])
                modules[module.name] = module
                continue
            if head == "endmodule":
                module = None
                continue
            if module is None:
                continue
            if head in ("input", "output", "inout", "wire"):
                names = words[1:]
                width = None
                if names and names[0] == "[":
                    close = names.index("]")
                    width = (int(names[1]), int(names[3]))
                    names = names[close + 1:]
                for name in names:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.directions[name] = head
            elif head == "assign":
                equal = words.index("=")
                for left, right in zip(expand(module, words[1:equal]), expand(module, words[equal + 1:])):
                    module.join(left, right)
            else:
                instance = Instance(head, words[1])
                position = words.index("(", 2)
                while position < len(words):
                    if words[position] == "." and position + 2 < len(words):
                        pin = words[position + 1]
                        depth = 0
                        end = position + 2
                        while True:
                            if words[end] == "(":
                                depth += 1
                            elif words[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        instance.pins[pin] = expand(module, words[position + 3:end])
                        position = end + 1
                    else:
                        position += 1
                module.instances.append(instance)
    for module in modules.values():
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(reversed(bits)):
                    module.loads.setdefault(module.root(bit), []).append((instance, pin, index, len(bits)))
    return modules


# Follow buffers and inverters from a net to the next scan input or to
# the chain's own output port
def next_stops(modules, module, net, chain):
    stops = []
    pending = [(net, 0, 0)]
    output = module.root(f"scan_out[{chain}]")
    seen = set()
    while pending:
        net, inversions, depth = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == output:
            stops.append(("port", None, None, inversions))
        for instance, pin, index, width in module.loads.get(net, []):
            if instance.master in modules and pin == "scan_in":
                stops.append(("block", instance, index, inversions))
            elif SCAN_FLOPS.match(instance.master) and pin == "SI":
                stops.append(("flop", instance, None, inversions))
            elif depth < SEARCH_DEPTH and pin == "A" and "Y" in instance.pins and \
                    (BUFFERS.match(instance.master) or INVERTERS.match(instance.master)):
                inverted = 1 if INVERTERS.match(instance.master) else 0
                pending.append((module.root(instance.pins["Y"][0]), inversions + inverted, depth + 1))
    return stops


def trace(modules, module, chain, known):
    key = (module.name, chain)
    if key in known:
        return known[key]
    net = module.root(f"scan_in[{chain}]")
    length = 0
    inversions = 0
    for _ in range(1000000):
        stops = next_stops(modules, module, net, chain)
        if len(stops) != 1:
            places = ", ".join(f"{kind} {instance.name if instance else ''}" for kind, instance, _, _ in stops) or "nothing"
            raise ValueError(f"{module.name} chain {chain}: after {length} flops the chain reaches {places}")
        kind, instance, index, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            break
        if kind == "flop":
            length += 1
            inversions += 1
            net = module.root(instance.pins["QN"][0])
        else:
            inner = modules[instance.master]
            inner_length, inner_inversions = trace(modules, inner, index, known)
            length += inner_length
            inversions += inner_inversions
            outputs = instance.pins["scan_out"]
            net = module.root(outputs[len(outputs) - 1 - index])
    known[key] = (length, inversions)
    return known[key]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the testbench's DUT and chain table.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--gate-faults", help="write clock gates whose test enable is off scan_en here, and go on")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan_setup: no module {arguments.top} in {' '.join(arguments.netlist)}")
    top = modules[arguments.top]
    for port in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in top.directions:
            sys.exit(f"scan_setup: {arguments.top} has no port {port}")
    chains = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != chains:
        sys.exit("scan_setup: scan_in and scan_out differ in width")

    # Trace every chain
    known = {}
    lengths = []
    inverted = []
    for chain in range(chains):
        try:
            length, inversions = trace(modules, top, chain, known)
        except ValueError as error:
            sys.exit(f"scan_setup: {error}")
        print(f"scan_setup: chain {chain}: {length} flops, {inversions} inversions")
        lengths.append(length)
        inverted.append(inversions % 2)

    # Every scan flop must sit in a chain. A spare flop stays out of the
    # count only while its clock and scan enable are on tie cells, because
    # a live spare would shift outside every chain.
    left_out = {}
    counted = {}

    def tie_nets(module):
        nets = set()
        for instance in module.instances:
            for pattern, pin in TIE_OUTPUTS:
                if pattern.match(instance.master) and instance.pins.get(pin):
                    nets.add(module.root(instance.pins[pin][0]))
        return nets

    def scan_flops(module):
        if module.name in counted:
            return counted[module.name]
        tied = tie_nets(module)
        count = 0
        for instance in module.instances:
            if SCAN_FLOPS.match(instance.master) and instance.name.lstrip("\\").startswith("spare_"):
                for pin, role in (("CLK", "clock"), ("SE", "scan enable")):
                    bits = instance.pins.get(pin)
                    net = module.root(bits[0]) if bits else None
                    if net not in tied:
                        sys.exit(f"scan_setup: spare flop {module.name}/{instance.name}: its {role} is live "
                                 f"({pin} {'on ' + net if net else 'is not connected'})")
                left_out[module.name] = left_out.get(module.name, 0) + 1
            elif SCAN_FLOPS.match(instance.master):
                count += 1
            elif instance.master in modules:
                count += scan_flops(modules[instance.master])
        counted[module.name] = count
        return count

    total = scan_flops(top)

    # Every clock gate's test enable must come from the level's scan_en
    # port, through buffers at most, so that shift mode clocks every bank.
    # A spare gate stays out while its test enable is on a tie cell.
    gate_faults = []

    def check_gates(module):
        tied = tie_nets(module)
        buffered = {}
        for instance in module.instances:
            if BUFFERS.match(instance.master) and instance.pins.get("A") and instance.pins.get("Y"):
                buffered[module.root(instance.pins["Y"][0])] = module.root(instance.pins["A"][0])
        enable = module.root("scan_en")
        gates = 0
        for instance in module.instances:
            if not CLOCK_GATES.match(instance.master):
                continue
            bits = instance.pins.get("SE")
            net = module.root(bits[0]) if bits else None
            if instance.name.lstrip("\\").startswith("spare_") and net in tied:
                continue
            source = net
            for _ in range(SEARCH_DEPTH):
                if source not in buffered:
                    break
                source = buffered[source]
            if source != enable:
                gate_faults.append(f"clock gate {module.name}/{instance.name}: test enable on "
                                   f"{net if net else 'nothing'}, not on scan_en")
            gates += 1
        return gates

    for name in sorted(modules):
        if "scan_en" in modules[name].directions:
            print(f"scan_setup: {name}: {check_gates(modules[name])} clock gates")
    for fault in gate_faults:
        print(f"scan_setup: {fault}")
    if arguments.gate_faults:
        Path(arguments.gate_faults).write_text("".join(f"{fault}\n" for fault in gate_faults))
    elif gate_faults:
        sys.exit(f"scan_setup: {len(gate_faults)} clock gates with their test enable off scan_en")
    for name, count in left_out.items():
        print(f"scan_setup: left out {count} spare flops of {name}, clock and scan enable tied")
    if total != sum(lengths):
        sys.exit(f"scan_setup: the chains hold {sum(lengths)} of the {total} scan flops")

    # Connect the DUT: every clock to the testbench's clock, resets held
    # off, other inputs low
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            signal = port
        elif direction == "output":
            signal = ""
        elif "clk" in port:
            signal = "clock"
        elif "rst_n" in port:
            signal = "'1"
        else:
            signal = "'0"
        connections.append(f"    .{port}({signal})")
    output = Path(arguments.output_dir)
    output.mkdir(parents=True, exist_ok=True)
    (output / "scan_dut.svh").write_text(f"  {arguments.top} dut (\n" + ",\n".join(connections) + "\n  );\n")
    (output / "scan_chains.svh").write_text(
        f"  localparam int CHAINS = {chains};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
    print(f"scan_setup: {chains} chains, {sum(lengths)} scan flops, written to {output}")


if __name__ == "__main__":
    main()
