"""Shapes of a DEF via that a VIARULE generates"""


def generated_via_shapes(fields):
    """Cut, bottom and top rectangles as (layer, (x0, y0, x1, y1)) about the via's origin, in DEF units. fields maps
    each keyword of the via's statement to its values; a missing keyword or a cut pattern raises ValueError."""
    for keyword in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if keyword not in fields:
            raise ValueError(f"VIARULE without {keyword}")
    if "PATTERN" in fields:
        raise ValueError("PATTERN is not handled")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ("1", "1")))
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ("0", "0")))
    offsets = [int(value) for value in fields.get("OFFSET", ("0", "0", "0", "0"))]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    shapes.append((bottom, (left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                            left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1])))
    shapes.append((top, (left - top_x + offsets[2], low - top_y + offsets[3],
                         left + width + top_x + offsets[2], low + height + top_y + offsets[3])))
    return shapes
