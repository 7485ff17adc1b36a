#!/usr/bin/env python3
"""Metal and via layers whose shapes differ between two routed DEFs of one placement, checked against a GDS XOR."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

from def_shapes import ORIENTS, generated_via_shapes, shape_rectangle


# Statements outside any section that hold no mask data and are compared as text
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "ROW",
                     "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
# Sections without mask data, compared as text
TEXT_SECTIONS = {"PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "STYLES"}
PARSED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}

# Net options that carry one value
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "NONDEFAULTRULE", "FREQUENCY",
               "SHIELDNET", "VOLTAGE", "FIXEDBUMP"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def transform_box(box, orient, x, y):
    first = ORIENTS[orient](box[0], box[1])
    second = ORIENTS[orient](box[2], box[3])
    return (min(first[0], second[0]) + x, min(first[1], second[1]) + y,
            max(first[0], second[0]) + x, max(first[1], second[1]) + y)


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file: {path}")
    return path


# LEF: layer kinds and order, default widths, fixed vias

class Technology:
    def __init__(self, paths):
        self.units = None
        self.order = []
        self.kinds = {}
        self.widths = {}
        self.vias = {}
        for path in paths:
            self.read(need_file(path))
        if self.units is None:
            raise Failure("no LEF file gives DATABASE MICRONS")

    def read(self, path):
        block = None
        name = None
        layer = None
        quoted = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                # Quoted property text may span lines and holds keywords of its own
                quotes = line.count('"') % 2
                if quoted or quotes:
                    quoted = quoted != bool(quotes)
                    continue
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if block is None:
                    if words[0] == "DATABASE" and len(words) >= 3:
                        self.units = int(float(words[2]))
                    elif words[0] == "PROPERTYDEFINITIONS":
                        block, name = "SKIP", words[0]
                    elif words[0] in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE") and len(words) > 1:
                        block, name, layer = words[0], words[1], None
                        if block == "LAYER" and name not in self.kinds:
                            self.order.append(name)
                            self.kinds[name] = None
                        elif block == "VIA":
                            self.vias[name] = []
                    continue
                if words == ["END", name]:
                    block = None
                    continue
                if block == "LAYER":
                    if words[0] == "TYPE" and self.kinds[name] is None:
                        self.kinds[name] = words[1]
                    elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and name not in self.widths:
                        self.widths[name] = float(words[1])
                elif block == "VIA":
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] in ("RECT", "POLYGON"):
                        try:
                            values = [float(word) for word in words[1:] if word != ";"]
                        except ValueError:
                            raise Failure(f"{path}:{number}: unreadable {words[0]} of via {name}")
                        if layer is None or len(values) < 4:
                            raise Failure(f"{path}:{number}: via {name} has a shape without a layer")
                        xs, ys = values[0::2], values[1::2]
                        self.vias[name].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    elif words[0] == "VIARULE":
                        raise Failure(f"{path}:{number}: generated LEF via {name} is not handled")

    def mask_layers(self):
        return [layer for layer in self.order if self.kinds.get(layer) in ("ROUTING", "CUT")]


# DEF

class Design:
    """Everything of one DEF that can put a shape on a mask, per net and per component."""

    def __init__(self, path, technology):
        self.path = need_file(path)
        self.technology = technology
        self.dbu = None
        self.die = None
        self.text = defaultdict(list)
        self.vias = {}
        self.via_text = {}
        self.rules = {}
        self.components = {}
        self.component_extra = {}
        self.connections = {}
        self.routes = {}
        self.net_count = 0
        self.read()

    def fail(self, number, message):
        raise Failure(f"{self.path}:{number}: {message}")

    def read(self):
        section = None
        statement = []
        start = 0
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if not statement:
                        start = number
                        keyword = words[0]
                        if keyword == "END" and words[1:] == ["DESIGN"]:
                            section = "DONE"
                            continue
                        if keyword in PARSED_SECTIONS or keyword in TEXT_SECTIONS:
                            section = keyword
                            continue
                        if keyword == "FILLS":
                            self.fail(number, "a FILLS section is not handled")
                        if keyword not in HEADER_STATEMENTS and keyword != "DIEAREA":
                            self.fail(number, f"statement not understood: {line.strip()[:80]}")
                    statement += words
                    if statement[-1] == ";":
                        self.header(statement, start)
                        statement = []
                    continue
                if section == "DONE":
                    self.fail(number, f"text after END DESIGN: {line.strip()[:80]}")
                if not statement:
                    start = number
                    if words[0] == "END":
                        if words[1:] != [section]:
                            self.fail(number, f"expected END {section}: {line.strip()[:80]}")
                        section = None
                        continue
                    if words[0] != "-" and section not in TEXT_SECTIONS:
                        self.fail(number, f"expected a '-' statement in {section}: {line.strip()[:80]}")
                statement += words
                if statement[-1] != ";":
                    continue
                try:
                    self.item(section, statement, start)
                except (IndexError, ValueError, KeyError) as error:
                    self.fail(start, f"{section} statement not understood ({error}): {' '.join(statement)[:100]}")
                statement = []
        if section != "DONE":
            raise Failure(f"{self.path}: ends without END DESIGN")
        if statement:
            raise Failure(f"{self.path}:{start}: statement without ';'")
        if self.dbu is None or self.die is None:
            raise Failure(f"{self.path}: no UNITS or DIEAREA")

    def header(self, words, number):
        if words[0] == "UNITS":
            self.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
            self.die = tuple(numbers)
        else:
            self.text[words[0]].append(" ".join(words))

    def item(self, section, words, number):
        if section in TEXT_SECTIONS:
            self.text[section].append(" ".join(words))
        elif section == "VIAS":
            self.read_via(words, number)
        elif section == "NONDEFAULTRULES":
            self.read_rule(words)
        elif section == "COMPONENTS":
            self.read_component(words, number)
        elif section == "PINS":
            self.read_pin(words, number)
        else:
            self.read_net(words, number, section == "SPECIALNETS")

    # VIAS and NONDEFAULTRULES

    def read_via(self, words, number):
        name = words[1]
        self.via_text[name] = " ".join(words)
        shapes = []
        fields = {}
        position = 2
        counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
        while words[position] != ";":
            if words[position] != "+":
                self.fail(number, f"via {name}: unexpected {words[position]!r}")
            keyword = words[position + 1]
            position += 2
            if keyword in ("RECT", "POLYGON"):
                try:
                    layer, box, end = shape_rectangle(words, position)
                except ValueError:
                    self.fail(number, f"via {name}: unreadable {keyword}")
                shapes.append((layer, box))
                position = end
            elif keyword in counts:
                fields[keyword] = words[position:position + counts[keyword]]
                position += counts[keyword]
            else:
                self.fail(number, f"via {name}: {keyword} is not handled")
        if "VIARULE" in fields:
            shapes += self.generated_via(name, fields, number)
        if not shapes:
            self.fail(number, f"via {name} has no shapes")
        self.vias[name] = shapes

    def generated_via(self, name, fields, number):
        try:
            return generated_via_shapes(fields)
        except ValueError as error:
            self.fail(number, f"via {name}: {error}")

    def read_rule(self, words):
        widths = {}
        for position, word in enumerate(words):
            if word == "LAYER" and words[position + 2] == "WIDTH":
                widths[words[position + 1]] = int(words[position + 3])
        self.rules[words[1]] = widths

    def via(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.technology.vias:
            scale = self.dbu
            self.vias[name] = [(layer, tuple(round(value * scale) for value in box))
                               for layer, box in self.technology.vias[name]]
            return self.vias[name]
        return None

    def via_layers(self, name):
        kinds = self.technology.kinds
        return [layer for layer in dict.fromkeys(layer for layer, _ in self.via(name))
                if kinds.get(layer) == "ROUTING"]

    # COMPONENTS: master, status, location and orientation

    def read_component(self, words, number):
        name, master = plain(words[1]), words[2]
        status = "UNPLACED"
        place = None
        extra = []
        position = 3
        while words[position] != ";":
            if words[position] != "+":
                self.fail(number, f"component {name}: unexpected {words[position]!r}")
            keyword = words[position + 1]
            position += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                if words[position] != "(" or words[position + 3] != ")" or words[position + 4] not in ORIENTS:
                    self.fail(number, f"component {name}: unreadable {keyword}")
                status = keyword
                place = (int(words[position + 1]), int(words[position + 2]), words[position + 4])
                position += 5
            elif keyword == "UNPLACED":
                status = keyword
            else:
                end = position
                while words[end] not in ("+", ";"):
                    end += 1
                if keyword not in ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "MASKSHIFT",
                                   "GENERATE", "PROPERTY"):
                    self.fail(number, f"component {name}: {keyword} is not handled")
                extra.append(" ".join(words[position - 1:end]))
                position = end
        self.components[name] = (master, status) + (place or (None, None, None))
        self.component_extra[name] = tuple(extra)

    # PINS: each port's shapes, placed

    def read_pin(self, words, number):
        net = plain(words[1])
        ports = []
        shapes = []
        position = 2
        while words[position] != ";":
            if words[position] != "+":
                self.fail(number, f"pin {words[1]}: unexpected {words[position]!r}")
            keyword = words[position + 1]
            position += 2
            if keyword == "NET":
                net = plain(words[position])
                position += 1
            elif keyword == "PORT":
                if shapes:
                    ports.append((shapes, None))
                shapes = []
            elif keyword in ("LAYER", "POLYGON"):
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                end = position
                while words[end] not in ("+", ";"):
                    end += 1
                numbers = [int(word) for word in words[position:end] if word not in ("(", ")")]
                if len(numbers) < 4 or len(numbers) % 2:
                    self.fail(number, f"pin {words[1]}: unreadable {keyword}")
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append(("pin", layer, (min(xs), min(ys), max(xs), max(ys))))
                position = end
            elif keyword == "VIA":
                name = words[position]
                if self.via(name) is None:
                    self.fail(number, f"pin {words[1]}: unknown via {name}")
                position += 1
                if words[position] == "MASK":
                    position += 2
                x, y = int(words[position + 1]), int(words[position + 2])
                for layer, box in self.via(name):
                    shapes.append(("pin", layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
                position += 4
            elif keyword in ("PLACED", "FIXED", "COVER"):
                place = (int(words[position + 1]), int(words[position + 2]), words[position + 4])
                if place[2] not in ORIENTS:
                    self.fail(number, f"pin {words[1]}: unreadable {keyword}")
                ports.append((shapes, place))
                shapes = []
                position += 5
            elif keyword in ("SPECIAL", "UNPLACED"):
                pass
            elif keyword in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or \
                    keyword.startswith("ANTENNA"):
                while words[position] not in ("+", ";"):
                    position += 1
            else:
                self.fail(number, f"pin {words[1]}: {keyword} is not handled")
        if shapes:
            ports.append((shapes, None))
        elements = []
        for port_shapes, place in ports:
            if place is None:
                self.fail(number, f"pin {words[1]} has shapes but no placement")
            x, y, orient = place
            for kind, layer, box in port_shapes:
                elements.append((kind, layer) + transform_box(box, orient, x, y))
        self.routes.setdefault(net, []).extend(elements)

    # NETS and SPECIALNETS: wires, patches and vias

    def read_net(self, words, number, special):
        self.net_count += 1
        name = plain(words[1])
        position = 2
        connections = []
        while words[position] == "(":
            end = words.index(")", position)
            connections.append(" ".join(plain(word) for word in words[position + 1:end]))
            position = end + 1
        rule = None
        elements = []
        while words[position] != ";":
            if words[position] != "+":
                self.fail(number, f"net {name}: unexpected {words[position]!r}")
            keyword = words[position + 1]
            position += 2
            if keyword in WIRE_STATUS:
                position = self.read_wiring(words, position, name, rule, special, elements, number)
            elif keyword in ("RECT", "POLYGON") and special:
                try:
                    layer, box, end = shape_rectangle(words, position)
                except ValueError:
                    self.fail(number, f"net {name}: unreadable {keyword}")
                elements.append(("rect", layer, *box))
                position = end
            elif keyword == "NONDEFAULTRULE":
                rule = words[position]
                if rule not in self.rules:
                    self.fail(number, f"net {name}: unknown rule {rule}")
                position += 1
            elif keyword in NET_OPTIONS:
                position += 1
            else:
                self.fail(number, f"net {name}: {keyword} is not handled")
        if name in self.connections and not special:
            self.fail(number, f"net {name} appears twice")
        self.connections[name] = tuple(sorted(connections))
        if elements:
            self.routes.setdefault(name, []).extend(elements)

    def width(self, layer, rule, number, net):
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.technology.widths:
            self.fail(number, f"net {net}: layer {layer} has no default width")
        return round(self.technology.widths[layer] * self.dbu)

    def read_wiring(self, words, position, net, rule, special, elements, number):
        """One wiring statement: paths joined by NEW, up to the next option or the end."""
        while True:
            layer = words[position]
            if self.technology.kinds.get(layer) != "ROUTING":
                self.fail(number, f"net {net}: {layer!r} is not a routing layer")
            position += 1
            path_rule = rule
            width = None
            if special:
                width = int(words[position])
                position += 1
            while True:
                word = words[position]
                if word == "TAPER":
                    path_rule = None
                    position += 1
                elif word == "TAPERRULE":
                    path_rule = words[position + 1]
                    position += 2
                elif word == "STYLE":
                    self.fail(number, f"net {net}: STYLE wiring is not handled")
                elif word == "+" and special and words[position + 1] in ("SHAPE", "MASK"):
                    position += 3
                elif word == "+" and special and words[position + 1] == "STYLE":
                    self.fail(number, f"net {net}: STYLE wiring is not handled")
                else:
                    break
            if width is None:
                width = self.width(layer, path_rule, number, net)
            position = self.read_path(words, position, net, layer, width, path_rule, special, elements, number)
            if words[position] != "NEW":
                return position
            position += 1

    def read_path(self, words, position, net, layer, width, rule, special, elements, number):
        half = width / 2
        last = None
        last_extension = None
        while True:
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3):
                    self.fail(number, f"net {net}: unreadable point {' '.join(values)}")
                if values[0] == "*" or values[1] == "*":
                    if last is None:
                        self.fail(number, f"net {net}: '*' in the first point of a path")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else (0 if special else half)
                if last is not None:
                    elements.append(self.segment(layer, last, last_extension, (x, y), extension, half, net, number))
                last, last_extension = (x, y), extension
                position = close + 1
            elif word == "MASK":
                position += 2
            elif word == "RECT":
                if last is None or words[position + 1] != "(" or words[position + 6] != ")":
                    self.fail(number, f"net {net}: unreadable RECT")
                dx0, dy0, dx1, dy1 = (int(value) for value in words[position + 2:position + 6])
                elements.append(("rect", layer, last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                 last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)))
                position += 7
            elif word == "VIRTUAL":
                close = words.index(")", position)
                values = words[position + 2:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last, last_extension = (x, y), (0 if special else half)
                position = close + 1
            elif word in ("NEW", "+", ";"):
                return position
            else:
                shapes = self.via(word)
                if shapes is None:
                    self.fail(number, f"net {net}: {word!r} is neither a via nor a wiring keyword")
                if last is None:
                    self.fail(number, f"net {net}: via {word} without a point")
                position += 1
                orient = "N"
                if words[position] in ORIENTS:
                    orient = words[position]
                    position += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if words[position] == "DO":
                    columns, rows = int(words[position + 1]), int(words[position + 3])
                    step_x, step_y = int(words[position + 5]), int(words[position + 6])
                    position += 7
                for column in range(columns):
                    for row in range(rows):
                        elements.append(("via", word, last[0] + column * step_x, last[1] + row * step_y, orient))
                layers = self.via_layers(word)
                if layer in layers and len(layers) == 2:
                    layer = layers[1] if layer == layers[0] else layers[0]
                    if not special:
                        width = self.width(layer, rule, number, net)
                        half = width / 2

    def segment(self, layer, start, start_extension, end, end_extension, half, net, number):
        if start[1] == end[1]:
            if start[0] > end[0]:
                start, end, start_extension, end_extension = end, start, end_extension, start_extension
            return ("wire", layer, start[0] - start_extension, start[1] - half, end[0] + end_extension, end[1] + half)
        if start[0] == end[0]:
            if start[1] > end[1]:
                start, end, start_extension, end_extension = end, start, end_extension, start_extension
            return ("wire", layer, start[0] - half, start[1] - start_extension, end[0] + half, end[1] + end_extension)
        self.fail(number, f"net {net}: diagonal segment {start} to {end} is not handled")

    # Shapes of a net's elements, by layer

    def shapes(self, elements):
        by_layer = defaultdict(Counter)
        for element in elements:
            if element[0] == "via":
                _, name, x, y, orient = element
                for layer, box in self.via(name):
                    by_layer[layer][transform_box(box, orient, x, y)] += 1
            else:
                by_layer[element[1]][element[2:]] += 1
        return by_layer


def net_uses(elements, names):
    return any(element[0] == "via" and element[1] in names for element in elements)


def read_net_list(path):
    names = []
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 1:
                raise Failure(f"{path}:{number}: expected one net name: {line.rstrip()!r}")
            names.append(plain(words[0]))
    if not names:
        raise Failure(f"{path}: no net names")
    return names


def box_union(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def microns(box, dbu):
    return " ".join(f"{value / dbu:.4f}" for value in box)


# GDS cross-check

def layer_map(tech_path):
    """GDS layer and datatype of every DEF layer name and purpose, from the kit's KLayout technology."""
    root = ElementTree.parse(need_file(tech_path)).getroot()
    text = root.findtext("./reader-options/lefdef/layer-map")
    if not text:
        raise Failure(f"{tech_path}: no LEF/DEF layer map")
    mapping = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        mapping[name] = (int(layer), int(datatype))
    if not mapping:
        raise Failure(f"{tech_path}: layer map has no entries")
    return mapping


def gds_xor(before_path, after_path, threads, tile):
    import klayout.db as db

    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(need_file(path))
        if len(layout.top_cells()) != 1:
            raise Failure(f"{path}: expected one top cell, found {len(layout.top_cells())}")
        layouts.append(layout)
    before, after = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Failure(f"GDS database units differ: {before.dbu} and {after.dbu}")

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    results = {}
    script = []
    for index, key in enumerate(keys):
        for label, layout in (("a", before), ("b", after)):
            layer = layout.layer(db.LayerInfo(*key))
            processor.input(f"{label}{index}", layout.top_cell().begin_shapes_rec(layer))
        results[key] = db.Region()
        processor.output(f"o{index}", results[key])
        script.append(f"_output(o{index}, a{index} ^ b{index})")
    processor.queue(";".join(script))
    processor.execute("GDS XOR")

    figures = {}
    layouts_by_side = {"removed": before, "added": after}
    for key, region in results.items():
        region.merge()
        area = region.area() * before.dbu * before.dbu
        box = region.bbox()
        figures[key] = (area, region.count(),
                        None if region.is_empty() else (box.left * before.dbu, box.bottom * before.dbu,
                                                        box.right * before.dbu, box.top * before.dbu))
    return figures, layouts_by_side


def covered(layouts, key, rows, dbu):
    """Changed DEF shapes of one layer found in the GDS of their own side, over their whole area."""
    import klayout.db as db

    found = 0
    for layer, name, kind, box in rows:
        layout = layouts[kind]
        index = layout.find_layer(*key)
        if index is None:
            continue
        # Shrunk by a nanometre to stay clear of rounding at wire ends
        target = db.DBox(box[0] / dbu + 0.001, box[1] / dbu + 0.001, box[2] / dbu - 0.001, box[3] / dbu - 0.001)
        target = target.to_itype(layout.dbu)
        shapes = db.Region(layout.top_cell().begin_shapes_rec_touching(index, target))
        if (db.Region(target) - shapes).is_empty():
            found += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and the cells' LEFs")
    parser.add_argument("--eco-nets", required=True, help="nets that the change touched, one a line")
    parser.add_argument("--shapes", required=True, help="TSV of the changed shapes to write")
    parser.add_argument("--gds-before", help="GDS of the released layout")
    parser.add_argument("--gds-after", help="GDS of the changed layout")
    parser.add_argument("--tech", help="KLayout technology file of the kit, for the GDS layer map")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="XOR tile size in um")
    args = parser.parse_args()
    try:
        return run(args)
    except Failure as error:
        print(f"FAIL {error}")
        print("MASK DIFF FAIL")
        return 1


def run(args):
    if bool(args.gds_before) != bool(args.gds_after):
        raise Failure("give both GDS files or neither")
    if args.gds_before and not args.tech:
        raise Failure("the GDS comparison needs --tech for the layer map")
    for path in [args.before, args.after, args.eco_nets] + args.lef + \
            [path for path in (args.gds_before, args.gds_after, args.tech) if path]:
        need_file(path)

    eco_nets = read_net_list(args.eco_nets)
    technology = Technology(args.lef)
    before = Design(args.before, technology)
    print(f"read {args.before}: {len(before.components)} components, {before.net_count} nets")
    after = Design(args.after, technology)
    print(f"read {args.after}: {len(after.components)} components, {after.net_count} nets")
    if before.dbu != after.dbu:
        raise Failure(f"DEF units differ: {before.dbu} and {after.dbu}")
    dbu = before.dbu
    problems = []

    # Base layers
    print()
    print("Base layers")
    names = set(before.components) | set(after.components)
    added = sorted(names - set(before.components))
    removed = sorted(names - set(after.components))
    changed = Counter()
    examples = defaultdict(list)
    fields = ("master", "status", "x", "y", "orient")
    for name in sorted(set(before.components) & set(after.components)):
        old, new = before.components[name], after.components[name]
        if old != new:
            for field, first, second in zip(fields, old, new):
                if first != second:
                    changed[field] += 1
                    if len(examples[field]) < 3:
                        examples[field].append(f"{name} {first} -> {second}")
    moved = len({name for name in set(before.components) & set(after.components)
                 if before.components[name] != after.components[name]})
    print(f"  components: {len(names)}, added {len(added)}, removed {len(removed)}, changed {moved} "
          f"(master {changed['master']}, status {changed['status']}, location "
          f"{max(changed['x'], changed['y'])}, orientation {changed['orient']})")
    for field in fields:
        for example in examples[field]:
            print(f"    {field}: {example}")
    for label, group in (("added", added), ("removed", removed)):
        for name in group[:3]:
            print(f"    {label}: {name}")
    if before.die != after.die:
        print(f"  die area differs: {before.die} against {after.die}")
        problems.append("die area changed")
    if added or removed or moved:
        problems.append(f"base layers changed: {len(added)} components added, {len(removed)} removed, "
                        f"{moved} changed")
    extra = sum(1 for name in set(before.components) & set(after.components)
                if before.component_extra[name] != after.component_extra[name])
    print(f"  other component fields (SOURCE, HALO and the like, no mask): {extra} components differ")

    # Data without masks
    for key in sorted(set(before.text) | set(after.text)):
        if before.text.get(key) != after.text.get(key):
            print(f"  note: {key} differs ({len(before.text.get(key, []))} against "
                  f"{len(after.text.get(key, []))} statements), no mask data")

    # Via definitions and rules that wiring uses by name
    changed_vias = {name for name in set(before.via_text) | set(after.via_text)
                    if before.via_text.get(name) != after.via_text.get(name)}
    changed_rules = {name for name in set(before.rules) | set(after.rules)
                     if before.rules.get(name) != after.rules.get(name)}
    if changed_vias:
        print(f"  note: via definitions differ: {' '.join(sorted(changed_vias))}")
    if changed_rules:
        print(f"  note: non-default rules differ: {' '.join(sorted(changed_rules))}")

    # Connections
    print()
    print("Connections")
    net_names = set(before.connections) | set(after.connections)
    only_before = sorted(set(before.connections) - set(after.connections))
    only_after = sorted(set(after.connections) - set(before.connections))
    reconnected = sorted(name for name in set(before.connections) & set(after.connections)
                         if before.connections[name] != after.connections[name])
    print(f"  nets: {len(net_names)}, only before {len(only_before)}, only after {len(only_after)}, "
          f"connections changed {len(reconnected)}")
    for name in reconnected[:20]:
        listed = "ECO net" if name in eco_nets else "not listed"
        routed = "routed" if before.routes.get(name) or after.routes.get(name) else "no wiring"
        print(f"    {name}: {listed}, {routed}")
    for name in only_before[:5] + only_after[:5]:
        print(f"    present in one DEF only: {name}")
    missing = [name for name in eco_nets if name not in net_names]
    if missing:
        problems.append(f"ECO nets in neither DEF: {' '.join(missing)}")

    # Wiring, net by net and layer by layer
    layer_nets = defaultdict(set)
    layer_counts = defaultdict(Counter)
    layer_boxes = defaultdict(list)
    pin_layers = set()
    pin_rows = set()
    rows = []
    for name in sorted(set(before.routes) | set(after.routes)):
        old = before.routes.get(name, [])
        new = after.routes.get(name, [])
        uses_changed = changed_vias and (net_uses(old, changed_vias) or net_uses(new, changed_vias))
        if not uses_changed and sorted(old) == sorted(new):
            continue
        old_shapes, new_shapes = before.shapes(old), after.shapes(new)
        old_pins = {(element[1],) + element[2:] for element in old if element[0] == "pin"}
        new_pins = {(element[1],) + element[2:] for element in new if element[0] == "pin"}
        for layer in set(old_shapes) | set(new_shapes):
            gone = old_shapes.get(layer, Counter()) - new_shapes.get(layer, Counter())
            came = new_shapes.get(layer, Counter()) - old_shapes.get(layer, Counter())
            if not gone and not came:
                continue
            layer_nets[layer].add(name)
            for kind, shapes in (("removed", gone), ("added", came)):
                for box, count in sorted(shapes.items()):
                    layer_counts[layer][kind] += count
                    layer_boxes[layer].append(box)
                    if (layer,) + box in old_pins | new_pins:
                        pin_layers.add(layer)
                        pin_rows.add((layer, box))
                    rows.extend([(layer, name, kind, box)] * count)

    with open(args.shapes, "w") as stream:
        stream.write("layer\tnet\tkind\tx0\ty0\tx1\ty1\n")
        for layer, name, kind, box in rows:
            stream.write("\t".join([layer, name, kind] + [f"{value / dbu:.4f}" for value in box]) + "\n")

    print()
    print("Metal and via layers")
    eco = set(eco_nets)
    print(f"  {'layer':<6} {'kind':<8} {'changed':<8} {'nets':>5} {'eco':>4} {'other':>6} {'added':>6} "
          f"{'removed':>8}  bounding box of the changed shapes (um)")
    layers = technology.mask_layers() + sorted(set(layer_nets) - set(technology.mask_layers()))
    eco_layers, neighbour_layers = [], []
    for layer in layers:
        nets = layer_nets.get(layer, set())
        kind = (technology.kinds.get(layer) or "unknown").lower()
        eco_count = len(nets & eco)
        other = len(nets) - eco_count
        box = microns(box_union(layer_boxes[layer]), dbu) if nets else "-"
        print(f"  {layer:<6} {kind:<8} {'yes' if nets else 'no':<8} {len(nets):>5} {eco_count:>4} {other:>6} "
              f"{layer_counts[layer]['added']:>6} {layer_counts[layer]['removed']:>8}  {box}")
        if nets and eco_count:
            eco_layers.append(layer)
        elif nets:
            neighbour_layers.append(layer)
    for layer in layers:
        others = sorted(layer_nets.get(layer, set()) - eco)
        if others:
            shown = " ".join(others[:12]) + (f" and {len(others) - 12} more" if len(others) > 12 else "")
            print(f"  other nets on {layer}: {shown}")
    changed_nets = set().union(*layer_nets.values()) if layer_nets else set()
    unchanged_eco = [name for name in eco_nets if name not in changed_nets and name in net_names]
    print()
    print(f"layers changed by ECO nets: {' '.join(eco_layers) or 'none'}")
    print(f"layers changed by other nets alone: {' '.join(neighbour_layers) or 'none'}")
    print(f"nets with changed shapes: {len(changed_nets)}, of them ECO nets {len(changed_nets & eco)}, "
          f"other nets {len(changed_nets - eco)}")
    if unchanged_eco:
        print(f"ECO nets without a changed shape: {' '.join(unchanged_eco)}")
    # A net with new connections was touched by the change itself, so it can't count as a rerouted neighbour
    unlisted = [name for name in reconnected if name not in eco]
    unlisted_shapes = [name for name in unlisted if name in changed_nets]
    if unlisted:
        print(f"nets with new connections that the ECO list lacks: {len(unlisted)}, "
              f"{len(unlisted_shapes)} of them with changed shapes")
    if unlisted_shapes:
        problems.append(f"nets with new connections and changed shapes are missing from the ECO list: "
                        f"{' '.join(unlisted_shapes[:10])}")
    print(f"changed shapes: {len(rows)}, written to {args.shapes}")

    # GDS cross-check
    if args.gds_before:
        mapping = layer_map(args.tech)
        names = {}
        for name, key in mapping.items():
            names.setdefault(key, name)
        expected = {}
        for layer in layer_nets:
            if layer not in mapping:
                problems.append(f"layer {layer} is not in the layer map")
                continue
            expected[mapping[layer]] = layer
            if layer in pin_layers and f"{layer}.PIN" in mapping:
                expected[mapping[f"{layer}.PIN"]] = f"{layer}.PIN"
        print()
        print(f"GDS XOR ({args.threads} threads, {args.tile:g} um tiles)")
        figures, layouts = gds_xor(args.gds_before, args.gds_after, args.threads, args.tile)
        # Each changed DEF shape must be drawn in the GDS of its own side: removed ones in the first, added ones
        # in the second. A layer whose changed shapes all lie inside other shapes (a via's pad inside a cell's
        # pin) keeps its mask although its DEF shapes changed.
        print(f"  {'gds':<8} {'name':<10} {'xor area um2':>13} {'polygons':>9}  {'DEF':<8} {'drawn':>9}  verdict")
        for key in sorted(set(figures) | set(expected)):
            area, count, box = figures.get(key, (0.0, 0, None))
            label = names.get(key, "")
            in_def = key in expected
            drawn = "-"
            if in_def:
                layer, _, purpose = expected[key].partition(".")
                layer_rows = [row for row in rows
                              if row[0] == layer and ((row[0], row[3]) in pin_rows) == (purpose == "PIN")]
                found = covered(layouts, key, layer_rows, dbu)
                drawn = f"{found}/{len(layer_rows)}"
                if found != len(layer_rows):
                    problems.append(f"{expected[key]}: {len(layer_rows) - found} changed DEF shapes are not drawn "
                                    f"in the GDS of their side")
            if area > 0 and in_def:
                verdict = "agrees"
            elif area > 0:
                verdict = "MISMATCH: changed in the GDS, not in the DEF"
                problems.append(f"GDS {key[0]}/{key[1]} changed without a DEF change")
            elif in_def and drawn.split("/")[0] == drawn.split("/")[1]:
                verdict = "mask unchanged: the changed DEF shapes lie inside other shapes"
            elif in_def:
                verdict = "MISMATCH: changed in the DEF, not in the GDS"
            else:
                verdict = "unchanged"
            where = "" if box is None else "  " + " ".join(f"{value:.4f}" for value in box)
            print(f"  {key[0]:>3}/{key[1]:<4} {label:<10} {area:>13.6f} {count:>9}  "
                  f"{'changed' if in_def else '-':<8} {drawn:>9}  {verdict}{where}")
        masks = [names.get(key, f"{key[0]}/{key[1]}") for key in sorted(figures) if figures[key][0] > 0]
        print()
        print(f"GDS layers with XOR area: {' '.join(masks) or 'none'}")

    print()
    for problem in problems:
        print(f"FAIL {problem}")
    print("MASK DIFF FAIL" if problems else "MASK DIFF PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
