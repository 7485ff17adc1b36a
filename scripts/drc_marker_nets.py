#!/usr/bin/env python3
"""Nets of the routing layers under each DRC marker of a sign-off run, from the final DEF and the LEF files."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from def_shapes import ORIENTS, generated_via_shapes

# Layers whose shapes the DEF holds in full. Rules on M1, V1 and below lie in the cells' own layouts.
ROUTED_LAYERS = {f"M{index}" for index in range(2, 10)} | {f"V{index}" for index in range(2, 9)}
LAYER_TOKEN = re.compile(r"^[MV]\d+$")

CLOCK_NET = re.compile(r"^(clknet_|clock_eco_net_|sram_clock)")
SPARE_NET = re.compile(r"^spare_")
SPARE_CELL = re.compile(r"^spare_g\d{3}_")
VERSION_CELL = re.compile(r"^u_ahb_regs\.g_version\[\d+\]\.u_pair\.")
POWER_NETS = {"VDD", "VSS"}

# Net kinds for the summary, first match wins
NET_KINDS = [
    ("power", re.compile(r"^(VDD|VSS)$")),
    ("clock tree", CLOCK_NET),
    ("spare", SPARE_NET),
    ("scan link", re.compile(r"^scan_link_")),
    ("repair buffer", re.compile(r"^net\d+$")),
    ("synthesis", re.compile(r"^_\d+_$")),
    ("named", re.compile(r"")),
]

BIN = 1000
# Markers come on a half-nanometre grid and routing on a whole one
TOUCH = 0.5



class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def rule_layers(rule):
    return [token for token in rule.split(".") if LAYER_TOKEN.match(token)]


def traced(rule):
    layers = rule_layers(rule)
    return bool(layers) and all(layer in ROUTED_LAYERS for layer in layers)


def transform(rect, orient, x, y):
    corners = [ORIENTS[orient](rect[0], rect[1]), ORIENTS[orient](rect[2], rect[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y)


# LEF

class Technology:
    def __init__(self):
        self.lef_units = None
        self.order = []
        self.kinds = {}
        self.widths = {}
        self.vias = {}
        self.macros = {}


def read_lef(paths, technology):
    for path in paths:
        with open(path) as stream:
            lines = stream.readlines()
        block = None
        name = None
        via_layer = None
        in_units = False
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            if block is None:
                if keyword == "UNITS":
                    in_units = True
                elif in_units and keyword == "DATABASE":
                    technology.lef_units = int(float(words[2]))
                elif in_units and keyword == "END":
                    in_units = False
                elif keyword in ("LAYER", "VIA", "MACRO") and len(words) > 1:
                    block, name = keyword, words[1]
                    if block == "LAYER":
                        technology.order.append(name)
                    elif block == "VIA":
                        technology.vias[name] = []
                        via_layer = None
                    else:
                        technology.macros[name] = {"class": "", "size": None}
                elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1 or \
                        keyword in ("PROPERTYDEFINITIONS", "SPACING"):
                    block = "SKIP"
                    name = keyword if keyword in ("PROPERTYDEFINITIONS", "SPACING") else words[1]
                continue
            if keyword == "END" and len(words) > 1 and words[1] == name:
                block = None
                continue
            if block == "LAYER":
                if keyword == "TYPE" and name not in technology.kinds:
                    technology.kinds[name] = words[1]
                elif keyword == "WIDTH" and len(words) == 3 and words[2] == ";" and name not in technology.widths:
                    technology.widths[name] = float(words[1])
            elif block == "VIA":
                if keyword == "LAYER":
                    via_layer = words[1]
                elif keyword == "RECT":
                    try:
                        values = [float(word) for word in words[1:5]]
                    except ValueError:
                        raise Failure(f"{path}:{number}: via {name} has an unreadable RECT")
                    if via_layer is None:
                        raise Failure(f"{path}:{number}: via {name} has a RECT before any LAYER")
                    technology.vias[name].append((via_layer, values))
                elif keyword == "VIARULE":
                    raise Failure(f"{path}:{number}: generated LEF via {name} is not handled")
            elif block == "MACRO":
                if keyword == "CLASS" and not technology.macros[name]["class"]:
                    technology.macros[name]["class"] = words[1]
                elif keyword == "SIZE" and len(words) >= 4:
                    technology.macros[name]["size"] = (float(words[1]), float(words[3]))
    if technology.lef_units is None:
        raise Failure("no LEF file gives DATABASE MICRONS")
    missing = [layer for layer, kind in technology.kinds.items()
               if kind == "ROUTING" and layer not in technology.widths]
    if missing:
        raise Failure(f"routing layers without a default width: {', '.join(missing)}")


# Markers

class Markers:
    def __init__(self, path, halo):
        self.reach = TOUCH
        self.halo = halo
        self.rules = []
        self.boxes = []
        self.bins = defaultdict(list)
        self.nets = []
        self.kinds = []
        self.cells = []
        self.layers = set()
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    raise Failure(f"{path}:{number}: expected a rule and four coordinates: {line.rstrip()!r}")
                try:
                    box = tuple(float(word) for word in words[1:])
                except ValueError:
                    raise Failure(f"{path}:{number}: unreadable coordinates: {line.rstrip()!r}")
                if box[0] > box[2] or box[1] > box[3]:
                    raise Failure(f"{path}:{number}: box corners out of order: {line.rstrip()!r}")
                self.rules.append(words[0])
                self.boxes.append(box)
        if not self.rules:
            raise Failure(f"{path}: no markers")

    def index(self, dbu):
        self.reach = TOUCH + self.halo * dbu
        self.scaled = []
        for marker, (rule, box) in enumerate(zip(self.rules, self.boxes)):
            scaled = tuple(value * dbu for value in box)
            self.scaled.append(scaled)
            self.nets.append(set())
            self.kinds.append(set())
            self.cells.append(set())
            keys = rule_layers(rule) + ["cell"] if traced(rule) else ["cell"]
            self.layers.update(keys)
            reach = self.reach
            for ix in range(int((scaled[0] - reach) // BIN), int((scaled[2] + reach) // BIN) + 1):
                for iy in range(int((scaled[1] - reach) // BIN), int((scaled[3] + reach) // BIN) + 1):
                    for key in keys:
                        self.bins[(key, ix, iy)].append(marker)

    def touched(self, layer, rect):
        found = set()
        reach = self.reach
        for ix in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
            for iy in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
                for marker in self.bins.get((layer, ix, iy), ()):
                    if marker in found:
                        continue
                    box = self.scaled[marker]
                    if rect[0] <= box[2] + reach and rect[2] >= box[0] - reach and \
                            rect[1] <= box[3] + reach and rect[3] >= box[1] - reach:
                        found.add(marker)
        return found


# DEF

class Layout:
    def __init__(self, technology, markers):
        self.technology = technology
        self.markers = markers
        self.dbu = None
        self.vias = {}
        self.rule_widths = {}
        self.net_clock_use = set()
        self.version_nets = set()
        self.net_count = 0
        self.shape_count = 0

    def scale(self, value):
        return value * self.dbu

    def lef_via(self, name):
        shapes = []
        scale = self.dbu
        for layer, values in self.technology.vias[name]:
            shapes.append((layer, tuple(round(value * scale) for value in values)))
        return shapes

    def via_shapes(self, name):
        if name not in self.vias:
            if name in self.technology.vias:
                self.vias[name] = self.lef_via(name)
            else:
                raise Failure(f"via {name} is in neither the DEF nor the LEF")
        return self.vias[name]

    def via_routing_layers(self, name):
        order = self.technology.order
        layers = sorted({layer for layer, _ in self.via_shapes(name)
                         if self.technology.kinds.get(layer) == "ROUTING"}, key=order.index)
        if len(layers) != 2:
            raise Failure(f"via {name} does not join two routing layers")
        return layers

    def add(self, layer, rect, net, kind):
        self.shape_count += 1
        if layer not in self.markers.layers:
            return
        for marker in self.markers.touched(layer, rect):
            self.markers.nets[marker].add(net)
            self.markers.kinds[marker].add(f"{layer} {kind}")

    def add_via(self, name, orient, x, y, net):
        for layer, rect in self.via_shapes(name):
            self.add(layer, transform(rect, orient, x, y), net, f"via {name}")

    # VIAS section

    def read_via(self, tokens):
        name = tokens[1]
        shapes = []
        fields = {}
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise Failure(f"via {name}: unexpected {tokens[position]!r}")
            keyword = tokens[position + 1]
            position += 2
            if keyword == "RECT":
                layer = tokens[position]
                numbers = [int(token) for token in tokens[position + 1:position + 9] if token not in ("(", ")")]
                if len(numbers) != 4:
                    raise Failure(f"via {name}: unreadable RECT")
                shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
                position += 9
                continue
            if keyword == "POLYGON":
                layer = tokens[position]
                end = position + 1
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                numbers = [int(token) for token in tokens[position + 1:end] if token not in ("(", ")")]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                position = end
                continue
            counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                      "ORIGIN": 2, "OFFSET": 4}
            if keyword not in counts:
                raise Failure(f"via {name}: {keyword} is not handled")
            fields[keyword] = tokens[position:position + counts[keyword]]
            position += counts[keyword]
        if "VIARULE" in fields:
            shapes += self.generated_via(name, fields)
        self.vias[name] = shapes

    @staticmethod
    def generated_via(name, fields):
        try:
            return generated_via_shapes(fields)
        except ValueError as error:
            raise Failure(f"via {name}: {error}")

    # NONDEFAULTRULES section

    def read_rule(self, tokens):
        name = tokens[1]
        widths = {}
        for position, token in enumerate(tokens):
            if token == "LAYER" and position + 3 < len(tokens) and tokens[position + 2] == "WIDTH":
                widths[tokens[position + 1]] = int(tokens[position + 3])
        self.rule_widths[name] = widths

    # COMPONENTS section: spare cells, version pairs and macros only

    def read_component(self, tokens):
        name, master = plain(tokens[1]), tokens[2]
        macro = self.technology.macros.get(master)
        if macro is None:
            raise Failure(f"component {name}: master {master} is in no LEF file")
        if SPARE_CELL.match(name):
            group = "spare"
        elif VERSION_CELL.match(name):
            group = "version"
        elif macro["class"] == "BLOCK":
            group = "macro"
        else:
            return
        for position, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5]
                break
        else:
            raise Failure(f"component {name} is not placed")
        width, height = (round(value * self.dbu) for value in macro["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        rect = (x, y, x + width, y + height)
        for marker in self.markers.touched("cell", rect):
            self.markers.cells[marker].add((group, name))

    # PINS section

    def read_pin(self, tokens):
        net = None
        shapes = []
        place = None
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "NET":
                net = plain(tokens[position + 1])
            elif token == "PORT" and shapes and place:
                self.add_pin_shapes(net, shapes, place)
                shapes, place = [], None
            elif token == "LAYER" and tokens[position - 1] == "+":
                layer = tokens[position + 1]
                start = tokens.index("(", position)
                numbers = [int(value) for value in tokens[start:start + 8] if value not in ("(", ")")]
                shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
                position = start + 8
                continue
            elif token in ("PLACED", "FIXED", "COVER") and tokens[position + 1] == "(":
                place = (int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5])
            position += 1
        if shapes and place:
            self.add_pin_shapes(net or plain(tokens[1]), shapes, place)

    def add_pin_shapes(self, net, shapes, place):
        x, y, orient = place
        for layer, rect in shapes:
            self.add(layer, transform(rect, orient, x, y), net, "pin")

    # NETS and SPECIALNETS sections

    def read_net(self, tokens, special):
        net = plain(tokens[1])
        self.net_count += 1
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            instance = plain(tokens[position + 1])
            if VERSION_CELL.match(instance):
                self.version_nets.add(net)
            position = tokens.index(")", position) + 1
        rule = None
        for index in range(position, len(tokens) - 1):
            if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                rule = tokens[index + 2]
            elif tokens[index] == "+" and tokens[index + 1] == "USE" and tokens[index + 2] == "CLOCK":
                self.net_clock_use.add(net)
        if rule is not None and rule not in self.rule_widths:
            raise Failure(f"net {net}: non-default rule {rule} is not defined")
        widths = self.rule_widths.get(rule, {})
        while position < len(tokens):
            if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position = self.read_wiring(tokens, position + 2, net, widths, special)
            elif special and tokens[position] == "+" and tokens[position + 1] in ("RECT", "POLYGON"):
                position = self.read_special_shape(tokens, position + 1, net)
            else:
                position += 1

    def read_special_shape(self, tokens, position, net):
        keyword, layer = tokens[position], tokens[position + 1]
        position += 2
        if tokens[position] == "+" and tokens[position + 1] == "MASK":
            position += 3
        numbers = []
        while tokens[position] == "(":
            numbers += [int(token) for token in tokens[position + 1:position + 3]]
            position += 4
        xs, ys = numbers[0::2], numbers[1::2]
        self.add(layer, (min(xs), min(ys), max(xs), max(ys)), net, keyword.lower())
        return position

    def read_wiring(self, tokens, position, net, widths, special):
        default_widths = self.technology.widths
        while True:
            layer = tokens[position]
            position += 1
            kind = "wire"
            taper = False
            if special:
                width = int(tokens[position])
                position += 1
                while tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    if tokens[position + 1] == "SHAPE":
                        kind = tokens[position + 2].lower()
                    position += 3
            else:
                while tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    taper = taper or tokens[position].startswith("TAPER")
                    position += 1 if tokens[position] == "TAPER" else 2
                if layer not in default_widths:
                    raise Failure(f"net {net}: layer {layer} has no width")
                width = round(default_widths[layer] * self.dbu)
                if not taper and layer in widths:
                    width = widths[layer]
            previous = None
            previous_extension = None
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    end = tokens.index(")", position)
                    values = tokens[position + 1:end]
                    if len(values) not in (2, 3):
                        raise Failure(f"net {net}: point of {len(values)} values")
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else (0 if special else width / 2)
                    if previous is not None and previous_extension is not None:
                        self.add_segment(layer, previous, (x, y), previous_extension, extension, width, net, kind)
                    previous, previous_extension = (x, y), extension
                    position = end + 1
                elif token == "MASK":
                    position += 2
                elif token == "RECT":
                    numbers = [int(value) for value in tokens[position + 2:position + 6]]
                    rect = (previous[0] + min(numbers[0], numbers[2]), previous[1] + min(numbers[1], numbers[3]),
                            previous[0] + max(numbers[0], numbers[2]), previous[1] + max(numbers[1], numbers[3]))
                    self.add(layer, rect, net, "patch")
                    position += 7
                elif token == "VIRTUAL":
                    end = tokens.index(")", position)
                    values = tokens[position + 2:end]
                    previous = (previous[0] if values[0] == "*" else int(values[0]),
                                previous[1] if values[1] == "*" else int(values[1]))
                    previous_extension = None
                    position = end + 1
                elif token in ("NEW", "+", ";"):
                    break
                else:
                    if previous is None:
                        raise Failure(f"net {net}: via {token} without a point")
                    position += 1
                    orient = "N"
                    if position < len(tokens) and tokens[position] in ORIENTS:
                        orient = tokens[position]
                        position += 1
                    steps = [(0, 0)]
                    if position < len(tokens) and tokens[position] == "DO":
                        columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
                        step_x, step_y = int(tokens[position + 5]), int(tokens[position + 6])
                        steps = [(column * step_x, row * step_y) for column in range(columns) for row in range(rows)]
                        position += 7
                    for step_x, step_y in steps:
                        self.add_via(token, orient, previous[0] + step_x, previous[1] + step_y, net)
                    bottom, top = self.via_routing_layers(token)
                    layer = top if layer == bottom else bottom
                    previous_extension = 0 if special else width / 2
                    if not special and layer in default_widths:
                        width = widths.get(layer, round(default_widths[layer] * self.dbu))
            if position < len(tokens) and tokens[position] == "NEW":
                position += 1
                continue
            return position

    def add_segment(self, layer, start, end, start_extension, end_extension, width, net, kind):
        half = width / 2
        if start[1] == end[1]:
            if start[0] > end[0]:
                start, end, start_extension, end_extension = end, start, end_extension, start_extension
            rect = (start[0] - start_extension, start[1] - half, end[0] + end_extension, end[1] + half)
        elif start[0] == end[0]:
            if start[1] > end[1]:
                start, end, start_extension, end_extension = end, start, end_extension, start_extension
            rect = (start[0] - half, start[1] - start_extension, end[0] + half, end[1] + end_extension)
        else:
            raise Failure(f"net {net}: diagonal wire on {layer}")
        self.add(layer, rect, net, kind)

    def read(self, path):
        section = None
        statement = []
        seen = set()
        handlers = {
            "VIAS": self.read_via,
            "NONDEFAULTRULES": self.read_rule,
            "COMPONENTS": self.read_component,
            "PINS": self.read_pin,
            "NETS": lambda tokens: self.read_net(tokens, False),
            "SPECIALNETS": lambda tokens: self.read_net(tokens, True),
        }
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                        if self.dbu % self.technology.lef_units and self.technology.lef_units % self.dbu:
                            raise Failure(f"{path}: DEF units {self.dbu} do not fit the LEF's")
                        self.markers.index(self.dbu)
                    elif words[0] in handlers:
                        if self.dbu is None:
                            raise Failure(f"{path}:{number}: {words[0]} before UNITS")
                        section = words[0]
                        seen.add(section)
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        raise Failure(f"{path}:{number}: statement not closed before END {section}")
                    section = None
                    continue
                if not statement and words[0] != "-":
                    raise Failure(f"{path}:{number}: unexpected line in {section}: {line.strip()[:80]!r}")
                statement += words
                if words[-1] != ";":
                    continue
                try:
                    handlers[section](statement[:-1])
                except (IndexError, ValueError) as error:
                    raise Failure(f"{path}:{number}: {section} statement not understood ({error}): "
                                  f"{' '.join(statement)[:120]!r}")
                statement = []
        if section is not None:
            raise Failure(f"{path}: ends inside {section}")
        for needed in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
            if needed not in seen:
                raise Failure(f"{path}: no {needed} section")


# Report

def classes(net, layout):
    found = set()
    if CLOCK_NET.match(net):
        found.add("clock")
    if net in layout.net_clock_use:
        found.add("clock use")
    if net in POWER_NETS:
        found.add("power")
    if SPARE_NET.match(net):
        found.add("spare")
    if net in layout.version_nets:
        found.add("version")
    return found


def net_kind(net, layout):
    if net in layout.version_nets:
        return "version"
    kind = next(kind for kind, pattern in NET_KINDS if pattern.match(net))
    if kind in ("synthesis", "named") and net in layout.net_clock_use:
        return "other clock"
    return kind


def write_table(path, markers):
    with open(path, "w") as stream:
        stream.write("rule\tx0\ty0\tx1\ty1\tnets\tshapes\tcells\n")
        for marker, rule in enumerate(markers.rules):
            box = "\t".join(f"{value:g}" for value in markers.boxes[marker])
            if traced(rule):
                nets = ",".join(sorted(markers.nets[marker])) or "-"
                kinds = ",".join(sorted(markers.kinds[marker])) or "-"
            else:
                nets = kinds = "not traced"
            stream.write(f"{rule}\t{box}\t{nets}\t{kinds}\t"
                         f"{','.join(sorted(name for _, name in markers.cells[marker])) or '-'}\n")


def listing(counts, top):
    return ", ".join(f"{name} {count}" for name, count in counts.most_common(top)) or "none"


def summary(markers, layout, top):
    by_rule = defaultdict(list)
    for marker, rule in enumerate(markers.rules):
        by_rule[rule].append(marker)
    routing = [rule for rule in sorted(by_rule) if traced(rule)]
    cell_rules = [rule for rule in sorted(by_rule) if not traced(rule)]

    # Counts by routing rule
    header = ("rule", "markers", "1 net", "2 nets", "3+ nets", "no net", "nets", "clock", "clock use", "power",
              "spare", "version", "over spare", "over version", "over macro")
    rows = []
    unmatched = 0
    for rule in routing:
        found = by_rule[rule]
        sizes = Counter(min(len(markers.nets[marker]), 3) for marker in found)
        flags = Counter()
        for marker in found:
            flags.update(set().union(*(classes(net, layout) for net in markers.nets[marker])))
            flags.update({f"over {group}" for group, _ in markers.cells[marker]})
        unmatched += sizes[0]
        distinct = len(set().union(*(markers.nets[marker] for marker in found)))
        rows.append((rule, len(found), sizes[1], sizes[2], sizes[3], sizes[0], distinct)
                    + tuple(flags[name] for name in header[7:12])
                    + tuple(flags[name] for name in header[12:]))
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print()

    # Nets, net kinds, shapes and cells by rule
    for rule in sorted(by_rule):
        found = by_rule[rule]
        cells = Counter(cell for marker in found for _, cell in markers.cells[marker])
        if rule in routing:
            nets = Counter(net for marker in found for net in markers.nets[marker])
            net_kinds = Counter(net_kind(net, layout) for net in nets)
            kind_markers = Counter(net_kind(net, layout) for marker in found for net in markers.nets[marker])
            shapes = Counter(shape for marker in found for shape in markers.kinds[marker])
            print(f"{rule}: nets {listing(nets, top)}")
            print(f"{rule}: kinds " + ", ".join(f"{kind} {net_kinds[kind]} nets {count} markers"
                                                for kind, count in kind_markers.most_common()))
            print(f"{rule}: shapes {listing(shapes, top)}")
        if cells:
            print(f"{rule}: cells {listing(cells, top)}")
    print()

    # Totals
    routing_count = sum(len(by_rule[rule]) for rule in routing)
    print(f"markers {len(markers.rules)}: {routing_count} in {len(routing)} routing rules, "
          f"{len(markers.rules) - routing_count} in {len(cell_rules)} rules of the cells' layouts, nets not traced")
    for rule in cell_rules:
        groups = Counter(group for marker in by_rule[rule] for group in {group for group, _ in markers.cells[marker]})
        print(f"  {rule}: {len(by_rule[rule])} markers, over spare cells {groups['spare']}, "
              f"over version cells {groups['version']}, over macros {groups['macro']}")
    print(f"markers with no net found: {unmatched}")
    print(f"DEF: {layout.net_count} nets and special nets, {layout.shape_count} shapes, "
          f"{len(layout.version_nets)} version nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout that was checked")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--violations", required=True, help="drc/violations.txt of a sign-off run")
    parser.add_argument("--table", required=True, help="tab-separated table to write, one routing marker a line")
    parser.add_argument("--halo", type=float, default=0.0,
                        help="um around each marker in which shapes count as well, to name a spacing rule's neighbour")
    parser.add_argument("--top", type=int, default=8, help="nets and shapes named per rule in the summary")
    args = parser.parse_args()

    try:
        technology = Technology()
        read_lef(args.lef, technology)
        markers = Markers(args.violations, args.halo)
        layout = Layout(technology, markers)
        layout.read(args.def_file)
    except (Failure, OSError) as error:
        print(f"drc_marker_nets: {error}", file=sys.stderr)
        return 1

    write_table(args.table, markers)
    summary(markers, layout, args.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
