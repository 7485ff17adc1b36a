#!/usr/bin/env python3
"""DRC windows of a sign-off run that hold changed shapes, from the windows' layouts and mask_diff.py's shape table."""

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

HEADER = ["layer", "net", "kind", "x0", "y0", "x1", "y1"]
# Removed shapes are looked for in the window shrunk by this much, to stay clear of rounding at the wire ends
SEEN_MARGIN_UM = 0.001


class Failure(Exception):
    pass


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def window_box(task):
    """Box that every routing shape of the window reaches into.

    The run keeps each routing shape that touches its window whole, and each cell that touches it with all of
    its shapes, so no shape edge marks the window. Every routing shape must overlap the window, so the window
    starts at or left of their smallest right edge and ends at or right of their largest left edge, and
    likewise in y. In a dense layout these bounds lie within a few nanometres of the window. The cells' own
    layers (up to M1) are left out, because a cell can reach far past the window.
    """
    path, keys = task
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return path, None, f"{len(tops)} top cells"
    left_edges, right_edges, bottom_edges, top_edges = [], [], [], []
    count = 0
    for key in keys:
        layer = layout.find_layer(*key)
        if layer is None:
            continue
        iterator = tops[0].begin_shapes_rec(layer)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            if not box.empty():
                right_edges.append(box.right)
                left_edges.append(box.left)
                top_edges.append(box.top)
                bottom_edges.append(box.bottom)
                count += 1
            iterator.next()
    if count == 0:
        return path, None, "no shapes"
    dbu = layout.dbu
    box = (min(right_edges) * dbu, min(top_edges) * dbu, max(left_edges) * dbu, max(bottom_edges) * dbu)
    if box[0] >= box[2] or box[1] >= box[3]:
        return path, None, f"shapes give no common box ({box})"
    return path, box, count


def read_shapes(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file: {path}")
    shapes = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.rstrip("\n").split("\t")
            if number == 1:
                if words != HEADER:
                    raise Failure(f"{path}:1: expected the header {' '.join(HEADER)}")
                continue
            if len(words) != 7 or words[2] not in ("added", "removed"):
                raise Failure(f"{path}:{number}: line not understood: {line.rstrip()!r}")
            try:
                box = tuple(float(word) for word in words[3:])
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable coordinates: {line.rstrip()!r}")
            if box[0] > box[2] or box[1] > box[3]:
                raise Failure(f"{path}:{number}: box corners out of order: {line.rstrip()!r}")
            shapes.append((words[0], words[1], words[2], box))
    return shapes


def layer_map(tech_path):
    if not os.path.isfile(tech_path):
        raise Failure(f"missing file: {tech_path}")
    text = ElementTree.parse(tech_path).getroot().findtext("./reader-options/lefdef/layer-map")
    mapping = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text or "")}
    if not mapping:
        raise Failure(f"{tech_path}: no LEF/DEF layer map")
    return mapping


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def seen(path, hits, mapping, kind_drawn):
    """Shapes of one window that its layout must hold (the removed ones for the start's run, the added ones for the
    ECO's), on their own layer, over their whole area."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    found = 0
    missing = []
    for layer, net, kind, box in hits:
        if kind != kind_drawn:
            continue
        if layer not in mapping:
            raise Failure(f"layer {layer} is not in the layer map")
        if layer not in regions:
            index = layout.find_layer(*mapping[layer])
            regions[layer] = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        target = db.Region(db.DBox(box[0] + SEEN_MARGIN_UM, box[1] + SEEN_MARGIN_UM,
                                   box[2] - SEEN_MARGIN_UM, box[3] - SEEN_MARGIN_UM).to_itype(layout.dbu))
        if (target - regions[layer]).is_empty():
            found += 1
        else:
            missing.append((layer, net, box))
    return found, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="drc folder of a sign-off run, with its window*.gds")
    parser.add_argument("--shapes", required=True, help="TSV of changed shapes from mask_diff.py")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit, for the GDS layer map")
    parser.add_argument("--box-layers", nargs="+", default=[f"M{index}" for index in range(2, 10)] +
                        [f"V{index}" for index in range(1, 9)], help="routing layers that mark the windows")
    parser.add_argument("--boxes", help="TSV of every window's box to write")
    parser.add_argument("--near", type=float, default=3.0,
                        help="distance in um within which a shape outside every box is listed as near a window, "
                             "since a box from extents can fall short of its window where routing is sparse")
    parser.add_argument("--layout", choices=("before", "after"), default="before",
                        help="which side's layout the run drew: its removed or its added shapes must be in the windows")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        return run(args)
    except Failure as error:
        print(f"FAIL {error}")
        print("DRC WINDOWS FAIL")
        return 1


def run(args):
    if not os.path.isdir(args.drc):
        raise Failure(f"missing folder: {args.drc}")
    shapes = read_shapes(args.shapes)
    mapping = layer_map(args.tech)
    unknown = [name for name in args.box_layers if name not in mapping]
    if unknown:
        raise Failure(f"box layers not in the layer map: {' '.join(unknown)}")
    keys = [mapping[name] for name in args.box_layers]
    paths = sorted((path for path in glob.glob(os.path.join(args.drc, "window*.gds"))
                    if re.search(r"window\d+\.gds$", path)), key=window_number)
    if not paths:
        raise Failure(f"{args.drc}: no window*.gds")

    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(window_box, [(path, keys) for path in paths]))
    problems = []
    boxes = {}
    for path, box, detail in results:
        if box is None:
            problems.append(f"{path}: {detail}")
        else:
            boxes[path] = box

    if args.boxes:
        with open(args.boxes, "w") as stream:
            stream.write("window\tx0\ty0\tx1\ty1\n")
            for path in paths:
                if path in boxes:
                    name = os.path.basename(path)[:-4]
                    stream.write(name + "\t" + "\t".join(f"{value:.4f}" for value in boxes[path]) + "\n")

    hits = defaultdict(list)
    outside = []
    for shape in shapes:
        inside = [path for path, box in boxes.items() if overlaps(shape[3], box)]
        for path in inside:
            hits[path].append(shape)
        if not inside:
            outside.append(shape)

    print(f"{len(paths)} windows in {args.drc}, {len(boxes)} with a box; {len(shapes)} changed shapes in "
          f"{args.shapes}")
    print()
    kind_drawn = "removed" if args.layout == "before" else "added"
    print(f"{'window':<10} {'box (um)':<35} {'layers':>6} {'shapes':>6} {kind_drawn + ' seen':>12}  nets")
    missing_all = []
    for path in paths:
        if path not in hits:
            continue
        window = hits[path]
        layers = sorted({shape[0] for shape in window})
        nets = sorted({shape[1] for shape in window})
        removed = sum(1 for shape in window if shape[2] == kind_drawn)
        found, missing = seen(path, window, mapping, kind_drawn)
        missing_all += [(os.path.basename(path),) + item for item in missing]
        checked = f"{found}/{removed}"
        box = " ".join(f"{value:.3f}" for value in boxes[path])
        name = os.path.basename(path)[:-4]
        print(f"{name:<10} {box:<35} {len(layers):>6} {len(window):>6} {checked:>12}  {' '.join(nets)}")
        print(f"{'':<10} layers {' '.join(layers)}")
    if not hits:
        print("no window holds a changed shape")
    print()
    print(f"changed shapes in no drawn window: {len(outside)} of {len(shapes)}")
    for layer, net, kind, box in outside:
        grown = (box[0] - args.near, box[1] - args.near, box[2] + args.near, box[3] + args.near)
        near = [os.path.basename(path)[:-4] for path, window in boxes.items() if overlaps(grown, window)]
        note = f"\tnear {' '.join(near)}" if near else ""
        print(f"  {layer}\t{net}\t{kind}\t" + "\t".join(f"{value:.4f}" for value in box) + note)
    for name, layer, net, box in missing_all:
        problems.append(f"{name}: {kind_drawn} {layer} shape of {net} at {' '.join(f'{v:.4f}' for v in box)} "
                        f"is not in the window's layout")
    print()
    for problem in problems:
        print(f"FAIL {problem}")
    print("DRC WINDOWS FAIL" if problems else "DRC WINDOWS PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
