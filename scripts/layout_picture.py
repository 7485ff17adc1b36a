#!/usr/bin/env python3
"""Placement picture (cells coloured by unit, SRAMs, M8 and M9 straps) and routed picture of a DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import units

MACRO_NAME = re.compile(r"u_bank(\d+)_sram(\d+)")
LABEL_HEIGHT = 0.7
ROUTING_COLOURS = {
    "M1": "#9e9e9e", "M2": "#1f77b4", "M3": "#d62728", "M4": "#2ca02c", "M5": "#9467bd",
    "M6": "#ff7f0e", "M7": "#17becf", "M8": "#8c564b", "M9": "#e377c2",
}


def text(cell, layer, string, x, y, height, centred=True):
    """Text as polygons, so that it scales with the picture; x and y in um, at its centre or lower left."""
    region = db.TextGenerator.default_generator().text(string, 0.001, height / LABEL_HEIGHT)
    box = region.bbox()
    origin_x = round(x * 1000) - (box.center().x if centred else box.left)
    origin_y = round(y * 1000) - (box.center().y if centred else box.bottom)
    cell.shapes(layer).insert(region.moved(origin_x, origin_y))


def macro_label(name):
    match = MACRO_NAME.search(name)
    if match is None:
        return [name]
    return [f"Bank {match.group(1)}", f"Slice {match.group(2)}"]


def add_macro_labels(cell, macros, label_layer, backing_layer):
    """Bank and slice of each SRAM on a white panel in its middle."""
    for name, box in macros:
        lines = macro_label(name)
        centre = box.center()
        height = 3.6
        panel = db.Box(centre.x - 13000, centre.y - 5400, centre.x + 13000, centre.y + 5400)
        cell.shapes(backing_layer).insert(panel)
        for index, line in enumerate(lines):
            offset = (len(lines) - 1) / 2 - index
            text(cell, label_layer, line, centre.x / 1000, centre.y / 1000 + offset * height * 1.4, height)


def read_regions(path):
    """Placement regions, one box a line: name and corners in um."""
    regions = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                sys.exit(f"layout_picture: {path}: a region box needs a name and four corners: {line.strip()}")
            regions.setdefault(words[0], []).append(db.Box(*(round(float(word) * 1000) for word in words[1:])))
    return regions


def add_regions(cell, regions, region_layer, label_layer, backing_layer):
    """Outline of each region's boxes, and its name on a white panel in the largest box."""
    for name, boxes in regions.items():
        for box in boxes:
            cell.shapes(region_layer).insert(box)
        centre = max(boxes, key=lambda box: box.area()).center()
        width = 2.9 * len(name) + 2
        cell.shapes(backing_layer).insert(db.Box(centre.x - round(width * 500), centre.y - 2600,
                                                 centre.x + round(width * 500), centre.y + 2600))
        text(cell, label_layer, name, centre.x / 1000, centre.y / 1000, 3.6)


def add_style(view, layout_index, layer, fill, frame, pattern, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer.layer}/{layer.datatype}@{layout_index + 1}"
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int((frame or fill).lstrip("#"), 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def render(view, box, path, width_pixels):
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    height_pixels = round(width_pixels * box.height() / box.width())
    view.save_image_with_options(path, width_pixels, height_pixels, 0, 1, 0, box.to_dtype(0.001), False)


def draw(layout, styles, box, path, width_pixels):
    """Renders the layout's layers in their styles (layer, fill, frame, pattern, width), the first on top, over box;
    a layer that the layout lacks (None) is left out."""
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, pattern, width in reversed(styles):
        if layer is not None:
            add_style(view, index, layout.get_info(layer), fill, frame, pattern, width)
    view.zoom_box(box.to_dtype(layout.dbu))
    render(view, box, path, width_pixels)


def component_box(component, outlines):
    outline = outlines.get(component.master)
    if outline is None or outline.size is None:
        sys.exit(f"layout_picture: no LEF view of {component.master}")
    width, height = outline.size
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(component.x, component.y, component.x + round(width * 1000), component.y + round(height * 1000))


def placement_picture(args, design, unit_of, outlines):
    layout = db.Layout()
    layout.dbu = 1.0 / design.units_per_micron
    top = layout.create_cell("placement")
    layer_of = {unit.key: layout.layer(100 + index, 0) for index, unit in enumerate(units.UNITS)}
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    strap_layers = {"M8": layout.layer(8, 0), "M9": layout.layer(9, 0)}
    backing_layer = layout.layer(3, 0)
    label_layer = layout.layer(4, 0)
    region_layer = layout.layer(5, 0)

    # Cells by unit, SRAMs on their own
    macros = []
    present = set()
    marks = {"spares": {}, "version": {}}
    for component in design.components:
        box = component_box(component, outlines)
        key = unit_of.get(component.name) or units.unit_of_name(component.name, component.master)
        if key is None:
            sys.exit(f"layout_picture: {component.name} ({component.master}) is in no unit")
        present.add(key)
        if key == "sram":
            macros.append((component.name, box))
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(layer_of[key]).insert(box)
        if key in marks:
            group = component.name.lstrip("\\").rsplit("_" if key == "spares" else ".u_tie", 1)[0]
            marks[key][group] = marks[key].get(group, box) + box

    # Spare groups and version pairs are a few microns wide, so each gets a framed mark of its unit's colour
    mark_layers = {key: layout.layer(6 + index, 0) for index, key in enumerate(marks)}
    for key, groups in marks.items():
        for box in groups.values():
            top.shapes(mark_layers[key]).insert(box.enlarged(1500 if key == "version" else 800))

    for stripe in design.stripes:
        half = stripe.width // 2
        left, right = sorted((stripe.x1, stripe.x2))
        bottom, top_edge = sorted((stripe.y1, stripe.y2))
        if left == right:
            left, right = left - half, right + half
        else:
            bottom, top_edge = bottom - half, top_edge + half
        top.shapes(strap_layers[stripe.layer]).insert(db.Box(left, bottom, right, top_edge))

    die = db.Box(*design.die)
    top.shapes(die_layer).insert(die)
    add_macro_labels(top, macros, label_layer, backing_layer)
    if args.regions:
        add_regions(top, read_regions(args.regions), region_layer, label_layer, backing_layer)

    # Legend east of the die
    legend_x = die.right / 1000 + 6
    entries = [(macro_layer if unit.key == "sram" else layer_of[unit.key], unit.label)
               for unit in units.UNITS if unit.key in present]
    entries += [(strap_layers[name], f"{name} power straps") for name in ("M9", "M8")]
    for row, (layer, label) in enumerate(entries):
        y = die.top / 1000 - 4 - row * 7.6
        top.shapes(layer).insert(db.Box(round(legend_x * 1000), round((y - 2.4) * 1000),
                                        round((legend_x + 4.8) * 1000), round((y + 2.4) * 1000)))
        text(top, label_layer, label, legend_x + 7, y - 1.8, 3.6, centred=False)
    extent = db.Box(-2000, -2000, round((legend_x + 92) * 1000), die.top + 2000)

    # Styles from the top of the picture down
    styles = [
        (label_layer, "#000000", None, 0, 1),
        (backing_layer, "#ffffff", "#ffffff", 0, 1),
        (mark_layers["version"], units.UNITS[units.UNIT_INDEX["version"]].colour, "#000000", 0, 2),
        (mark_layers["spares"], units.UNITS[units.UNIT_INDEX["spares"]].colour, "#000000", 0, 1),
        (die_layer, "#000000", None, 1, 2),
        (region_layer, "#000000", None, 1, 3),
        (strap_layers["M9"], "#202020", None, 9, 1),
        (strap_layers["M8"], "#6a2c91", None, 5, 1),
        (macro_layer, units.UNITS[units.UNIT_INDEX["sram"]].colour, "#000000", 0, 3),
    ]
    styles += [(layer_of[unit.key], unit.colour, None, 0, 1)
               for unit in units.UNITS if unit.key != "sram"]
    draw(layout, styles, extent, args.placement, args.width)


def routed_picture(args, design, outlines):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    macros = [(component.name, component_box(component, outlines)) for component in design.components
              if units.unit_of_name(component.name, component.master) == "sram"]
    label_layer = layout.layer(200, 0)
    backing_layer = layout.layer(201, 0)
    macro_layer = layout.layer(202, 0)
    for _, box in macros:
        top.shapes(macro_layer).insert(box)
    add_macro_labels(top, macros, label_layer, backing_layer)

    # Labels above M9, M9 above M8 and so on down to M1; the power layers hatched to show the routing below
    styles = [(label_layer, "#000000", None, 0, 2), (backing_layer, "#ffffff", "#000000", 0, 2),
              (macro_layer, "#000000", None, 1, 3), (layout.find_layer("OUTLINE"), "#000000", None, 1, 2)]
    styles += [(layout.find_layer(name), ROUTING_COLOURS[name], None, 9 if name in ("M8", "M9") else 0, 1)
               for name in ("M9", "M8", "M7", "M6", "M5", "M4", "M3", "M2", "M1")]
    draw(layout, styles, db.Box(*design.die), args.routed, args.routed_width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--netlist", help="its netlist (default: the DEF's name with .v)")
    parser.add_argument("--placement", help="PNG of the placement")
    parser.add_argument("--routed", help="PNG of the routing")
    parser.add_argument("--regions", help="placement regions drawn on the placement, one box a line: name and "
                        "corners in um")
    parser.add_argument("--width", type=int, default=1400, help="width of the placement picture in pixels")
    parser.add_argument("--routed-width", type=int, default=1200, help="width of the routed picture in pixels")
    args = parser.parse_args()

    design = units.read_def(args.def_file)
    outlines = units.read_lef(args.lef)
    if args.placement:
        netlist = units.read_netlist(args.netlist or os.path.splitext(args.def_file)[0] + ".v")
        unit_of, _ = units.assign_units(netlist, outlines)
        for pattern, count in sorted(units.unknown_names(unit_of).items()):
            print(f"layout_picture: named by no rule, coloured by connections: {pattern} ({count})")
        placement_picture(args, design, unit_of, outlines)
    if args.routed:
        routed_picture(args, design, outlines)


if __name__ == "__main__":
    main()
