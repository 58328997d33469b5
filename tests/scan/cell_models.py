#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

# A register's output changes this long after its clock edge (ns), so that
# a clock that reaches the next register through more zero-delay buffers
# still samples the old value.
REGISTER_DELAY = "0.01"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# Liberty groups: (name, arguments, attributes, subgroups)
class Group:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, name):
        return [group for group in self.groups if group.name == name]


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*\'&|^]+|[(){}:;,]', re.S)


class Tokens:
    def __init__(self, text):
        self.matches = TOKEN.finditer(text.replace("\\\n", " "))
        self.waiting = []

    def __next__(self):
        if self.waiting:
            return self.waiting.pop()
        for match in self.matches:
            token = match.group(0)
            if not token.isspace() and not token.startswith("/*"):
                return token
        raise ValueError("the Liberty file ends inside a group")

    def push(self, token):
        self.waiting.append(token)


# A simple attribute ends at its semicolon or, without one, at the line end
def parse_group(stream, group):
    while True:
        token = next(stream)
        if token == "}":
            return group
        following = next(stream)
        if following == ":":
            group.attributes[token] = next(stream).strip('"')
            ending = next(stream)
            if ending != ";":
                stream.push(ending)
        elif following == "(":
            arguments = []
            while (item := next(stream)) != ")":
                if item != ",":
                    arguments.append(item.strip('"'))
            ending = next(stream)
            if ending == "{":
                group.groups.append(parse_group(stream, Group(token, arguments)))
            elif ending != ";":
                stream.push(ending)
        else:
            raise ValueError(f"unexpected {following!r} after {token}")


def find_cells(paths, wanted):
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        for match in header.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            stream = Tokens(text[match.end():])
            cells[name] = parse_group(stream, Group("cell", [name]))
    return cells


# Liberty Boolean expressions to Verilog
class Expression:
    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse(self):
        result = self.any_of()
        if self.peek() is not None:
            raise ValueError(f"cannot read {' '.join(self.items)}")
        return result

    def any_of(self):
        terms = [self.either()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.either())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def either(self):
        terms = [self.all_of()]
        while self.peek() == "^":
            self.take()
            terms.append(self.all_of())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def all_of(self):
        terms = [self.unary()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.unary() + ")"
        item = self.take()
        if item == "(":
            result = self.any_of()
            if self.take() != ")":
                raise ValueError(f"unbalanced {' '.join(self.items)}")
        elif item in ("0", "1"):
            result = "1'b" + item
        elif item and re.match(r"[A-Za-z_]", item):
            result = item
        else:
            raise ValueError(f"cannot read {' '.join(self.items)}")
        while self.peek() == "'":
            self.take()
            result = "(~" + result + ")"
        return result


def verilog(text):
    return Expression(text).parse()


def preset_value(code):
    return {"L": "1'b0", "H": "1'b1"}.get(code, "1'bx")


def write_register(lines, group, kind):
    state, complement = (group.arguments + [None])[:2]
    lines.append(f"  reg {state};")
    if complement:
        lines.append(f"  wire {complement} = ~{state};")
    attributes = group.attributes
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    if clear:
        lines.append(f"  wire clear = {verilog(clear)};")
    if preset:
        lines.append(f"  wire preset = {verilog(preset)};")
    if kind == "ff":
        lines.append(f"  wire clocked = {verilog(attributes['clocked_on'])};")
        events = ["posedge clocked"] + (["posedge clear"] if clear else []) + (["posedge preset"] if preset else [])
        lines.append(f"  always @({' or '.join(events)})")
        update = f"{state} <= #{REGISTER_DELAY} {verilog(attributes['next_state'])};"
    else:
        lines.append(f"  wire enabled = {verilog(attributes['enable'])};")
        lines.append("  always @*")
        update = f"if (enabled) {state} <= #{REGISTER_DELAY} {verilog(attributes['data_in'])};"
    branches = []
    if clear and preset:
        value = preset_value(attributes.get("clear_preset_var1", "X"))
        branches.append(f"if (clear && preset) {state} <= #{REGISTER_DELAY} {value};")
    if clear:
        branches.append(f"if (clear) {state} <= #{REGISTER_DELAY} 1'b0;")
    if preset:
        branches.append(f"if (preset) {state} <= #{REGISTER_DELAY} 1'b1;")
    branches.append(update)
    lines.append("    " + "\n    else ".join(branches))


def write_cell(name, cell):
    pins = [pin for pin in cell.find("pin") if pin.attributes.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin.arguments[0] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin.attributes['direction']} {pin.arguments[0]};")
    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        # Integrated clock gate: the enables pass a latch while the clock
        # is at rest, and the latch's output gates the clock
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin.attributes.get(key) == "true":
                    role[key] = pin.arguments[0]
        if not gating.startswith("latch_posedge") or len(role) < 3:
            raise ValueError(f"{name}: clock gate {gating} is not modelled")
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable += " | " + role["clock_gate_test_pin"]
        lines.append("  reg latched;")
        lines.append(f"  always @* if (!{clock}) latched = {enable};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & latched;")
    else:
        for kind in ("ff", "latch"):
            for group in cell.find(kind):
                write_register(lines, group, kind)
        if cell.find("statetable"):
            raise ValueError(f"{name}: state tables are not modelled")
        for pin in pins:
            if pin.attributes["direction"] != "output":
                continue
            function = pin.attributes.get("function")
            if function is None:
                raise ValueError(f"{name}: output {pin.arguments[0]} has no function")
            lines.append(f"  assign {pin.arguments[0]} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    defined = set()
    used = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.M)
    for path in netlists:
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for match in instance.finditer(text):
            master = match.group(1)
            if master in KEYWORDS:
                continue
            empty = match.group(3) is not None
            used[master] = used.get(master, True) and empty
    return defined, used


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells that netlists use, from Liberty.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--defined", nargs="*", default=[], help="Verilog files whose modules need no model")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    defined, used = used_cells(arguments.netlist + arguments.defined)
    wanted = {name for name in used if name not in defined}
    cells = find_cells(arguments.liberty, wanted)
    models = ["`timescale 1ns/1ps", ""]
    physical = []
    for name in sorted(wanted):
        if name in cells:
            models.append(write_cell(name, cells[name]))
        elif used[name]:
            # Cells without a Liberty view, such as taps, have no pins
            models.append(f"module {name} ();\nendmodule")
            physical.append(name)
        else:
            sys.exit(f"cell_models: {name} has no Liberty view, yet its instances have pins")
        models.append("")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(models))
    print(f"cell_models: {len(wanted)} cells, {len(physical)} without pins, written to {arguments.output}")


if __name__ == "__main__":
    main()
