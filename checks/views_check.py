#!/usr/bin/env python3
# ============================================================================
# views_check.py
# Hand-off views against layout, plan and port timing
# ============================================================================

import argparse
import bisect
import re
import sys
import tomllib
from decimal import Decimal
from pathlib import Path


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def to_nm(text, scale):
    try:
        return int((Decimal(text) * scale).to_integral_exact())
    except ArithmeticError:
        raise Unreadable(f"{text} is not a number on the {Decimal(1) / scale} um grid")


def bus_shape(bits):
    """Group bit names into {port: (msb, lsb)}, a single bit being (None, None)."""
    shapes = {}
    for name in bits:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            shapes.setdefault(match[1], []).append(int(match[2]))
        else:
            shapes[name] = None
    result = {}
    for name, indices in shapes.items():
        if indices is None:
            result[name] = (None, None)
        elif sorted(indices) != list(range(min(indices), max(indices) + 1)):
            result[name] = ("gap", "gap")
        else:
            result[name] = (max(indices), min(indices))
    return result


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def read_lef(path, design):
    tokens = re.sub(r"#[^\n]*", " ", read_text(path)).replace(";", " ; ").split()
    scale = Decimal(1000)
    size = None
    pins = {}
    position = 0
    in_macro = False
    while position < len(tokens):
        token = tokens[position]
        if token == "DATABASE" and tokens[position + 1] == "MICRONS":
            scale = Decimal(tokens[position + 2])
            position += 3
        elif token == "MACRO":
            in_macro = tokens[position + 1] == design
            position += 2
        elif in_macro and token == "SIZE":
            size = (to_nm(tokens[position + 1], scale), to_nm(tokens[position + 3], scale))
            position += 4
        elif in_macro and token == "PIN":
            name = tokens[position + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            position += 2
            layer = None
            while tokens[position:position + 2] != ["END", name]:
                word = tokens[position]
                if word == "DIRECTION":
                    pin["direction"] = tokens[position + 1]
                elif word == "USE":
                    pin["use"] = tokens[position + 1]
                elif word == "LAYER":
                    layer = tokens[position + 1]
                elif word == "RECT":
                    corners = [to_nm(value, scale) for value in tokens[position + 1:position + 5]]
                    pin["shapes"].append((layer, *corners))
                elif word in ("POLYGON", "VIA"):
                    raise Unreadable(f"{path}: pin {name} has a {word}, which this check does not read")
                position += 1
                if position >= len(tokens):
                    raise Unreadable(f"{path}: pin {name} has no END")
            if name in pins:
                raise Unreadable(f"{path}: pin {name} is defined twice")
            pins[name] = pin
            position += 2
        elif in_macro and token == "END" and tokens[position + 1] == design:
            in_macro = False
            position += 2
        else:
            position += 1
    if size is None or not pins:
        raise Unreadable(f"{path}: no MACRO {design} with SIZE and pins")
    return {"size": size, "pins": pins}


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    scale = None
    die = None
    pins = {}
    try:
        channel = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = Decimal(1000) / Decimal(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [Decimal(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or scale is None:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle after UNITS")
                die = tuple(int(value * scale) for value in numbers)
            elif line.startswith("PINS "):
                count = int(line.split()[1])
                text = []
                for line in channel:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                else:
                    raise Unreadable(f"{path}: PINS has no END")
                break
        else:
            raise Unreadable(f"{path}: no PINS section")
    if die is None or die[:2] != (0, 0):
        raise Unreadable(f"{path}: DIEAREA missing or not at the origin")
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unexpected text in PINS: {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        boxes = []
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" and boxes:
                raise Unreadable(f"{path}: pin {name} has more than one PORT")
            elif word == "LAYER":
                if words[index + 2] != "(" or words[index + 6] != "(":
                    raise Unreadable(f"{path}: pin {name} has a LAYER without a box")
                corners = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                boxes.append((words[index + 1], corners))
            elif word in ("POLYGON", "VIA", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                raise Unreadable(f"{path}: pin {name} has {word}, which this check does not read")
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = ORIENTATIONS[words[index + 5]]
                for layer, (x1, y1, x2, y2) in boxes:
                    points = [orient(x1, y1), orient(x2, y2)]
                    xs = sorted(point[0] + x for point in points)
                    ys = sorted(point[1] + y for point in points)
                    pin["shapes"].append((layer, int(xs[0] * scale), int(ys[0] * scale),
                                          int(xs[1] * scale), int(ys[1] * scale)))
        if not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} is not placed")
        pins[name] = pin
    if len(pins) != count:
        raise Unreadable(f"{path}: PINS says {count} pins, {len(pins)} read")
    return {"size": (die[2], die[3]), "pins": pins}


def side_of(shapes, size):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 == 0:
            sides.add("west")
        if x2 == size[0]:
            sides.add("east")
        if y1 == 0:
            sides.add("south")
        if y2 == size[1]:
            sides.add("north")
    return sides.pop() if len(sides) == 1 else "+".join(sorted(sides)) or "inside"


# ----------------------------------------------------------------------------
# Verilog netlist header
# ----------------------------------------------------------------------------
def read_netlist_ports(path, design):
    text = []
    try:
        with open(path) as channel:
            for line in channel:
                if re.match(r"\s*(wire|assign|endmodule)\b", line) and text:
                    break
                if text or re.match(rf"\s*module\s+{re.escape(design)}\b", line):
                    text.append(line)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not text:
        raise Unreadable(f"{path}: no module {design}")
    header = "".join(text)
    order = re.match(rf"\s*module\s+{re.escape(design)}\s*\((.*?)\)\s*;", header, re.S)
    if not order:
        raise Unreadable(f"{path}: module {design} has no port list")
    names = [name.strip() for name in order[1].split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header[order.end():], re.M):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if sorted(names) != sorted(ports):
        raise Unreadable(f"{path}: port list and declarations of {design} differ")
    return ports


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def fail(message):
        line = sum(1 for token in tokens[:position] if token == "\n") + 1
        raise Unreadable(f"{path} line {line}: {message}")

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def statements(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                fail("file ends inside a group")
            if tokens[position] == "}":
                position += 1
                return
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == "(":
                values = arguments()
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    statements(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            elif position < len(tokens) and tokens[position] == ":":
                position += 1
                if tokens[position] in ("\n", ";", "}"):
                    fail(f"attribute {name} has no value")
                group.attributes[name] = tokens[position].strip('"')
                position += 1
                if tokens[position] == ";":
                    position += 1
                elif tokens[position] not in ("\n", "}"):
                    fail(f"attribute {name} is not ended")
            else:
                fail(f"cannot read the statement at {name}")

    skip_newlines()
    if position >= len(tokens) or tokens[position] != "library" or tokens[position + 1] != "(":
        fail("no library group")
    position += 1
    library = Group("library", arguments())
    skip_newlines()
    if tokens[position] != "{":
        fail("library has no body")
    position += 1
    statements(library)
    return library


def liberty_scales(library, path):
    time_unit = library.attributes.get("time_unit")
    capacitance_unit = library.attributes.get("capacitive_load_unit")
    times = {"1ps": 1.0, "1ns": 1000.0}
    capacitances = {"ff": 1.0, "pf": 1000.0}
    if time_unit not in times or not capacitance_unit or len(capacitance_unit) != 2 \
            or capacitance_unit[1].lower() not in capacitances:
        raise Unreadable(f"{path}: time or capacitance unit not ps/ns and fF/pF")
    return times[time_unit], float(capacitance_unit[0]) * capacitances[capacitance_unit[1].lower()]


def table_values(group, attribute, path):
    if attribute not in group.attributes:
        raise Unreadable(f"{path}: {group.kind} has no {attribute}")
    try:
        return [float(value) for item in group.attributes[attribute] for value in item.split(",")]
    except ValueError:
        raise Unreadable(f"{path}: {group.kind} {attribute} is not numeric")


def read_liberty(path, design):
    library = parse_liberty(path)
    time_scale, capacitance_scale = liberty_scales(library, path)
    cells = [cell for cell in library.children("cell") if cell.arguments == [design]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no single cell {design}")
    bus_types = {}
    for group in library.children("type"):
        attributes = group.attributes
        try:
            bus_types[group.arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]),
                                             int(attributes["bit_width"]))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: type {group.arguments} lacks bit_from, bit_to or bit_width")

    ports = {}
    arcs = {}

    def read_pin(group, direction):
        name = group.arguments[0]
        direction = group.attributes.get("direction", direction)
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                edge = "rise" if "rise" in table.kind else "fall"
                values = [value * time_scale for value in table_values(table, "values", path)]
                if "index_1" in table.attributes:
                    index = [value * capacitance_scale for value in table_values(table, "index_1", path)]
                else:
                    index = []
                if len(values) != max(len(index), 1):
                    raise Unreadable(f"{path}: {name} {kind} {table.kind} is not a scalar or a load table")
                arcs[(name, kind, related, edge)] = (index, values)
        return direction

    for group in cells[0].groups:
        if group.kind == "pin":
            direction = read_pin(group, None)
            ports[group.arguments[0]] = (direction, None, None)
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in bus_types:
                raise Unreadable(f"{path}: bus {group.arguments[0]} has no known bus_type")
            bit_from, bit_to, width = bus_types[bus_type]
            if abs(bit_from - bit_to) + 1 != width:
                raise Unreadable(f"{path}: type {bus_type} has a width that its range does not give")
            direction = group.attributes.get("direction")
            for pin in group.children("pin"):
                if read_pin(pin, direction) != direction:
                    raise Unreadable(f"{path}: a bit of {group.arguments[0]} differs in direction")
            ports[group.arguments[0]] = (direction, max(bit_from, bit_to), min(bit_from, bit_to))
    return {"ports": ports, "arcs": arcs}


def table_at(table, load):
    index, values = table
    if not index:
        return values[0]
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# ----------------------------------------------------------------------------
# Port timing reports
# ----------------------------------------------------------------------------
ROW = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
TIME_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
IGNORED = re.compile(r"^\s*$|^-+$|^\s*Cap\s+Delay\s+Time\s+Description\s*$|^\[WARNING STA-1010\]|^No paths found\.$")


def parse_paths(lines, where):
    paths = []
    current = None
    for number, line in lines:
        if line.startswith("Startpoint:"):
            current = {"rows": [], "sections": [[]], "start": line.split()[1], "line": number}
            paths.append(current)
            continue
        if IGNORED.match(line):
            if current is not None and not line.strip() and current["sections"][-1]:
                current["sections"].append([])
            continue
        if current is None:
            raise Unreadable(f"{where} line {number}: text outside a path: {line.strip()[:60]}")
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        elif re.match(r"^\s+\(.*\)\s*$", line) or line.startswith("            ("):
            continue
        elif TIME_ROW.match(line):
            current["sections"][-1].append({"label": TIME_ROW.match(line)[2],
                                            "time": float(TIME_ROW.match(line)[1])})
        elif ROW.match(line):
            match = ROW.match(line)
            current["sections"][-1].append({
                "cap": float(match[1]) if match[1] else None, "delay": float(match[2]),
                "time": float(match[3]), "edge": match[4], "label": match[5]})
        else:
            raise Unreadable(f"{where} line {number}: cannot read: {line.strip()[:60]}")
    for path in paths:
        if path.get("type") not in ("max", "min") or "group" not in path:
            raise Unreadable(f"{where} line {path['line']}: path without group or type")
        path["sections"] = [section for section in path["sections"] if section]
        if len(path["sections"]) < 2:
            raise Unreadable(f"{where} line {path['line']}: path without arrival and required parts")
    return paths


def row_index(rows, pattern, where):
    for index, row in enumerate(rows):
        if re.fullmatch(pattern, row["label"]):
            return index
    raise Unreadable(f"{where}: no row '{pattern}'")


def check_cells(rows, where):
    for row in rows:
        cell = re.fullmatch(r"\S+/\S+ \((\S+)\)", row["label"])
        if cell and not re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", cell[1]):
            raise Unreadable(f"{where}: the path passes {cell[1]}, which has no standard-cell derate")


def clock_from_pin(rows, where, register=None):
    """Clock name, edge, clock port, time from the port to the register's clock
    pin, that pin, and its row. Without a register, the last pin ends the clock."""
    edge_row = row_index(rows, r"clock \S+ \((rise|fall) edge\)", where)
    clock, edge = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", rows[edge_row]["label"]).groups()
    port_row = row_index(rows, r"\S+ \(in\)", where)
    pin_rows = [index for index, row in enumerate(rows)
                if index > port_row and re.fullmatch(r"\S+/\S+ \(\S+\)", row["label"])]
    if register is not None:
        pin_rows = [index for index in pin_rows if rows[index]["label"].startswith(register + "/")][:1]
    if not pin_rows:
        raise Unreadable(f"{where}: clock {clock} reaches no register pin")
    last = pin_rows[-1]
    check_cells(rows[port_row:last + 1], where)
    for index in range(port_row + 1, last + 1):
        if re.fullmatch(r"\S+ \((in|out)\)|input external delay|output external delay", rows[index]["label"]):
            raise Unreadable(f"{where}: clock path of {clock} is not a plain tree")
    port = rows[port_row]["label"].split()[0]
    return clock, edge, port, rows[last]["time"] - rows[port_row]["time"], rows[last]["label"].split()[0], last


EDGES = {"rise": "rising", "fall": "falling"}


def read_timing(path, derate):
    text = read_text(path).splitlines()
    blocks = []
    for number, line in enumerate(text, 1):
        if line.startswith("### "):
            blocks.append((line[4:].split(), []))
        elif line.startswith("# ") and not blocks:
            continue
        elif not blocks:
            raise Unreadable(f"{path} line {number}: text before the first report")
        else:
            blocks[-1][1].append((number, line))
    if not blocks:
        raise Unreadable(f"{path}: no reports")

    wires = {}
    early_clocks = {}
    for header, lines in blocks:
        if header[0] == "wire":
            if len(header) != 3 or lines:
                raise Unreadable(f"{path}: wire line of {' '.join(header[1:])} is not a port and a delay")
            wires[header[1]] = float(header[2])
            continue
        if header[0] == "capture_clock":
            where = f"{path}, clock of {header[1]}"
            paths = parse_paths(lines, where)
            if len(paths) != 1 or paths[0]["type"] != "min":
                raise Unreadable(f"{where}: expected one min path from {header[2]}")
            clock, edge, port, latency, pin, _ = clock_from_pin(paths[0]["sections"][0], where,
                                                                paths[0]["start"])
            if pin != header[2]:
                raise Unreadable(f"{where}: the report starts at {pin}, not {header[2]}")
            early_clocks[header[1]] = (clock, edge, port, latency)

    late, early = derate
    values = {}
    ports = {"input": set(), "output": set()}
    for header, lines in blocks:
        if header[0] in ("capture_clock", "wire"):
            continue
        if header[0] not in ("input", "output") or len(header) < 3 or header[2] not in ("rise", "fall"):
            raise Unreadable(f"{path}: unknown report header {' '.join(header)}")
        kind, port, edge = header[:3]
        ports[kind].add(port)
        where = f"{path}, {kind} {port} {edge}"
        paths = parse_paths(lines, where)
        if header[3:] == ["no", "endpoint"]:
            if paths:
                raise Unreadable(f"{where}: paths under a port without endpoints")
            continue
        for report in paths:
            arrival, required = report["sections"][0], report["sections"][1]
            data_end = row_index(arrival, r"data arrival time", where)
            if kind == "input":
                start = row_index(arrival, r"input external delay", where)
                pin_row = start + 1
                if arrival[pin_row]["label"] != f"{port} (in)":
                    raise Unreadable(f"{where}: the path does not start at {port}")
                check_cells(arrival[pin_row:data_end], where)
                data = arrival[data_end]["time"] - arrival[pin_row]["time"]
                check_row = row_index(required, r"library (setup|hold) time", where)
                check = required[check_row]["delay"]
                if any(row["label"] == "max_delay" for row in required):
                    matches = [clock for endpoint, clock in early_clocks.items()
                               if endpoint.rsplit("/", 1)[0] == report["end"]]
                    if len(matches) != 1:
                        raise Unreadable(f"{where}: no capture clock report for {report['end']}")
                    clock, clock_edge, clock_port, latency = matches[0]
                else:
                    clock, clock_edge, clock_port, latency, _, _ = clock_from_pin(required, where)
                if report["type"] == "max":
                    key = (port, f"setup_{EDGES[clock_edge]}", clock_port, edge)
                    value = data / late - latency / early - check
                else:
                    key = (port, f"hold_{EDGES[clock_edge]}", clock_port, edge)
                    value = latency / late - data / early + check
                detail = f"data {data:.1f}, clock {latency:.1f}, check {abs(check):.1f} ps"
                load = None
            else:
                clock, clock_edge, clock_port, _, _, clock_last = clock_from_pin(arrival, where, report["start"])
                port_row = row_index(arrival, rf"{re.escape(port)} \(out\)", where)
                check_cells(arrival[clock_last:port_row], where)
                driver = arrival[port_row - 1]
                if driver["cap"] is None:
                    raise Unreadable(f"{where}: no load on the driver of {port}")
                clock_row = row_index(arrival, rf"{re.escape(clock_port)} \(in\)", where)
                delay = arrival[data_end]["time"] - arrival[clock_row]["time"]
                key = (port, f"{EDGES[clock_edge]}_edge", clock_port, edge)
                value = delay / late
                detail = f"clock to port {delay:.1f} ps at {driver['cap']:.2f} fF"
                load = driver["cap"]
            if key in values:
                raise Unreadable(f"{where}: two paths for one arc")
            values[key] = {"value": value, "detail": detail, "load": load}
    return {"values": values, "ports": ports, "wires": wires}


def read_derates(path):
    factors = {}
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell|net)_delay\s*", line)
        if match:
            factors[(match[1], match[3])] = float(match[2])
    if len(factors) != 4 or factors[("late", "cell")] != factors[("late", "net")] \
            or factors[("early", "cell")] != factors[("early", "net")]:
        raise Unreadable(f"{path}: no single early and late derate for cells and wires")
    return factors[("late", "cell")], factors[("early", "cell")]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Views:
    def __init__(self, options):
        self.options = options
        self.cache = {}

    def get(self, name, reader):
        if name not in self.cache:
            try:
                self.cache[name] = reader()
            except Unreadable as error:
                self.cache[name] = error
        if isinstance(self.cache[name], Unreadable):
            raise self.cache[name]
        return self.cache[name]

    def plan(self):
        def read():
            try:
                return tomllib.loads(read_text(self.options.plan))
            except tomllib.TOMLDecodeError as error:
                raise Unreadable(f"{self.options.plan}: {error}")
        return self.get("plan", read)

    def design(self):
        return self.plan()["design"]

    def view(self, suffix):
        if not self.options.views:
            raise Unreadable(f"no views folder given for {suffix}")
        return Path(self.options.views) / f"{self.design()}{suffix}"

    def lef(self):
        return self.get("lef", lambda: read_lef(self.options.lef or self.view(".lef"), self.design()))

    def layout(self):
        if not self.options.layout:
            raise Unreadable("no final DEF given")
        return self.get("def", lambda: read_def_pins(self.options.layout))

    def netlist(self):
        return self.get("netlist", lambda: read_netlist_ports(self.options.netlist or self.view(".v"),
                                                              self.design()))

    def liberty(self, corner):
        path = self.options.liberty.get(corner) or self.view(f"_{corner}.lib")
        return self.get(f"liberty {corner}", lambda: read_liberty(path, self.design()))

    def constraints(self, mode):
        return Path(self.options.constraints) / f"{mode}.sdc"

    def timing(self, corner):
        if corner not in self.options.timing:
            raise Unreadable(f"no port timing report given for {corner}")
        derate = self.get("derate", lambda: read_derates(self.constraints("func")))
        return self.get(f"timing {corner}", lambda: read_timing(self.options.timing[corner], derate))


# ----------------------------------------------------------------------------
# Constraints and GDS
# ----------------------------------------------------------------------------
def sdc_summary(path):
    text = read_text(path)
    clocks = {name: (float(period), port) for name, period, port in re.findall(
        r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?([^\s}\]]+)\}?\]", text)}
    propagated = set(re.findall(r"set_propagated_clock\s+\[get_clocks\s+\{?([^\s}\]]+)\}?\]", text))
    if re.search(r"set_propagated_clock\s+\[all_clocks\]", text):
        propagated |= set(clocks)
    cases = {}
    for value, ports in re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", text):
        cases.update({port: value for port in ports.strip("{}").split()})
    if not clocks:
        raise Unreadable(f"{path}: no create_clock")
    return {"clocks": clocks, "propagated": propagated, "cases": cases}


def read_gds_top(path):
    try:
        import klayout.db
    except ImportError:
        raise Unreadable("the klayout Python module is not installed; run with $PYTHON_EXE")
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, tuple(to_nm(f"{value:.6f}", Decimal(1000)) for value in
                               (box.left, box.bottom, box.right, box.top))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def signal_pins(view):
    return {name: pin for name, pin in view["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def compare_ports(left, right, left_name, right_name):
    faults = []
    for name in sorted(set(left) | set(right)):
        if name not in right:
            faults.append(f"{name} only in {left_name}")
        elif name not in left:
            faults.append(f"{name} only in {right_name}")
        elif left[name] != right[name]:
            faults.append(f"{name} {describe(left[name])} in {left_name}, {describe(right[name])} in {right_name}")
    return faults


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def lef_ports(lef):
    pins = signal_pins(lef)
    ports = {}
    for name, (msb, lsb) in bus_shape(pins).items():
        if msb == "gap":
            ports[name] = ("bits missing", None, None)
            continue
        bits = [name] if msb is None else [f"{name}[{index}]" for index in range(lsb, msb + 1)]
        directions = {DIRECTIONS.get(pins[bit]["direction"], pins[bit]["direction"]) for bit in bits}
        ports[name] = (directions.pop() if len(directions) == 1 else "mixed", msb, lsb)
    return ports


def spec_ports(plan):
    ports = {}
    for name, port in plan["ports"].items():
        width = port["width"]
        ports[name] = (port["direction"], *((None, None) if width == 1 else (width - 1, 0)))
    return ports


def port_bits(ports, direction=None):
    bits = set()
    for name, (kind, msb, lsb) in ports.items():
        if direction in (None, kind):
            bits |= {name} if msb is None else {f"{name}[{index}]" for index in range(lsb, msb + 1)}
    return bits


def check_files(views):
    names = [f"{views.design()}{suffix}" for suffix in views.plan()["views"]]
    faults = [f"{name} missing or empty" for name in names
              if not (Path(views.options.views) / name).is_file()
              or not (Path(views.options.views) / name).stat().st_size]
    return f"{len(names) - len(faults)} of {len(names)}", "all", faults, "files of the hand-off set"


def check_gds(views):
    name, box = views.get("gds", lambda: read_gds_top(views.view(".gds")))
    size = views.lef()["size"]
    faults = []
    if name != views.design():
        faults.append(f"top cell {name}, not {views.design()}")
    if box != (0, 0, *size):
        faults.append(f"extent {box} nm, the abstract's outline is (0, 0, {size[0]}, {size[1]}) nm")
    return f"{box[2] / 1000:.3f} x {box[3] / 1000:.3f}", "outline", faults, f"top cell {name}"


def check_lef_def(views):
    lef, layout = views.lef(), views.layout()
    faults = []
    if lef["size"] != layout["size"]:
        faults.append(f"outline {lef['size']} nm in the LEF, die {layout['size']} nm in the DEF")
    for name in sorted(set(lef["pins"]) | set(layout["pins"])):
        if name not in layout["pins"]:
            faults.append(f"{name} only in the LEF")
            continue
        if name not in lef["pins"]:
            faults.append(f"{name} only in the DEF")
            continue
        mine, theirs = lef["pins"][name], layout["pins"][name]
        for field in ("direction", "use"):
            if mine[field] != theirs[field]:
                faults.append(f"{name} {field} {mine[field]} in the LEF, {theirs[field]} in the DEF")
        if mine["use"] in ("POWER", "GROUND"):
            if sorted(mine["shapes"]) != sorted(theirs["shapes"]):
                faults.append(f"{name} shapes differ")
            continue
        lef_side, def_side = side_of(mine["shapes"], lef["size"]), side_of(theirs["shapes"], layout["size"])
        lef_layers = sorted({shape[0] for shape in mine["shapes"]})
        def_layers = sorted({shape[0] for shape in theirs["shapes"]})
        if lef_side != def_side:
            faults.append(f"{name} on the {lef_side} side in the LEF, {def_side} in the DEF")
        elif lef_layers != def_layers:
            faults.append(f"{name} on {','.join(lef_layers)} in the LEF, {','.join(def_layers)} in the DEF")
        elif sorted(mine["shapes"]) != sorted(theirs["shapes"]):
            faults.append(f"{name} shape moved along the {lef_side} side")
    return (f"{len(lef['pins'])} pins", "equal", faults,
            "signal pins by side, layer and shape, supply pins by shape")


def check_lef_plan(views):
    plan, lef = views.plan(), views.lef()
    pins = signal_pins(lef)
    faults = []
    counts = {edge: 0 for edge in plan["edges"]}
    for name, port in plan["ports"].items():
        bits = [name] if port["width"] == 1 else [f"{name}[{index}]" for index in range(port["width"])]
        if port["edge"] not in plan["edges"]:
            raise Unreadable(f"{views.options.plan}: {name} is on edge {port['edge']}, which the plan lacks")
        layer = plan["edges"][port["edge"]]["layer"]
        for bit in bits:
            if bit not in pins:
                faults.append(f"{bit} missing from the LEF")
                continue
            side = side_of(pins[bit]["shapes"], lef["size"])
            layers = sorted({shape[0] for shape in pins[bit]["shapes"]})
            if side != port["edge"]:
                faults.append(f"{bit} on the {side} side, planned {port['edge']}")
            if layers != [layer]:
                faults.append(f"{bit} on {','.join(layers)}, planned {layer}")
            counts[port["edge"]] += 1
    for bit in sorted(set(pins) - port_bits(spec_ports(plan))):
        faults.append(f"{bit} is not in the plan")
    for name, edge in plan["edges"].items():
        if counts[name] != edge["pins"]:
            faults.append(f"{counts[name]} ports planned on the {name} edge, its pin count is {edge['pins']}")
    for name, place in plan.get("placement", {}).items():
        if place != "south middle":
            raise Unreadable(f"{views.options.plan}: placement {place} of {name} is not known")
        if name not in pins:
            continue
        shapes = pins[name]["shapes"]
        centre = (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2
        if abs(centre - lef["size"][0] / 2) > plan["grid_nm"]:
            faults.append(f"{name} centred at x = {centre / 1000:.3f} um, the middle is "
                          f"{lef['size'][0] / 2000:.3f} um")
    summary = ", ".join(f"{name} {counts[name]}" for name in plan["edges"])
    return f"{sum(counts.values())} pins", "plan", faults, summary


def check_lef_supplies(views):
    supplies = {name: pin["use"] for name, pin in views.lef()["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wanted = {name: "POWER" for name in views.plan()["supplies"]["power"]}
    wanted.update({name: "GROUND" for name in views.plan()["supplies"]["ground"]})
    faults = [f"{name} {use} in the LEF, planned {wanted.get(name, 'none')}"
              for name, use in sorted(supplies.items()) if wanted.get(name) != use]
    faults += [f"{name} missing from the LEF" for name in sorted(set(wanted) - set(supplies))]
    return f"{len(supplies)} pins", "plan", faults, "supply pins of the abstract"


def check_netlist_spec(views):
    netlist = views.netlist()
    faults = compare_ports(netlist, spec_ports(views.plan()), "the netlist", "the specification")
    return f"{len(netlist)} ports", "equal", faults, "names, directions and widths"


def check_netlist_lef(views):
    netlist, lef = views.netlist(), lef_ports(views.lef())
    faults = compare_ports(netlist, lef, "the netlist", "the LEF")
    return f"{len(lef)} ports", "equal", faults, "names, directions and bus widths"


def check_netlist_liberty(views, corner):
    netlist, liberty = views.netlist(), views.liberty(corner)["ports"]
    faults = compare_ports(netlist, liberty, "the netlist", f"the {corner} Liberty")
    return f"{len(liberty)} ports", "equal", faults, "names, directions and bus widths"


def check_sdc(views, mode):
    written = views.get(f"sdc {mode}", lambda: sdc_summary(views.view(f"_{mode}.sdc")))
    source = views.get(f"source {mode}", lambda: sdc_summary(views.constraints(mode)))
    faults = []
    if written["clocks"] != source["clocks"]:
        faults.append(f"clocks {written['clocks']}, the mode's constraints give {source['clocks']}")
    for clock in sorted(set(written["clocks"]) - written["propagated"]):
        faults.append(f"{clock} is not propagated")
    if written["cases"] != source["cases"]:
        faults.append(f"case analysis {written['cases']}, the mode's constraints give {source['cases']}")
    clocks = ", ".join(f"{name} {period:g}" for name, (period, _) in sorted(written["clocks"].items()))
    return f"{len(written['clocks'])} clocks", "mode", faults, f"{clocks} ps, propagated, case analysis"


KINDS = {"setup": r"setup_\w+", "hold": r"hold_\w+", "clock_to_output": r"\w+ing_edge"}


def check_timing(views, corner, kind):
    limit = views.plan()["timing"][corner][kind]
    liberty = views.liberty(corner)
    reference = views.timing(corner)
    model = {key: table for key, table in liberty["arcs"].items() if re.fullmatch(KINDS[kind], key[1])}
    measured = {key: value for key, value in reference["values"].items() if re.fullmatch(KINDS[kind], key[1])}
    wires = reference["wires"]
    faults = []
    for key in sorted(set(model) ^ set(measured)):
        port, arc, clock, edge = key
        where = "Liberty" if key in model else "block"
        faults.append(f"{port} {edge} {arc} to {clock} only in the {where}")

    worst = None
    for key in sorted(set(model) & set(measured)):
        port, arc, clock, edge = key
        arc_timing = measured[key]
        if port not in wires or clock not in wires:
            raise Unreadable(f"{views.options.timing[corner]}: no wire delay for {port} or {clock}")
        allowance = wires[port] + wires[clock]
        predicted = table_at(model[key], arc_timing["load"] or 0.0)
        difference = predicted - arc_timing["value"]
        excess = abs(difference) - allowance
        if worst is None or excess > worst[0]:
            worst = (excess, difference, allowance, f"{port} {edge}")
        if excess > limit:
            faults.append(f"{port} {edge}: Liberty {predicted:.1f} ps, block {arc_timing['value']:.1f} ps "
                          f"({arc_timing['detail']}), wires {allowance:.1f} ps")

    direction = "output" if kind == "clock_to_output" else "input"
    clocks = {key[2] for key in set(model) | set(measured)}
    expected = port_bits(views.netlist(), direction) - clocks
    for port in sorted(expected - reference["ports"][direction]):
        faults.append(f"{port} has no report")
    if worst is None:
        return "no arc", f"{limit:.1f} ps", faults or ["no arc to compare"], "no arc"
    note = (f"{len(set(model) & set(measured))} arcs, worst {worst[3]}: Liberty less block {worst[1]:+.1f} ps, "
            f"port wires {worst[2]:.1f} ps")
    return f"{worst[0]:+.1f} ps", f"{limit:.1f} ps", faults, note


def all_checks(corners, modes):
    checks = [("files", check_files), ("gds", check_gds), ("lef_def", check_lef_def),
              ("lef_plan", check_lef_plan), ("lef_supplies", check_lef_supplies),
              ("netlist_spec", check_netlist_spec), ("netlist_lef", check_netlist_lef)]
    for corner in corners:
        checks.append((f"netlist_lib_{corner}", lambda views, corner=corner: check_netlist_liberty(views, corner)))
    for mode in modes:
        checks.append((f"sdc_{mode}", lambda views, mode=mode: check_sdc(views, mode)))
    for corner in corners:
        for kind in KINDS:
            checks.append((f"{kind}_{corner}", lambda views, corner=corner, kind=kind:
                           check_timing(views, corner, kind)))
    return checks


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other, the final "
                                     "layout, the pin plan and the block's own port timing.")
    parser.add_argument("--plan", required=True, help="pin plan, view list and tolerances (TOML)")
    parser.add_argument("--constraints", required=True, help="folder of the mode constraints (func.sdc, shift.sdc)")
    parser.add_argument("--views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="layout", help="final DEF")
    parser.add_argument("--timing", action="append", default=[], metavar="CORNER=REPORT",
                        help="port timing report of views_timing.tcl")
    parser.add_argument("--lef", help="LEF in place of the one in --views")
    parser.add_argument("--netlist", help="netlist in place of the one in --views")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=LIB",
                        help="Liberty in place of the one in --views")
    parser.add_argument("--only", help="comma-separated names of the checks to run")
    parser.add_argument("--result", help="file that takes the result lines as well")
    options = parser.parse_args()
    try:
        options.timing = dict(item.split("=", 1) for item in options.timing)
        options.liberty = dict(item.split("=", 1) for item in options.liberty)
    except ValueError:
        parser.error("--timing and --liberty take CORNER=PATH")

    views = Views(options)
    lines = []
    try:
        checks = all_checks(views.plan()["corners"], views.plan()["modes"])
    except (Unreadable, KeyError) as error:
        checks = []
        lines.append(f"{'plan':<22} {'-':<14} {'-':<10} MISS  cannot run: {error}")
    if options.only:
        wanted = options.only.split(",")
        unknown = set(wanted) - {name for name, _ in checks}
        if unknown and checks:
            parser.error(f"no check named {', '.join(sorted(unknown))}")
        checks = [(name, check) for name, check in checks if name in wanted]

    missed = len(lines)
    for name, check in checks:
        try:
            figure, limit, faults, note = check(views)
        except Unreadable as error:
            figure, limit, faults, note = "-", "-", None, f"cannot run: {error}"
        except Exception as error:
            figure, limit, faults, note = "-", "-", None, f"cannot run: {type(error).__name__}: {error}"
        if faults:
            shown = "; ".join(faults[:3]) + (f"; {len(faults) - 3} more" if len(faults) > 3 else "")
            note = f"{len(faults)} fault{'s' if len(faults) > 1 else ''}: {shown}"
        state = "pass" if faults == [] else "MISS"
        missed += state == "MISS"
        lines.append(f"{name:<22} {figure:<14} {limit:<10} {state:<5} {note}")
    total = len(checks) + (len(lines) - len(checks))
    lines.append(f"views_check {'pass' if not missed else 'MISS'}: {total - missed} of {total} checks pass")
    print("\n".join(lines))
    if options.result:
        Path(options.result).write_text("\n".join(lines) + "\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
