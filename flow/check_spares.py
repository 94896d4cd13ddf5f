#!/usr/bin/env python3
"""Checks the spare cell groups of the routed layout against the spare settings and the route's held M2 tracks."""
import argparse
import math
import os
import re
import sys
import traceback
from array import array

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")
TEST_MUXES = {"hclk": "u_clk_rst/u_hclk_tmux", "clk_core": "u_clk_rst/u_core_tmux"}
CHAIN_DOMAINS = {"hclk": "hclk", "clk_core": "core"}
CLOCK_STAGES = ("BUF", "INV", "HB", "CKINV")
DATA_STAGES = ("BUF", "INV", "HB")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPARE_NAME = re.compile(r"^(spare_g\d+)_([a-z0-9]+)_(\d+)$")

CENTRE_TOLERANCE = 2.0
CLOSEST_PITCH = 0.75
NEIGHBOUR_PITCH = 1.25


def default_lefs():
    lef = os.path.join(PLATFORM, "lef")
    cells = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    macros = [f"{name}.lef" for name in MACRO_MASTERS]
    return [os.path.join(lef, name) for name in ["asap7_tech_1x_201209.lef"] + cells + macros]


def plain(name):
    return name.replace("\\", "")


class ReadError(Exception):
    pass


# settings

def read_settings(path):
    with open(path) as text:
        source = text.read()
    values = {}
    for match in re.finditer(r"^\s*set\s+(spare_\w+)\s+", source, re.MULTILINE):
        start = match.end()
        if source[start] == "{":
            depth = 0
            for end in range(start, len(source)):
                depth += {"{": 1, "}": -1}.get(source[end], 0)
                if depth == 0:
                    break
            else:
                raise ReadError(f"{path}: unbalanced braces in {match.group(1)}")
            values[match.group(1)] = source[start + 1:end].split()
        else:
            values[match.group(1)] = source[start:].split(None, 1)[0]
    return values


def spare_mix(settings):
    words = settings.get("spare_mix")
    if not words or len(words) % 2:
        raise ReadError("spare_mix is missing from the settings or is not a list of master and count pairs")
    return [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]


def expected_cells(group, mix):
    # instance names as the spare stage makes them, one index run per kind
    cells = {}
    kinds = {}
    for master, count in mix:
        kind = master.replace("_ASAP7_75t_R", "").split("x")[0].lower()
        for _ in range(count):
            index = kinds.get(kind, 0)
            kinds[kind] = index + 1
            cells[f"{group}_{kind}_{index}"] = master
    return cells


# library

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rects = []


class Library:
    def __init__(self):
        self.units = None
        self.layers = {}
        self.vias = {}
        self.macros = {}


def lef_tokens(path):
    with open(path) as text:
        source = text.read()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s;"#]+|;', source) if not token.startswith("#")]


def lef_statement(tokens, position):
    end = tokens.index(";", position)
    return tokens[position:end], end + 1


def lef_skip_block(tokens, position, name):
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        position += 1
    return position + 2


def read_lef(paths):
    library = Library()
    for path in paths:
        tokens = lef_tokens(path)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "UNITS":
                end = lef_skip_block(tokens, position, "UNITS")
                body = tokens[position:end]
                if "DATABASE" in body:
                    library.units = int(float(body[body.index("DATABASE") + 2]))
                position = end
            elif word == "LAYER":
                position = read_lef_layer(library, tokens, position + 1)
            elif word == "VIA":
                position = read_lef_via(library, tokens, position + 1)
            elif word == "MACRO":
                position = read_lef_macro(library, tokens, position + 1)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                position = lef_skip_block(tokens, position + 2, tokens[position + 1])
            elif word in ("PROPERTYDEFINITIONS", "SPACING"):
                position = lef_skip_block(tokens, position + 1, word)
            elif word == "END":
                position += 2
            else:
                position = lef_statement(tokens, position)[1]
    if library.units is None:
        raise ReadError("no DATABASE MICRONS in the LEF files")
    return library


def read_lef_layer(library, tokens, position):
    name = tokens[position]
    layer = {"type": None, "width": None, "spacing": None}
    position += 1
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        statement, position = lef_statement(tokens, position)
        if statement[0] == "TYPE":
            layer["type"] = statement[1]
        elif statement[0] == "WIDTH" and len(statement) == 2:
            layer["width"] = float(statement[1])
        elif statement[0] == "SPACING" and len(statement) == 2 and layer["spacing"] is None:
            layer["spacing"] = float(statement[1])
    library.layers[name] = layer
    return position + 2


def lef_rect(words):
    if words[0] == "MASK":
        words = words[2:]
    x0, y0, x1, y1 = (float(word) for word in words[:4])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def lef_polygon(words):
    if words[0] == "MASK":
        words = words[2:]
    xs = [float(word) for word in words[0::2]]
    ys = [float(word) for word in words[1::2]]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef_via(library, tokens, position):
    name = tokens[position]
    shapes = {}
    layer = None
    position += 1
    if tokens[position].upper() in ("DEFAULT", "GENERATED"):
        position += 1
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        statement, position = lef_statement(tokens, position)
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT":
            shapes.setdefault(layer, []).append(lef_rect(statement[1:]))
        elif statement[0] == "POLYGON":
            shapes.setdefault(layer, []).append(lef_polygon(statement[1:]))
        elif statement[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                              "OFFSET", "PATTERN"):
            raise ReadError(f"LEF via {name} is a generated via, which the checker does not expand")
    library.vias[name] = shapes
    return position + 2


def read_lef_macro(library, tokens, position):
    name = tokens[position]
    macro = Macro(name)
    position += 1
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        word = tokens[position]
        if word == "PIN":
            position = read_lef_pin(macro, tokens, position + 1)
        elif word in ("OBS", "DENSITY"):
            while tokens[position] != "END":
                position += 1
            position += 1
        else:
            statement, position = lef_statement(tokens, position)
            if statement[0] == "CLASS":
                macro.kind = " ".join(statement[1:])
            elif statement[0] == "SIZE":
                macro.width, macro.height = float(statement[1]), float(statement[3])
    library.macros[name] = macro
    return position + 2


def read_lef_pin(macro, tokens, position):
    pin = Pin(tokens[position])
    position += 1
    while not (tokens[position] == "END" and tokens[position + 1] == pin.name):
        if tokens[position] == "PORT":
            position += 1
            layer = None
            while tokens[position] != "END":
                statement, position = lef_statement(tokens, position)
                if statement[0] == "LAYER":
                    layer = statement[1]
                elif statement[0] == "RECT":
                    pin.rects.append((layer, lef_rect(statement[1:])))
                elif statement[0] == "POLYGON":
                    pin.rects.append((layer, lef_polygon(statement[1:])))
            position += 1
            continue
        statement, position = lef_statement(tokens, position)
        if statement[0] == "DIRECTION":
            pin.direction = statement[1]
        elif statement[0] == "USE":
            pin.use = statement[1]
    macro.pins[pin.name] = pin
    return position + 2


# layout

def orient_point(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def orient_rect(orient, rect):
    x0, y0 = orient_point(orient, rect[0], rect[1])
    x1, y1 = orient_point(orient, rect[2], rect[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self, library, record_layers):
        self.library = library
        self.record_layers = set(record_layers)
        self.dbu = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}
        self.wired = {}
        self.tracks = {}
        self.vias = {}
        self.rules = {}
        self.net_names = []
        self.shapes = {layer: [array("q") for _ in range(5)] for layer in record_layers}
        self.faults = []
        self.routing = False

    # geometry of a placed cell, in DEF units

    def cell_box(self, component):
        macro = self.library.macros[component.master]
        width, height = self.microns_to_dbu(macro.width), self.microns_to_dbu(macro.height)
        box = orient_rect(component.orient, (0, 0, width, height))
        return (component.x, component.y, component.x + box[2] - box[0], component.y + box[3] - box[1])

    def pin_rects(self, component, pin_name):
        macro = self.library.macros[component.master]
        width, height = self.microns_to_dbu(macro.width), self.microns_to_dbu(macro.height)
        box = orient_rect(component.orient, (0, 0, width, height))
        rects = []
        for layer, rect in macro.pins[pin_name].rects:
            placed = orient_rect(component.orient, tuple(self.microns_to_dbu(value) for value in rect))
            rects.append((layer, (placed[0] - box[0] + component.x, placed[1] - box[1] + component.y,
                                  placed[2] - box[0] + component.x, placed[3] - box[1] + component.y)))
        return rects

    def microns_to_dbu(self, value):
        return int(round(value * self.dbu))

    def net_of(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def track_nearest(self, layer, axis, value):
        # ties go to the lower track, as the route stage sorts the grid
        best = None
        for start, count, step in self.tracks.get((layer, axis), []):
            index = (value - start) // step
            for candidate in (index, index + 1):
                candidate = min(max(candidate, 0), count - 1)
                coordinate = start + candidate * step
                key = (abs(coordinate - value), coordinate)
                if best is None or key < best:
                    best = key
        return None if best is None else best[1]

    def record(self, layer, net_id, x0, y0, x1, y1):
        columns = self.shapes[layer]
        columns[0].append(x0)
        columns[1].append(y0)
        columns[2].append(x1)
        columns[3].append(y1)
        columns[4].append(net_id)

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        via = self.library.vias.get(name)
        if via is None:
            return None
        shapes = {layer: [tuple(self.microns_to_dbu(value) for value in rect) for rect in rects]
                  for layer, rects in via.items()}
        self.vias[name] = shapes
        return shapes


def def_statements(path):
    """(line number, tokens) for each statement of a DEF file, with END lines as statements of their own"""
    tokens = []
    first = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = re.findall(r'"[^"]*"|[^\s;]+|;', line) if '"' in line or ";" in line else line.split()
            if not words:
                continue
            if not tokens:
                first = number
                if words[0] == "END":
                    yield number, words
                    continue
            tokens.extend(words)
            if words[-1] == ";":
                yield first, tokens
                tokens = []
    if tokens:
        yield first, tokens + ["<end of file>"]


def read_def(path, library, record_layers=("M2",), routing=True):
    layout = Layout(library, record_layers)
    layout.routing = routing
    section = None
    declared = 0
    found = 0
    for line, tokens in def_statements(path):
        try:
            keyword = tokens[0]
            if section is not None:
                if keyword == "END":
                    if tokens[1] != section:
                        raise ReadError(f"END {tokens[1]} inside {section}")
                    if found != declared:
                        layout.faults.append(f"DEF {section} declares {declared} items and holds {found}")
                    section = None
                    continue
                if keyword != "-":
                    raise ReadError(f"unexpected {keyword} in {section}")
                found += 1
                reader = SECTION_READERS.get(section)
                if reader is not None:
                    reader(layout, tokens)
                continue
            if keyword == "UNITS":
                layout.dbu = int(tokens[3])
                if layout.dbu != library.units:
                    raise ReadError(f"DEF units {layout.dbu} differ from the LEF's {library.units}")
            elif keyword == "TRACKS":
                read_tracks(layout, tokens)
            elif keyword in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                             "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES",
                             "COMPONENTMASKSHIFT"):
                section = keyword
                declared = int(tokens[1])
                found = 0
            elif keyword == "PROPERTYDEFINITIONS":
                section = keyword
                declared = found = 0
            elif keyword == "END" and tokens[1] == "DESIGN":
                break
            elif keyword not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "GCELLGRID",
                                 "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE"):
                raise ReadError(f"unexpected statement {keyword}")
        except (ReadError, ValueError, IndexError, KeyError) as error:
            detail = error.args[0] if isinstance(error, ReadError) else f"{type(error).__name__} {error}"
            layout.faults.append(f"DEF statement at line {line}: {detail}: {' '.join(tokens[:12])}")
    if section is not None:
        layout.faults.append(f"DEF ends inside {section}")
    if layout.dbu is None:
        layout.faults.append("DEF has no UNITS statement")
    return layout


def read_tracks(layout, tokens):
    axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
    if tokens[3] != "DO" or tokens[5] != "STEP":
        raise ReadError("unparsed TRACKS")
    position = 7
    if tokens[position] == "MASK":
        position += 2 if tokens[position + 2] != "SAMEMASK" else 3
    if tokens[position] != "LAYER":
        raise ReadError("TRACKS without LAYER")
    for layer in tokens[position + 1:-1]:
        layout.tracks.setdefault((layer, axis), []).append((start, count, step))


def read_def_via(layout, tokens):
    name = tokens[1]
    shapes = {}
    words = split_plus(tokens[2:-1])
    options = {clause[0]: clause[1:] for clause in words}
    if "VIARULE" in options:
        width, height = (int(value) for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        for layer, margin_x, margin_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                              (top, top_x, top_y, offsets[2], offsets[3])):
            x0 = origin_x + shift_x - span_x // 2 - margin_x
            y0 = origin_y + shift_y - span_y // 2 - margin_y
            shapes[layer] = [(x0, y0, x0 + span_x + 2 * margin_x, y0 + span_y + 2 * margin_y)]
        x0 = origin_x - span_x // 2
        y0 = origin_y - span_y // 2
        shapes[cut] = [(x0 + column * (width + space_x), y0 + row * (height + space_y),
                        x0 + column * (width + space_x) + width, y0 + row * (height + space_y) + height)
                       for row in range(rows) for column in range(columns)]
        unknown = set(options) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                                  "OFFSET", "PATTERN"}
    else:
        for clause in words:
            if clause[0] not in ("RECT", "POLYGON"):
                continue
            body = clause[2:]
            if body and body[0] == "MASK":
                body = body[2:]
            numbers = [int(word) for word in body if word not in ("(", ")")]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.setdefault(clause[1], []).append((min(xs), min(ys), max(xs), max(ys)))
        unknown = {clause[0] for clause in words} - {"RECT", "POLYGON"}
    if unknown:
        raise ReadError(f"via {name} has unknown options {sorted(unknown)}")
    layout.vias[name] = shapes


def split_plus(tokens):
    clauses = []
    for token in tokens:
        if token == "+":
            clauses.append([])
        elif clauses:
            clauses[-1].append(token)
        else:
            raise ReadError(f"{token} before the first +")
    return clauses


def read_rule(layout, tokens):
    widths = {}
    for clause in split_plus(tokens[2:-1]):
        if clause[0] == "LAYER":
            widths[clause[1]] = int(clause[clause.index("WIDTH") + 1])
    layout.rules[tokens[1]] = widths


def read_component(layout, tokens):
    name, master = tokens[1], tokens[2]
    if master not in layout.library.macros:
        raise ReadError(f"component {name} of unknown master {master}")
    status, x, y, orient = "UNPLACED", 0, 0, "N"
    for clause in split_plus(tokens[3:-1]):
        if clause[0] in ("PLACED", "FIXED", "COVER"):
            if clause[1] != "(" or clause[4] != ")" or clause[5] not in ORIENTS:
                raise ReadError("unparsed placement")
            status, x, y, orient = clause[0], int(clause[2]), int(clause[3]), clause[5]
        elif clause[0] == "UNPLACED":
            status = "UNPLACED"
    layout.components[name] = Component(name, master, status, x, y, orient)


def read_port(layout, tokens):
    clauses = split_plus(tokens[2:-1])
    options = {clause[0]: clause[1:] for clause in clauses}
    layout.ports[tokens[1]] = (options.get("NET", [None])[0], options.get("DIRECTION", ["INPUT"])[0])


def read_connections(layout, tokens, net, position):
    members = []
    while tokens[position] == "(":
        end = tokens.index(")", position)
        body = tokens[position + 1:end]
        if len(body) not in (2, 4) or (len(body) == 4 and body[2:] != ["+", "SYNTHESIZED"]):
            raise ReadError(f"unparsed connection {' '.join(body)}")
        instance, pin = body[0], body[1]
        if instance == "PIN":
            members.append(("PIN", pin))
        elif instance != "*":
            if instance not in layout.components:
                raise ReadError(f"net {net} names unknown component {instance}")
            members.append((instance, pin))
            layout.pin_nets[(instance, pin)] = net
        position = end + 1
    layout.nets[net] = members
    return position


def read_net(layout, tokens):
    name = tokens[1]
    position = read_connections(layout, tokens, name, 2)
    rule = None
    wiring = []
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise ReadError(f"unparsed {tokens[position]} in net {name}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in WIRING:
            start = position
            while tokens[position] not in ("+", ";"):
                position += 1
            wiring.append((start, position))
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[position]
            position += 1
        elif keyword in ("USE", "SOURCE", "WEIGHT", "XTALK", "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL"):
            position += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise ReadError(f"net {name} has + {keyword}, which the checker does not read")
    if not layout.routing or not wiring:
        return
    widths = {}
    if rule is not None:
        if rule not in layout.rules:
            raise ReadError(f"net {name} uses undefined rule {rule}")
        widths = layout.rules[rule]
    net_id = len(layout.net_names)
    layout.net_names.append(name)
    count = 0
    for start, end in wiring:
        count += regular_wiring(layout, tokens, start, end, widths, net_id)
    layout.wired[name] = layout.wired.get(name, 0) + count


def layer_width(layout, layer, widths):
    if layer in widths:
        return widths[layer]
    entry = layout.library.layers.get(layer)
    if entry is None or entry["type"] != "ROUTING" or entry["width"] is None:
        raise ReadError(f"{layer} is not a routing layer")
    return layout.microns_to_dbu(entry["width"])


def read_point(tokens, position, previous):
    if tokens[position] != "(":
        raise ReadError(f"expected a point at {tokens[position]}")
    end = position + 3
    if previous is None and "*" in tokens[position + 1:end]:
        raise ReadError("a path starts with *")
    x = previous[0] if tokens[position + 1] == "*" else int(tokens[position + 1])
    y = previous[1] if tokens[position + 2] == "*" else int(tokens[position + 2])
    extension = None
    if tokens[end] != ")":
        extension = int(tokens[end])
        end += 1
        if tokens[end] != ")":
            raise ReadError("unparsed point")
    return (x, y), extension, end + 1


def segment_rect(start, end, half_width, start_extension, end_extension):
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        if x1 < x0:
            x0, x1, start_extension, end_extension = x1, x0, end_extension, start_extension
        return (x0 - start_extension, y0 - half_width, x1 + end_extension, y0 + half_width)
    if x0 == x1:
        if y1 < y0:
            y0, y1, start_extension, end_extension = y1, y0, end_extension, start_extension
        return (x0 - half_width, y0 - start_extension, x0 + half_width, y1 + end_extension)
    raise ReadError(f"diagonal segment {start} {end}")


def place_via(layout, name, orient, point, net_id):
    shapes = layout.via_shapes(name)
    if shapes is None:
        raise ReadError(f"unknown via {name}")
    for layer, rects in shapes.items():
        for rect in rects:
            if orient != "N":
                rect = orient_rect(orient, rect)
            if layer in layout.record_layers:
                layout.record(layer, net_id, rect[0] + point[0], rect[1] + point[1],
                              rect[2] + point[0], rect[3] + point[1])
    return shapes


def other_layer(layout, shapes, layer, name):
    metals = [via_layer for via_layer in shapes if layout.library.layers.get(via_layer, {}).get("type") == "ROUTING"]
    if layer not in metals or len(metals) != 2:
        raise ReadError(f"via {name} does not join {layer} to another metal")
    return metals[1] if metals[0] == layer else metals[0]


def regular_wiring(layout, tokens, position, end, widths, net_id):
    count = 0
    while position < end:
        layer = tokens[position]
        rule = widths
        position += 1
        if tokens[position] == "TAPER":
            rule = {}
            position += 1
        elif tokens[position] == "TAPERRULE":
            raise ReadError("TAPERRULE wiring is not read")
        if tokens[position] == "STYLE":
            raise ReadError("STYLE wiring is not read")
        point, extension, position = read_point(tokens, position, None)
        half = layer_width(layout, layer, rule) // 2
        extension = half if extension is None else extension
        while position < end and tokens[position] != "NEW":
            word = tokens[position]
            if word == "MASK":
                position += 2
            elif word == "(":
                following, next_extension, position = read_point(tokens, position, point)
                next_extension = half if next_extension is None else next_extension
                rect = segment_rect(point, following, half, extension, next_extension)
                if layer in layout.record_layers:
                    layout.record(layer, net_id, *rect)
                point, extension = following, next_extension
                count += 1
            elif word == "RECT":
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    raise ReadError("unparsed RECT")
                x0, y0, x1, y1 = (int(value) for value in tokens[position + 2:position + 6])
                if layer in layout.record_layers:
                    layout.record(layer, net_id, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)
                position += 7
                count += 1
            elif word == "VIRTUAL":
                point, _, position = read_point(tokens, position + 1, point)
                extension = half
            else:
                orient = "N"
                position += 1
                if position < end and tokens[position] in ORIENTS:
                    orient = tokens[position]
                    position += 1
                shapes = place_via(layout, word, orient, point, net_id)
                layer = other_layer(layout, shapes, layer, word)
                half = layer_width(layout, layer, rule) // 2
                extension = half
                count += 1
        if position < end:
            position += 1
    return count


def read_special_net(layout, tokens):
    name = tokens[1]
    position = read_connections(layout, tokens, name, 2)
    if not layout.routing:
        return
    net_id = len(layout.net_names)
    layout.net_names.append(name)
    count = 0
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise ReadError(f"unparsed {tokens[position]} in special net {name}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in WIRING or keyword == "SHIELD":
            if keyword == "SHIELD":
                position += 1
            added, position = special_wiring(layout, tokens, position, net_id)
            count += added
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[position]
            position += 1
            if tokens[position] == "+":
                raise ReadError(f"masked {keyword} is not read")
            xs, ys = [], []
            while tokens[position] == "(":
                point, extension, position = read_point(tokens, position, None)
                if extension is not None:
                    raise ReadError(f"unparsed {keyword} point")
                xs.append(point[0])
                ys.append(point[1])
            if len(xs) < 2 or (keyword == "RECT" and len(xs) != 2):
                raise ReadError(f"unparsed {keyword}")
            if layer in layout.record_layers:
                layout.record(layer, net_id, min(xs), min(ys), max(xs), max(ys))
            count += 1
        elif keyword == "VIA":
            via = tokens[position]
            position += 1
            orient = "N"
            if tokens[position] in ORIENTS:
                orient = tokens[position]
                position += 1
            while tokens[position] == "(":
                point, _, position = read_point(tokens, position, None)
                place_via(layout, via, orient, point, net_id)
                count += 1
        elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "VOLTAGE"):
            position += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise ReadError(f"special net {name} has + {keyword}, which the checker does not read")
    layout.wired[name] = layout.wired.get(name, 0) + count


def special_wiring(layout, tokens, position, net_id):
    # Special paths end at their points unless an extension is given, which is how the database
    # reads and writes them (the rails stop at the row ends).
    count = 0
    while True:
        layer = tokens[position]
        if layout.library.layers.get(layer, {}).get("type") != "ROUTING":
            raise ReadError(f"{layer} is not a routing layer")
        width = int(tokens[position + 1])
        half = width // 2
        position += 2
        while tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "MASK", "STYLE"):
            if tokens[position + 1] == "STYLE":
                raise ReadError("STYLE wiring is not read")
            position += 3
        point, extension, position = read_point(tokens, position, None)
        extension = extension or 0
        while True:
            word = tokens[position]
            if word == "(":
                following, next_extension, position = read_point(tokens, position, point)
                next_extension = next_extension or 0
                rect = segment_rect(point, following, half, extension, next_extension)
                if layer in layout.record_layers:
                    layout.record(layer, net_id, *rect)
                point, extension = following, next_extension
                count += 1
            elif word == "MASK":
                position += 2
            elif word in ("NEW", "+", ";"):
                break
            else:
                orient = "N"
                position += 1
                if tokens[position] in ORIENTS:
                    orient = tokens[position]
                    position += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if tokens[position] == "DO":
                    if tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                        raise ReadError("unparsed via array")
                    columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
                    step_x, step_y = int(tokens[position + 5]), int(tokens[position + 6])
                    position += 7
                    if columns < 1 or rows < 1:
                        raise ReadError("empty via array")
                for column in range(columns):
                    for row in range(rows):
                        shapes = place_via(layout, word, orient, (point[0] + column * step_x, point[1] + row * step_y),
                                           net_id)
                        count += 1
                layer = other_layer(layout, shapes, layer, word)
        if tokens[position] != "NEW":
            return count, position
        position += 1


SECTION_READERS = {"VIAS": read_def_via, "NONDEFAULTRULES": read_rule, "COMPONENTS": read_component,
                   "PINS": read_port, "SPECIALNETS": read_special_net, "NETS": read_net}


# checks

class Check:
    def __init__(self, layout, settings, groups, chains, dump):
        self.layout = layout
        self.settings = settings
        self.groups = groups
        self.chains = chains
        self.dump = dump
        self.faults = []
        self.summaries = []
        self.members = {}
        for name, component in layout.components.items():
            match = SPARE_NAME.match(name)
            if match:
                self.members.setdefault(match.group(1), []).append(component)
            elif name.startswith("spare_g"):
                self.fail("count", f"{name} does not follow the spare_gNNN_kind_index pattern")

    def fail(self, item, message):
        self.faults.append(f"{item}: {message}")

    def report(self, item, message):
        self.summaries.append(f"{item}: {message}")

    def macro(self, component):
        return self.layout.library.macros[component.master]

    def microns(self, value):
        return value / self.layout.dbu

    def spares(self):
        for group in self.groups:
            for component in sorted(self.members.get(group, []), key=lambda item: item.name):
                yield group, component

    def registers(self):
        for group, component in self.spares():
            if component.master.startswith("SDF"):
                yield group, component

    def driver(self, net):
        drivers = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin, (None, "INPUT"))[1] == "INPUT":
                    drivers.append((instance, pin))
            elif self.macro(self.layout.components[instance]).pins[pin].direction in ("OUTPUT", "INOUT"):
                drivers.append((instance, pin))
        return drivers

    def trace(self, net, stages):
        """(source instance or PIN, pin, cells passed, message) from a net back through the given stages"""
        passed = []
        for _ in range(200):
            drivers = self.driver(net)
            if len(drivers) != 1:
                return None, None, passed, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return instance, pin, passed, None
            master = self.layout.components[instance].master
            if not master.startswith(stages):
                return instance, pin, passed, None
            inputs = [name for name, port in self.macro(self.layout.components[instance]).pins.items()
                      if port.direction == "INPUT" and port.use not in ("POWER", "GROUND")]
            if len(inputs) != 1:
                return instance, pin, passed, f"{instance} ({master}) has {len(inputs)} inputs"
            passed.append(instance)
            net = self.layout.net_of(instance, inputs[0])
            if net is None:
                return instance, pin, passed, f"{instance} input {inputs[0]} has no net"
        return None, None, passed, f"no source within 200 cells of {net}"

    def inversions(self, passed):
        return sum(1 for instance in passed if "INV" in self.layout.components[instance].master)

    def centre(self, components):
        boxes = [self.layout.cell_box(component) for component in components]
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / self.layout.dbu,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / self.layout.dbu)

    # count

    def count(self):
        mix = spare_mix(self.settings)
        size = sum(count for _, count in mix)
        for master, _ in mix:
            if master not in self.layout.library.macros:
                self.fail("count", f"spare_mix names {master}, which no LEF holds")
            if not master.endswith("_ASAP7_75t_R"):
                self.fail("count", f"spare_mix names {master}, which is not RVT")
        for group in sorted(set(self.members) - set(self.groups)):
            self.fail("count", f"{group} is in the layout but not in the spare list")
        area = 0.0
        cells = 0
        for group, (x, y, domain, listed) in self.groups.items():
            expected = expected_cells(group, mix)
            present = {component.name: component for component in self.members.get(group, [])}
            if listed != size:
                self.fail("count", f"{group} is listed with {listed} cells, spare_mix has {size}")
            for name in sorted(set(expected) - set(present)):
                self.fail("count", f"{group} lacks {name} ({expected[name]})")
            for name in sorted(set(present) - set(expected)):
                self.fail("count", f"{group} has {name} ({present[name].master}), which spare_mix does not make")
            for name in sorted(set(present) & set(expected)):
                if present[name].master != expected[name]:
                    self.fail("count", f"{name} is {present[name].master}, spare_mix has {expected[name]}")
            for component in present.values():
                macro = self.macro(component)
                area += macro.width * macro.height
                cells += 1
        hclk = sum(1 for group in self.groups.values() if group[2] == "hclk")
        wanted = int(self.settings.get("spare_hclk_groups", -1))
        if hclk != wanted:
            self.fail("count", f"{hclk} groups on hclk, spare_hclk_groups is {wanted}")
        self.report("count", f"{len(self.groups)} groups ({hclk} hclk, {len(self.groups) - hclk} clk_core) of "
                             f"{size} cells, {cells} cells placed, {area:.2f} um2")

    # spacing

    def spacing(self):
        pitch = float(self.settings["spare_pitch"])
        centres = {}
        worst = 0.0
        for group, (x, y, _, _) in self.groups.items():
            if not self.members.get(group):
                continue
            centre = self.centre(self.members[group])
            centres[group] = centre
            offset = math.hypot(centre[0] - x, centre[1] - y)
            worst = max(worst, offset)
            if offset > CENTRE_TOLERANCE:
                self.fail("spacing", f"{group} centre ({centre[0]:.3f}, {centre[1]:.3f}) is {offset:.3f} um from "
                                     f"its grid point ({x:.3f}, {y:.3f}), over {CENTRE_TOLERANCE} um")
        names = sorted(centres)
        nearest = {}
        for index, group in enumerate(names):
            for other in names[index + 1:]:
                distance = math.hypot(centres[group][0] - centres[other][0], centres[group][1] - centres[other][1])
                nearest[group] = min(nearest.get(group, math.inf), distance)
                nearest[other] = min(nearest.get(other, math.inf), distance)
                if distance < CLOSEST_PITCH * pitch:
                    self.fail("spacing", f"{group} and {other} centres are {distance:.3f} um apart, under "
                                         f"{CLOSEST_PITCH * pitch:.2f} um")
        for group in names:
            if nearest.get(group, math.inf) > NEIGHBOUR_PITCH * pitch:
                self.fail("spacing", f"{group} has no neighbour within {NEIGHBOUR_PITCH * pitch:.2f} um "
                                     f"(nearest {nearest.get(group, math.inf):.3f} um)")
        self.centres = centres
        if nearest:
            self.report("spacing", f"centres at most {worst:.3f} um from their grid points, nearest neighbour "
                                   f"{min(nearest.values()):.3f} to {max(nearest.values()):.3f} um "
                                   f"(pitch {pitch:g} um)")
        else:
            self.fail("spacing", "fewer than two groups")

    # reach

    def reach(self):
        centres = list(self.centres.values())
        if len(centres) < 4:
            self.fail("reach", f"{len(centres)} groups, fewer than four")
            return
        worst_one = (0.0, None)
        worst_four = (0.0, None)
        distances_one = []
        distances_four = []
        count = 0
        for name, component in self.layout.components.items():
            if component.status == "UNPLACED" or SPARE_NAME.match(name):
                continue
            kind = self.macro(component).kind.split()
            if kind[:1] != ["CORE"] or kind[1:2] in (["SPACER"], ["WELLTAP"], ["TIEHIGH"], ["TIELOW"]):
                continue
            if component.master.startswith(NOT_LOGIC):
                continue
            box = self.layout.cell_box(component)
            x = (box[0] + box[2]) / 2 / self.layout.dbu
            y = (box[1] + box[3]) / 2 / self.layout.dbu
            squares = sorted((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres)
            one, four = math.sqrt(squares[0]), math.sqrt(squares[3])
            distances_one.append(one)
            distances_four.append(four)
            if one > worst_one[0]:
                worst_one = (one, name)
            if four > worst_four[0]:
                worst_four = (four, name)
            count += 1
        limits = {}
        keys = ("spare_reach_one", "spare_reach_four", "spare_reach_share")
        for key in keys:
            if key in self.settings:
                limits[key] = float(self.settings[key])
        missing = [key for key in keys if key not in limits]
        if missing:
            self.fail("reach", f"{' and '.join(missing)} missing from the settings, so the reach has no limit")
            return
        shares = []
        for key, distances in (("spare_reach_one", distances_one), ("spare_reach_four", distances_four)):
            share = sum(1 for distance in distances if distance <= limits[key]) / max(count, 1)
            shares.append(share)
            if share < limits["spare_reach_share"]:
                self.fail("reach", f"{100 * share:.2f}% of logic cells within {key} {limits[key]:g} um, "
                                   f"under {100 * limits['spare_reach_share']:g}%")
        self.report("reach", f"{count} logic cells, {100 * shares[0]:.2f}% within {limits['spare_reach_one']:g} um of a "
                             f"group and {100 * shares[1]:.2f}% within {limits['spare_reach_four']:g} um of four; "
                             f"nearest group at most {worst_one[0]:.3f} um ({plain(worst_one[1] or '-')}), "
                             f"fourth nearest at most {worst_four[0]:.3f} um ({plain(worst_four[1] or '-')})")

    # ties

    def ties(self):
        inputs = 0
        open_outputs = 0
        tie_nets = 0
        for group in self.groups:
            low, high = f"{group}_lo", f"{group}_hi"
            own = {component.name for component in self.members.get(group, [])}
            for net, cell, pin in ((low, f"{group}_tielo_0", "L"), (high, f"{group}_tiehi_0", "H")):
                if net not in self.layout.nets:
                    self.fail("ties", f"{net} is not in the layout")
                    continue
                drivers = self.driver(net)
                if drivers != [(cell, pin)]:
                    self.fail("ties", f"{net} is driven by {drivers or 'nothing'}, not {cell} {pin}")
                else:
                    tie_nets += 1
                for instance, member_pin in self.layout.nets[net]:
                    if instance not in own:
                        self.fail("ties", f"{net} reaches {plain(instance)} {member_pin} outside its group")
        # kinds listed in spare_high_kinds take the group's TIEHI, the rest its TIELO
        high_kinds = set(self.settings.get("spare_high_kinds", []))
        for group, component in self.spares():
            kind = SPARE_NAME.match(component.name).group(2)
            tie = f"{group}_hi" if kind in high_kinds else f"{group}_lo"
            register = component.master.startswith("SDF")
            for name, pin in self.macro(component).pins.items():
                if pin.use in ("POWER", "GROUND"):
                    continue
                net = self.layout.net_of(component.name, name)
                if pin.direction == "INPUT":
                    if register and name != "D":
                        continue
                    inputs += 1
                    if net != tie:
                        self.fail("ties", f"{component.name} {name} is on {net or 'no net'}, not {tie}")
                elif component.master.startswith(("TIEHI", "TIELO")) or (register and name == "QN"):
                    continue
                elif net is not None:
                    self.fail("ties", f"output {component.name} {name} is on net {net}")
                else:
                    open_outputs += 1
        high = " ".join(sorted(high_kinds)) or "none"
        self.report("ties", f"{inputs} inputs on their own group's tie net (hi for {high}), {tie_nets} tie nets "
                            f"driven by their own tie cells, {open_outputs} gate outputs without a net")

    # dont_touch

    def dont_touch(self):
        if self.dump is None:
            self.fail("dont_touch", "no dump of the database was given")
            return
        spares = {component.name: component for _, component in self.spares()}
        statuses = {}
        registers = 0
        for name in sorted(set(spares) - set(self.dump)):
            self.fail("dont_touch", f"{name} is missing from the dump")
        for name in sorted(set(self.dump) - set(spares)):
            self.fail("dont_touch", f"the dump has {name}, which the layout's spare groups do not")
        for name in sorted(set(spares) & set(self.dump)):
            master, flag, status = self.dump[name]
            statuses[status] = statuses.get(status, 0) + 1
            if master != spares[name].master:
                self.fail("dont_touch", f"{name} is {master} in the dump and {spares[name].master} in the DEF")
            if flag != "1":
                self.fail("dont_touch", f"{name} is not dont_touch in the database")
            elif master.startswith("SDF"):
                registers += 1
            if status not in ("FIRM", "FIXED", "LOCKED") or spares[name].status != "FIXED":
                self.fail("dont_touch", f"{name} is {status} in the database and {spares[name].status} in the DEF, "
                                        f"so a later legalization can move it")
        text = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
        self.report("dont_touch", f"{len(self.dump)} spare cells in the dump, registers dont_touch {registers}, "
                                  f"placement {text or 'none'}")

    # clock

    def clock(self):
        leaves = {}
        depths = []
        for group, component in self.registers():
            domain = self.groups[group][2]
            net = self.layout.net_of(component.name, "CLK")
            if net is None:
                self.fail("clock", f"{component.name} CLK has no net")
                continue
            source, pin, passed, problem = self.trace(net, CLOCK_STAGES)
            if problem is not None:
                self.fail("clock", f"{component.name} CLK: {problem}")
                continue
            master = self.layout.components[source].master if source != "PIN" else "port"
            if master.startswith("ICG"):
                self.fail("clock", f"{component.name} CLK leaf {plain(net)} is gated by {plain(source)}")
                continue
            if plain(source) != TEST_MUXES[domain] or pin != "Y":
                self.fail("clock", f"{component.name} CLK leaf {plain(net)} comes from {plain(source)} {pin}, "
                                   f"not the {domain} test mux {TEST_MUXES[domain]} Y")
                continue
            inverters = self.inversions(passed)
            if inverters % 2:
                self.fail("clock", f"{component.name} CLK leaf {plain(net)} passes {inverters} inverters")
                continue
            leaves.setdefault(domain, set()).add(plain(net))
            depths.append(len(passed))
        text = "; ".join(f"{domain} {' '.join(sorted(names))}" for domain, names in sorted(leaves.items()))
        depth = f"{min(depths)} to {max(depths)}" if depths else "no"
        self.report("clock", f"{len(depths)} registers on {sum(len(names) for names in leaves.values())} ungated "
                             f"leaves, {depth} tree cells below the test mux: {text}")

    # chain

    def chain(self):
        order, domains = self.chains
        places = {}
        for chain, entries in order.items():
            for position, name in enumerate(entries):
                places[name] = (chain, position)
        ports = {plain(name): name for name in self.layout.ports}
        enable_depths = []
        count = 0
        for group, component in self.registers():
            wanted = CHAIN_DOMAINS[self.groups[group][2]]
            place = places.get(component.name)
            if place is None:
                self.fail("chain", f"{component.name} is on no scan chain")
                continue
            chain, position = place
            if domains[chain] != wanted:
                self.fail("chain", f"{component.name} is on chain {chain} of {domains[chain]}, not {wanted}")
            net = self.layout.net_of(component.name, "SI")
            if net is None:
                self.fail("chain", f"{component.name} SI has no net")
                continue
            source, pin, passed, problem = self.trace(net, DATA_STAGES)
            if position == 0:
                expected = ("PIN", f"scan_in[{chain}]")
            else:
                expected = (order[chain][position - 1], "QN")
            if problem is not None:
                self.fail("chain", f"{component.name} SI: {problem}")
            elif (plain(source), plain(pin)) != expected:
                self.fail("chain", f"{component.name} SI comes from {plain(source)} {plain(pin)}, not "
                                   f"{' '.join(expected)} before it on chain {chain}")
            elif self.inversions(passed) % 2:
                self.fail("chain", f"{component.name} SI passes {self.inversions(passed)} inverters")
            net = self.layout.net_of(component.name, "SE")
            source, pin, passed, problem = self.trace(net, DATA_STAGES) if net else (None, None, [], "no net")
            if problem is not None:
                self.fail("chain", f"{component.name} SE: {problem}")
            elif source != "PIN" or plain(pin) != "scan_en":
                self.fail("chain", f"{component.name} SE comes from {plain(source)} {plain(pin)}, not port scan_en")
            elif self.inversions(passed) % 2:
                self.fail("chain", f"{component.name} SE passes {self.inversions(passed)} inverters")
            else:
                enable_depths.append(len(passed))
            count += 1
        depth = f"{min(enable_depths)} to {max(enable_depths)}" if enable_depths else "no"
        self.report("chain", f"{count} registers on chains of their domain, SI from the element before each, "
                             f"SE from port scan_en through {depth} buffers and inverters")

    # pin access

    def pin_access(self):
        layout = self.layout
        landing = layout.microns_to_dbu(float(self.settings["spare_landing"]))
        m2 = layout.library.layers["M2"]
        half_width = layout.microns_to_dbu(m2["width"]) // 2
        spacing = layout.microns_to_dbu(m2["spacing"])
        landings = []
        connected = 0
        routed = 0
        single = 0
        for group, component in self.spares():
            for name, pin in self.macro(component).pins.items():
                if pin.use in ("POWER", "GROUND"):
                    continue
                net = layout.net_of(component.name, name)
                if net is not None:
                    connected += 1
                    if len(layout.nets[net]) < 2:
                        single += 1
                    elif layout.wired.get(net):
                        routed += 1
                    else:
                        self.fail("pin access", f"net {net} of {component.name} {name} has no wiring")
                    continue
                if pin.direction != "OUTPUT":
                    continue
                bar = None
                for _, rect in layout.pin_rects(component, name):
                    if bar is None or rect[3] - rect[1] > bar[3] - bar[1]:
                        bar = rect
                track = None if bar is None else layout.track_nearest("M2", "Y", (bar[1] + bar[3]) // 2)
                if track is None:
                    self.fail("pin access", f"{component.name} {name} has no M1 bar or no M2 track")
                    continue
                middle = (bar[0] + bar[2]) // 2
                landings.append((component.name, name, (middle - landing // 2, track - half_width,
                                                        middle + landing // 2, track + half_width)))
        self.landings = landings

        # landings by bucket, then every M2 shape against the buckets it can reach
        size = 1000
        buckets = {}
        for index, (_, _, box) in enumerate(landings):
            for bx in range(box[0] // size, box[2] // size + 1):
                for by in range(box[1] // size, box[3] // size + 1):
                    buckets.setdefault((bx, by), []).append(index)
        blocked = {}
        x0s, y0s, x1s, y1s, nets = layout.shapes["M2"]
        limit = spacing * spacing
        for shape in range(len(x0s)):
            x0, y0, x1, y1 = x0s[shape], y0s[shape], x1s[shape], y1s[shape]
            seen = set()
            for bx in range((x0 - spacing) // size, (x1 + spacing) // size + 1):
                for by in range((y0 - spacing) // size, (y1 + spacing) // size + 1):
                    for index in buckets.get((bx, by), ()):
                        if index in seen:
                            continue
                        seen.add(index)
                        box = landings[index][2]
                        dx = max(0, box[0] - x1, x0 - box[2])
                        dy = max(0, box[1] - y1, y0 - box[3])
                        if dx * dx + dy * dy < limit:
                            distance = math.hypot(dx, dy)
                            if index not in blocked or distance < blocked[index][0]:
                                blocked[index] = (distance, nets[shape])
        for index in sorted(blocked):
            instance, pin, box = landings[index]
            distance, net = blocked[index]
            corners = ", ".join(f"{self.microns(value):.3f}" for value in box)
            self.fail("pin access", f"{instance} {pin} landing ({corners}) has M2 of {plain(layout.net_names[net])} "
                                    f"{self.microns(distance):.3f} um away")
        self.report("pin access", f"{len(landings) - len(blocked)} of {len(landings)} open outputs have their M2 "
                                  f"landing clear by {self.microns(spacing):.3f} um, {connected} connected spare pins "
                                  f"with {routed} on routed nets and {single} on single-pin nets, "
                                  f"{len(x0s)} M2 shapes read")


# inputs beside the DEF

def read_groups(path):
    groups = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 5 or words[3] not in TEST_MUXES:
                raise ReadError(f"{path} line {number} is not 'group x y domain cells': {line.strip()}")
            groups[words[0]] = (float(words[1]), float(words[2]), words[3], int(words[4]))
    return groups


def read_chains(map_path, order_path):
    domains = {}
    counts = {}
    ends = {}
    with open(map_path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 6 or words[1] not in CHAIN_DOMAINS.values():
                raise ReadError(f"{map_path} line {number} is not 'index domain count parity first last'")
            domains[int(words[0])] = words[1]
            counts[int(words[0])] = int(words[2])
            ends[int(words[0])] = (words[4], words[5])
    order = {}
    with open(order_path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 5:
                raise ReadError(f"{order_path} line {number} is not 'chain position instance x y'")
            entries = order.setdefault(int(words[0]), [])
            if int(words[1]) != len(entries):
                raise ReadError(f"{order_path} line {number}: position {words[1]} out of turn")
            entries.append(words[2])
    for chain, entries in order.items():
        if chain not in domains or counts[chain] != len(entries) or ends[chain] != (entries[0], entries[-1]):
            raise ReadError(f"chain {chain} of the order file disagrees with the map")
    if set(domains) != set(order):
        raise ReadError("the map and order files hold different chains")
    return order, domains


def read_dump(path):
    dump = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 4:
                raise ReadError(f"{path} line {number} is not 'instance master dont_touch status'")
            dump[words[0]] = tuple(words[1:])
    return dump


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--scan-map", required=True)
    parser.add_argument("--scan-order", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--settings", default=os.path.join(FLOW_DIR, "settings.tcl"))
    parser.add_argument("--lef", action="append")
    parser.add_argument("--landings", help="also write the open outputs' M2 landings here, in DEF units")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    library = read_lef(arguments.lef or default_lefs())
    groups = read_groups(arguments.spares)
    chains = read_chains(arguments.scan_map, arguments.scan_order)
    dump = read_dump(arguments.dump)
    layout = read_def(arguments.layout, library)
    check = Check(layout, settings, groups, chains, dump)
    for fault in layout.faults:
        check.fail("read", fault)
    check.report("read", f"{len(layout.components)} components, {len(layout.nets)} nets, "
                         f"{sum(1 for count in layout.wired.values() if count)} with wiring, {len(layout.faults)} "
                         f"statements unread")
    for item in (check.count, check.spacing, check.reach, check.ties, check.dont_touch, check.clock, check.chain,
                 check.pin_access):
        item()

    if arguments.landings:
        with open(arguments.landings, "w") as text:
            for instance, pin, box in check.landings:
                text.write(f"{instance} {pin} {' '.join(str(value) for value in box)}\n")
    items = {}
    for fault in check.faults:
        items.setdefault(fault.split(":")[0], []).append(fault)
    for summary in check.summaries:
        item = summary.split(":")[0]
        for fault in items.pop(item, []):
            print(f"check_spares: FAIL {fault}")
        print(f"check_spares: {summary}")
    for faults in items.values():
        for fault in faults:
            print(f"check_spares: FAIL {fault}")
    if check.faults:
        print(f"check_spares: {len(check.faults)} fault{'' if len(check.faults) == 1 else 's'}")
        return 1
    print(f"check_spares: pass ({len(groups)} groups, {sum(len(cells) for cells in check.members.values())} cells, "
          f"{len(check.landings)} landings clear)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"check_spares: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
