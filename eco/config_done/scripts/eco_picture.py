#!/usr/bin/env python3
"""Picture of a metal-only ECO: the area of its changed shapes, the used spares and the wires it added and removed."""

import argparse
import sys

import klayout.db as db

import units
from layout_picture import ROUTING_COLOURS, component_box, draw, text

MARGIN_UM = 6.0
LABEL_UM = 1.2


def read_shapes(path):
    shapes = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.rstrip("\n").split("\t")
            if number == 1 and words[0] == "layer":
                continue
            if len(words) != 7 or words[2] not in ("added", "removed"):
                sys.exit(f"eco_picture: {path}:{number}: line not understood")
            shapes.append((words[0], words[2], tuple(float(value) for value in words[3:])))
    if not shapes:
        sys.exit(f"eco_picture: {path} holds no changed shape")
    return shapes


def read_used(path):
    used = {}
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] == "used" and len(words) >= 3:
                used[words[1]] = words[2]
            elif line.strip() and not line.startswith("#"):
                sys.exit(f"eco_picture: {path}: line not understood: {line.strip()}")
    if not used:
        sys.exit(f"eco_picture: {path} names no used spare")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the ECO's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--shapes", required=True, help="changed shapes from scripts/mask_diff.py")
    parser.add_argument("--used", required=True, help="the ECO's record of the spares it used")
    parser.add_argument("--picture", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="width of the picture in pixels")
    args = parser.parse_args()

    design = units.read_def(args.def_file)
    outlines = units.read_lef(args.lef)
    shapes = read_shapes(args.shapes)
    used = read_used(args.used)

    # The routed DEF as the background, shown faintly
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    scale = 1.0 / layout.dbu

    # Added wires by layer, removed ones as black outlines, used spares as boxes with their names
    added = {name: layout.layer(300 + level, 0) for level, name in enumerate(ROUTING_COLOURS)}
    removed_layer = layout.layer(320, 0)
    spare_layer = layout.layer(321, 0)
    label_layer = layout.layer(322, 0)
    for layer, kind, (x0, y0, x1, y1) in shapes:
        box = db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))
        if kind == "removed":
            top.shapes(removed_layer).insert(box)
        elif layer in added:
            top.shapes(added[layer]).insert(box)
    found = set()
    groups = {}
    for component in design.components:
        if component.name in used:
            box = component_box(component, outlines)
            top.shapes(spare_layer).insert(box)
            group = component.name.split("_")[1]
            groups[group] = groups[group] + box if group in groups else box
            found.add(component.name)
    for group, box in groups.items():
        count = sum(1 for name in used if name.split("_")[1] == group)
        text(top, label_layer, f"{group}: {count} used", box.center().x / 1000.0, box.top / 1000.0 + 1.5 * LABEL_UM,
             LABEL_UM)
    missing = sorted(set(used) - found)
    if missing:
        sys.exit(f"eco_picture: used spares not in the DEF: {' '.join(missing)}")

    left = min(shape[2][0] for shape in shapes) - MARGIN_UM
    bottom = min(shape[2][1] for shape in shapes) - MARGIN_UM
    right = max(shape[2][2] for shape in shapes) + MARGIN_UM
    top_edge = max(shape[2][3] for shape in shapes) + MARGIN_UM
    area = db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top_edge * scale))

    styles = [(label_layer, "#000000", None, 0, 1), (spare_layer, "#e6007e", None, 1, 3),
              (removed_layer, "#000000", None, 1, 1)]
    styles += [(added[name], ROUTING_COLOURS[name], None, 0, 1) for name in reversed(list(ROUTING_COLOURS))]
    styles += [(layout.find_layer(name), "#e8e8e8", "#d8d8d8", 0, 1) for name in reversed(list(ROUTING_COLOURS))
               if name not in ("M8", "M9")]
    draw(layout, styles, area, args.picture, args.width)
    print(f"eco_picture: {len(shapes)} changed shapes and {len(used)} used spares in "
          f"{left:.1f} {bottom:.1f} {right:.1f} {top_edge:.1f} um, written to {args.picture}")


if __name__ == "__main__":
    main()
