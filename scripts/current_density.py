#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# node coordinates are written to 0.1 nm and the layout is on a 1 nm grid
TOLERANCE = 0.002
BIN_UM = 20.0
# a node of the current file whose currents cannot sum to within this, in mA at the IR case's power
BALANCE_MA = 0.02
MAX_BALANCE_DEGREE = 16

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class CheckFailure(Exception):
    pass


def fail(message):
    raise CheckFailure(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    return path.read_text()


def parse_number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed value {text!r}")


def lef_statements(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    text = re.sub(r'"[^"]*"', '""', text)
    return text.split()


def skip_block(tokens, index, name):
    while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


def read_rects(tokens, index, end_words, where):
    layer = None
    rects = []
    while tokens[index].upper() not in end_words:
        word = tokens[index].upper()
        if word == "LAYER":
            layer = tokens[index + 1]
        elif word == "RECT":
            values = tokens[index + 1:index + 7]
            if values[0] == "MASK":
                values = values[2:]
            x0, y0, x1, y1 = (parse_number(value, where) for value in values[:4])
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word in ("POLYGON", "PATH"):
            fail(f"{where}: {word} shapes are not read")
        while tokens[index] != ";":
            index += 1
        index += 1
    return rects, index


class Technology:
    def __init__(self, path):
        self.path = path
        self.order = []
        self.kind = {}
        self.limit = {}
        self.vias = {}
        tokens = lef_statements(path)
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word == "LAYER" and index + 1 < len(tokens):
                name = tokens[index + 1]
                index += 2
                while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
                    if tokens[index] == "TYPE":
                        self.kind[name] = tokens[index + 1]
                    elif tokens[index] == "DCCURRENTDENSITY":
                        value = tokens[index + 2:index + 4]
                        if tokens[index + 1] != "AVERAGE" or value[1] != ";":
                            fail(f"{path}: the DCCURRENTDENSITY of {name} is not one AVERAGE value")
                        self.limit[name] = parse_number(value[0], f"{path}: {name}")
                    index += 1
                index += 2
                if self.kind.get(name) in ("ROUTING", "CUT"):
                    self.order.append(name)
            elif word == "VIA" and index + 1 < len(tokens):
                name = tokens[index + 1]
                index += 2
                if tokens[index].upper() == "DEFAULT":
                    index += 1
                rects, index = read_rects(tokens, index, ("END",), f"{path}: VIA {name}")
                index += 2
                self.vias[name] = ViaDefinition.from_rects(name, rects, self)
            elif word in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(tokens):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                index = skip_block(tokens, index + 1, word)
            else:
                index += 1

    def cut_between(self, lower, upper):
        if lower not in self.order or upper not in self.order:
            fail(f"{self.path} has no layer {lower if lower not in self.order else upper}")
        first, second = sorted((self.order.index(lower), self.order.index(upper)))
        between = self.order[first + 1:second]
        if len(between) != 1 or self.kind[between[0]] != "CUT":
            fail(f"{lower} and {upper} are not neighbouring routing layers in {self.path}")
        return between[0], self.order[first], self.order[second]

    def limit_of(self, layer):
        if self.limit.get(layer, 0.0) <= 0.0:
            fail(f"layer {layer} has no DCCURRENTDENSITY AVERAGE in {self.path}")
        return self.limit[layer]


class ViaDefinition:
    def __init__(self, name, cut, bottom, top, cuts, cut_area, shapes):
        self.name = name
        self.cut = cut
        self.bottom = bottom
        self.top = top
        self.cuts = cuts
        self.cut_area = cut_area
        self.shapes = shapes
        xs = [value for shape in shapes for value in (shape[1], shape[3])]
        ys = [value for shape in shapes for value in (shape[2], shape[4])]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        self.pads = {layer: tuple(function(shape[position] for shape in shapes if shape[0] == layer)
                                  for function, position in ((min, 1), (min, 2), (max, 3), (max, 4)))
                     for layer in (bottom, top)}
        cut_shapes = [shape for shape in shapes if shape[0] == cut]
        self.centre = ((min(s[1] for s in cut_shapes) + max(s[3] for s in cut_shapes)) / 2,
                       (min(s[2] for s in cut_shapes) + max(s[4] for s in cut_shapes)) / 2)

    @classmethod
    def from_rects(cls, name, rects, technology):
        cuts = [rect for rect in rects if technology.kind.get(rect[0]) == "CUT"]
        metals = sorted({rect[0] for rect in rects if technology.kind.get(rect[0]) == "ROUTING"},
                        key=technology.order.index)
        if not cuts or len({rect[0] for rect in cuts}) != 1 or len(metals) != 2:
            fail(f"via {name} does not have one cut layer between two metals")
        area = sum((rect[3] - rect[1]) * (rect[4] - rect[2]) for rect in cuts)
        return cls(name, cuts[0][0], metals[0], metals[1], len(cuts), area / len(cuts), rects)

    @classmethod
    def from_rule(cls, name, fields, where):
        cut_x, cut_y = fields["CUTSIZE"]
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = fields["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = fields["ENCLOSURE"]
        rows, columns = (int(value) for value in fields.get("ROWCOL", (1, 1)))
        origin_x, origin_y = fields.get("ORIGIN", (0.0, 0.0))
        offsets = fields.get("OFFSET", (0.0, 0.0, 0.0, 0.0))
        if "PATTERN" in fields:
            fail(f"{where}: via {name} has a cut PATTERN, which is not read")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes = [
            (cut, origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y),
            (bottom, origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
             origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y),
            (top, origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
             origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y),
        ]
        return cls(name, cut, bottom, top, rows * columns, cut_x * cut_y, shapes)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.kind = None
        self.pins = {}


def read_macros(path):
    macros = {}
    tokens = lef_statements(path)
    index = 0
    while index < len(tokens):
        if tokens[index] == "PROPERTYDEFINITIONS":
            index = skip_block(tokens, index + 1, "PROPERTYDEFINITIONS")
        elif tokens[index] == "MACRO":
            macro = Macro(tokens[index + 1])
            macros[macro.name] = macro
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == macro.name):
                word = tokens[index]
                if word == "SIZE":
                    macro.size = (parse_number(tokens[index + 1], path), parse_number(tokens[index + 3], path))
                    index += 4
                elif word == "CLASS":
                    macro.kind = tokens[index + 1]
                    index += 2
                elif word == "ORIGIN":
                    macro.origin = (parse_number(tokens[index + 1], path), parse_number(tokens[index + 2], path))
                    index += 3
                elif word == "PIN":
                    pin = tokens[index + 1]
                    index += 2
                    shapes = []
                    while not (tokens[index] == "END" and tokens[index + 1] == pin):
                        if tokens[index] == "PORT":
                            rects, index = read_rects(tokens, index + 1, ("END",), f"{path}: {macro.name} {pin}")
                            shapes.extend(rects)
                        index += 1
                    macro.pins[pin] = shapes
                    index += 2
                elif word == "OBS":
                    while tokens[index] != "END":
                        index += 1
                    index += 1
                else:
                    index += 1
            index += 2
        else:
            index += 1
    return macros


def read_lef(reader, path):
    try:
        return reader(path)
    except IndexError:
        fail(f"{path} ends inside a block")


def place(rect, x, y, orientation, size=None):
    turn = ORIENTATIONS.get(orientation)
    if turn is None:
        fail(f"unknown orientation {orientation}")
    shift_x, shift_y = 0.0, 0.0
    if size is not None:
        corners = [turn(0.0, 0.0), turn(size[0], size[1])]
        shift_x = -min(corner[0] for corner in corners)
        shift_y = -min(corner[1] for corner in corners)
    a = turn(rect[0], rect[1])
    b = turn(rect[2], rect[3])
    return (x + shift_x + min(a[0], b[0]), y + shift_y + min(a[1], b[1]),
            x + shift_x + max(a[0], b[0]), y + shift_y + max(a[1], b[1]))


class Index:
    def __init__(self):
        self.bins = defaultdict(list)
        self.items = []

    def add(self, box, item):
        position = len(self.items)
        self.items.append((box, item))
        for column in range(int(math.floor((box[0] - TOLERANCE) / BIN_UM)), int(math.floor((box[2] + TOLERANCE) / BIN_UM)) + 1):
            for row in range(int(math.floor((box[1] - TOLERANCE) / BIN_UM)), int(math.floor((box[3] + TOLERANCE) / BIN_UM)) + 1):
                self.bins[column, row].append(position)

    def near(self, first, second):
        seen = set()
        for column in range(int(math.floor(min(first[0], second[0]) / BIN_UM)) - 1, int(math.floor(max(first[0], second[0]) / BIN_UM)) + 2):
            for row in range(int(math.floor(min(first[1], second[1]) / BIN_UM)) - 1, int(math.floor(max(first[1], second[1]) / BIN_UM)) + 2):
                for position in self.bins.get((column, row), ()):
                    if position not in seen:
                        seen.add(position)
                        yield self.items[position]

    def at(self, x, y):
        for position in self.bins.get((int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM))), ()):
            box, item = self.items[position]
            if contains(box, x, y):
                yield box, item


def def_statements(lines, where):
    statement = []
    start = None
    for line_number, line in lines:
        words = line.split()
        if not words:
            continue
        if not statement:
            if words[0] != "-":
                fail(f"{where}:{line_number}: unparsed line {line.strip()[:100]!r}")
            start = line_number
        statement.extend(words)
        if words[-1] == ";":
            yield start, statement
            statement = []
    if statement:
        fail(f"{where}:{start}: statement not ended by ';'")


class Layout:
    def __init__(self, path, technology, macros, nets):
        self.path = path
        self.technology = technology
        self.nets = nets
        self.scale = None
        self.vias = {}
        self.connections = {net: [] for net in nets}
        self.wires = {net: defaultdict(Index) for net in nets}
        self.via_index = {net: defaultdict(Index) for net in nets}
        sections = self.sections(path)
        if "SPECIALNETS" not in sections:
            fail(f"{path} has no SPECIALNETS section")
        for start, statement in def_statements(sections.get("VIAS", []), path):
            self.read_via(start, statement)
        found = set()
        for start, statement in def_statements(sections["SPECIALNETS"], path):
            if statement[1] in nets:
                found.add(statement[1])
                self.read_special_net(start, statement)
        for net in nets:
            if net not in found:
                fail(f"{path} has no special net {net}")
        for start, statement in def_statements(sections.get("PINS", []), path):
            self.read_pin(start, statement)
        self.read_components(sections.get("COMPONENTS", []), macros)

    def sections(self, path):
        sections = {}
        current = None
        wanted = ("VIAS", "SPECIALNETS", "PINS", "COMPONENTS")
        if not Path(path).is_file():
            fail(f"cannot read {path}")
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if current is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                        self.scale = parse_number(words[3], f"{path}:{line_number}")
                    elif words[0] in wanted and len(words) == 3:
                        current = words[0]
                        sections[current] = []
                    elif words[0] == "NETS" and "SPECIALNETS" in sections and "COMPONENTS" in sections and "PINS" in sections:
                        break
                elif words[:2] == ["END", current]:
                    current = None
                else:
                    sections[current].append((line_number, line))
        if current is not None:
            fail(f"{path} ends inside its {current} section")
        if self.scale is None:
            fail(f"{path} has no UNITS DISTANCE MICRONS")
        return sections

    def micron(self, text, where):
        return parse_number(text, where) / self.scale

    def rect_at(self, statement, index, where):
        end = index + 3
        while statement[end] not in ("+", ";", "NEW"):
            end += 1
        values = [word for word in statement[index + 3:end] if word not in ("(", ")")]
        if len(values) != 4:
            fail(f"{where}: unparsed rectangle {' '.join(statement[index + 1:end])}")
        return statement[index + 2], [self.micron(value, where) for value in values], end

    def read_via(self, start, statement):
        where = f"{self.path}:{start}"
        name = statement[1]
        fields = {}
        rects = []
        index = 2
        counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
        while statement[index] != ";":
            if statement[index] != "+":
                fail(f"{where}: unparsed via field {statement[index]!r}")
            key = statement[index + 1]
            if key == "RECT":
                layer, (x0, y0, x1, y1), index = self.rect_at(statement, index, where)
                rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif key in counts:
                values = statement[index + 2:index + 2 + counts[key]]
                if key in ("LAYERS", "VIARULE", "PATTERN"):
                    fields[key] = values
                elif key == "ROWCOL":
                    fields[key] = [parse_number(value, where) for value in values]
                else:
                    fields[key] = [self.micron(value, where) for value in values]
                index += 2 + counts[key]
            else:
                fail(f"{where}: unparsed via field {key!r}")
        if rects:
            self.vias[name] = ViaDefinition.from_rects(name, rects, self.technology)
        elif all(key in fields for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
            self.vias[name] = ViaDefinition.from_rule(name, fields, where)
        else:
            fail(f"{where}: via {name} gives neither cut shapes nor a via rule")

    def via(self, name, where):
        if name in self.vias:
            return self.vias[name]
        if name in self.technology.vias:
            return self.technology.vias[name]
        fail(f"{where}: via {name} is defined neither in the DEF nor in the technology LEF")

    def add_wire(self, net, layer, box, source):
        if self.technology.kind.get(layer) != "ROUTING":
            fail(f"{self.path}: {net} has a wire on {layer}, which is no routing layer of the technology LEF")
        width = min(box[2] - box[0], box[3] - box[1])
        if width > 0:
            self.wires[net][layer].add(box, (width, source))

    def add_via(self, net, definition, x, y):
        box = (x + definition.box[0], y + definition.box[1], x + definition.box[2], y + definition.box[3])
        self.via_index[net][definition.cut].add(box, (x, y, definition))
        for layer, x0, y0, x1, y1 in definition.shapes:
            if layer != definition.cut:
                self.add_wire(net, layer, (x + x0, y + y0, x + x1, y + y1), "via metal")

    def read_special_net(self, start, statement):
        where = f"{self.path}:{start}"
        net = statement[1]
        index = 2
        while statement[index] == "(":
            close = statement.index(")", index)
            self.connections[net].append(tuple(statement[index + 1:close]))
            index = close + 1
        layer = None
        width = 0.0
        source = None
        point = None
        extension = None
        while index < len(statement) and statement[index] != ";":
            word = statement[index]
            if word == "+":
                key = statement[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 2 + (key == "SHIELD")
                    layer, width, source, point = statement[index], self.micron(statement[index + 1], where), "wire", None
                    index += 2
                elif key == "SHAPE":
                    source = statement[index + 2].lower()
                    index += 3
                elif key in ("USE", "SOURCE", "WEIGHT", "ESTCAP", "PATTERN", "ORIGINAL", "STYLE"):
                    index += 3
                elif key == "RECT":
                    rect_layer, (x0, y0, x1, y1), index = self.rect_at(statement, index, where)
                    self.add_wire(net, rect_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "rect")
                else:
                    fail(f"{where}: unparsed field + {key} in special net {net}")
            elif word == "NEW":
                layer, width, source, point = statement[index + 1], self.micron(statement[index + 2], where), "wire", None
                index += 3
            elif word == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"{where}: unparsed point ( {' '.join(values)} ) in special net {net}")
                x = point[0] if values[0] == "*" else self.micron(values[0], where)
                y = point[1] if values[1] == "*" else self.micron(values[1], where)
                next_extension = self.micron(values[2], where) if len(values) == 3 else width / 2
                if point is not None and width > 0:
                    self.add_path(net, layer, point, (x, y), width, extension, next_extension, source, where)
                point, extension = (x, y), next_extension
                index = close + 1
            elif layer is not None and point is not None:
                definition = self.via(word, where)
                index += 1
                columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                if index < len(statement) and statement[index] == "DO":
                    columns, rows = int(statement[index + 1]), int(statement[index + 3])
                    step_x, step_y = self.micron(statement[index + 5], where), self.micron(statement[index + 6], where)
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        self.add_via(net, definition, point[0] + column * step_x, point[1] + row * step_y)
                layer = definition.top if layer == definition.bottom else definition.bottom
            else:
                fail(f"{where}: unparsed word {word!r} in special net {net}")

    def add_path(self, net, layer, first, second, width, first_extension, second_extension, source, where):
        if first[0] != second[0] and first[1] != second[1]:
            fail(f"{where}: diagonal wire on {layer} in special net {net}")
        half = width / 2
        if first[1] == second[1]:
            left, right = sorted((first, second))
            extensions = (first_extension, second_extension) if left == first else (second_extension, first_extension)
            box = (left[0] - extensions[0], left[1] - half, right[0] + extensions[1], left[1] + half)
        else:
            low, high = sorted((first, second), key=lambda point: point[1])
            extensions = (first_extension, second_extension) if low == first else (second_extension, first_extension)
            box = (low[0] - half, low[1] - extensions[0], low[0] + half, high[1] + extensions[1])
        self.add_wire(net, layer, box, source)

    def read_pin(self, start, statement):
        where = f"{self.path}:{start}"
        text = " ".join(statement)
        net = re.search(r"\+ NET (\S+)", text)
        if not net or net.group(1) not in self.nets:
            return
        net = net.group(1)
        for port in re.split(r"\+ PORT", text)[1:] if "+ PORT" in text else [text]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                fail(f"{where}: pin of {net} is not placed")
            x, y = self.micron(placed.group(1), where), self.micron(placed.group(2), where)
            for layer, *values in re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                                             r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [self.micron(value, where) for value in values]
                self.add_wire(net, layer, place(corners, x, y, placed.group(3)), "block pin")
            if "+ POLYGON" in port or "+ VIA" in port:
                fail(f"{where}: pin shapes other than LAYER rectangles are not read")

    def read_components(self, lines, macros):
        # every instance pin that a special net connects, by name or through a wildcard
        wildcard = defaultdict(set)
        named = defaultdict(set)
        for net, connections in self.connections.items():
            for connection in connections:
                if len(connection) != 2:
                    continue
                if connection[0] == "*":
                    wildcard[connection[1]].add(net)
                elif connection[0] != "PIN":
                    named[connection[0]].add((connection[1], net))
        for start, statement in def_statements(lines, self.path):
            where = f"{self.path}:{start}"
            instance, master = statement[1], statement[2]
            text = " ".join(statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not placed:
                continue
            macro = macros.get(master)
            if macro is None:
                fail(f"{where}: instance {instance} of {master}, which no LEF given defines")
            x, y = self.micron(placed.group(1), where), self.micron(placed.group(2), where)
            source = "macro pin" if macro.kind == "BLOCK" else "cell pin"
            for pin, shapes in macro.pins.items():
                nets = set(wildcard.get(pin, ())) | {net for name, net in named.get(instance, ()) if name == pin}
                for net in nets:
                    for layer, *corners in shapes:
                        corners = [corners[0] + macro.origin[0], corners[1] + macro.origin[1],
                                   corners[2] + macro.origin[0], corners[3] + macro.origin[1]]
                        self.add_wire(net, layer, place(corners, x, y, placed.group(3), macro.size), source)


def contains(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def touch(first, second):
    return (first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE
            and first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE)


def wire_under(layout, net, layer, x0, y0, x1, y1):
    index = layout.wires[net].get(layer)
    if index is None:
        return None
    best = None
    first = list(index.at(x0, y0))
    for box, (width, source) in first:
        if contains(box, x1, y1) and (best is None or width > best[0]):
            best = (width, source)
    if best is not None:
        return best

    # a segment between two touching shapes, such as a rail and the finger of a cell pin,
    # takes the narrower of the two
    for box, (width, source) in first:
        for other_box, (other_width, other_source) in index.at(x1, y1):
            if touch(box, other_box):
                joined = (min(width, other_width), f"{source} and {other_source}" if source != other_source else source)
                if best is None or joined[0] > best[0]:
                    best = joined
    return best


def distance_to_segment(x, y, first, second):
    dx, dy = second[0] - first[0], second[1] - first[1]
    length = dx * dx + dy * dy
    share = 0.0 if length == 0 else min(1.0, max(0.0, ((x - first[0]) * dx + (y - first[1]) * dy) / length))
    return math.hypot(first[0] + share * dx - x, first[1] + share * dy - y)


def via_under(layout, net, cut, bottom_layer, bottom, top_layer, top):
    index = layout.via_index[net].get(cut)
    if index is None:
        return None

    # the solver joins a via to a node of each metal shape that the via's pads touch, and that node
    # can lie outside the via, so the via is found through the shapes under both ends
    ends = []
    for layer, point in ((bottom_layer, bottom), (top_layer, top)):
        shapes = layout.wires[net].get(layer)
        ends.append((layer, [box for box, _ in shapes.at(*point)] if shapes is not None else []))
    best = None
    for box, item in index.near(bottom, top):
        x, y, definition = item
        connected = True
        for layer, shapes in ends:
            pad = definition.pads[layer]
            pad = (x + pad[0], y + pad[1], x + pad[2], y + pad[3])
            connected = connected and any(touch(pad, shape) for shape in shapes)
        if connected:
            rank = distance_to_segment(x + definition.centre[0], y + definition.centre[1], bottom, top)
            if best is None or rank < best[0]:
                best = (rank, item, not (contains(box, *bottom) or contains(box, *top)))
    return None if best is None else best[1:]


def read_segments(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    raw = path.read_bytes()
    lines = raw.decode(errors="replace").split("\n")
    if lines[0].strip().split(",") != HEADER:
        fail(f"{path}:1: unparsed header, expected {','.join(HEADER)}")
    if lines[-1] != "":
        fail(f"{path}:{len(lines)}: unparsed line {lines[-1][:100]!r}, the file does not end with a complete row")
    segments = []
    for line_number, line in enumerate(lines[1:-1], 2):
        fields = line.strip().split(",")
        try:
            if len(fields) != 7 or not fields[0] or not fields[3]:
                raise ValueError
            values = [float(fields[column]) for column in (1, 2, 4, 5, 6)]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"{path}:{line_number}: unparsed line {line[:100]!r}")
        segments.append((fields[0], values[0], values[1], fields[3], values[2], values[3], abs(values[4])))
    if not segments:
        fail(f"{path} holds no segment")
    return segments


class Worst:
    def __init__(self):
        self.ratio = -1.0
        self.row = None
        self.over = 0
        self.count = 0

    def offer(self, ratio, row):
        self.count += 1
        if ratio > 1.0:
            self.over += 1
        if ratio > self.ratio:
            self.ratio, self.row = ratio, row


def unbalanced_nodes(segments, threshold_ma, scale):
    """Nodes of each layer at which no choice of the currents' directions lets them sum to zero.

    The file gives each current without its direction, so a node balances when some choice of signs
    brings the sum within the threshold; a cell injects far less than the threshold. Nodes with more
    than MAX_BALANCE_DEGREE segments are counted apart."""
    currents = defaultdict(list)
    for layer, x0, y0, other_layer, x1, y1, current in segments:
        currents[layer, x0, y0].append(current * 1000.0 * scale)
        currents[other_layer, x1, y1].append(current * 1000.0 * scale)
    unbalanced = defaultdict(int)
    crowded = defaultdict(int)
    worst = {}
    for (layer, x, y), values in currents.items():
        if len(values) > MAX_BALANCE_DEGREE:
            crowded[layer] += 1
            continue
        sums = {0.0}
        for value in values:
            sums = {total + value for total in sums} | {total - value for total in sums}
        residual = min(abs(total) for total in sums)
        if residual > threshold_ma:
            unbalanced[layer] += 1
            if residual > worst.get(layer, (0.0,))[0]:
                worst[layer] = (residual, x, y)
    return unbalanced, crowded, worst


def check_rail(net, path, layout, technology, scale, via_unit, model_layers):
    wires = defaultdict(Worst)
    modelled = defaultdict(Worst)
    arrays = defaultdict(float)
    joined = 0
    detached = 0
    segments = read_segments(path)
    for layer, x0, y0, other_layer, x1, y1, current in segments:
        current_ma = current * 1000.0 * scale
        if layer == other_layer:
            found = wire_under(layout, net, layer, x0, y0, x1, y1)
            if found is None:
                fail(f"{path}: the {net} segment on {layer} from ({x0}, {y0}) to ({x1}, {y1}) lies on no wire or pin of the layout")
            width, source = found
            joined += " and " in source
            limit = technology.limit_of(layer) * width
            (modelled if layer in model_layers else wires)[layer].offer(current_ma / limit, (x0, y0, x1, y1, width, source, current_ma, limit))
        else:
            cut, bottom_layer, top_layer = technology.cut_between(layer, other_layer)
            bottom, top = ((x0, y0), (x1, y1)) if layer == bottom_layer else ((x1, y1), (x0, y0))
            found = via_under(layout, net, cut, bottom_layer, bottom, top_layer, top)
            if found is None:
                fail(f"{path}: the {net} segment on {cut} from ({x0}, {y0}) to ({x1}, {y1}) lies on no via of the layout")
            (x, y, definition), outside = found
            detached += outside
            arrays[cut, x, y, definition.name] += current_ma

    # a via array carries the sum of the solver's resistors inside it, spread evenly over its cuts
    vias = defaultdict(Worst)
    for (cut, x, y, name), current_ma in arrays.items():
        definition = layout.via(name, layout.path)
        per_cut = technology.limit_of(cut) * definition.cuts
        per_area = per_cut * definition.cut_area
        ratios = {"cut": current_ma / per_cut, "cut-area": current_ma / per_area}
        vias[cut].offer(ratios[via_unit], (x, y, name, definition.cuts, definition.cut_area, current_ma, per_cut, per_area,
                                           ratios["cut"], ratios["cut-area"]))
    return wires, vias, joined, detached, len(arrays), modelled, unbalanced_nodes(segments, BALANCE_MA, scale)


def layer_order(technology, layers):
    return sorted(layers, key=technology.order.index)


def report(rails, technology):
    wire_rows = []
    via_rows = []
    for net, (wires, vias, joined, detached, arrays, modelled, balance) in rails.items():
        for layer in layer_order(technology, wires):
            x0, y0, x1, y1, width, source, current, limit = wires[layer].row
            wire_rows.append([net, layer, f"({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})", source, f"{width:.2f}",
                              f"{current:.3f}", f"{limit:.3f}", f"{wires[layer].ratio:.3f}", str(wires[layer].count)])
        for cut in layer_order(technology, vias):
            x, y, name, cuts, area, current, per_cut, per_area, cut_ratio, area_ratio = vias[cut].row
            via_rows.append([net, cut, f"({x:.2f}, {y:.2f})", name, str(cuts), f"{current:.3f}",
                             f"{per_cut:.3f}", f"{cut_ratio:.3f}", f"{per_area:.4f}", f"{area_ratio:.3f}", str(vias[cut].count)])
    return wire_rows, via_rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


WIRE_HEADER = ["rail", "layer", "worst wire at (um)", "on", "width (um)", "current (mA)", "limit (mA)", "ratio", "segments"]
VIA_HEADER = ["rail", "cut layer", "worst array at (um)", "via", "cuts", "current (mA)", "limit per cut reading (mA)",
              "ratio per cut", "limit per um2 reading (mA)", "ratio per um2", "arrays"]


def main():
    parser = argparse.ArgumentParser(description="static current of every power-grid wire and via array against the kit's DC limits")
    parser.add_argument("--current", action="append", required=True, help="NET.current.csv of the IR analysis, once per rail")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF with DCCURRENTDENSITY per layer")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF")
    parser.add_argument("--scale", type=float, required=True, help="factor from the analysed power to the IR case's power")
    parser.add_argument("--via-unit", choices=("cut", "cut-area"), required=True,
                        help="cut-layer limit in mA per cut or in mA per um2 of cut; the other reading is reported beside it")
    parser.add_argument("--by-rail-model", action="append", default=[], metavar="LAYER",
                        help="routing layer of the follow-pin rails, whose segments in the current file are reported "
                             "but judged by scripts/rail_current.py")
    parser.add_argument("--out", required=True, help="folder for current_density.rst and current_density.tsv")
    arguments = parser.parse_args()

    technology = read_lef(Technology, arguments.tech_lef)
    macros = {}
    for path in arguments.lef:
        macros.update(read_lef(read_macros, path))
    rails = {}
    for path in arguments.current:
        net = Path(path).name.split(".")[0]
        if net in rails:
            fail(f"two current files for {net}: {rails[net]} and {path}")
        rails[net] = path
    layout = Layout(arguments.def_path, technology, macros, list(rails))
    for layer in arguments.by_rail_model:
        if technology.kind.get(layer) != "ROUTING":
            fail(f"{layer} is no routing layer of {arguments.tech_lef}")
    model_layers = set(arguments.by_rail_model)
    results = {net: check_rail(net, path, layout, technology, arguments.scale, arguments.via_unit, model_layers)
               for net, path in rails.items()}

    wire_rows, via_rows = report(results, technology)
    reading = "mA per cut" if arguments.via_unit == "cut" else "mA per um2 of cut"
    text = [
        "Current density of the power grid",
        "==================================",
        "",
        f"Layout {arguments.def_path}, currents of {', '.join(rails.values())} scaled by {arguments.scale:g}.",
        f"The limits are the DCCURRENTDENSITY AVERAGE values of {arguments.tech_lef}, and cut layers are judged in {reading}.",
        "The SG13G2 Process Specification (Rev. 1.2), section 2.15 Maximum Current Densities, gives the via limits in mA per via.",
        "Signal and clock nets are not checked, because the technology LEF gives no AC limit.",
        "",
        rst_table(WIRE_HEADER, wire_rows),
        "",
        rst_table(VIA_HEADER, via_rows),
        "",
    ]
    for net, (wires, vias, joined, detached, arrays, modelled, balance) in results.items():
        text.append(f"{net}: {sum(worst.count for worst in wires.values())} wire segments judged ({joined} across two touching shapes, "
                    f"judged at the narrower one) and {arrays} via arrays ({detached} via segments with neither end on the array's pads).")
    text.append("")
    for net, (wires, vias, joined, detached, arrays, modelled, balance) in results.items():
        unbalanced, crowded, worst = balance
        for layer in layer_order(technology, set(unbalanced) | set(crowded) | set(modelled)):
            line = (f"{net} {layer}: {unbalanced.get(layer, 0)} nodes of the current file whose currents cannot sum to within "
                    f"{BALANCE_MA:g} mA")
            if layer in worst:
                residual, x, y = worst[layer]
                line += f" (worst {residual:.3f} mA at ({x:.2f}, {y:.2f}))"
            if crowded.get(layer):
                line += f", {crowded[layer]} nodes of more than {MAX_BALANCE_DEGREE} segments not summed"
            if layer in modelled:
                model = modelled[layer]
                x0, y0, x1, y1, width, source, current, limit = model.row
                line += (f"; its {model.count} wire segments are not judged here, because the rail model judges this layer; "
                         f"read from the file the worst would be {model.ratio:.3f} of the limit, {current:.3f} mA in a "
                         f"{width:.2f} um {source} at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})")
            text.append(line + ".")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "current_density.rst").write_text("\n".join(text) + "\n")
    with open(out / "current_density.tsv", "w") as handle:
        handle.write("\t".join(["kind"] + WIRE_HEADER) + "\n")
        for row in wire_rows:
            handle.write("\t".join(["wire"] + row) + "\n")
        handle.write("\t".join(["kind"] + VIA_HEADER) + "\n")
        for row in via_rows:
            handle.write("\t".join(["via"] + row) + "\n")
    print("\n".join(text))

    failures = []
    for net, (wires, vias, joined, detached, arrays, modelled, balance) in results.items():
        for layer in layer_order(technology, wires):
            worst = wires[layer]
            if worst.ratio > 1.0:
                x0, y0, x1, y1, width, source, current, limit = worst.row
                failures.append(f"{net} {layer}: {worst.over} wire segments over the limit, worst at ({(x0 + x1) / 2:.2f}, "
                                f"{(y0 + y1) / 2:.2f}) with {current:.3f} mA in {width:.2f} um against {limit:.3f} mA ({worst.ratio:.2f} times)")
        for cut in layer_order(technology, vias):
            worst = vias[cut]
            if worst.ratio > 1.0:
                x, y, name, cuts, area, current, per_cut, per_area, cut_ratio, area_ratio = worst.row
                limit = per_cut if arguments.via_unit == "cut" else per_area
                failures.append(f"{net} {cut}: {worst.over} via arrays over the limit in {reading}, worst {name} at ({x:.2f}, {y:.2f}) "
                                f"with {current:.3f} mA in {cuts} cuts against {limit:.4f} mA ({worst.ratio:.2f} times)")
    for failure in failures:
        print(f"current_density: FAIL {failure}")
    if failures:
        sys.exit(1)
    judged_apart = f", {', '.join(sorted(model_layers))} left to the rail model" if model_layers else ""
    print(f"current_density: PASS every wire and via array of {', '.join(rails)} within the limit, {reading} on cut layers{judged_apart}")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"current_density: FAIL {failure}")
        sys.exit(1)
