#!/usr/bin/env python3
# Layout reading shared by the spare-cell plan and the spare-cell check:
# cell masters from LEF, and rows, cells, blockages and nets from a DEF.
# Lengths are in microns.

import gzip
import os
import re

# Cells that carry no logic: fill, taps and spacers. Fill is removed and
# put back around an insertion; taps stay.
FILL = re.compile(r"^(FILLER|FILL|DECAP)")
TAP = re.compile(r"^TAPCELL")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)$")
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# One spare cluster: function and master, without the threshold flavour
CLUSTER = [
    ("inv1", "INVx1"), ("inv4", "INVx4"), ("buf2", "BUFx2"), ("buf4", "BUFx4"),
    ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("and2", "AND2x2"), ("or2", "OR2x2"),
    ("aoi21", "AOI21x1"), ("oai21", "OAI21x1"), ("ao22", "AO22x1"), ("xor2", "XOR2x1"),
    ("xnor2", "XNOR2x1"), ("icg", "ICGx1"), ("dff0", "SDFHx1"), ("dff1", "SDFHx1"),
    ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1"),
]


class CannotRead(Exception):
    pass


# A master's name without its threshold flavour, and the flavour (R, L,
# SL or None)
def flavour(master):
    match = FLAVOUR.match(master)
    return match.groups() if match else (master, None)


def read_text(path):
    if not os.access(path, os.R_OK):
        raise CannotRead(f"cannot read {path}")
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


# Each macro's size, class and signal pins with their directions
def read_masters(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.pins[pin] = "INOUT"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                master.pins[pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del master.pins[pin]
                pin = None
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                master.width, master.height = float(words[1]), float(words[3])
            elif pin is None and words[0] == "CLASS" and not master.kind:
                master.kind = " ".join(word for word in words[1:] if word != ";")
    return masters


class Cell:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Row:
    def __init__(self, name, site, x, y, orient, count, step):
        self.name = name
        self.site = site
        self.x = x
        self.y = y
        self.orient = orient
        self.count = count
        self.step = step


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.cells = {}
        self.blockages = []
        self.pins = {}
        self.ports = {}
        self.nets = {}
        self.wires = {}
        self.repeated = []


NUMBER = r"-?\d+(?:\.\d+)?"


# Rows, placed cells, placement blockages, pins with their nets and
# directions, each net's pins and, for
# the nets named in wired_nets (or every net if it is None), the box of
# each of its wire segments
def read_def(path, wired_nets=()):
    layout = Layout()
    section = None
    statement = []
    text = read_text(path)
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / layout.units for value in re.findall(NUMBER, line)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                layout.rows.append(Row(words[1], words[2], float(words[3]) / layout.units,
                                       float(words[4]) / layout.units, words[5], int(words[7]),
                                       float(words[11]) / layout.units))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                section = words[0]
                statement = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.append(line.strip())
        if not statement[-1].endswith(";"):
            continue
        joined, statement = " ".join(statement), []
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             joined)
            name = joined.split()[1]
            if name in layout.cells:
                layout.repeated.append(name)
            if match:
                name, master, status, x, y, orient = match.groups()
                layout.cells[name] = Cell(name, master, float(x) / layout.units, float(y) / layout.units, orient,
                                          status)
            else:
                words = joined.split()
                layout.cells[words[1]] = Cell(words[1], words[2], None, None, None, "UNPLACED")
        elif section == "BLOCKAGES":
            if re.match(r"-\s+PLACEMENT", joined):
                for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined):
                    x1, y1, x2, y2 = (float(value) / layout.units for value in box)
                    layout.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", joined)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", joined)
            if match:
                layout.ports[match.group(1)] = (match.group(2), direction.group(1) if direction else "INOUT")
            placed = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined)
            if match and placed:
                layout.pins[match.group(1)] = (float(placed.group(1)) / layout.units,
                                               float(placed.group(2)) / layout.units)
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)", joined)
            if not match:
                continue
            name = match.group(1)
            head, _, routing = joined.partition("+")
            layout.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
            if wired_nets is None or name in wired_nets:
                layout.wires[name] = wire_boxes(routing, layout.units)
    if layout.units is None or layout.die is None:
        raise CannotRead(f"{path} has no UNITS or DIEAREA")
    if not layout.cells:
        raise CannotRead(f"{path} has no COMPONENTS")
    return layout


# Boxes of the straight pieces of one net's wires
def wire_boxes(routing, units):
    boxes = []
    routing = re.sub(r"RECT\s*\([^)]*\)", " ", routing)
    for segment in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b", routing):
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment):
            last = points[-1] if points else (None, None)
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            if x is not None and y is not None:
                points.append((x, y))
        for first, second in zip(points, points[1:] or points):
            boxes.append((min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1])))
    return boxes


# A cell's box from its origin and its master's size; a rotated
# orientation swaps width and height
def cell_box(cell, master):
    width, height = master.width, master.height
    if cell.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (cell.x, cell.y, cell.x + width, cell.y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Distance from a point to a box, zero inside it
def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def standard(master):
    return master is not None and master.kind.startswith("CORE")


def physical_only(name):
    return FILL.match(name) is not None or TAP.match(name) is not None


# Every placed standard cell of the level that carries logic: fill, taps
# and end caps are left out
def placed_cells(layout, masters):
    cells = []
    for cell in layout.cells.values():
        master = masters.get(cell.master)
        if cell.x is None or not standard(master) or physical_only(cell.master):
            continue
        cells.append(cell)
    return cells


# Nets by their pins: for each (cell, pin) the net it is on
def pin_nets(layout):
    found = {}
    for net, pins in layout.nets.items():
        for cell, pin in pins:
            found[(cell, pin)] = net
    return found


# Leakage of each wanted cell in the first file's unit: its
# cell_leakage_power or, as the ASAP7 files give none, the sum of its
# leakage_power groups that have no when condition
POWER_SCALE = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
BRACE = re.compile(r"[{}]")


def read_leakage(paths, wanted):
    leakage = {}
    unit = None
    header = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        declared = re.search(r'leakage_power_unit\s*:\s*"?\s*(\d+(?:\.\d+)?)\s*([fpnum]?W)\b', text)
        if not declared:
            raise CannotRead(f"{path} has no leakage_power_unit")
        factor = float(declared.group(1)) * POWER_SCALE[declared.group(2)]
        if unit is None:
            number = declared.group(1)
            unit = (factor, declared.group(2) if float(number) == 1 else number + declared.group(2))
        scale = factor / unit[0]
        for match in header.finditer(text):
            name = match.group(1)
            if name not in wanted or name in leakage:
                continue
            depth = 1
            end = None
            for brace in BRACE.finditer(text, match.end()):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    end = brace.start()
                    break
            if end is None:
                raise CannotRead(f"{path}: cell {name} is not closed")
            body = text[match.end():end]
            total = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if total:
                leakage[name] = float(total.group(1)) * scale
                continue
            values = []
            for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
                value = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group)
                if value and not re.search(r"\bwhen\s*:", group):
                    values.append(float(value.group(1)))
            if values:
                leakage[name] = sum(values) * scale
    return leakage, unit[1] if unit else None
